# ----------------------------------------------------------------------
# model.mk : protocol model checks, run outside CI
# ----------------------------------------------------------------------

MODEL_BUILD := $(BUILD)/model
MODEL_CHECK := model/check_model.sh

MESSAGES := model/spi4_messages.m
PIPELINE := model/burst_pipeline.m
RECEIVER := CHANNELS=1 QUEUE_WORDS=2 RECEIVER_FIFO=true

NO_DATA  := "payload control word not followed by data"
OVERFLOW := "receiver FIFO overflow"
BOUND    := "status-to-burst bound missed"

.PHONY: model model-counterexamples

# ----------------------------------------------------------------------
# Models at their checked sizes
# ----------------------------------------------------------------------

model: model-counterexamples
	$(MODEL_CHECK) messages $(MESSAGES) $(MODEL_BUILD) pass
	$(MODEL_CHECK) receiver $(MESSAGES) $(MODEL_BUILD) pass $(RECEIVER)
	$(MODEL_CHECK) pipeline $(PIPELINE) $(MODEL_BUILD) pass

# ----------------------------------------------------------------------
# Each counterexample found, with the rule it broke restored
# ----------------------------------------------------------------------

model-counterexamples:
	$(MODEL_CHECK) ce_first_block $(MESSAGES) $(MODEL_BUILD) $(NO_DATA) CHECK_FIRST_BLOCK=true
	$(MODEL_CHECK) ce_reserve $(MESSAGES) $(MODEL_BUILD) $(OVERFLOW) $(RECEIVER) NP_RESERVE=1
	$(MODEL_CHECK) ce_start_at_commit $(PIPELINE) $(MODEL_BUILD) $(NO_DATA) START_AT_COMMIT=true
	$(MODEL_CHECK) ce_mask_after $(PIPELINE) $(MODEL_BUILD) $(BOUND) MASK_AFTER=2
	$(MODEL_CHECK) ce_cut_masked $(PIPELINE) $(MODEL_BUILD) $(BOUND) UNMASK_ON_CUT=false
	$(MODEL_CHECK) ce_restriction $(PIPELINE) $(MODEL_BUILD) $(BOUND) RESTRICT_FROM_TWO=false
