# MURPHI MODELS OF THE REORDER BUFFER

MODEL_DIR     := model
MODEL_OUT     := build/model
MODEL_THREADS ?= 4
MODEL_TIMEOUT := 300
RUMUR         ?= rumur
MODEL_CC      ?= cc

# The verifier is built without -march=native, which miscompiles on some hosts.
MODEL_CFLAGS  := -O2 -mcx16

MODEL_PASS := rob_protocol rob_pipeline

# Each variant flips the named constants and must end in the given error.
MODEL_FAIL := no_flush rst_n_twice no_restart epoch_on_any_load word1_race \
              hresetn_clears_off decide_on_arrival decide_on_arrival_edge pass_sent withdraw_request

no_flush_source   := rob_protocol
no_flush_flip     := USE_FLUSH
no_flush_error    := reply applied to a later chunk in its entry

rst_n_twice_source := rob_protocol
rst_n_twice_flip   := USE_FLUSH WITH_HRESETN
rst_n_twice_error  := reply applied to a later chunk in its entry

no_restart_source := rob_protocol
no_restart_flip   := USE_RESTART
no_restart_error  := receiver takes the descriptor for a chunk lost in a reset

epoch_on_any_load_source := rob_protocol
epoch_on_any_load_flip   := EPOCH_ON_ANY_LOAD
epoch_on_any_load_error  := deadlock

word1_race_source := rob_pipeline
word1_race_flip   := WORD1_CHECK_AT_WRITE RESULT_FIRST
word1_race_error  := dedupe descriptor without its reference

hresetn_clears_off_source := rob_protocol
hresetn_clears_off_flip   := OFF_FOLLOWS_CORE
hresetn_clears_off_error  := deadlock

decide_on_arrival_source := rob_protocol
decide_on_arrival_flip   := DECIDE_ON_ARRIVAL
decide_on_arrival_error  := deadlock

decide_on_arrival_edge_source := rob_pipeline
decide_on_arrival_edge_flip   := DECIDE_ON_ARRIVAL
decide_on_arrival_edge_error  := deadlock

pass_sent_source := rob_protocol
pass_sent_flip   := PASS_PRESENTED
pass_sent_error  := reply applied to a later chunk in its entry

withdraw_request_source := rob_pipeline
withdraw_request_flip   := PASS_PRESENTED
withdraw_request_error  := index request withdrawn before it was taken

.PHONY: model model-clean

model: $(MODEL_PASS:%=$(MODEL_OUT)/%.pass) $(MODEL_FAIL:%=$(MODEL_OUT)/%.fail)

$(MODEL_OUT):
	mkdir -p $@

$(MODEL_OUT)/%.c: $(MODEL_DIR)/%.m | $(MODEL_OUT)
	$(RUMUR) --threads $(MODEL_THREADS) --output $@ $<

$(MODEL_OUT)/%.c: $(MODEL_OUT)/%.m
	$(RUMUR) --threads $(MODEL_THREADS) --output $@ $<

$(MODEL_OUT)/%.bin: $(MODEL_OUT)/%.c
	$(MODEL_CC) $(MODEL_CFLAGS) -o $@ $< -lpthread

$(MODEL_OUT)/%.pass: $(MODEL_OUT)/%.bin
	timeout $(MODEL_TIMEOUT) $< > $(MODEL_OUT)/$*.log 2>&1
	grep -q 'No error found' $(MODEL_OUT)/$*.log
	grep 'states,' $(MODEL_OUT)/$*.log | tail -n 1
	touch $@

# An exit status other than 1 means a timeout or a crash, not a counterexample.
define model_variant
$(MODEL_OUT)/$(1).m: $(MODEL_DIR)/$($(1)_source).m | $(MODEL_OUT)
	sed $(foreach name,$($(1)_flip),-e '/^  $(name):/{s/true;/false;/;t;s/false;/true;/}') $$< > $$@
	! cmp -s $$< $$@

$(MODEL_OUT)/$(1).fail: $(MODEL_OUT)/$(1).bin
	timeout $(MODEL_TIMEOUT) $$< > $(MODEL_OUT)/$(1).log 2>&1; test $$$$? -eq 1
	grep -qF '$($(1)_error)' $(MODEL_OUT)/$(1).log
	touch $$@
endef

$(foreach variant,$(MODEL_FAIL),$(eval $(call model_variant,$(variant))))

model-clean:
	rm -rf $(MODEL_OUT)

.PRECIOUS: $(MODEL_OUT)/%.c $(MODEL_OUT)/%.bin $(MODEL_OUT)/%.m
