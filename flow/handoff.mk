# ============================================================================
# handoff.mk: hand-off views of each level and the freeze report
# ============================================================================

HANDOFF_DIR     := $(FLOW_BUILD)/handoff
HANDOFF_CORNERS := ss tt ff
HANDOFF_MODES   := func shift

# ----------------------------------------------------------------------------
# Hand-off
# ----------------------------------------------------------------------------
# Each entry is source:name in the hand-off folder:generator. The kit has one
# extraction rule set, and each corner's SPEF comes from that corner's own
# view session.
handoff_files = $(FLOW_BUILD)/$(1)/$(1).gds:$(1).gds:flow/gds_merge.py \
                $(FLOW_BUILD)/$(1)/views_routed/$(1).lef:$(1).lef:flow/views_routed.tcl \
                $(foreach corner,$(HANDOFF_CORNERS),$(FLOW_BUILD)/$(1)/views_routed/$(1)_$(corner).lib:$(1)_$(corner).lib:flow/views_routed.tcl) \
                $(foreach corner,$(HANDOFF_CORNERS),$(FLOW_BUILD)/$(1)/views_routed/$(1)_$(corner).spef:$(1)_$(corner).spef:flow/views_routed.tcl) \
                $(FLOW_BUILD)/$(1)/17_final.v:$(1).v:flow/final.tcl

# ----------------------------------------------------------------------------
# Stand-alone SDC
# ----------------------------------------------------------------------------
# Sign-off's timing group reads each mode's constraints on the routed level,
# one corner a session, and keeps them as its timer held them. Each mode's SDC
# is written with the files that it sources and the register that sign-off's
# session at SS took for the port budgets, and must then read alone in a
# fresh timer session, outside the project, with the level's final netlist
# and Liberty at SS.
HANDOFF_WORK   := $(FLOW_BUILD)/handoff_sdc
HANDOFF_CORNER := SS
TIMER          := openroad -no_splash -exit -threads $(TOOL_THREADS)
ALONE_TIMER    := sta -no_splash -exit -threads $(TOOL_THREADS)
KIT_NLDM       := $(FLOW_HOME)/platforms/asap7/lib/NLDM
KIT_SS_LIBERTY := $(foreach vt,LVT SLVT,$(addprefix $(KIT_NLDM)/asap7sc7p5t_,SEQ_$(vt)_SS_nldm_220123.lib \
                    INVBUF_$(vt)_SS_nldm_220122.lib.gz SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
                    AO_$(vt)_SS_nldm_211120.lib.gz OA_$(vt)_SS_nldm_211120.lib.gz)) \
                  $(addprefix $(KIT_NLDM)/,fakeregfile_64x64.lib fakeram_256x128.lib fakeram7_128x64.lib)

# Sign-off's timing of a level, again whenever its layout or constraints change
define handoff_signoff
$(HANDOFF_WORK)/$(1)/signoff/report.json: $(FLOW_BUILD)/$(1)/17_final.def $($(1)_CONSTRAINTS) signoff/$(1).toml \
    $(VIEWS_$(1)) $(patsubst %.lef,%_ss.lib,$(VIEWS_$(1)))
	@mkdir -p $(HANDOFF_WORK)/$(1)
	signoff run signoff/$(1).toml --only slack -D build=$(FLOW_BUILD) -j $(TOOL_THREADS) \
	  --out $(HANDOFF_WORK)/$(1)/signoff > $(HANDOFF_WORK)/$(1)/signoff.log 2>&1; tail -n 1 $(HANDOFF_WORK)/$(1)/signoff.log
	@test -s $$@ || { echo "$$@: sign-off's timing wrote no report"; exit 1; }
endef
$(foreach level,$(LEVELS),$(eval $(call handoff_signoff,$(level))))

# $(call handoff_reference,LEVEL,MODE[,CORNER]): the constraints as sign-off's timer held them
handoff_reference = $(HANDOFF_WORK)/$(1)/signoff/timing/$(2)/$(or $(3),$(HANDOFF_CORNER))/effective.sdc

