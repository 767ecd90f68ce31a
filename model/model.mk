# Murphi models of the line-ordering protocol

MODELS := messages slice_pipeline
MODEL_BUILD := build/model
MODEL_THREADS := 4
MODEL_SECONDS := 300
RUMUR ?= rumur

MODEL_RUNS := $(addprefix model-,$(MODELS))

.PHONY: model $(MODEL_RUNS)

model: $(MODEL_RUNS)

$(MODEL_BUILD):
	mkdir -p $@

$(MODEL_BUILD)/%.c: model/%.m | $(MODEL_BUILD)
	$(RUMUR) --threads $(MODEL_THREADS) --deadlock-detection stuttering --output $@ $<

$(MODEL_BUILD)/%.verifier: $(MODEL_BUILD)/%.c
	cc -O2 -mcx16 -o $@ $< -lpthread

# A time-out, a crash or a summary without "No error found" fails the run.
$(MODEL_RUNS): model-%: $(MODEL_BUILD)/%.verifier
	@echo "model $*: running"
	@status=0; \
	timeout $(MODEL_SECONDS) $< > $(MODEL_BUILD)/$*.log 2>&1 || status=$$?; \
	if [ $$status -ne 0 ] || ! grep -q "No error found" $(MODEL_BUILD)/$*.log; then \
	  grep -v "^	* thread" $(MODEL_BUILD)/$*.log | grep -v Undefined | tail -n 60; \
	  echo "model $*: FAILED (exit $$status, log $(MODEL_BUILD)/$*.log)"; \
	  exit 1; \
	fi; \
	grep -A 2 "State Space Explored" $(MODEL_BUILD)/$*.log | tail -n 1; \
	echo "model $*: passed"
