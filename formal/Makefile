BUILD := ../build/formal
THREADS := 4
RUMUR_FLAGS := --threads $(THREADS) --deadlock-detection off --set-capacity 1073741824
CFLAGS := -O2 -mcx16

export BUILD RUMUR_FLAGS CFLAGS

.PHONY: all link pipeline failures clean
.SECONDARY:

# MODELS
all: link pipeline

link pipeline: %: $(BUILD)/%
	./check_model.sh $(BUILD)/$@

$(BUILD)/%.c: %.m
	mkdir -p $(BUILD)
	rumur $(RUMUR_FLAGS) --output $@ $<

$(BUILD)/%: $(BUILD)/%.c
	cc $(CFLAGS) -o $@ $< -lpthread

# RULES THAT MUST FAIL
# Each case edits one rule of a model and expects the named error. The first case of each
# model breaks a rule on purpose, and the others restore the rules that the counterexamples
# in doc/protocol_models.rst changed. One thread keeps the search breadth-first, so the
# error found first is always the same one.
failures: RUMUR_FLAGS := --threads 1 --deadlock-detection off --set-capacity 1073741824
failures:
	./expect_failure.sh link credit_reset_full 'credits never exceed the free entries' \
	  's/^  RESET_CREDIT: 0;/  RESET_CREDIT: DEPTH;/'
	./expect_failure.sh link quiet_short 'credits never exceed the free entries' \
	  's/^  QUIET: 8;/  QUIET: 5;/'
	./expect_failure.sh link reset_one_cycle 'a quiet link has every credit home and no stuck packet' \
	  's/^  MIN_RESET: 2;/  MIN_RESET: 1;/'
	./expect_failure.sh link full_buffer 'flit written into a full buffer' \
	  's/^  FULL_BUFFER_DISCARD: true;/  FULL_BUFFER_DISCARD: false;/'
	./expect_failure.sh link down_flag 'body flit sent on an output VC that its packet does not own' \
	  's/^  LATCHED_CUT: true;/  LATCHED_CUT: false;/'
	./expect_failure.sh link quiet_after_closing 'credits never exceed the free entries' \
	  's/^  QUIET_FROM_LINK_DOWN: true;/  QUIET_FROM_LINK_DOWN: false;/'
	./expect_failure.sh link arrivals_kept 'flit arrives on a VC that is being closed with fillers' \
	  's/^  LINK_QUIET_DISCARD: true;/  LINK_QUIET_DISCARD: false;/'
	./expect_failure.sh link no_credit_hold 'credits never exceed the free entries' \
	  's/^  CREDIT_HOLD: QUIET;/  CREDIT_HOLD: 0;/'
	./expect_failure.sh pipeline pulse_lost 'every output credit is counted or on its way back' \
	  's/^      if returned then$$/      if returned \& !used then/'
	./expect_failure.sh pipeline pop_at_head 'route queue holds one entry per buffered or sending packet' \
	  's/^    if grant_last then$$/    if request[grant_vc].head then/'

clean:
	rm -rf $(BUILD)
