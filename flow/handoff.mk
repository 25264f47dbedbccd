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

# A mode file with the constraints/ files that it sources inlined. The
# sign-off's clock arrival procs stay a source of the installed file, and the
# port budgets count from the built tree only where clock_tree_built is set.
flatten_sdc = awk 'function inline(file,  line, words, status) { \
    while ((status = (getline line < file)) > 0) { \
      if (line ~ /^[ \t]*source[ \t]+constraints\//) { split(line, words); print "\# inlined " words[2]; inline(words[2]) } \
      else print line \
    } \
    if (status < 0) { print "cannot read " file > "/dev/stderr"; exit 1 } \
    close(file) \
  } \
  BEGIN { inline(ARGV[1]); exit }' $(1)

$(addprefix handoff-,$(LEVELS)): handoff-%: gds-% views-routed-% finish-%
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
	  $(call flatten_sdc,constraints/$*_$$mode.sdc) > $(HANDOFF_DIR)/$*/$*_$$mode.sdc || exit 1; \
	  echo "$*_$$mode.sdc constraints/$*_$$mode.sdc" >> $(HANDOFF_DIR)/$*/.generators; \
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

handoff: $(addprefix handoff-,$(LEVELS))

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

.PHONY: handoff $(addprefix handoff-,$(LEVELS)) freeze-report freeze-report-broken
