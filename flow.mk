# ============================================================================
# flow.mk: synthesis and layout of each level, stage by stage
# ============================================================================
# Targets per level, e.g. synth-hxu_link, floorplan-hxu_link, place-hxu_link.
# A stage runs again only when the content of one of its inputs changes: each
# output depends on a .sum file that is rewritten only when the hashes differ.

include tools/tools.mk

FLOW_HOME   ?= /opt/orfs/flow
FLOW_BUILD  ?= build
LEVELS      := hxu_link hxu_mem hxu_top
RTL_FILES   ?= rtl/hxu_pkg.sv $(filter-out rtl/hxu_pkg.sv,$(sort $(wildcard rtl/*.sv)))
FLOW_COMMON := flow/common.tcl flow/kit.tcl flow/partition.tcl

# The top reads the partitions as black boxes with their views: the routed
# ones, or the placed ones (TOP_VIEWS=views) for an early check of its netlist.
TOP_VIEWS             ?= views_routed
BLACKBOXES_hxu_top    := hxu_link hxu_mem
VIEWS_hxu_top         := $(FLOW_BUILD)/hxu_link/$(TOP_VIEWS)/hxu_link.lef $(FLOW_BUILD)/hxu_mem/$(TOP_VIEWS)/hxu_mem.lef

# Stage scripts that a level sources beyond the shared ones
STAGE_EXTRAS_hxu_mem  := flow/clock_structure.tcl flow/feedthrough_place.tcl
STAGE_EXTRAS_hxu_top  := flow/bus_nets.tcl flow/bus_plan.tcl flow/bus_report.tcl

BROKEN_CASES_hxu_link := floorplan_pin_moved floorplan_slvt_share floorplan_utilization
BROKEN_CASES_hxu_mem  := floorplan_column_pin floorplan_macro_slot
BROKEN_CASES_hxu_top  := floorplan_top_pin floorplan_top_chain floorplan_top_chain_order floorplan_top_channel

export FLOW_HOME

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------
STAGE_NUMBERS := 1 2 3 4 5 6 7 8
STAGE_TARGETS := floorplan   taps     grid     scan          global          stitch          place           groute
STAGE_NAMES   := 2_floorplan 3_taps   4_grid   5_scan_swap   6_global_place  7_scan_stitch   8_detail_place  9_global_route
STAGE_SCRIPTS := floorplan   taps     grid     scan_swap     global_place    scan_stitch     detail_place    global_route

# Rewrites $@ from the hashes of the real prerequisites, only if they changed.
define update_sum
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

FORCE:

# $(call level_rules,LEVEL)
define level_rules
$(1)_DIR         := $(FLOW_BUILD)/$(1)
$(1)_SDC         := constraints/$(1)_func.sdc
$(1)_CONSTRAINTS := constraints/hxu_core.sdc constraints/$(1)_func.sdc constraints/$(1)_shift.sdc \
                    constraints/$(1)_ports.sdc $(wildcard constraints/$(1)_bus_loads.sdc)
$(1)_NETLIST     := $(FLOW_BUILD)/$(1)/1_synth/$(1).v
$(1)_PREVIOUS    := $(FLOW_BUILD)/$(1)/1_synth/$(1).v \
                    $(patsubst %,$(FLOW_BUILD)/$(1)/%.odb,$(filter-out $(lastword $(STAGE_NAMES)),$(STAGE_NAMES)))

$(FLOW_BUILD)/$(1)/1_synth.sum: $(RTL_FILES) $$($(1)_CONSTRAINTS) tools/synth.tcl tools/tools.mk \
    $(VIEWS_$(1)) $(patsubst %.lef,%_ss.lib,$(VIEWS_$(1))) FORCE
	$$(update_sum)

$$($(1)_NETLIST): $(FLOW_BUILD)/$(1)/1_synth.sum
	@rm -rf $(FLOW_BUILD)/$(1)/1_synth
	HXU_BLACKBOXES="$(BLACKBOXES_$(1))" HXU_VIEW_LIBS="$(patsubst %.lef,%_ss.lib,$(VIEWS_$(1)))" \
	  $$(call synthesize,$(1),$(FLOW_BUILD)/$(1)/1_synth,$$($(1)_SDC),$(RTL_FILES))

synth-$(1): $$($(1)_NETLIST)

reports-$(1): $(FLOW_BUILD)/$(1)/8_detail_place.odb flow/reports.tcl
	LEVEL=$(1) BUILD_DIR=$(FLOW_BUILD)/$(1) \
	  $$(call place_and_route,flow/reports.tcl,$(FLOW_BUILD)/$(1)/reports.log)
	@cat $(FLOW_BUILD)/$(1)/reports/8_detail_place.rpt

image-$(1): $(FLOW_BUILD)/$(1)/8_detail_place.odb flow/image.tcl
	QT_QPA_PLATFORM=offscreen LEVEL=$(1) BUILD_DIR=$(FLOW_BUILD)/$(1) \
	  openroad -no_splash -exit flow/image.tcl > $(FLOW_BUILD)/$(1)/image.log 2>&1

# Placed cells by class at every stage that the build holds
cells-$(1): flow/cell_classes.py
	python3 flow/cell_classes.py $$(wildcard $(patsubst %,$(FLOW_BUILD)/$(1)/%.def,5_scan_swap 8_detail_place \
	  12_hold_repair 14_route_detail 17_final)) | tee $(FLOW_BUILD)/$(1)/reports/cell_classes.rpt

check-$(1): $(FLOW_BUILD)/$(1)/8_detail_place.odb tests/floorplan_check.py
	python3 tests/floorplan_check.py flow/$(1).tcl $(FLOW_BUILD)/$(1)/8_detail_place.def \
	  $(FLOW_BUILD)/$(1)/5_scan_swap.def

# The same check must fail on each broken copy of the placed DEF, with the
# message that the case expects.
check-broken-$(1): $(FLOW_BUILD)/$(1)/8_detail_place.odb tests/floorplan_check.py \
    $(patsubst %,tests/cases/%.sed,$(BROKEN_CASES_$(1)))
	@test -n "$(BROKEN_CASES_$(1))" || { echo "no broken cases for $(1)"; exit 1; }
	@for case in $(BROKEN_CASES_$(1)); do \
	  broken=$(FLOW_BUILD)/$(1)/$$$$case.def; \
	  sed -f tests/cases/$$$$case.sed $(FLOW_BUILD)/$(1)/8_detail_place.def > $$$$broken; \
	  if cmp -s $(FLOW_BUILD)/$(1)/8_detail_place.def $$$$broken; then echo "$$$$case: the case changed nothing"; exit 1; fi; \
	  python3 tests/floorplan_check.py flow/$(1).tcl $$$$broken $(FLOW_BUILD)/$(1)/5_scan_swap.def \
	    > $(FLOW_BUILD)/$(1)/$$$$case.log; status=$$$$?; \
	  expected=$$$$(sed -n 's/^# expect: //p' tests/cases/$$$$case.sed); \
	  if [ $$$$status -ne 1 ] || ! grep -qF "$$$$expected" $(FLOW_BUILD)/$(1)/$$$$case.log; then \
	    echo "$$$$case: the check did not fail as expected (exit $$$$status)"; exit 1; fi; \
	  echo "$$$$case: failed as expected"; \
	done

# One session a corner, so that each model has its own corner's delays.
$(FLOW_BUILD)/$(1)/views/$(1).lef: $(FLOW_BUILD)/$(1)/8_detail_place.odb flow/views.tcl constraints/$(1)_view.sdc
	CORNER=ss LEVEL=$(1) BUILD_DIR=$(FLOW_BUILD)/$(1) \
	  $$(call place_and_route,flow/views.tcl,$(FLOW_BUILD)/$(1)/views_ss.log)
	CORNER=ff LEVEL=$(1) BUILD_DIR=$(FLOW_BUILD)/$(1) \
	  $$(call place_and_route,flow/views.tcl,$(FLOW_BUILD)/$(1)/views_ff.log)

views-$(1): $(FLOW_BUILD)/$(1)/views/$(1).lef

# The SS model comes with the abstract; a level above synthesizes against it.
$(FLOW_BUILD)/$(1)/views/$(1)_ss.lib: $(FLOW_BUILD)/$(1)/views/$(1).lef
	@test -s $$@ || { echo "$$@: the view session wrote no SS model"; exit 1; }

# No vertical overflow in the pin channels of the memory partition
check-route-$(1): $(FLOW_BUILD)/$(1)/9_global_route.odb
	@cat $(FLOW_BUILD)/$(1)/reports/9_global_route.overflow.rpt
	awk '/^pin channels/ { channels = $$$$NF } /^channel overflow vertical/ { seen = 1; if ($$$$NF != 0) miss = 1 } \
	  END { exit !(channels > 0 && seen && !miss) }' $(FLOW_BUILD)/$(1)/reports/9_global_route.overflow.rpt

equivalence-$(1): $(FLOW_BUILD)/$(1)/8_detail_place.odb
	$$(call equivalence,$(1),$(FLOW_BUILD)/$(1)/equivalence,$(FLOW_BUILD)/$(1)/8_detail_place.v,$(FLOW_BUILD)/$(1)/1_synth/stages,$(RTL_FILES))

.PHONY: synth-$(1) cells-$(1) reports-$(1) image-$(1) check-$(1) check-broken-$(1) check-route-$(1) views-$(1) \
        equivalence-$(1)
endef

# $(call stage_rules,LEVEL,NUMBER)
define stage_rules
$(1)_$(2)_STAGE  := $(word $(2),$(STAGE_NAMES))
$(1)_$(2)_SCRIPT := flow/$(word $(2),$(STAGE_SCRIPTS)).tcl

$(FLOW_BUILD)/$(1)/$$($(1)_$(2)_STAGE).sum: $(word $(2),$($(1)_PREVIOUS)) $$($(1)_$(2)_SCRIPT) \
    $(FLOW_COMMON) flow/$(1).tcl $(STAGE_EXTRAS_$(1)) $$($(1)_CONSTRAINTS) $(VIEWS_$(1)) FORCE
	$$(update_sum)

$(FLOW_BUILD)/$(1)/$$($(1)_$(2)_STAGE).odb: $(FLOW_BUILD)/$(1)/$$($(1)_$(2)_STAGE).sum
	LEVEL=$(1) BUILD_DIR=$(FLOW_BUILD)/$(1) NETLIST=$$($(1)_NETLIST) \
	  $$(call place_and_route,$$($(1)_$(2)_SCRIPT),$(FLOW_BUILD)/$(1)/$$($(1)_$(2)_STAGE).log)

$(word $(2),$(STAGE_TARGETS))-$(1): $(FLOW_BUILD)/$(1)/$$($(1)_$(2)_STAGE).odb

.PHONY: $(word $(2),$(STAGE_TARGETS))-$(1)
endef

$(foreach level,$(LEVELS),$(eval $(call level_rules,$(level))))
$(foreach level,$(LEVELS),$(foreach number,$(STAGE_NUMBERS),$(eval $(call stage_rules,$(level),$(number)))))

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------
# The link partition through placement, its floorplan check (also seen to fail
# on a broken copy), then the placed netlist against the RTL.
ci-flow: place-hxu_link check-hxu_link check-broken-hxu_link equivalence-hxu_link

.PHONY: ci-flow FORCE
include flow/backend.mk
include flow/handoff.mk