# $(call handoff_timing,LEVEL,CORNER,SDC,OUT): port slacks and budget reference on sign-off's parasitics
handoff_timing = mkdir -p $(dir $(4)) && LEVEL=$(1) CORNER=$(2) SDC=$(3) HANDOFF_BUILD=$(FLOW_BUILD) OUT=$(4) \
  SPEF=$(HANDOFF_WORK)/$(1)/signoff/parasitics/$$(echo $(2) | tr a-z A-Z).spef \
  $(TIMER) checks/handoff_timing.tcl > $(4).log 2>&1 || { tail -n 20 $(4).log; exit 1; }

# $(call sdc_alone,LEVEL,SDC,NETLIST,LOG): the file read alone, from an empty folder
sdc_alone = rm -rf $(4).dir && mkdir -p $(4).dir && cd $(4).dir && \
  LEVEL=$(1) SDC=$(abspath $(2)) NETLIST=$(abspath $(3)) \
  LIBERTY="$(KIT_SS_LIBERTY) $(foreach partition,$(BLACKBOXES_$(1)),$(abspath $(HANDOFF_DIR)/$(partition)/$(partition)_ss.lib))" \
  $(ALONE_TIMER) $(CURDIR)/checks/handoff_sdc_alone.tcl > $(abspath $(4)) 2>&1; status=$$?; \
  cd $(CURDIR) && rm -rf $(4).dir && grep -F "$(notdir $(2))" $(4); exit $$status

$(addprefix handoff-,$(LEVELS)): handoff-%: gds-% views-routed-% finish-% $(HANDOFF_WORK)/%/signoff/report.json
	rm -rf $(HANDOFF_DIR)/$*
	mkdir -p $(HANDOFF_DIR)/$*
	@missing=0; for entry in $(call handoff_files,$*); do \
	  test -s $${entry%%:*} || { echo "handoff-$*: $${entry%%:*} is missing or empty"; missing=1; }; \
	done; exit $$missing
	@for entry in $(call handoff_files,$*); do \
	  name=$${entry#*:}; cp $${entry%%:*} $(HANDOFF_DIR)/$*/$${name%%:*} || exit 1; \
	  echo "$${name%%:*} $${name#*:}" >> $(HANDOFF_DIR)/$*/.generators; \
	done

	@for mode in $(HANDOFF_MODES); do \
	  python3 checks/handoff_sdc.py constraints/$*_$$mode.sdc $(call handoff_reference,$*,$$mode) \
	    --corner $(HANDOFF_CORNER) --out $(HANDOFF_DIR)/$*/$*_$$mode.sdc || exit 1; \
	  echo "$*_$$mode.sdc checks/handoff_sdc.py" >> $(HANDOFF_DIR)/$*/.generators; \
	done
	@for mode in $(HANDOFF_MODES); do \
	  ( $(call sdc_alone,$*,$(HANDOFF_DIR)/$*/$*_$$mode.sdc,$(HANDOFF_DIR)/$*/$*.v,$(HANDOFF_WORK)/$*/alone_$$mode.log) ) || exit 1; \
	done

	@commit=$$(git rev-parse --short HEAD) || exit 1; \
	git --no-optional-locks diff --quiet HEAD --; \
	case $$? in 0) ;; 1) commit=$$commit-dirty ;; *) exit 1 ;; esac; \
	cd $(HANDOFF_DIR)/$* && ( \
	  echo "# $* hand-off, commit $$commit"; \
	  echo "# sha256, size in bytes, file, generator"; \
	  for file in $$(ls | grep -v '^MANIFEST'); do \
	    test -s $$file || { echo "handoff-$*: $$file is empty" >&2; exit 1; }; \
	    generator=$$(awk -v file=$$file '$$1 == file { print $$2 }' .generators); \
	    test -n "$$generator" || { echo "handoff-$*: $$file has no generator" >&2; exit 1; }; \
	    printf '%s  %12s  %-22s  %s\n' $$(sha256sum $$file | cut -d' ' -f1) $$(stat -c %s $$file) $$file $$generator; \
	  done ) > MANIFEST.new && mv MANIFEST.new MANIFEST && rm .generators || { rm -f MANIFEST.new; exit 1; }
	@cat $(HANDOFF_DIR)/$*/MANIFEST

