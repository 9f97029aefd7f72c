# PROTOCOL MODELS

MODEL_DIR := build/model
MODEL_THREADS := 4
MODELS := alignment_messages issue_pipeline

.PHONY: model
model: $(MODELS:%=$(MODEL_DIR)/%.pass)

$(MODEL_DIR)/alignment_messages.c: DEADLOCK := stuck
$(MODEL_DIR)/issue_pipeline.c: DEADLOCK := off

$(MODEL_DIR)/%.c: model/%.m
	mkdir -p $(MODEL_DIR)
	rumur --threads $(MODEL_THREADS) --deadlock-detection $(DEADLOCK) --output $@ $<

$(MODEL_DIR)/%: $(MODEL_DIR)/%.c
	cc -O2 -mcx16 -pthread -o $@ $<

# The verifier exits non-zero on any failed property, so a failure stops make.
$(MODEL_DIR)/%.pass: $(MODEL_DIR)/%
	timeout 300 ./$< > $(MODEL_DIR)/$*.log 2>&1 || (tail -40 $(MODEL_DIR)/$*.log; exit 1)
	touch $@
