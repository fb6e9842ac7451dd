# Protocol models

MODEL_DIR ?= model
MODEL_BUILD ?= build/model
MODEL_RUN = sh $(MODEL_DIR)/run_model.sh
MESSAGES_MODEL = $(MODEL_DIR)/rxe_messages.m
PIPELINE_MODEL = $(MODEL_DIR)/rxe_pipeline.m

.PHONY: model model-faults

# The runs go one after another, so the checker never uses more than
# MODEL_THREADS threads, even under make -j.
model:
	@status=0; \
	$(MODEL_RUN) messages $(MESSAGES_MODEL) $(MODEL_BUILD) || status=1; \
	$(MODEL_RUN) pipeline $(PIPELINE_MODEL) $(MODEL_BUILD) -no-liveness || status=1; \
	$(MODEL_RUN) pipeline_liveness $(PIPELINE_MODEL) $(MODEL_BUILD) STORE_BUDGET=2 || status=1; \
	if [ $$status -ne 0 ]; then echo "model: FAIL"; exit 1; fi; \
	echo "model: PASS"

# Each run takes one fix out and must stop on the error named after -expect.
model-faults:
	@status=0; \
	$(MODEL_RUN) messages_no_request_bit $(MESSAGES_MODEL) $(MODEL_BUILD) FIX_REQUEST_BIT=false \
	  -expect "at most one live request per entry" || status=1; \
	$(MODEL_RUN) messages_no_home_rule_1_held $(MESSAGES_MODEL) $(MODEL_BUILD) HOME_RULE_1_HELD=false \
	  -expect "engine and home agree on live requests" || status=1; \
	$(MODEL_RUN) messages_no_snoop_hold $(MESSAGES_MODEL) $(MODEL_BUILD) FIX_SNOOP_HOLD=false \
	  -expect "engine and home agree on live requests" || status=1; \
	$(MODEL_RUN) messages_no_hold_at_allocation $(MESSAGES_MODEL) $(MODEL_BUILD) FIX_HOLD_AT_ALLOCATION=false \
	  -expect "engine and home agree on live requests" || status=1; \
	$(MODEL_RUN) messages_no_same_cycle_drop $(MESSAGES_MODEL) $(MODEL_BUILD) FIX_SAME_CYCLE_DROP=false \
	  -expect "engine and home agree on live requests" || status=1; \
	$(MODEL_RUN) messages_no_own_query $(MESSAGES_MODEL) $(MODEL_BUILD) FIX_OWN_QUERY=false \
	  -expect "pinned write to a line that holds no pin" || status=1; \
	$(MODEL_RUN) messages_no_home_rule_3 $(MESSAGES_MODEL) $(MODEL_BUILD) HOME_RULE_3=false CHECK_REQUESTS=false \
	  -expect "single owner per line" || status=1; \
	$(MODEL_RUN) messages_no_home_rule_4 $(MESSAGES_MODEL) $(MODEL_BUILD) HOME_RULE_4=false \
	  -expect "every store retires and every request is granted" || status=1; \
	$(MODEL_RUN) pipeline_no_link_before_snoop $(PIPELINE_MODEL) $(MODEL_BUILD) FIX_LINK_BEFORE_SNOOP=false -no-liveness \
	  -expect "store merged into an entry that is not pending or granted" || status=1; \
	$(MODEL_RUN) pipeline_no_commit_after_snoop $(PIPELINE_MODEL) $(MODEL_BUILD) FIX_COMMIT_AFTER_SNOOP=false -no-liveness \
	  -expect "exactly one holder per line" || status=1; \
	$(MODEL_RUN) pipeline_no_staged_copy $(PIPELINE_MODEL) $(MODEL_BUILD) FIX_STAGED_COPY=false -no-liveness \
	  -expect "settled line holds the newest store" || status=1; \
	$(MODEL_RUN) pipeline_no_bytes_held $(PIPELINE_MODEL) $(MODEL_BUILD) FIX_BYTES_HELD=false -no-liveness \
	  -expect "line receives a byte that no store of the line wrote" || status=1; \
	$(MODEL_RUN) pipeline_no_response_mask $(PIPELINE_MODEL) $(MODEL_BUILD) FIX_RESPONSE_MASK=false -no-liveness \
	  -expect "line receives a byte that no store of the line wrote" || status=1; \
	$(MODEL_RUN) pipeline_no_allocation_sees_match $(PIPELINE_MODEL) $(MODEL_BUILD) FIX_ALLOCATION_SEES_MATCH=false -no-liveness \
	  -expect "engine and home agree on live requests" || status=1; \
	if [ $$status -ne 0 ]; then echo "model-faults: FAIL"; exit 1; fi; \
	echo "model-faults: PASS, every fault was found"
