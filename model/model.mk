# PROTOCOL MODELS

MODEL_DIR := build/model
MODEL_THREADS := 4

# Each run is a copy of its model with some constants edited
MODEL_RUNS := alignment_handshake alignment_data issue_pipeline_ready_free issue_pipeline_ready_high

alignment_handshake_EDIT := -e 's/^  DATA: .*/  DATA: false;/' -e 's/^  DISTURBANCES: .*/  DISTURBANCES: 3;/'
alignment_handshake_DEADLOCK := off

alignment_data_EDIT := -e 's/^  PARTS: .*/  PARTS: 1;/'
alignment_data_DEADLOCK := stuck

issue_pipeline_ready_free_EDIT := -e 's/^  READY_HIGH: .*/  READY_HIGH: false;/'
issue_pipeline_ready_free_DEADLOCK := off

issue_pipeline_ready_high_EDIT := -e 's/^  READY_HIGH: .*/  READY_HIGH: true;/'
issue_pipeline_ready_high_DEADLOCK := off

.PHONY: model
model: $(MODEL_RUNS:%=$(MODEL_DIR)/%.pass)

# GENERATION
run_name = $(notdir $(basename $@))

$(MODEL_DIR)/alignment_%.m: model/alignment_messages.m
	mkdir -p $(MODEL_DIR)
	sed $($(run_name)_EDIT) $< > $@

$(MODEL_DIR)/issue_pipeline_%.m: model/issue_pipeline.m
	mkdir -p $(MODEL_DIR)
	sed $($(run_name)_EDIT) $< > $@

$(MODEL_DIR)/%.c: $(MODEL_DIR)/%.m
	rumur --threads $(MODEL_THREADS) --deadlock-detection $($(run_name)_DEADLOCK) --output $@ $<

$(MODEL_DIR)/%: $(MODEL_DIR)/%.c
	cc -O2 -mcx16 -pthread -o $@ $<

# RUNS
# The verifier exits non-zero on any failed property, and timeout stops a run
# at five minutes, so either failure stops make.
$(MODEL_DIR)/%.pass: $(MODEL_DIR)/%
	timeout 300 ./$< > $(MODEL_DIR)/$*.log 2>&1 || (tail -40 $(MODEL_DIR)/$*.log; exit 1)
	touch $@
