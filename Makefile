# ============================================================================
# Makefile: Cradock-HXU build, checks and sign-off
# ============================================================================
include flow.mk
include checks/checks.mk
include tests/scan/scan.mk

SIGNOFF_LEVELS := hxu_link hxu_mem hxu_top
SIM_MODELS     := tb/models/fakeram_256x128.sv tb/models/fakeram7_128x64.sv \
                  tb/models/fakeregfile_64x64.sv tb/models/ICGx1_ASAP7_75t_L.sv \
                  tb/models/BUFx6f_ASAP7_75t_L.sv

.DEFAULT_GOAL := all

all: $(addprefix gds-,$(SIGNOFF_LEVELS)) $(addprefix views-routed-,$(SIGNOFF_LEVELS)) bump-sources

# ----------------------------------------------------------------------------
# Reference model and protocol models
# ----------------------------------------------------------------------------
test-model:
	python3 -m pytest -q -p no:cacheprovider model/test_ref.py

-include model/murphi/model.mk

# ----------------------------------------------------------------------------
# Listed miss: exchange time at PHY latency and turnaround 6 and 8
# ----------------------------------------------------------------------------
exchange-time-miss: $(FLOW_BUILD)/xcheck/files.txt
	tests/bench/exchange_time_miss.sh $<

# ----------------------------------------------------------------------------
# Four-state reset check
# ----------------------------------------------------------------------------
$(FLOW_BUILD)/xcheck/files.txt: designs/hxu_top.json
	@mkdir -p $(@D)
	python3 -c "import json; print('\n'.join(json.load(open('$<'))['files']))" > $@
	printf '%s\n' $(SIM_MODELS) >> $@

xcheck: $(FLOW_BUILD)/xcheck/files.txt
	tests/xcheck/run.sh $<

# The check must fail with the port gate broken.
xcheck-broken: $(FLOW_BUILD)/xcheck/files.txt
	! tests/xcheck/run.sh --bad port_gate $<

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------
# Function checks on the RTL, at every level, the three levels side by side
$(addprefix signoff-function-,$(SIGNOFF_LEVELS)): signoff-function-%:
	@mkdir -p $(FLOW_BUILD)/signoff
	signoff run signoff/$*.toml --only lock,design,bench,coverage,mutants \
	  --out $(FLOW_BUILD)/signoff/$*.function > $(FLOW_BUILD)/signoff/$*.function.log 2>&1; \
	  status=$$?; cat $(FLOW_BUILD)/signoff/$*.function.log; exit $$status

signoff-function:
	$(MAKE) -j3 $(addprefix signoff-function-,$(SIGNOFF_LEVELS))

# Constraints and taps on the placed layout, or on the netlist where no layout is made
signoff-early-hxu_link: place-hxu_link
	signoff run signoff/hxu_link.toml --early $(FLOW_BUILD)/hxu_link/8_detail_place.def \
	  --out $(FLOW_BUILD)/signoff/hxu_link.early

signoff-early-hxu_mem: synth-hxu_mem
	signoff run signoff/hxu_mem.toml --early $(hxu_mem_NETLIST) --out $(FLOW_BUILD)/signoff/hxu_mem.early

signoff-early-hxu_top: synth-hxu_top
	signoff run signoff/hxu_top.toml --early $(hxu_top_NETLIST) --out $(FLOW_BUILD)/signoff/hxu_top.early

# The top's bump feed points for sign-off, from its routed grid. A run on the
# build reads them from there (-D bumps); signoff/hxu_top.bumps.toml holds
# those of an earlier build for runs without a routed top.
BUMPS := $(FLOW_BUILD)/hxu_top/bumps.toml
$(BUMPS): $(FLOW_BUILD)/hxu_top/17_final.odb checks/bump_sources.py
	python3 checks/bump_sources.py $(FLOW_BUILD)/hxu_top/17_final.def --out $@

bump-sources: $(BUMPS)

# The top's picture with the partitions' placed cells and macros, from its GDS
PICTURE_PYTHON ?= $(or $(PYTHON_EXE),python3)
image-contents: gds-hxu_top flow/gds_image.py
	$(PICTURE_PYTHON) flow/gds_image.py $(FLOW_BUILD)/hxu_top/hxu_top.gds --top hxu_top \
	  --block hxu_link --block hxu_mem $(addprefix --macro-lef ,$(filter $(KIT_DIR)/lef/fake%,$(GDS_LEFS))) \
	  --width 1600 --out $(FLOW_BUILD)/hxu_top/contents.png

