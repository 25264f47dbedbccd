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
FLOW_COMMON := flow/common.tcl

export FLOW_HOME

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------
STAGE_NUMBERS := 1 2 3 4 5 6 7
STAGE_TARGETS := floorplan   taps     grid     scan          global          stitch          place
STAGE_NAMES   := 2_floorplan 3_taps   4_grid   5_scan_swap   6_global_place  7_scan_stitch   8_detail_place
STAGE_SCRIPTS := floorplan   taps     grid     scan_swap     global_place    scan_stitch     detail_place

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
                    constraints/$(1)_ports.sdc
$(1)_NETLIST     := $(FLOW_BUILD)/$(1)/1_synth/$(1).v
$(1)_PREVIOUS    := $(FLOW_BUILD)/$(1)/1_synth/$(1).v \
                    $(patsubst %,$(FLOW_BUILD)/$(1)/%.odb,$(filter-out 8_detail_place,$(STAGE_NAMES)))

$(FLOW_BUILD)/$(1)/1_synth.sum: $(RTL_FILES) $$($(1)_CONSTRAINTS) tools/synth.tcl tools/tools.mk FORCE
	$$(update_sum)

$$($(1)_NETLIST): $(FLOW_BUILD)/$(1)/1_synth.sum
	@rm -rf $(FLOW_BUILD)/$(1)/1_synth
	$$(call synthesize,$(1),$(FLOW_BUILD)/$(1)/1_synth,$$($(1)_SDC),$(RTL_FILES))

synth-$(1): $$($(1)_NETLIST)

reports-$(1): $(FLOW_BUILD)/$(1)/8_detail_place.odb flow/reports.tcl
	LEVEL=$(1) BUILD_DIR=$(FLOW_BUILD)/$(1) \
	  $$(call place_and_route,flow/reports.tcl,$(FLOW_BUILD)/$(1)/reports.log)
	@cat $(FLOW_BUILD)/$(1)/reports/8_detail_place.rpt

image-$(1): $(FLOW_BUILD)/$(1)/8_detail_place.odb flow/image.tcl
	QT_QPA_PLATFORM=offscreen LEVEL=$(1) BUILD_DIR=$(FLOW_BUILD)/$(1) \
	  openroad -no_splash -exit flow/image.tcl > $(FLOW_BUILD)/$(1)/image.log 2>&1

check-$(1): $(FLOW_BUILD)/$(1)/8_detail_place.odb tests/floorplan_check.py
	python3 tests/floorplan_check.py flow/$(1).tcl $(FLOW_BUILD)/$(1)/8_detail_place.def

# The same check must fail on a copy with one link pin moved to the south edge.
check-broken-$(1): $(FLOW_BUILD)/$(1)/8_detail_place.odb tests/floorplan_check.py tests/cases/floorplan_pin_moved.sed
	sed -f tests/cases/floorplan_pin_moved.sed $(FLOW_BUILD)/$(1)/8_detail_place.def \
	  > $(FLOW_BUILD)/$(1)/floorplan_pin_moved.def
	@cmp -s $(FLOW_BUILD)/$(1)/8_detail_place.def $(FLOW_BUILD)/$(1)/floorplan_pin_moved.def \
	  && { echo "floorplan_pin_moved: the case changed nothing"; exit 1; } || true
	python3 tests/floorplan_check.py flow/$(1).tcl $(FLOW_BUILD)/$(1)/floorplan_pin_moved.def \
	  > $(FLOW_BUILD)/$(1)/floorplan_pin_moved.log; test $$$$? -eq 1
	grep "MISS pin lnk_p_tx_valid is on the bottom edge" $(FLOW_BUILD)/$(1)/floorplan_pin_moved.log

equivalence-$(1): $(FLOW_BUILD)/$(1)/8_detail_place.odb
	$$(call equivalence,$(1),$(FLOW_BUILD)/$(1)/equivalence,$(FLOW_BUILD)/$(1)/8_detail_place.v,$(FLOW_BUILD)/$(1)/1_synth/stages,$(RTL_FILES))

.PHONY: synth-$(1) reports-$(1) image-$(1) check-$(1) check-broken-$(1) equivalence-$(1)
endef

# $(call stage_rules,LEVEL,NUMBER)
define stage_rules
$(1)_$(2)_STAGE  := $(word $(2),$(STAGE_NAMES))
$(1)_$(2)_SCRIPT := flow/$(word $(2),$(STAGE_SCRIPTS)).tcl

$(FLOW_BUILD)/$(1)/$$($(1)_$(2)_STAGE).sum: $(word $(2),$($(1)_PREVIOUS)) $$($(1)_$(2)_SCRIPT) \
    $(FLOW_COMMON) flow/$(1).tcl $$($(1)_CONSTRAINTS) FORCE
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
