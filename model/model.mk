# Murphi models of the ring protocol and of the writer and drain pipelines

MODEL_BUILD := $(BUILD)/model
MODEL_DIR := model/murphi

.PHONY: model model-bad model-tool

# rumur comes from Debian, and a machine without it gets it here.
model-tool:
	@command -v rumur > /dev/null || { apt-get update > /dev/null && apt-get install -y rumur > /dev/null; } || true
	@command -v rumur > /dev/null || { echo "MODEL: FAIL, rumur is missing and could not be installed"; exit 1; }

# Each model also runs in a second configuration, set by one constant.
$(MODEL_BUILD)/ring_messages_one.m: $(MODEL_DIR)/ring_messages.m
	@mkdir -p $(MODEL_BUILD)
	sed 's/^  ONE_STREAM: false;/  ONE_STREAM: true;/' $< > $@
	@grep -q '^  ONE_STREAM: true;' $@ || { echo "MODEL: FAIL, ONE_STREAM not found in $<"; exit 1; }

$(MODEL_BUILD)/ring_pipeline_two.m: $(MODEL_DIR)/ring_pipeline.m
	@mkdir -p $(MODEL_BUILD)
	sed 's/^  BOTH_STREAMS: false;/  BOTH_STREAMS: true;/' $< > $@
	@grep -q '^  BOTH_STREAMS: true;' $@ || { echo "MODEL: FAIL, BOTH_STREAMS not found in $<"; exit 1; }

# The two-stream pipeline run sends a fixed number of frames and then rests, so it checks liveness
# but no deadlock.
model: model-tool $(MODEL_BUILD)/ring_messages_one.m $(MODEL_BUILD)/ring_pipeline_two.m
	sh model/run_model.sh $(MODEL_DIR)/ring_messages.m ring_messages
	sh model/run_model.sh $(MODEL_BUILD)/ring_messages_one.m ring_messages_one
	sh model/run_model.sh $(MODEL_DIR)/ring_pipeline.m ring_pipeline
	MODEL_FLAGS="--deadlock-detection off" sh model/run_model.sh $(MODEL_BUILD)/ring_pipeline_two.m ring_pipeline_two

# Seeded errors: the drain loads a head up to the write pointer, and a commit fills the head register
# while header word 1 still goes out.
# Each model with a seeded error, which must be found
$(MODEL_BUILD)/%_bad.m: $(MODEL_DIR)/%.m tests/cases/%_bad.patch
	@mkdir -p $(MODEL_BUILD)
	cp $< $@
	patch -s $@ < tests/cases/$*_bad.patch

model-bad: model-tool $(MODEL_BUILD)/ring_messages_bad.m $(MODEL_BUILD)/ring_pipeline_bad.m
	sh model/run_model.sh $(MODEL_BUILD)/ring_messages_bad.m ring_messages_bad "drain reads a word that is not committed"
	sh model/run_model.sh $(MODEL_BUILD)/ring_pipeline_bad.m ring_pipeline_bad "header word 1"
