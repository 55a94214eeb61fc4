MODEL_BUILD ?= build/models
MODEL_THREADS ?= 4
MODEL_TIME_LIMIT ?= 300
MODEL_PYTHON ?= python3
RUMUR ?= rumur

MURPHI_MODELS := protocol pipeline

.SECONDARY: $(MURPHI_MODELS:%=$(MODEL_BUILD)/%.c) $(MURPHI_MODELS:%=$(MODEL_BUILD)/%.verifier)

.PHONY: model model-selftest model-murphi

model: model-selftest model-murphi

model-selftest:
	$(MODEL_PYTHON) -m model.selftest

model-murphi: $(MURPHI_MODELS:%=$(MODEL_BUILD)/%.log)

$(MODEL_BUILD)/%.c: model/murphi/%.m
	@mkdir -p $(MODEL_BUILD)
	$(RUMUR) --deadlock-detection stuck --threads $(MODEL_THREADS) $< --output $@

$(MODEL_BUILD)/%.verifier: $(MODEL_BUILD)/%.c
	cc -O2 -mcx16 -o $@ $< -lpthread

# A run that hits the time limit or reports an error fails, and its log is kept as .run.
$(MODEL_BUILD)/%.log: $(MODEL_BUILD)/%.verifier
	timeout $(MODEL_TIME_LIMIT) $< > $@.run 2>&1 || { grep -v 'thread [0-9]*:' $@.run | tail -n 60; exit 1; }
	grep -q 'No error found' $@.run
	mv $@.run $@
	grep -E 'states, .* rules fired' $@ | tail -n 1
