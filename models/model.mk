# Murphi models of the barrier engine: make model

MODEL_SOURCE := models
MODEL_BUILD := build/models
MODEL_THREADS := 2
MODEL_TIMEOUT := 300
RUMUR := rumur
MODEL_CC := cc -O2 -mcx16

# Each variant turns one decision back and must fail with the message named
# below, so that its counterexample stays reproducible. Variants run on one
# thread, which gives the same shortest trace every time.
MODEL_RUNS := bank_pipeline barrier_protocol
MODEL_DERIVED := barrier_protocol_one_way
MODEL_VARIANTS := bank_pipeline_depth2 barrier_protocol_link_waits barrier_protocol_stall \
  barrier_protocol_keep_epoch barrier_protocol_wait_up

# headers from host D only, with the link's credit waiting for room at the far end
ONE_WAY_EDIT := s/HEADERS_BOTH_WAYS: true;/HEADERS_BOTH_WAYS: false;/;s/LINK_CREDIT_WAITS: false;/LINK_CREDIT_WAITS: true;/

barrier_protocol_one_way_BASE := barrier_protocol
barrier_protocol_one_way_EDIT := $(ONE_WAY_EDIT)

bank_pipeline_depth2_BASE := bank_pipeline
bank_pipeline_depth2_EDIT := s/BYPASS_DEPTH: 3;/BYPASS_DEPTH: 2;/
bank_pipeline_depth2_EXPECT := update sees a stale record

barrier_protocol_link_waits_BASE := barrier_protocol
barrier_protocol_link_waits_EDIT := s/LINK_CREDIT_WAITS: false;/LINK_CREDIT_WAITS: true;/
barrier_protocol_link_waits_EXPECT := deadlock

barrier_protocol_stall_BASE := barrier_protocol
barrier_protocol_stall_EDIT := $(ONE_WAY_EDIT);s/OWED: true;/OWED: false;/;s/RESETS: 1;/RESETS: 0;/
barrier_protocol_stall_EXPECT := deadlock

barrier_protocol_keep_epoch_BASE := barrier_protocol
barrier_protocol_keep_epoch_EDIT := s/REWRITE_AFTER_RESET: true;/REWRITE_AFTER_RESET: false;/
barrier_protocol_keep_epoch_EXPECT := no token or release is dropped

barrier_protocol_wait_up_BASE := barrier_protocol
barrier_protocol_wait_up_EDIT := $(ONE_WAY_EDIT);s/DROP_READS: true;/DROP_READS: false;/
barrier_protocol_wait_up_EXPECT := deadlock

bank_pipeline_DEADLOCK := off
barrier_protocol_DEADLOCK := stuck

.PHONY: model
model: $(foreach run,$(MODEL_RUNS) $(MODEL_DERIVED) $(MODEL_VARIANTS),$(MODEL_BUILD)/$(run).pass)

$(MODEL_BUILD):
	mkdir -p $@

# models that must pass
$(MODEL_BUILD)/%.pass: $(MODEL_SOURCE)/%.m $(MODEL_SOURCE)/model.mk | $(MODEL_BUILD)
	$(RUMUR) --threads $(MODEL_THREADS) --deadlock-detection $($*_DEADLOCK) \
	  --output $(MODEL_BUILD)/$*.c $<
	$(MODEL_CC) -o $(MODEL_BUILD)/$* $(MODEL_BUILD)/$*.c -lpthread
	timeout $(MODEL_TIMEOUT) $(MODEL_BUILD)/$* > $(MODEL_BUILD)/$*.log 2>&1 \
	  || { tail -40 $(MODEL_BUILD)/$*.log; exit 1; }
	grep -q "No error found" $(MODEL_BUILD)/$*.log
	grep -E "states, .* rules fired" $(MODEL_BUILD)/$*.log > $@

# edited copies that must pass
define model_derived
$(MODEL_BUILD)/$(1).pass: $(MODEL_SOURCE)/$($(1)_BASE).m $(MODEL_SOURCE)/model.mk | $(MODEL_BUILD)
	sed '$($(1)_EDIT)' $$< > $(MODEL_BUILD)/$(1).m
	! cmp -s $$< $(MODEL_BUILD)/$(1).m
	$(RUMUR) --threads $(MODEL_THREADS) --deadlock-detection $($($(1)_BASE)_DEADLOCK) \
	  --output $(MODEL_BUILD)/$(1).c $(MODEL_BUILD)/$(1).m
	$(MODEL_CC) -o $(MODEL_BUILD)/$(1) $(MODEL_BUILD)/$(1).c -lpthread
	timeout $(MODEL_TIMEOUT) $(MODEL_BUILD)/$(1) > $(MODEL_BUILD)/$(1).log 2>&1 \
	  || { tail -40 $(MODEL_BUILD)/$(1).log; exit 1; }
	grep -q "No error found" $(MODEL_BUILD)/$(1).log
	grep -E "states, .* rules fired" $(MODEL_BUILD)/$(1).log > $$@
endef
$(foreach run,$(MODEL_DERIVED),$(eval $(call model_derived,$(run))))

# variants that must fail with their counterexample
define model_variant
$(MODEL_BUILD)/$(1).pass: $(MODEL_SOURCE)/$($(1)_BASE).m $(MODEL_SOURCE)/model.mk | $(MODEL_BUILD)
	sed '$($(1)_EDIT)' $$< > $(MODEL_BUILD)/$(1).m
	! cmp -s $$< $(MODEL_BUILD)/$(1).m
	$(RUMUR) --threads 1 --deadlock-detection $($($(1)_BASE)_DEADLOCK) \
	  --output $(MODEL_BUILD)/$(1).c $(MODEL_BUILD)/$(1).m
	$(MODEL_CC) -o $(MODEL_BUILD)/$(1) $(MODEL_BUILD)/$(1).c -lpthread
	! timeout $(MODEL_TIMEOUT) $(MODEL_BUILD)/$(1) > $(MODEL_BUILD)/$(1).log 2>&1
	grep -q "$($(1)_EXPECT)" $(MODEL_BUILD)/$(1).log
	grep -E "states, .* rules fired" $(MODEL_BUILD)/$(1).log > $$@
endef
$(foreach variant,$(MODEL_VARIANTS),$(eval $(call model_variant,$(variant))))
