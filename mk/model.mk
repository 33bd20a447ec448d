MODEL_DIR := build/model
MODEL_TIMEOUT := 300
MODEL_THREADS := 4
UPDATE_PROTOCOL := model/update_protocol.m
LOOKUP_PIPELINE := model/lookup_pipeline.m

.PHONY: model model-update-protocol model-update-protocol-depth3 model-lookup-pipeline

model: model-update-protocol model-update-protocol-depth3 model-lookup-pipeline

# sources
$(MODEL_DIR)/update_protocol.m: $(UPDATE_PROTOCOL)
	mkdir -p $(MODEL_DIR)
	cp $< $@

$(MODEL_DIR)/lookup_pipeline.m: $(LOOKUP_PIPELINE)
	mkdir -p $(MODEL_DIR)
	cp $< $@

# A drain racing a push to one location needs a buffer of three. One set keeps that run short.
$(MODEL_DIR)/update_protocol_depth3.m: $(UPDATE_PROTOCOL)
	mkdir -p $(MODEL_DIR)
	sed -e 's/^  DEPTH: 2;/  DEPTH: 3;/' -e 's/^  SETS: 2;/  SETS: 1;/' $< > $@
	grep -q '^  DEPTH: 3;' $@
	grep -q '^  SETS: 1;' $@

# verifiers
$(MODEL_DIR)/%: $(MODEL_DIR)/%.m
	rumur --threads $(MODEL_THREADS) --output $@.c $<
	cc -O2 -mcx16 -o $@ $@.c -lpthread

# runs
define run_model
	@timeout $(MODEL_TIMEOUT) $(MODEL_DIR)/$(1) > $(MODEL_DIR)/$(1).log 2>&1; \
	status=$$?; \
	grep -A2 '^Status' $(MODEL_DIR)/$(1).log; \
	grep 'rules fired in' $(MODEL_DIR)/$(1).log | tail -1; \
	if [ $$status -eq 124 ]; then echo "$(1): no result within $(MODEL_TIMEOUT) s"; exit 1; fi; \
	if [ $$status -ne 0 ]; then echo "$(1): exit status $$status, see $(MODEL_DIR)/$(1).log"; exit 1; fi; \
	if ! grep -q 'No error found' $(MODEL_DIR)/$(1).log; then echo "$(1): no pass reported, see $(MODEL_DIR)/$(1).log"; exit 1; fi
endef

model-update-protocol: $(MODEL_DIR)/update_protocol
	$(call run_model,update_protocol)

model-update-protocol-depth3: $(MODEL_DIR)/update_protocol_depth3
	$(call run_model,update_protocol_depth3)

model-lookup-pipeline: $(MODEL_DIR)/lookup_pipeline
	$(call run_model,lookup_pipeline)
