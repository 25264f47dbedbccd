# ============================================================================
# checks.mk: flat timing and IR estimate of the placed levels
# ============================================================================
# Included after flow.mk, whose tool layer gives place_and_route and PNR.

FLAT_DIR        ?= $(FLOW_BUILD)/flat
FLAT_LEVELS     := hxu_link hxu_mem hxu_top
FLAT_STAGE      ?= 8_detail_place
FLAT_STRICT     ?= 0
FLAT_TOLERANCE  ?= 0
ACTIVITY        ?= 0.2

# ----------------------------------------------------------------------------
# Snapshots and estimates
# ----------------------------------------------------------------------------
# Each level's placed database and netlist are copied together, so that a
# level rerun during the checks cannot mix two layouts. The stage outputs are
# read only: they are no prerequisites here, so these targets never run the
# flow. A copy is replaced only when its level has changed.
$(FLAT_DIR)/%/placed.odb: FLAT_SNAPSHOT
	@mkdir -p $(@D)
	@source=$(FLOW_BUILD)/$*/$(FLAT_STAGE); \
	  test -s $$source.odb && test -s $$source.v || { echo "$*: no placed database or netlist in $(FLOW_BUILD)/$*"; exit 1; }; \
	  if cmp -s $$source.odb $@ && cmp -s $$source.v $(@D)/placed.v; then exit 0; fi; \
	  before=$$(stat -c '%Y %s' $$source.odb $$source.v); \
	  cp $$source.v $(@D)/placed.v.new && cp $$source.odb $(@D)/placed.odb.new; \
	  after=$$(stat -c '%Y %s' $$source.odb $$source.v); \
	  if [ "$$before" != "$$after" ]; then echo "$*: changed while it was copied, run again"; exit 1; fi; \
	  mv $(@D)/placed.v.new $(@D)/placed.v && mv $(@D)/placed.odb.new $@; \
	  sha256sum $$source.odb $$source.v > $(@D)/placed.sha256

$(FLAT_DIR)/%/placed.v: $(FLAT_DIR)/%/placed.odb ;

# Parasitics from placement and cell power at ACTIVITY
$(FLAT_DIR)/%/placed.spef: $(FLAT_DIR)/%/placed.odb checks/placed_estimates.tcl checks/kit.tcl
	LEVEL=$* DATABASE=$< OUT_DIR=$(@D) ACTIVITY=$(ACTIVITY) \
	  $(call place_and_route,checks/placed_estimates.tcl,$(@D)/placed_estimates.log)

$(FLAT_DIR)/%/placed.power: $(FLAT_DIR)/%/placed.spef ;

# ----------------------------------------------------------------------------
# Flat timing
# ----------------------------------------------------------------------------
# A level whose FLAT_SPEF_<level> names an extracted file is read with it,
# the others with their estimates.
FLAT_INPUTS = $(foreach level,$(FLAT_LEVELS),$(FLAT_DIR)/$(level)/placed.v $(FLAT_DIR)/$(level)/placed.spef)
flat_env    = FLAT_DIR=$(1) FLAT_STRICT=$(FLAT_STRICT) FLAT_TOLERANCE=$(FLAT_TOLERANCE) \
              $(foreach level,$(FLAT_LEVELS),FLAT_NETLIST_$(level)=$(FLAT_DIR)/$(level)/placed.v \
                FLAT_ESTIMATE_$(level)=$(FLAT_DIR)/$(level)/placed.spef FLAT_SPEF_$(level)=$(FLAT_SPEF_$(level)))

# $(call flat_timing,OUT_DIR,EXTRA_ENV)
flat_timing = mkdir -p $(1) && rm -f $(1)/flat_timing.rpt && \
              env $(call flat_env,$(1)) $(2) $(PNR) -log $(1)/flat_timing.log checks/flat_timing.tcl > /dev/null 2>&1

