# Murphi model checks of the message protocol and the partition pipeline

MODEL_OUT := $(BUILD)/model
MODEL_THREADS ?= 2
MODEL_RUN := MODEL_THREADS=$(MODEL_THREADS) bash model/run.sh

.PHONY: model model-variants model-tool

# Install the model checker when the machine lacks it
model-tool:
	@command -v rumur >/dev/null || { echo "model: installing rumur"; \
	  apt-get update -q >/dev/null && apt-get install -y -q rumur >/dev/null; }
	@rumur --version

# Check both models as specified
model: model-tool
	@mkdir -p $(MODEL_OUT)
	@$(MODEL_RUN) model/gcu_messages.m $(MODEL_OUT) gcu_messages stuck
	@$(MODEL_RUN) model/gcu_pipeline.m $(MODEL_OUT) gcu_pipeline stuttering
	@$(MODEL_RUN) model/gcu_pipeline.m $(MODEL_OUT) gcu_pipeline_lanes stuttering RETURN_LANE_MAP=1

# Check that every property fails on its broken variant
model-variants: model-tool
	@MODEL_THREADS=$(MODEL_THREADS) bash model/variants.sh model/variants.txt $(MODEL_OUT)/variants
