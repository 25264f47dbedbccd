# ============================================================================
# scan.mk: scan shift flush of every chain at every level
# ============================================================================
# The netlists default to the final ones of the flow. Each report is taken
# from reports/ beside its netlist unless SCAN_REPORT_<level> is given.

FLOW_BUILD    ?= build
FLOW_HOME     ?= /opt/orfs/flow
TOOL_THREADS  ?= 4
SCAN_DIR      ?= $(FLOW_BUILD)/scan
SCAN_SEED     ?= 1
SCAN_TIMEOUT  ?= 1200
SCAN_KIT      ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell

SCAN_NETLIST_hxu_link ?= $(FLOW_BUILD)/hxu_link/17_final.v
SCAN_NETLIST_hxu_mem  ?= $(FLOW_BUILD)/hxu_mem/17_final.v
SCAN_NETLIST_hxu_top  ?= $(FLOW_BUILD)/hxu_top/17_final.v
SCAN_REPORT_hxu_link  ?= $(dir $(SCAN_NETLIST_hxu_link))reports/scan_chains.rpt
SCAN_REPORT_hxu_mem   ?= $(dir $(SCAN_NETLIST_hxu_mem))reports/scan_chains.rpt
SCAN_REPORT_hxu_top   ?= $(dir $(SCAN_NETLIST_hxu_top))reports/scan_chains.rpt

# Netlists of a level and of its partitions, and its reports in chain order
SCAN_NETLISTS_hxu_link = $(SCAN_NETLIST_hxu_link)
SCAN_NETLISTS_hxu_mem  = $(SCAN_NETLIST_hxu_mem)
SCAN_NETLISTS_hxu_top  = $(SCAN_NETLIST_hxu_top) $(SCAN_NETLIST_hxu_link) $(SCAN_NETLIST_hxu_mem)
SCAN_REPORTS_hxu_link  = $(SCAN_REPORT_hxu_link)
SCAN_REPORTS_hxu_mem   = $(SCAN_REPORT_hxu_mem)
SCAN_REPORTS_hxu_top   = $(SCAN_REPORT_hxu_link) $(SCAN_REPORT_hxu_link) $(SCAN_REPORT_hxu_mem) \
                         $(SCAN_REPORT_hxu_link) $(SCAN_REPORT_hxu_link) $(SCAN_REPORT_hxu_top)

# Chains cut in the broken copy of the link netlist
SCAN_TIED_CHAIN  ?= 2
SCAN_SHORT_CHAIN ?= 5

scan_flush = SCAN_SEED=$(SCAN_SEED) SCAN_THREADS=$(TOOL_THREADS) SCAN_TIMEOUT=$(SCAN_TIMEOUT) \
             tests/scan/flush.sh $(1) $(2) $(SCAN_DIR)/cells "$(3)" "$(4)"

# ----------------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------------
$(SCAN_DIR)/cells/asap7_L.v: tests/scan/cell_models.py tb/models/ICGx1_ASAP7_75t_L.sv
	python3 tests/scan/cell_models.py $(SCAN_KIT) $(@D) tb/models/ICGx1_ASAP7_75t_L.sv

$(SCAN_DIR)/cells/asap7_SL.v: $(SCAN_DIR)/cells/asap7_L.v ;

# ----------------------------------------------------------------------------
# Flush
# ----------------------------------------------------------------------------
scan-flush-hxu_link scan-flush-hxu_mem scan-flush-hxu_top: scan-flush-%: $(SCAN_DIR)/cells/asap7_L.v
	$(call scan_flush,$*,$(SCAN_DIR)/$*,$(SCAN_NETLISTS_$*),$(SCAN_REPORTS_$*))

# One level after the other, to stay within the thread limit. Every level
# runs even when an earlier one fails.
scan-flush: $(SCAN_DIR)/cells/asap7_L.v
	@failed=""; \
	  for level in hxu_link hxu_mem hxu_top; do \
	    $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) scan-flush-$$level || failed="$$failed $$level"; \
	  done; \
	  if [ -n "$$failed" ]; then echo "scan: FAIL at$$failed"; exit 1; fi; \
	  echo "scan: PASS at hxu_link hxu_mem hxu_top"

# ----------------------------------------------------------------------------
# Broken chain
# ----------------------------------------------------------------------------
# The flush must fail on a copy of the link netlist with one chain tied low
# and another cut short, with the messages that cut_chain.py expects.
scan-flush-broken: $(SCAN_DIR)/cells/asap7_L.v
	@mkdir -p $(SCAN_DIR)/broken
	python3 tests/scan/cut_chain.py $(SCAN_NETLIST_hxu_link) $(SCAN_REPORT_hxu_link) \
	  $(SCAN_DIR)/broken/hxu_link.v $(SCAN_DIR)/broken/expected.txt $(SCAN_TIED_CHAIN) $(SCAN_SHORT_CHAIN)
	@if $(call scan_flush,hxu_link,$(SCAN_DIR)/broken,$(SCAN_DIR)/broken/hxu_link.v,$(SCAN_REPORT_hxu_link)); then \
	  echo "scan broken: FAIL, the flush passed on broken chains"; exit 1; \
	fi; \
	while IFS= read -r message; do \
	  if ! grep -qF "$$message" $(SCAN_DIR)/broken/flush.log; then \
	    echo "scan broken: FAIL, no message '$$message'"; exit 1; \
	  fi; \
	done < $(SCAN_DIR)/broken/expected.txt; \
	echo "scan broken: PASS, the flush failed as expected"

.PHONY: scan-flush scan-flush-hxu_link scan-flush-hxu_mem scan-flush-hxu_top scan-flush-broken