# The top's SDC reads with its partitions' Liberty from the hand-off.
handoff-hxu_top: handoff-hxu_link handoff-hxu_mem

handoff: $(addprefix handoff-,$(LEVELS))

# The stand-alone read must fail on the mode file with only its constraints/
# files inlined, which still sources the bus loads and the sign-off helper,
# and on a written file that names a port the netlist lacks.
HANDOFF_BROKEN := $(HANDOFF_WORK)/broken

# $(call inline_sdc,MODE_FILE)
inline_sdc = awk 'function inline(file,  line, words, status) { \
    while ((status = (getline line < file)) > 0) { \
      if (line ~ /^[ \t]*source[ \t]+constraints\//) { split(line, words); print "\# inlined " words[2]; inline(words[2]) } \
      else print line \
    } \
    if (status < 0) { print "cannot read " file > "/dev/stderr"; exit 1 } \
    close(file) \
  } \
  BEGIN { inline(ARGV[1]); exit }' $(1)

handoff-sdc-broken:
	@test -s $(HANDOFF_DIR)/hxu_link/hxu_link_func.sdc || { echo "no $(HANDOFF_DIR)/hxu_link/hxu_link_func.sdc: make handoff first"; exit 1; }
	@rm -rf $(HANDOFF_BROKEN) && mkdir -p $(HANDOFF_BROKEN)
	@$(call inline_sdc,constraints/hxu_link_func.sdc) > $(HANDOFF_BROKEN)/inlined.sdc
	@sed 's/^  spn_valid  spn_face /  spn_valid_absent  spn_face /' $(HANDOFF_DIR)/hxu_link/hxu_link_func.sdc \
	  > $(HANDOFF_BROKEN)/unmatched.sdc
	@! cmp -s $(HANDOFF_DIR)/hxu_link/hxu_link_func.sdc $(HANDOFF_BROKEN)/unmatched.sdc || \
	  { echo "unmatched: the case changed nothing"; exit 1; }
	@fail=0; \
	  for case in inlined:"needs another file: source /opt/signoff/sdc.tcl" unmatched:"spn_valid_absent"; do \
	    name=$${case%%:*}; expected=$${case#*:}; \
	    ( $(call sdc_alone,hxu_link,$(HANDOFF_BROKEN)/$$name.sdc,$(HANDOFF_DIR)/hxu_link/hxu_link.v,$(HANDOFF_BROKEN)/$$name.log) ); \
	    status=$$?; \
	    if [ $$status -eq 1 ] && grep -qF "$$expected" $(HANDOFF_BROKEN)/$$name.log; then echo "$$name: failed as expected"; \
	    else echo "$$name: the check did not fail as expected (exit $$status)"; fail=1; fi; \
	  done; exit $$fail

# Port slacks of the written SDC against the constraints as sign-off's timer
# held them, both on sign-off's parasitics of the routed level at SS and FF,
# each reading in a session of its own
$(addprefix handoff-compare-,$(LEVELS)): handoff-compare-%:
	@for mode in $(HANDOFF_MODES); do \
	  test -s $(HANDOFF_DIR)/$*/$*_$$mode.sdc || { echo "no $(HANDOFF_DIR)/$*/$*_$$mode.sdc: make handoff first"; exit 1; }; \
	done
	@for mode in $(HANDOFF_MODES); do \
	  for corner in ss ff; do \
	    $(call handoff_timing,$*,$$corner,$(call handoff_reference,$*,$$mode,$$(echo $$corner | tr a-z A-Z)),$(HANDOFF_WORK)/$*/signoff_$${mode}_$$corner); \
	    $(call handoff_timing,$*,$$corner,$(HANDOFF_DIR)/$*/$*_$$mode.sdc,$(HANDOFF_WORK)/$*/handoff_$${mode}_$$corner); \
	  done; \
	done
	@python3 checks/handoff_compare.py $(HANDOFF_WORK)/$* --level $* $(addprefix --mode ,$(HANDOFF_MODES)) \
	  --signoff $(HANDOFF_WORK)/$*/signoff > $(HANDOFF_WORK)/$*/compare.rpt; status=$$?; \
	  cat $(HANDOFF_WORK)/$*/compare.rpt; exit $$status

handoff-compare: $(addprefix handoff-compare-,$(LEVELS))

# ----------------------------------------------------------------------------
# Freeze report
# ----------------------------------------------------------------------------
# A level's stage can be set apart for a level that is not routed yet, e.g.
# FREEZE_STAGE_hxu_top=8_detail_place.
FREEZE_REPORT := $(HANDOFF_DIR)/freeze_report.rst
FREEZE_VIEWS  := $(sort $(foreach level,$(LEVELS),$(VIEWS_$(level))))

freeze_stage  = $(or $(FREEZE_STAGE_$(1)),17_final)
freeze_target = $(shell sed -n 's/^set utilization_limit *//p' flow/$(1).tcl)
freeze_lefs   = $(addprefix --lef ,$(GDS_LEFS)) $(addprefix --partition-lef ,$(FREEZE_VIEWS))
freeze_level  = --level $(1) $(2) $($(1)_NETLIST) $(addprefix --target $(1)=,$(call freeze_target,$(1)))

freeze-report: $(foreach level,$(LEVELS),$(FLOW_BUILD)/$(level)/$(call freeze_stage,$(level)).odb) \
    $(FREEZE_VIEWS) flow/freeze_report.py
	@mkdir -p $(HANDOFF_DIR)
	python3 flow/freeze_report.py $(freeze_lefs) --out $(FREEZE_REPORT) \
	  $(foreach level,$(LEVELS),$(call freeze_level,$(level),$(FLOW_BUILD)/$(level)/$(call freeze_stage,$(level)).def))

# The report must fail on a layout with a master that no LEF defines, and on a
# missing netlist.
FREEZE_BROKEN := $(HANDOFF_DIR)/freeze_broken

# $(call freeze_must_fail,CASE,MESSAGE,LEVEL ARGUMENTS)
freeze_must_fail = python3 flow/freeze_report.py $(freeze_lefs) --out $(FREEZE_BROKEN)/$(1).rst $(3) \
    > $(FREEZE_BROKEN)/$(1).log 2>&1; status=$$?; cat $(FREEZE_BROKEN)/$(1).log; \
  if [ $$status -ne 1 ] || ! grep -qF "$(2)" $(FREEZE_BROKEN)/$(1).log; then \
    echo "$(1): the report did not fail as expected (exit $$status)"; exit 1; fi; \
  echo "$(1): failed as expected"

freeze-report-broken: $(FLOW_BUILD)/hxu_link/$(call freeze_stage,hxu_link).odb flow/freeze_report.py
	@rm -rf $(FREEZE_BROKEN)
	@mkdir -p $(FREEZE_BROKEN)
	awk '/^COMPONENTS/ { inside = 1 } inside && !done && $$1 == "-" { $$3 = "hxu_undefined_cell"; done = 1 } 1' \
	  $(FLOW_BUILD)/hxu_link/$(call freeze_stage,hxu_link).def > $(FREEZE_BROKEN)/undefined_master.def
	@$(call freeze_must_fail,undefined_master,no LEF defines master hxu_undefined_cell,\
	  $(call freeze_level,hxu_link,$(FREEZE_BROKEN)/undefined_master.def))
	@$(call freeze_must_fail,missing_netlist,cannot read $(FREEZE_BROKEN)/hxu_link.v,\
	  --level hxu_link $(FLOW_BUILD)/hxu_link/$(call freeze_stage,hxu_link).def $(FREEZE_BROKEN)/hxu_link.v)

.PHONY: handoff $(addprefix handoff-,$(LEVELS)) handoff-sdc-broken handoff-compare $(addprefix handoff-compare-,$(LEVELS)) \
        freeze-report freeze-report-broken
