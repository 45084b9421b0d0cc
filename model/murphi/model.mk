MODEL_DIR := model/murphi
MODEL_BUILD := build/murphi
MODEL_NAMES := scb_messages slice_pipeline
MODEL_THREADS ?= 4
RUMUR ?= rumur
MODEL_CC ?= cc

.PHONY: model model-tool

model: $(MODEL_NAMES:%=$(MODEL_BUILD)/%.log)

model-tool:
	@command -v $(RUMUR) >/dev/null 2>&1 || { \
	  echo "model: $(RUMUR) not found, install the Debian package rumur" >&2; \
	  exit 1; }

$(MODEL_BUILD)/%.c: $(MODEL_DIR)/%.m | model-tool
	@mkdir -p $(MODEL_BUILD)
	$(RUMUR) --quiet --threads $(MODEL_THREADS) --deadlock-detection stuck \
	  --output $@ $<

$(MODEL_BUILD)/%.verifier: $(MODEL_BUILD)/%.c
	$(MODEL_CC) -std=c11 -O2 -mcx16 -o $@ $< -lpthread

# The verifier exits non-zero on an error, so the log is kept only for a run
# that ended with no error found.
$(MODEL_BUILD)/%.log: $(MODEL_BUILD)/%.verifier
	@echo "model: checking $*"
	@$< > $@.run 2>&1 || { grep -A 2 "error trace for" $@.run; echo "model: $* failed, see $@.run" >&2; exit 1; }
	@grep -q "No error found" $@.run || { tail -n 20 $@.run; echo "model: $* gave no verdict" >&2; exit 1; }
	@mv $@.run $@
	@grep "rules fired" $@
