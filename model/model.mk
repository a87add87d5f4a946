# protocol models, run outside CI: make model

MODEL_DIR ?= model/murphi
MODEL_BUILD ?= build/model
MODEL_THREADS ?= 2
# each model ends well within five minutes, so this only stops a hung run
MODEL_SECONDS ?= 600
MODEL_NAMES := sgs_protocol sgs_pipeline

# the message model ends when its commands are used up, the clocked one idles on its clock rule
sgs_protocol_DEADLOCK := stuck
sgs_pipeline_DEADLOCK := stuttering

.PHONY: model $(addprefix model_,$(MODEL_NAMES))

model: $(addprefix model_,$(MODEL_NAMES))

$(addprefix model_,$(MODEL_NAMES)): model_%: $(MODEL_DIR)/%.m
	@command -v rumur >/dev/null || { echo "model: rumur is not installed (apt-get install rumur)"; exit 1; }
	@mkdir -p $(MODEL_BUILD)
	rumur --deadlock-detection $($*_DEADLOCK) --pack-state off --threads $(MODEL_THREADS) \
	  --output $(MODEL_BUILD)/$*.c $<
	$(CC) -O2 -mcx16 -o $(MODEL_BUILD)/$* $(MODEL_BUILD)/$*.c -lpthread
	@status=0; \
	timeout $(MODEL_SECONDS) $(MODEL_BUILD)/$* > $(MODEL_BUILD)/$*.log 2>&1 || status=$$?; \
	grep -A3 '^State Space Explored' $(MODEL_BUILD)/$*.log | grep states || true; \
	if [ $$status -eq 124 ]; then echo "model $*: FAILED, no result within $(MODEL_SECONDS) s"; exit 1; fi; \
	if [ $$status -ne 0 ] || ! grep -q 'No error found' $(MODEL_BUILD)/$*.log; then \
	  grep -m1 -A2 'error trace for the error' $(MODEL_BUILD)/$*.log || tail -5 $(MODEL_BUILD)/$*.log; \
	  echo "model $*: FAILED, trace in $(MODEL_BUILD)/$*.log"; exit 1; \
	fi; \
	echo "model $*: passed"
