# ============================================================================
# model.mk: build and run the Murphi link models
# ============================================================================

MURPHI_DIR     := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
BUILD_DIR      ?= build
MURPHI_BUILD   ?= $(BUILD_DIR)/murphi
RUMUR          ?= rumur
MURPHI_CC      ?= cc
MURPHI_LIMIT   ?= 300
MURPHI_THREADS ?= 4

# ----------------------------------------------------------------------------
# Variants
# ----------------------------------------------------------------------------
# Each variant is the model with some constant lines replaced. A variant
# listed under MURPHI_FAILING must fail with the message given, which shows
# that the property catches the fault put in. A variant listed under
# MURPHI_OPEN must fail too, with a counterexample that the design still has.
# Failing variants run on one thread, so that each gives its shortest
# counterexample and the same one in every run. A liveness failure is found
# only after the whole state space, so those run on four.

MURPHI_PASSING := messages messages_wrap messages_one_way messages_resets \
                  messages_window messages_window_complete messages_window_done \
                  messages_window_resets pipeline
MURPHI_FAILING := messages_noflush messages_epoch messages_done_early \
                  messages_lost_always messages_toggle_empty \
                  messages_position_ignored messages_request_position \
                  messages_up_unwritten messages_rx_bit_own \
                  pipeline_window pipeline_read pipeline_credit pipeline_framing
MURPHI_OPEN    :=

messages_source                   := link_messages.m
messages_edit                     :=

messages_wrap_source              := link_messages.m
messages_wrap_edit                := -e 's/^  EXCH_ITEMS: 2;/  EXCH_ITEMS: 3;/' \
                                     -e 's/^  ITEMS: 4;/  ITEMS: 6;/'

messages_one_way_source           := link_messages.m
messages_one_way_edit             := -e 's/^  ONE_WAY_EXCHANGE: 0;/  ONE_WAY_EXCHANGE: 3;/'

messages_resets_source            := link_messages.m
messages_resets_edit              := -e 's/^  MAX_RESETS: 1;/  MAX_RESETS: 2;/' \
                                     -e 's/^  MAX_FAULTS: 2;/  MAX_FAULTS: 1;/'

messages_window_done_source       := link_messages.m
messages_window_done_edit         := -e 's/^  RESET_AT_DONE: false;/  RESET_AT_DONE: true;/'

messages_window_resets_source     := link_messages.m
messages_window_resets_edit       := -e 's/^  RESET_IN_WINDOW: false;/  RESET_IN_WINDOW: true;/' \
                                     -e 's/^  MAX_RESETS: 1;/  MAX_RESETS: 2;/' \
                                     -e 's/^  MAX_FAULTS: 2;/  MAX_FAULTS: 1;/'

pipeline_source                   := link_pipeline.m
pipeline_edit                     :=

messages_noflush_source           := link_messages.m
messages_noflush_edit             := -e 's/^  PHY_FLUSH: true;/  PHY_FLUSH: false;/'
messages_noflush_expect           := flit freed that the partner has not delivered
messages_noflush_threads          := 1

messages_epoch_source             := link_messages.m
messages_epoch_edit               := -e 's/^  RESET_REPORTS_EPOCH: true;/  RESET_REPORTS_EPOCH: false;/'
messages_epoch_expect             := every exchange done at both ends.* violated
messages_epoch_threads            := 4

messages_done_early_source        := link_messages.m
messages_done_early_edit          := -e 's/^  DONE_NEEDS_ACK: true;/  DONE_NEEDS_ACK: false;/'
messages_done_early_expect        := part counted complete without its half-spinors
messages_done_early_threads       := 1

messages_lost_always_source       := link_messages.m
messages_lost_always_edit         := -e 's/^  LOST_NEEDS_OPEN_PART: true;/  LOST_NEEDS_OPEN_PART: false;/'
messages_lost_always_expect       := half-spinor of another exchange delivered
messages_lost_always_threads      := 1

messages_toggle_empty_source      := link_messages.m
messages_toggle_empty_edit        := -e 's/^  COUNT_EMPTY: false;/  COUNT_EMPTY: true;/'
messages_toggle_empty_expect      := half-spinor of another exchange delivered
messages_toggle_empty_threads     := 1

messages_position_ignored_source  := link_messages.m
messages_position_ignored_edit    := -e 's/^  PARTNER_POSITION: true;/  PARTNER_POSITION: false;/' \
                                     -e 's/^  RESET_AT_DONE: false;/  RESET_AT_DONE: true;/'
messages_position_ignored_expect  := half-spinor of another exchange delivered
messages_position_ignored_threads := 1

# Both ends must reset to need a request's position at the next start.
messages_request_position_source  := link_messages.m
messages_request_position_edit    := -e 's/^  REQUEST_KEEPS_POSITION: true;/  REQUEST_KEEPS_POSITION: false;/' \
                                     -e 's/^  RESET_IN_WINDOW: false;/  RESET_IN_WINDOW: true;/' \
                                     -e 's/^  MAX_RESETS: 1;/  MAX_RESETS: 2;/' \
                                     -e 's/^  MAX_FAULTS: 2;/  MAX_FAULTS: 1;/'