# The partitions' bus output loads, from the top's bus plan
KIT_LIBS := $(FLOW_HOME)/platforms/asap7/lib/NLDM
bus-loads: $(FLOW_BUILD)/hxu_top/8_detail_place.odb flow/bus_loads.py
	python3 flow/bus_loads.py $(FLOW_BUILD)/hxu_top/reports/bus_plan.rpt \
	  --repeater BUFx6f_ASAP7_75t_L --repeater-lib $(KIT_LIBS)/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz \
	  --link-lib $(FLOW_BUILD)/hxu_link/$(TOP_VIEWS)/hxu_link_ss.lib \
	  --mem-lib $(FLOW_BUILD)/hxu_mem/$(TOP_VIEWS)/hxu_mem_ss.lib \
	  --link-out constraints/hxu_link_bus_loads.sdc --mem-out constraints/hxu_mem_bus_loads.sdc \
	  --piece-limit $$(sed -n 's/^set bus_piece_limit *//p' flow/hxu_top.tcl)

# Every check at every level, partitions first, then the project's own
# checks. Every level and check runs even after one fails, and the last line
# names each level's verdict and each check's result. Only a PASS of every
# level and every check passes; an OPEN run exits 0, so its report is read.
# SIGNOFF_ARGS passes options to every level's run, such as --record after a
# change that moves the recorded figures.
SIGNOFF_ARGS   ?=
SIGNOFF_CHECKS := $(addprefix check-,$(SIGNOFF_LEVELS)) flat-final scan-flush scan-enable slvt-final

signoff: all
	mkdir -p $(FLOW_BUILD)/signoff && touch $(FLOW_BUILD)/signoff/started; \
	runs=""; \
	for level in $(SIGNOFF_LEVELS); do \
	  vars="-D build=$(FLOW_BUILD)"; \
	  if [ $$level = hxu_top ]; then vars="$$vars -D bumps=$(BUMPS)"; fi; \
	  signoff run signoff/$$level.toml $$vars $(SIGNOFF_ARGS) --out $(FLOW_BUILD)/signoff/$$level; \
	  status=$$?; \
	  runs="$$runs --level $$level=$(FLOW_BUILD)/signoff/$$level/report.json --exit $$level=$$status"; \
	done; \
	checks=""; \
	for check in $(SIGNOFF_CHECKS); do \
	  $(MAKE) $$check; \
	  checks="$$checks --check $$check=$$?"; \
	done; \
	python3 checks/signoff_summary.py --since $(FLOW_BUILD)/signoff/started $$runs $$checks

# The summary must fail on the saved reports of a sign-off (SUMMARY_RUNS, one
# folder a level) with the top's verdict OPEN, unreadable, cut short, missing
# or older than the run, on a run that exits with an error and on a failed
# check, and pass on the partitions' reports alone with every check passed.
SUMMARY_RUNS   ?= $(FLOW_BUILD)/signoff
SUMMARY_BROKEN := $(FLOW_BUILD)/summary_broken
summary_levels  = $(foreach level,$(SIGNOFF_LEVELS),--level $(level)=$(SUMMARY_BROKEN)/$(1)/$(level)/report.json)
summary_passed := $(foreach check,$(SIGNOFF_CHECKS),--check $(check)=0)
summary_failed := $(foreach check,$(SIGNOFF_CHECKS),--check $(check)=$(if $(filter flat-final,$(check)),2,0))

# $(call summary_case,NAME,EXPECTED_EXIT,EXPECTED_MESSAGE,ARGUMENTS), the
# message as an extended regular expression without a comma
summary_case = python3 checks/signoff_summary.py $(4) > $(SUMMARY_BROKEN)/$(1).out 2>&1; status=$$?; \
  sed 's/^/  /' $(SUMMARY_BROKEN)/$(1).out; \
  if [ $$status -eq $(2) ] && grep -qE '$(3)' $(SUMMARY_BROKEN)/$(1).out; then echo "$(1): exit $$status as expected"; \
  else echo "$(1): exit $$status, not as expected"; fail=1; fi

