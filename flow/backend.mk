# ============================================================================
# backend.mk: clock tree, routing, GDS and routed views
# ============================================================================
# Targets per level: cts-LEVEL, route-LEVEL, finish-LEVEL, gds-LEVEL and
# views-routed-LEVEL. Each stage restarts from the database of the one before.

BACKEND_COMMON := $(FLOW_COMMON) flow/backend.tcl
KIT_DIR        := $(FLOW_HOME)/platforms/asap7

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------
# Each entry is stage:script:previous stage.
BACKEND_STAGES := \
  10_clock_tree:clock_tree:8_detail_place \
  11_clock_repair:clock_repair:10_clock_tree \
  12_hold_repair:hold_repair:11_clock_repair \
  13_route_global:route_global:12_hold_repair \
  14_route_detail:route_detail:13_route_global \
  15_antenna:antenna:14_route_detail \
  15_eco:eco:15_antenna \
  16_fill:fill:15_eco \
  17_final:final:16_fill

field = $(word $(1),$(subst :, ,$(2)))

# Tool hooks and other scripts that a stage script sources
STAGE_HOOKS_eco   := tools/routed_repair.tcl
STAGE_HOOKS_clock_spine := tools/extraction_estimates.tcl
STAGE_SOURCES_clock_tree := flow/clock_structure.tcl
STAGE_SOURCES_route_global := flow/port_buffers.tcl
STAGE_SOURCES_eco := flow/port_buffers.tcl flow/slew_split_eco.tcl flow/sram_hold_eco.tcl flow/hold_trim_eco.tcl flow/clock_balance_eco.tcl flow/clock_sinks.tcl flow/bus_strip_eco.tcl flow/bus_nets.tcl flow/eco_edit.tcl
STAGE_SOURCES_final := flow/clock_sinks.tcl

# A level may run a script of its own for a stage: the top builds its clock
# spine in place of the tree.
STAGE_SCRIPT_hxu_top_clock_tree := clock_spine
STAGE_SOURCES_clock_spine := flow/clock_sinks.tcl

# The top's clock stages balance its branches on the partitions' sinks.
PARTITION_SINKS := $(FLOW_BUILD)/hxu_link/views_routed/hxu_link_clock.tsv \
                   $(FLOW_BUILD)/hxu_mem/views_routed/hxu_mem_clock.tsv
STAGE_INPUTS_hxu_top_clock_spine := $(PARTITION_SINKS)
STAGE_INPUTS_hxu_top_eco := $(PARTITION_SINKS)

# $(call backend_stage,LEVEL,STAGE,SCRIPT,PREVIOUS)
define backend_stage
$(FLOW_BUILD)/$(1)/$(2).sum: $(FLOW_BUILD)/$(1)/$(4).odb flow/$(3).tcl $(BACKEND_COMMON) flow/$(1).tcl \
    $(STAGE_EXTRAS_$(1)) $(STAGE_HOOKS_$(3)) $(STAGE_SOURCES_$(3)) $(STAGE_INPUTS_$(1)_$(3)) \
    $$($(1)_CONSTRAINTS) $(VIEWS_$(1)) FORCE
	$$(update_sum)

$(FLOW_BUILD)/$(1)/$(2).odb: $(FLOW_BUILD)/$(1)/$(2).sum
	LEVEL=$(1) BUILD_DIR=$(FLOW_BUILD)/$(1) \
	  $$(call place_and_route,flow/$(3).tcl,$(FLOW_BUILD)/$(1)/$(2).log)