flat-timing: $(FLAT_INPUTS) checks/flat_timing.tcl checks/kit.tcl
	@$(call flat_timing,$(FLAT_DIR)); status=$$?; \
	  if [ -s $(FLAT_DIR)/flat_timing.rpt ]; then cat $(FLAT_DIR)/flat_timing.rpt; \
	  else tail -n 20 $(FLAT_DIR)/flat_timing.log; fi; \
	  exit $$status

# The check must stop on a missing netlist, on a partition that no netlist
# defines, and on parasitics of another level.
FLAT_BROKEN := $(FLAT_DIR)/broken
flat-timing-broken: $(FLAT_INPUTS) checks/flat_timing.tcl checks/kit.tcl
	@mkdir -p $(FLAT_BROKEN)
	@sed 's/^module hxu_mem /module hxu_mem_renamed /' $(FLAT_DIR)/hxu_mem/placed.v > $(FLAT_BROKEN)/renamed.v
	@fail=0; \
	for case in missing_netlist:FLAT_NETLIST_hxu_mem=$(FLAT_BROKEN)/absent.v:"missing or empty input" \
	            undefined_partition:FLAT_NETLIST_hxu_mem=$(FLAT_BROKEN)/renamed.v:"link:" \
	            foreign_parasitics:FLAT_ESTIMATE_hxu_mem=$(FLAT_DIR)/hxu_link/placed.spef:"parasitics of u_mem"; do \
	  name=$${case%%:*}; rest=$${case#*:}; setting=$${rest%%:*}; expected=$${rest#*:}; \
	  $(call flat_timing,$(FLAT_BROKEN)/$$name,$$setting); status=$$?; \
	  if [ $$status -eq 1 ] && grep -qF "$$expected" $(FLAT_BROKEN)/$$name/flat_timing.log; then \
	    echo "$$name: failed as expected"; \
	  else echo "$$name: the check did not fail as expected (exit $$status)"; fail=1; fi; \
	done; exit $$fail

# ----------------------------------------------------------------------------
# IR drop estimate of the top
# ----------------------------------------------------------------------------
# IR_BUMP_ROWS=mesh puts each rail's bump rows on its own M8 straps.
IR_DIR       ?= $(FLAT_DIR)/ir
IR_BUMP_ROWS ?= interleaved
IR_INPUTS     = $(FLAT_DIR)/hxu_top/placed.odb $(FLAT_DIR)/hxu_top/placed.power \
            $(FLAT_DIR)/hxu_link/placed.power $(FLAT_DIR)/hxu_mem/placed.power

ir-estimate: $(IR_INPUTS) checks/ir_estimate.tcl checks/kit.tcl
	@mkdir -p $(IR_DIR) && rm -f $(IR_DIR)/ir_estimate.rpt
	@DATABASE=$(FLAT_DIR)/hxu_top/placed.odb OUT_DIR=$(IR_DIR) ACTIVITY=$(ACTIVITY) BUMP_ROWS=$(IR_BUMP_ROWS) \
	  POWER_hxu_top=$(FLAT_DIR)/hxu_top/placed.power POWER_hxu_link=$(FLAT_DIR)/hxu_link/placed.power \
	  POWER_hxu_mem=$(FLAT_DIR)/hxu_mem/placed.power \
	  $(PNR) -log $(IR_DIR)/ir_estimate.log checks/ir_estimate.tcl > /dev/null 2>&1; status=$$?; \
	  if [ -s $(IR_DIR)/ir_estimate.rpt ]; then cat $(IR_DIR)/ir_estimate.rpt; \
	  else tail -n 20 $(IR_DIR)/ir_estimate.log; fi; \
	  exit $$status

.PHONY: flat-timing flat-timing-broken ir-estimate FLAT_SNAPSHOT
.PRECIOUS: $(FLAT_DIR)/%/placed.odb $(FLAT_DIR)/%/placed.v $(FLAT_DIR)/%/placed.spef $(FLAT_DIR)/%/placed.power
