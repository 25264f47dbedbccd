# ============================================================================
# model.mk: build and run the Murphi link models
# ============================================================================

MURPHI_DIR   := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
BUILD_DIR    ?= build
MURPHI_BUILD ?= $(BUILD_DIR)/murphi
RUMUR        ?= rumur
MURPHI_CC    ?= cc
MURPHI_LIMIT ?= 300

# ----------------------------------------------------------------------------
# Variants
# ----------------------------------------------------------------------------
# Each variant is the model with some constant lines replaced. A variant
# listed under MURPHI_FAILING must fail with the message given, which shows
# that the property catches the fault put in.

MURPHI_PASSING := messages messages_resets pipeline
MURPHI_FAILING := messages_noflush messages_epoch pipeline_window pipeline_read pipeline_credit

messages_source         := link_messages.m
messages_edit           :=

messages_resets_source  := link_messages.m
messages_resets_edit    := -e 's/^  EXCH_ITEMS: 3;/  EXCH_ITEMS: 2;/' \
                           -e 's/^  ITEMS: 6;/  ITEMS: 4;/' \
                           -e 's/^  MAX_RESETS: 1;/  MAX_RESETS: 2;/' \
                           -e 's/^  MAX_FAULTS: 2;/  MAX_FAULTS: 1;/'

pipeline_source         := link_pipeline.m
pipeline_edit           :=

messages_noflush_source := link_messages.m
messages_noflush_edit   := -e 's/^  PHY_FLUSH: true;/  PHY_FLUSH: false;/'
messages_noflush_expect := flit freed that the partner has not delivered

messages_epoch_source   := link_messages.m
messages_epoch_edit     := -e 's/^  RESET_REPORTS_EPOCH: true;/  RESET_REPORTS_EPOCH: false;/'
messages_epoch_expect   := every exchange delivered.* violated

pipeline_window_source  := link_pipeline.m
pipeline_window_edit    := -e 's/base) < WINDOW;/base) <= WINDOW;/'
pipeline_window_expect  := retry slot overwritten while unacknowledged

pipeline_read_source    := link_pipeline.m
pipeline_read_edit      := -e 's/read_valid & read_ptr = send_ptr;/read_valid;/'
pipeline_read_expect    := replay carries another flit's data

pipeline_credit_source  := link_pipeline.m
pipeline_credit_edit    := -e 's/pop_credit := hold_now ? 0 : step;/pop_credit := step;/'
pipeline_credit_expect  := credits match the free receive slots

# ----------------------------------------------------------------------------
# Rules
# ----------------------------------------------------------------------------
.PHONY: model
model: $(addprefix $(MURPHI_BUILD)/,$(addsuffix .result,$(MURPHI_PASSING) $(MURPHI_FAILING)))
	@echo "model: $(words $(MURPHI_PASSING)) passed, $(words $(MURPHI_FAILING)) faults caught"

$(MURPHI_BUILD)/%.m: $(MURPHI_DIR)/link_messages.m $(MURPHI_DIR)/link_pipeline.m
	@mkdir -p $(MURPHI_BUILD)
	sed $(or $($*_edit),-e '') $(MURPHI_DIR)/$($*_source) > $@
	@if [ -n "$($*_edit)" ] && cmp -s $@ $(MURPHI_DIR)/$($*_source); then \
	  echo "$*: the variant edit matched nothing"; exit 1; fi

$(MURPHI_BUILD)/%.bin: $(MURPHI_BUILD)/%.m
	$(RUMUR) --threads 4 --deadlock-detection off $< -o $(MURPHI_BUILD)/$*.c
	$(MURPHI_CC) -O2 -mcx16 -o $@ $(MURPHI_BUILD)/$*.c -lpthread

# A variant without an expected message must pass. One with a message must
# fail with it.
$(MURPHI_BUILD)/%.result: $(MURPHI_BUILD)/%.bin
	@rm -f $@
	@status=0; timeout $(MURPHI_LIMIT) $< > $(MURPHI_BUILD)/$*.log 2>&1 || status=$$?; \
	if [ $$status -eq 124 ]; then echo "$*: FAIL, past $(MURPHI_LIMIT) s"; exit 1; fi; \
	if [ -z "$($*_expect)" ]; then \
	  if [ $$status -ne 0 ] || ! grep -q "No error found" $(MURPHI_BUILD)/$*.log; then \
	    echo "$*: FAIL, see $(MURPHI_BUILD)/$*.log"; exit 1; fi; \
	  grep -A2 "State Space Explored" $(MURPHI_BUILD)/$*.log | tail -1 | sed "s/^\s*/$*: pass, /"; \
	elif [ $$status -eq 0 ] || ! grep -q "$($*_expect)" $(MURPHI_BUILD)/$*.log; then \
	  echo "$*: FAIL, the fault was not caught"; exit 1; \
	else \
	  echo "$*: fault caught ($($*_expect))"; \
	fi
	@touch $@

.PRECIOUS: $(MURPHI_BUILD)/%.m $(MURPHI_BUILD)/%.bin