endef

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------
# GDS from the final DEF and the kit's cell layouts. The SRAMs and register
# files ship no layout and stay empty cells, which sign-off takes as black
# boxes.
GDS_LEFS  = $(KIT_DIR)/lef/asap7_tech_1x_201209.lef $(KIT_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
            $(KIT_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
            $(KIT_DIR)/lef/fakeregfile_64x64.lef $(KIT_DIR)/lef/fakeram_256x128.lef \
            $(KIT_DIR)/lef/fakeram7_128x64.lef
GDS_CELLS = $(KIT_DIR)/gds/asap7sc7p5t_28_L_220121a.gds $(KIT_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds

# The top takes the partitions' layouts in place of their abstracts.
GDS_BLOCKS_hxu_top = $(FLOW_BUILD)/hxu_link/hxu_link.gds $(FLOW_BUILD)/hxu_mem/hxu_mem.gds

# $(call backend_level,LEVEL)
define backend_level
cts-$(1): $(FLOW_BUILD)/$(1)/12_hold_repair.odb

route-$(1): $(FLOW_BUILD)/$(1)/15_antenna.odb

finish-$(1): $(FLOW_BUILD)/$(1)/17_final.odb

$(FLOW_BUILD)/$(1)/$(1).gds: $(FLOW_BUILD)/$(1)/17_final.odb flow/gds_merge.py $(GDS_BLOCKS_$(1))
	python3 flow/gds_merge.py --def $(FLOW_BUILD)/$(1)/17_final.def --top $(1) \
	  --tech $(KIT_DIR)/KLayout/asap7.lyt $(addprefix --lef ,$(GDS_LEFS) $(VIEWS_$(1))) \
	  $(addprefix --gds ,$(GDS_CELLS) $(GDS_BLOCKS_$(1))) \
	  --allow-empty 'fake.*' --out $$@ > $(FLOW_BUILD)/$(1)/gds.log 2>&1 || { tail -n 20 $(FLOW_BUILD)/$(1)/gds.log; exit 1; }

gds-$(1): $(FLOW_BUILD)/$(1)/$(1).gds

# One session a corner, as for the placed views
$(FLOW_BUILD)/$(1)/views_routed/$(1).lef: $(FLOW_BUILD)/$(1)/17_final.odb flow/views_routed.tcl \
    constraints/$(1)_view.sdc
	CORNER=ss LEVEL=$(1) BUILD_DIR=$(FLOW_BUILD)/$(1) \
	  $$(call place_and_route,flow/views_routed.tcl,$(FLOW_BUILD)/$(1)/views_routed_ss.log)
	CORNER=tt LEVEL=$(1) BUILD_DIR=$(FLOW_BUILD)/$(1) \
	  $$(call place_and_route,flow/views_routed.tcl,$(FLOW_BUILD)/$(1)/views_routed_tt.log)
	CORNER=ff LEVEL=$(1) BUILD_DIR=$(FLOW_BUILD)/$(1) \
	  $$(call place_and_route,flow/views_routed.tcl,$(FLOW_BUILD)/$(1)/views_routed_ff.log)
	if [ -f $(FLOW_BUILD)/$(1)/17_final.clock.tsv ]; then \
	  cp $(FLOW_BUILD)/$(1)/17_final.clock.tsv $(FLOW_BUILD)/$(1)/views_routed/$(1)_clock.tsv; fi

$(FLOW_BUILD)/$(1)/views_routed/$(1)_clock.tsv: $(FLOW_BUILD)/$(1)/views_routed/$(1).lef
	@test -s $$@ || { echo "$$@: the final stage wrote no clock sinks"; exit 1; }

$(FLOW_BUILD)/$(1)/views_routed/$(1)_ss.lib: $(FLOW_BUILD)/$(1)/views_routed/$(1).lef
	@test -s $$@ || { echo "$$@: the view session wrote no SS model"; exit 1; }

views-routed-$(1): $(FLOW_BUILD)/$(1)/views_routed/$(1).lef

.PHONY: cts-$(1) route-$(1) finish-$(1) gds-$(1) views-routed-$(1)
endef

stage_script  = $(or $(STAGE_SCRIPT_$(1)_$(2)),$(2))
backend_entry = $(call backend_stage,$(1),$(call field,1,$(2)),$(call stage_script,$(1),$(call field,2,$(2))),$(call field,3,$(2)))

$(foreach level,$(LEVELS),$(foreach entry,$(BACKEND_STAGES),$(eval $(call backend_entry,$(level),$(entry)))))
$(foreach level,$(LEVELS),$(eval $(call backend_level,$(level))))