# $(call summary_copy,CASE): the saved reports, with the top's to be edited
summary_copy = for level in $(SIGNOFF_LEVELS); do \
    mkdir -p $(SUMMARY_BROKEN)/$(1)/$$level && cp $(SUMMARY_RUNS)/$$level/report.json $(SUMMARY_BROKEN)/$(1)/$$level/ || exit 1; \
  done

# $(call summary_verdict,CASE,VERDICT) rewrites the top's verdict line.
summary_verdict = sed -i -E 's/^( *"verdict": )"[A-Z]+"/\1"$(2)"/' $(SUMMARY_BROKEN)/$(1)/hxu_top/report.json && \
  grep -q '"verdict": "$(2)"' $(SUMMARY_BROKEN)/$(1)/hxu_top/report.json

signoff-summary-broken: checks/signoff_summary.py
	@rm -rf $(SUMMARY_BROKEN) && mkdir -p $(SUMMARY_BROKEN) && touch $(SUMMARY_BROKEN)/started
	@for level in $(SIGNOFF_LEVELS); do \
	  test -s $(SUMMARY_RUNS)/$$level/report.json || { echo "no report $(SUMMARY_RUNS)/$$level/report.json"; exit 1; }; \
	done
	@$(call summary_copy,open) && $(call summary_verdict,open,OPEN)
	@$(call summary_copy,unreadable) && $(call summary_verdict,unreadable,SIGNED)
	@$(call summary_copy,cut) && head -c 300 $(SUMMARY_RUNS)/hxu_top/report.json > $(SUMMARY_BROKEN)/cut/hxu_top/report.json
	@$(call summary_copy,missing) && rm $(SUMMARY_BROKEN)/missing/hxu_top/report.json
	@$(call summary_copy,stale) && touch -d '1 hour ago' $(SUMMARY_BROKEN)/stale/hxu_top/report.json
	@$(call summary_copy,passed)
	@fail=0; \
	  $(call summary_case,open,1,hxu_top OPEN,$(call summary_levels,open) $(summary_passed)); \
	  $(call summary_case,unreadable,1,hxu_top unreadable,$(call summary_levels,unreadable) $(summary_passed)); \
	  $(call summary_case,cut,1,hxu_top unreadable,$(call summary_levels,cut) $(summary_passed)); \
	  $(call summary_case,missing,1,hxu_top missing,$(call summary_levels,missing) $(summary_passed)); \
	  $(call summary_case,stale,1,hxu_top missing,--since $(SUMMARY_BROKEN)/started $(call summary_levels,stale) $(summary_passed)); \
	  $(call summary_case,run_error,1,hxu_link PASS .exit 1.,--level hxu_link=$(SUMMARY_BROKEN)/passed/hxu_link/report.json \
	    --exit hxu_link=1 $(summary_passed)); \
	  $(call summary_case,failed_check,1,flat-final fail,--level hxu_link=$(SUMMARY_BROKEN)/passed/hxu_link/report.json \
	    --level hxu_mem=$(SUMMARY_BROKEN)/passed/hxu_mem/report.json $(summary_failed)); \
	  $(call summary_case,partitions_passed,0,^SIGNOFF SUMMARY PASS,--level hxu_link=$(SUMMARY_BROKEN)/passed/hxu_link/report.json \
	    --level hxu_mem=$(SUMMARY_BROKEN)/passed/hxu_mem/report.json $(summary_passed)); \
	  exit $$fail

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------
# The scan flush runs on the placed link partition, whose chains are stitched.
ci-scan: place-hxu_link
	$(MAKE) scan-flush-hxu_link scan-flush-broken SCAN_NETLIST_hxu_link=$(FLOW_BUILD)/hxu_link/8_detail_place.v

CI_STEPS := test-model xcheck xcheck-broken exchange-time-miss signoff-function ci-flow ci-scan \
            $(addprefix signoff-early-,$(SIGNOFF_LEVELS))

# The top's early check synthesizes it against the placed partition views, so
# that CI routes no partition.
ci:
	$(MAKE) $(CI_STEPS) TOP_VIEWS=views

ci-steps:
	@echo $(words $(CI_STEPS))

.PHONY: all test-model xcheck xcheck-broken exchange-time-miss signoff signoff-summary-broken ci ci-steps ci-scan bump-sources bus-loads image-contents signoff-function \
        $(addprefix signoff-function-,$(SIGNOFF_LEVELS)) $(addprefix signoff-early-,$(SIGNOFF_LEVELS))