messages_request_position_expect  := half-spinor of another exchange delivered
messages_request_position_threads := 1

messages_up_unwritten_source      := link_messages.m
messages_up_unwritten_edit        := -e 's/^  UP_NEEDS_COUNT: true;/  UP_NEEDS_COUNT: false;/' \
                                     -e 's/^  RX_BIT_FROM_KEPT: true;/  RX_BIT_FROM_KEPT: false;/' \
                                     -e 's/^  MAX_RESETS: 1;/  MAX_RESETS: 2;/' \
                                     -e 's/^  MAX_FAULTS: 2;/  MAX_FAULTS: 1;/'
messages_up_unwritten_expect      := half-spinor of another exchange delivered
messages_up_unwritten_threads     := 1

messages_window_source            := link_messages.m
messages_window_edit              := -e 's/^  RESET_IN_WINDOW: false;/  RESET_IN_WINDOW: true;/'

messages_window_complete_source   := link_messages.m
messages_window_complete_edit     := -e 's/^  RESET_AT_COMPLETE: false;/  RESET_AT_COMPLETE: true;/'

# The receive exchange bit from the end's own position alone, before a start
messages_rx_bit_own_source        := link_messages.m
messages_rx_bit_own_edit          := -e 's/^  RX_BIT_FROM_KEPT: true;/  RX_BIT_FROM_KEPT: false;/' \
                                     -e 's/^  RESET_IN_WINDOW: false;/  RESET_IN_WINDOW: true;/'
messages_rx_bit_own_expect        := half-spinor of another exchange delivered
messages_rx_bit_own_threads       := 1

pipeline_window_source            := link_pipeline.m
pipeline_window_edit              := -e 's/base) < WINDOW;/base) <= WINDOW;/'
pipeline_window_expect            := retry slot overwritten while unacknowledged
pipeline_window_threads           := 1

pipeline_read_source              := link_pipeline.m
pipeline_read_edit                := -e 's/read_valid & read_ptr = send_ptr;/read_valid;/'
pipeline_read_expect              := replay carries another flit's data
pipeline_read_threads             := 1

pipeline_credit_source            := link_pipeline.m
pipeline_credit_edit              := -e 's/pop_credit := hold_now ? 0 : step;/pop_credit := step;/'
pipeline_credit_expect            := credits match the free receive slots
pipeline_credit_threads           := 1

# One lost beat is enough to move the framing, and a second fault would
# take the liveness search past the time limit.
pipeline_framing_source           := link_pipeline.m
pipeline_framing_edit             := -e 's/^    if good then/    if at_frame \& good then/' \
                                     -e 's/^  MAX_FAULTS: 2;/  MAX_FAULTS: 1;/'
pipeline_framing_expect           := every half-spinor delivered and acknowledged.* violated
pipeline_framing_threads          := 4

# ----------------------------------------------------------------------------
# Rules
# ----------------------------------------------------------------------------
.PHONY: model
model: $(addprefix $(MURPHI_BUILD)/,$(addsuffix .result,$(MURPHI_PASSING) $(MURPHI_FAILING) $(MURPHI_OPEN)))
	@echo "model: $(words $(MURPHI_PASSING)) passed, $(words $(MURPHI_FAILING)) faults caught, $(words $(MURPHI_OPEN)) open counterexamples reproduced"

$(MURPHI_BUILD)/%.m: $(MURPHI_DIR)/link_messages.m $(MURPHI_DIR)/link_pipeline.m
	@mkdir -p $(MURPHI_BUILD)
	sed $(or $($*_edit),-e '') $(MURPHI_DIR)/$($*_source) > $@
	@if [ -n "$($*_edit)" ] && cmp -s $@ $(MURPHI_DIR)/$($*_source); then \
	  echo "$*: the variant edit matched nothing"; exit 1; fi

$(MURPHI_BUILD)/%.bin: $(MURPHI_BUILD)/%.m
	$(RUMUR) --threads $(or $($*_threads),$(MURPHI_THREADS)) --deadlock-detection off $< -o $(MURPHI_BUILD)/$*.c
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
	  echo "$*: FAIL, the expected counterexample was not found"; exit 1; \
	elif [ -n "$(filter $*,$(MURPHI_OPEN))" ]; then \
	  grep -A2 "State Space Explored" $(MURPHI_BUILD)/$*.log | tail -1 | \
	    sed "s/^\s*/$*: open, fails as listed ($($*_expect)), /"; \
	else \
	  grep -A2 "State Space Explored" $(MURPHI_BUILD)/$*.log | tail -1 | \
	    sed "s/^\s*/$*: fault caught ($($*_expect)), /"; \
	fi
	@touch $@

.PRECIOUS: $(MURPHI_BUILD)/%.m $(MURPHI_BUILD)/%.bin
