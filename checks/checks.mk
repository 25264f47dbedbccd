# ============================================================================
# checks.mk: flat timing, clocks, scan enable, SLVT share and IR
# ============================================================================
# Included after flow.mk, whose tool layer gives place_and_route and PNR.

FLAT_DIR        ?= $(FLOW_BUILD)/flat
FLAT_LEVELS     := hxu_link hxu_mem hxu_top
FLAT_STAGE      ?= 8_detail_place
FLAT_STRICT     ?= 0
FLAT_TOLERANCE  ?= 0
FLAT_CLOCK      ?= 0
FLAT_BUDGETS    ?=
ACTIVITY        ?= 0.2

# ----------------------------------------------------------------------------
# Snapshots and estimates
# ----------------------------------------------------------------------------
# The files of one level are copied together, so that a level rerun during
# the checks cannot mix two layouts. The stage outputs are read only: they are
# no prerequisites here, so these targets never run the flow. A copy is
# replaced only when its level has changed.
# $(call snapshot,LEVEL,SOURCE_STEM,COPY_STEM,SUFFIXES)
snapshot = mkdir -p $(dir $(3)); source=$(2); copy=$(3); \
  for suffix in $(4); do \
    test -s $$source.$$suffix || { echo "$(1): missing or empty $$source.$$suffix"; exit 1; }; \
  done; \
  same=1; for suffix in $(4); do cmp -s $$source.$$suffix $$copy.$$suffix || same=0; done; \
  if [ $$same = 1 ]; then exit 0; fi; \
  before=$$(for suffix in $(4); do stat -L -c '%Y %s' $$source.$$suffix; done); \
  for suffix in $(4); do cp $$source.$$suffix $$copy.$$suffix.new || exit 1; done; \
  after=$$(for suffix in $(4); do stat -L -c '%Y %s' $$source.$$suffix; done); \
  if [ "$$before" != "$$after" ]; then echo "$(1): changed while it was copied, run again"; exit 1; fi; \
  for suffix in $(4); do mv $$copy.$$suffix.new $$copy.$$suffix; done; \
  sha256sum $(foreach suffix,$(4),$$source.$(suffix)) > $$copy.sha256

# FLAT_STAGE_<level> takes one level from another stage than FLAT_STAGE.
$(FLAT_DIR)/%/placed.odb: FLAT_SNAPSHOT
	@$(call snapshot,$*,$(FLOW_BUILD)/$*/$(or $(FLAT_STAGE_$*),$(FLAT_STAGE)),$(@D)/placed,odb v)

$(FLAT_DIR)/%/placed.v: $(FLAT_DIR)/%/placed.odb ;

# Parasitics from placement and cell power at ACTIVITY
$(FLAT_DIR)/%/placed.spef: $(FLAT_DIR)/%/placed.odb checks/placed_estimates.tcl checks/kit.tcl
	LEVEL=$* BUILD_DIR=$(FLOW_BUILD)/$* DATABASE=$< OUT_DIR=$(@D) ACTIVITY=$(ACTIVITY) \
	  $(call place_and_route,checks/placed_estimates.tcl,$(@D)/placed_estimates.log)

$(FLAT_DIR)/%/placed.power: $(FLAT_DIR)/%/placed.spef ;

# ----------------------------------------------------------------------------
# Flat timing
# ----------------------------------------------------------------------------
# A level whose FLAT_SPEF_<level> names an extracted file is read with it,
# the others with their estimates. FLAT_CLOCK=1 adds the clock arrivals.
# FLAT_BUDGETS replaces rows of the script's budget table, five words a row
# (group, kind, source, top and destination share in ps), e.g.
# FLAT_BUDGETS="spn partition 210 550 330".
FLAT_INPUTS = $(foreach level,$(FLAT_LEVELS),$(FLAT_DIR)/$(level)/placed.v \
                $(if $(FLAT_SPEF_$(level)),,$(FLAT_DIR)/$(level)/placed.spef))
flat_env    = FLAT_DIR=$(1) FLAT_STRICT=$(FLAT_STRICT) FLAT_TOLERANCE=$(FLAT_TOLERANCE) FLAT_CLOCK=$(FLAT_CLOCK) \
              FLAT_BUDGETS="$(FLAT_BUDGETS)" \
              $(foreach level,$(FLAT_LEVELS),FLAT_NETLIST_$(level)=$(FLAT_DIR)/$(level)/placed.v \
                FLAT_ESTIMATE_$(level)=$(FLAT_DIR)/$(level)/placed.spef FLAT_SPEF_$(level)=$(FLAT_SPEF_$(level)))

