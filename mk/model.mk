# ----------------------------------------------------------------------------
# model.mk  Murphi protocol models, generated and run by rumur
# ----------------------------------------------------------------------------

MODEL_SOURCE  := model/murphi
MODEL_BUILD   := build/murphi
MODELS        := are_messages are_pipeline
MODEL_THREADS := 2
MODEL_SECONDS := 300
RUMUR         ?= rumur
MODEL_CC      ?= cc

.PHONY: model model-tools

model-tools:
	@command -v $(RUMUR) >/dev/null 2>&1 || { echo "model: $(RUMUR) not found (Debian package rumur)" >&2; exit 1; }
	@command -v $(MODEL_CC) >/dev/null 2>&1 || { echo "model: $(MODEL_CC) not found" >&2; exit 1; }

$(MODEL_BUILD)/%.c: $(MODEL_SOURCE)/%.m | model-tools
	@mkdir -p $(MODEL_BUILD)
	$(RUMUR) --quiet --threads $(MODEL_THREADS) --output $@ $<

$(MODEL_BUILD)/%: $(MODEL_BUILD)/%.c
	$(MODEL_CC) -O2 -mcx16 -o $@ $< -lpthread

# The verifier prints progress every few thousand states, so its output goes
# to a log and only the summary is shown. Running past the limit is a failure.
model: model-tools $(MODELS:%=$(MODEL_BUILD)/%)
	@failed=0; \
	for name in $(MODELS); do \
	  log=$(MODEL_BUILD)/$$name.log; \
	  start=$$(date +%s); \
	  timeout $(MODEL_SECONDS) $(MODEL_BUILD)/$$name > $$log 2>&1; \
	  status=$$?; \
	  seconds=$$(( $$(date +%s) - start )); \
	  states=$$(grep -E '^[[:space:]]+[0-9]+ states, [0-9]+ rules fired' $$log | tail -1 | sed 's/^[[:space:]]*//; s/\.$$//'); \
	  if [ $$status -eq 124 ]; then \
	    echo "model $$name: FAIL, ran past $(MODEL_SECONDS) s (see $$log)"; failed=1; \
	  elif [ $$status -ne 0 ] || ! grep -q 'No error found' $$log; then \
	    grep -E 'error|failed|deadlock' $$log | grep -v 'states explored' | head -5; \
	    echo "model $$name: FAIL, exit $$status, $$states (see $$log)"; failed=1; \
	  else \
	    echo "model $$name: PASS, $$states, $$seconds s wall"; \
	  fi; \
	done; \
	exit $$failed
