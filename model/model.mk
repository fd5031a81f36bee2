# Murphi protocol models, run outside CI
MODEL_DIR := build/model
MODEL_THREADS ?= 2
MODEL_TIMEOUT ?= 300
MODELS := walk bank

.PHONY: model
model: $(MODELS:%=$(MODEL_DIR)/%.result)

$(MODEL_DIR)/%.c: model/%.m
	@mkdir -p $(MODEL_DIR)
	rumur --threads $(MODEL_THREADS) --pack-state off --deadlock-detection stuck --output $@ $<

$(MODEL_DIR)/%.checker: $(MODEL_DIR)/%.c
	gcc -std=gnu11 -O2 -mcx16 -o $@ $< -lpthread

# A time-out or a missing summary line fails like an error trace.
$(MODEL_DIR)/%.result: $(MODEL_DIR)/%.checker
	timeout $(MODEL_TIMEOUT) ./$< > $(MODEL_DIR)/$*.log 2>&1; \
	status=$$?; \
	if [ $$status -eq 124 ]; then echo "$*: did not finish in $(MODEL_TIMEOUT) s"; exit 1; fi; \
	grep -q "No error found" $(MODEL_DIR)/$*.log || { grep -A3 "error trace for" $(MODEL_DIR)/$*.log; echo "$*: failed, see $(MODEL_DIR)/$*.log"; exit 1; }; \
	[ $$status -eq 0 ] || { echo "$*: checker exit status $$status"; exit 1; }; \
	tail -3 $(MODEL_DIR)/$*.log | tee $@