# $(call flat_timing,OUT_DIR,EXTRA_ENV)
flat_timing = mkdir -p $(1) && rm -f $(1)/flat_timing.rpt && \
              env $(call flat_env,$(1)) $(2) $(PNR) -log $(1)/flat_timing.log checks/flat_timing.tcl > /dev/null 2>&1

# $(call flat_report,OUT_DIR,EXTRA_ENV): the report, or the end of the log
flat_report = $(call flat_timing,$(1),$(2)); status=$$?; \
              if [ -s $(1)/flat_timing.rpt ]; then cat $(1)/flat_timing.rpt; else tail -n 20 $(1)/flat_timing.log; fi; \
              exit $$status

# $(call flat_broken,OUT_DIR,EXTRA_ENV,CASES), each case as name:SETTING:"expected message",
# the message as an extended regular expression. It must hold no comma or
# parenthesis, which would end the argument.
flat_broken = fail=0; \
  for case in $(3); do \
    name=$${case%%:*}; rest=$${case\#*:}; setting=$${rest%%:*}; expected=$${rest\#*:}; \
    $(call flat_timing,$(1)/$$name,$(2) $$setting); status=$$?; \
    if [ $$status -eq 1 ] && grep -qE "$$expected" $(1)/$$name/flat_timing.log; then \
      echo "$$name: failed as expected"; \
    else echo "$$name: the check did not fail as expected (exit $$status)"; fail=1; fi; \
  done; exit $$fail

flat-timing: $(FLAT_INPUTS) checks/flat_timing.tcl checks/kit.tcl flow/clock_sinks.tcl
	@$(call flat_report,$(FLAT_DIR))

# The check must stop on a missing netlist, on a partition that no netlist
# defines, and on parasitics of another level.
FLAT_BROKEN := $(FLAT_DIR)/broken
flat-timing-broken: $(FLAT_INPUTS) $(FLAT_DIR)/hxu_link/placed.spef checks/flat_timing.tcl checks/kit.tcl flow/clock_sinks.tcl
	@mkdir -p $(FLAT_BROKEN)
	@sed 's/^module hxu_mem /module hxu_mem_renamed /' $(FLAT_DIR)/hxu_mem/placed.v > $(FLAT_BROKEN)/renamed.v
	@$(call flat_broken,$(FLAT_BROKEN),, \
	  missing_netlist:FLAT_NETLIST_hxu_mem=$(FLAT_BROKEN)/absent.v:"missing or empty input" \
	  undefined_partition:FLAT_NETLIST_hxu_mem=$(FLAT_BROKEN)/renamed.v:"link:" \
	  foreign_parasitics:FLAT_ESTIMATE_hxu_mem=$(FLAT_DIR)/hxu_link/placed.spef:"parasitics of u_mem")

# ----------------------------------------------------------------------------
# Flat timing of the final levels
# ----------------------------------------------------------------------------
# Final netlists and extracted parasitics of every level, copied together,
# with the clock arrivals checked. Negative slack in any group fails.
FINAL_STAGE  := 17_final
FINAL_DIR    ?= $(FLAT_DIR)/final
FINAL_INPUTS  = $(foreach level,$(FLAT_LEVELS),$(FINAL_DIR)/$(level)/final.v)
final_env     = FLAT_CLOCK=1 FLAT_SLACK=1 $(foreach level,$(FLAT_LEVELS),FLAT_NETLIST_$(level)=$(FINAL_DIR)/$(level)/final.v \
                  FLAT_SPEF_$(level)=$(FINAL_DIR)/$(level)/final.spef)

$(FINAL_DIR)/%/final.v: FLAT_SNAPSHOT
	@$(call snapshot,$*,$(FLOW_BUILD)/$*/$(FINAL_STAGE),$(@D)/final,v spef)

$(FINAL_DIR)/%/final.spef: $(FINAL_DIR)/%/final.v ;

flat-final: $(FINAL_INPUTS) checks/flat_timing.tcl checks/kit.tcl flow/clock_sinks.tcl
	@$(call flat_report,$(FINAL_DIR),$(final_env))

# The check must stop on missing parasitics. The clock check must fail on a
# memory partition whose wires are slowed down by scaling every resistance and
# capacitance of its parasitics, and find the latest pin there, over 1 ns.
# The crossings must fail on link partitions whose clock nets alone are
# scaled, which no data path passes: only propagated clocks can see that.
FINAL_BROKEN      := $(FINAL_DIR)/broken
SPEF_SCALE        ?= 8
SPEF_CLOCK_SCALE  ?= 5

# $(call scale_spef,SCALE,NET_PATTERN,IN,OUT): resistance and capacitance of
# the nets whose names match, through the name map
scale_spef = awk -v scale=$(1) -v pattern='$(2)' \
  '/^\*NAME_MAP/ { mapping = 1; print; next } \
   mapping && /^\*[0-9]+ / { names[$$1] = $$2; print; next } \
   /^\*D_NET/ { mapping = 0; name = ($$2 in names) ? names[$$2] : $$2; chosen = name ~ pattern; \
     if (chosen) $$3 *= scale } \
   /^\*(CAP|RES)/ { values = chosen; print; next } \
   /^\*/ { values = 0 } values && NF >= 3 { $$NF *= scale } { print }' $(3) > $(4)

flat-final-broken: $(FINAL_INPUTS) checks/flat_timing.tcl checks/kit.tcl flow/clock_sinks.tcl
	@mkdir -p $(FINAL_BROKEN)
	@$(call scale_spef,$(SPEF_SCALE),.,$(FINAL_DIR)/hxu_mem/final.spef,$(FINAL_BROKEN)/scaled.spef)
	@$(call scale_spef,$(SPEF_CLOCK_SCALE),clk,$(FINAL_DIR)/hxu_link/final.spef,$(FINAL_BROKEN)/slow_clock.spef)
	@$(call flat_broken,$(FINAL_BROKEN),$(final_env), \
	  missing_parasitics:FLAT_SPEF_hxu_mem=$(FINAL_BROKEN)/absent.spef:"missing or empty input" \
	  slow_memory_clock:FLAT_SPEF_hxu_mem=$(FINAL_BROKEN)/scaled.spef:"Insertion delay at SS: [0-9]{4}[0-9]*\.[0-9] ps at u_mem/" \
	  late_link_clock:FLAT_SPEF_hxu_link=$(FINAL_BROKEN)/slow_clock.spef:"Crossings: worst slack -[0-9]")

# The budget verdict must fail on one budget lowered under the share that the
# build measures, the scan crossings' source share. Every other row of the
# table is raised to 1000 ps, so that this share alone is over, and every row
# then breaks its crossing's allowance, which must fail too.
flat-budgets-broken: $(FINAL_INPUTS) checks/flat_timing.tcl checks/kit.tcl flow/clock_sinks.tcl
	@raised=$$(sed -n '/^set share_budgets {/,/^}/p' checks/flat_timing.tcl | awk 'NF == 5 {print $$1, $$2, 1000, 1000, 1000}'); \
	  $(call flat_timing,$(FINAL_BROKEN)/lowered_budget,$(final_env) FLAT_BUDGETS="$$raised scan partition 100 1000 1000"); \
	  status=$$?; report=$(FINAL_BROKEN)/lowered_budget/flat_timing.rpt; \
	  test -s $$report && grep -E '^scan +partition +source |^FLAT ' $$report; \
	  if [ $$status -eq 1 ] && grep -qE '^scan +partition +source +[0-9.]+ +100\.0 over$$' $$report \
	     && grep -qE '^FLAT BUDGETS FAIL: 1 share over, [0-9]+ budget rows over their allowance$$' $$report; then \
	    echo "lowered_budget: failed as expected"; \
	  else echo "lowered_budget: the check did not fail as expected (exit $$status)"; exit 1; fi

# ----------------------------------------------------------------------------
# Scan enable settling
# ----------------------------------------------------------------------------
# Case analysis holds scan_en in both modes, but capture runs at the
# functional clock. The tester leaves SCAN_ENABLE_CYCLES functional cycles
# between the scan_en edge and the capture pulse, and every pin that scan_en
# reaches must settle within them at SS and FF, in each partition from its own
# pin and across the unit from the top's port.
SCAN_ENABLE_CYCLES := 2
SCAN_ENABLE_DIR    ?= $(FLAT_DIR)/scan_enable
SCAN_ENABLE_SCOPES := hxu_link hxu_mem hxu_top
scan_enable_env     = $(foreach level,$(FLAT_LEVELS),NETLIST_$(level)=$(FINAL_DIR)/$(level)/final.v \
                        SPEF_$(level)=$(FINAL_DIR)/$(level)/final.spef)

# $(call scan_enable_paths,OUT_DIR,SCOPE,EXTRA_ENV)
scan_enable_paths = mkdir -p $(1) && rm -f $(1)/$(2)_*.json && env OUT_DIR=$(1) SCAN_SCOPE=$(2) $(scan_enable_env) $(3) \
  $(PNR) -log $(1)/$(2).log checks/scan_enable.tcl > /dev/null 2>&1 || { tail -n 20 $(1)/$(2).log; exit 1; }

# $(call scan_enable_verdict,OUT_DIR,SCOPES,CYCLES)
scan_enable_verdict = python3 checks/scan_enable.py $(1) $$(for scope in $(2); do echo --scope $$scope; done) --cycles $(3) \
  > $(1)/scan_enable.rpt; status=$$?; cat $(1)/scan_enable.rpt; exit $$status

scan-enable: $(FINAL_INPUTS) checks/scan_enable.tcl checks/scan_enable.py checks/kit.tcl
	@for scope in $(SCAN_ENABLE_SCOPES); do $(call scan_enable_paths,$(SCAN_ENABLE_DIR),$${scope},); done
	@$(call scan_enable_verdict,$(SCAN_ENABLE_DIR),$(SCAN_ENABLE_SCOPES),$(SCAN_ENABLE_CYCLES))

# The check must fail on the memory partition with every resistance and
# capacitance of its parasitics scaled, and on the measured paths held to one
# cycle fewer than stated.
SCAN_ENABLE_BROKEN := $(SCAN_ENABLE_DIR)/broken
scan-enable-broken: $(FINAL_INPUTS) checks/scan_enable.tcl checks/scan_enable.py checks/kit.tcl
	@mkdir -p $(SCAN_ENABLE_BROKEN)/slow_memory_wires $(SCAN_ENABLE_BROKEN)/fewer_cycles
	@$(call scale_spef,$(SPEF_SCALE),.,$(FINAL_DIR)/hxu_mem/final.spef,$(SCAN_ENABLE_BROKEN)/scaled.spef)
	@$(call scan_enable_paths,$(SCAN_ENABLE_BROKEN)/slow_memory_wires,hxu_mem,SPEF_hxu_mem=$(SCAN_ENABLE_BROKEN)/scaled.spef)
	@for scope in $(SCAN_ENABLE_SCOPES); do $(call scan_enable_paths,$(SCAN_ENABLE_BROKEN)/fewer_cycles,$${scope},); done
	@fail=0; \
	  for case in slow_memory_wires:hxu_mem:$(SCAN_ENABLE_CYCLES) \
	              fewer_cycles:"$(SCAN_ENABLE_SCOPES)":$(shell expr $(SCAN_ENABLE_CYCLES) - 1); do \
	    name=$${case%%:*}; rest=$${case#*:}; scopes=$${rest%%:*}; cycles=$${rest#*:}; \
	    ( $(call scan_enable_verdict,$(SCAN_ENABLE_BROKEN)/$$name,$$scopes,$$cycles) ) > /dev/null; status=$$?; \
	    if [ $$status -eq 1 ] && grep -q '^SCAN ENABLE FAIL: ' $(SCAN_ENABLE_BROKEN)/$$name/scan_enable.rpt; then \
	      grep '^SCAN ENABLE FAIL: ' $(SCAN_ENABLE_BROKEN)/$$name/scan_enable.rpt; echo "$$name: failed as expected"; \
	    else echo "$$name: the check did not fail as expected (exit $$status)"; fail=1; fi; \
	  done; exit $$fail

# ----------------------------------------------------------------------------
# SLVT share of the final cells
# ----------------------------------------------------------------------------
# The specification's share is measured on the final database of every level,
# with the cells that the clock tree, repair and ECO stages add after
# placement, and over the whole unit.
SLVT_DIR    ?= $(FLAT_DIR)/slvt

slvt-final: checks/slvt_share.py
	@python3 checks/slvt_share.py $(foreach level,$(FLAT_LEVELS),--level $(level)=$(FLOW_BUILD)/$(level)/$(FINAL_STAGE).def)

# The check must fail on a memory partition whose LVT cells are all SLVT.
slvt-final-broken: checks/slvt_share.py tests/cases/final_slvt_share.sed
	@mkdir -p $(SLVT_DIR)
	@sed -f tests/cases/final_slvt_share.sed $(FLOW_BUILD)/hxu_mem/$(FINAL_STAGE).def > $(SLVT_DIR)/hxu_mem.def
	@python3 checks/slvt_share.py --level hxu_link=$(FLOW_BUILD)/hxu_link/$(FINAL_STAGE).def \
	  --level hxu_mem=$(SLVT_DIR)/hxu_mem.def --level hxu_top=$(FLOW_BUILD)/hxu_top/$(FINAL_STAGE).def \
	  > $(SLVT_DIR)/broken.log; status=$$?; cat $(SLVT_DIR)/broken.log; \
	  expected=$$(sed -n 's/^# expect: //p' tests/cases/final_slvt_share.sed); \
	  if [ $$status -eq 1 ] && grep -qF "$$expected" $(SLVT_DIR)/broken.log; then echo "final_slvt_share: failed as expected"; \
	  else echo "final_slvt_share: the check did not fail as expected (exit $$status)"; exit 1; fi

# ----------------------------------------------------------------------------
# IR drop estimate of the top
# ----------------------------------------------------------------------------
# The feed points are sign-off's, and each partition takes the power of its
# own sign-off run (IR_RUN_<level>, its report.json).
IR_DIR           ?= $(FLAT_DIR)/ir
IR_SOURCES       ?= $(FLOW_BUILD)/hxu_top/bumps.toml
IR_RUN_hxu_link  ?= build/signoff/hxu_link/report.json
IR_RUN_hxu_mem   ?= build/signoff/hxu_mem/report.json
IR_PARTITION_LEFS = hxu_link $(FLOW_BUILD)/hxu_link/$(TOP_VIEWS)/hxu_link.lef \
                    hxu_mem $(FLOW_BUILD)/hxu_mem/$(TOP_VIEWS)/hxu_mem.lef
IR_INPUTS         = $(FLOW_BUILD)/hxu_top/8_detail_place.odb $(FLAT_DIR)/hxu_top/placed.power \
                    $(filter %.lef,$(IR_PARTITION_LEFS))

# $(call ir_estimate,OUT_DIR,EXTRA_ENV)
ir_estimate = mkdir -p $(1) && rm -f $(1)/ir_estimate.rpt && \
  env PLACED_DEF=$(FLOW_BUILD)/hxu_top/8_detail_place.def PARTITION_LEFS="$(IR_PARTITION_LEFS)" \
    OUT_DIR=$(1) ACTIVITY=$(ACTIVITY) SOURCES=$(IR_SOURCES) \
    POWER_hxu_top=$(FLAT_DIR)/hxu_top/placed.power RUN_hxu_link=$(IR_RUN_hxu_link) RUN_hxu_mem=$(IR_RUN_hxu_mem) $(2) \
    $(PNR) -log $(1)/ir_estimate.log checks/ir_estimate.tcl > /dev/null 2>&1

ir-estimate: $(IR_INPUTS) checks/ir_estimate.tcl checks/kit.tcl
	@$(call ir_estimate,$(IR_DIR)); status=$$?; \
	  if [ -s $(IR_DIR)/ir_estimate.rpt ]; then cat $(IR_DIR)/ir_estimate.rpt; \
	  else tail -n 20 $(IR_DIR)/ir_estimate.log; fi; \
	  exit $$status

# Bad inputs: a missing partition run, and one bump of each rail alone,
# whose drop must come out over the share.
IR_BROKEN := $(IR_DIR)/broken
ir-estimate-broken: $(IR_INPUTS) checks/ir_estimate.tcl checks/kit.tcl
	@mkdir -p $(IR_BROKEN)
	@awk '/^\[/ || /^sources/ || /^\]/ || /^#/ {print; row = 0; next} {row++; if (row <= 5) print}' \
	  $(IR_SOURCES) > $(IR_BROKEN)/few_bumps.toml
	@fail=0; \
	  for case in missing_run:RUN_hxu_mem=$(IR_BROKEN)/absent.json:"missing or empty input" \
	              few_bumps:SOURCES=$(IR_BROKEN)/few_bumps.toml:"VDD .* over"; do \
	    name=$${case%%:*}; rest=$${case#*:}; setting=$${rest%%:*}; expected=$${rest#*:}; \
	    $(call ir_estimate,$(IR_BROKEN)/$$name,$$setting); status=$$?; \
	    if [ $$status -eq 1 ] && grep -qE "$$expected" $(IR_BROKEN)/$$name/ir_estimate.log; then \
	      echo "$$name: failed as expected"; \
	    else echo "$$name: the check did not fail as expected (exit $$status)"; fail=1; fi; \
	  done; exit $$fail

.PHONY: flat-timing flat-timing-broken flat-final flat-final-broken flat-budgets-broken ir-estimate ir-estimate-broken FLAT_SNAPSHOT \
        slvt-final slvt-final-broken scan-enable scan-enable-broken
.PRECIOUS: $(FLAT_DIR)/%/placed.odb $(FLAT_DIR)/%/placed.v $(FLAT_DIR)/%/placed.spef $(FLAT_DIR)/%/placed.power \
            $(FINAL_DIR)/%/final.v $(FINAL_DIR)/%/final.spef
