# Protocol models (Murphi, checked with rumur), run outside CI

MODEL_DIR ?= build/model/murphi
MODEL_THREADS ?= 4
MODEL_TIMEOUT ?= 300
MODELS := credit bank_pipeline

.PHONY: model
.PRECIOUS: $(MODEL_DIR)/%.c

model: $(MODELS:%=$(MODEL_DIR)/%)
	@set -e; for name in $(MODELS); do \
	  echo "model $$name"; \
	  start=$$(date +%s); \
	  if ! timeout $(MODEL_TIMEOUT) $(MODEL_DIR)/$$name > $(MODEL_DIR)/$$name.log 2>&1; then \
	    tail -n 60 $(MODEL_DIR)/$$name.log; \
	    echo "model $$name FAILED (see $(MODEL_DIR)/$$name.log)"; \
	    exit 1; \
	  fi; \
	  grep -A 2 'State Space Explored' $(MODEL_DIR)/$$name.log | tail -n 1; \
	  echo "  $$(( $$(date +%s) - start )) s wall"; \
	done

# The verifier takes its thread count when it is generated.
$(MODEL_DIR)/%.c: formal/%.m
	@command -v rumur > /dev/null || { echo "rumur not found: install the Debian package rumur"; exit 1; }
	@mkdir -p $(MODEL_DIR)
	rumur --threads $(MODEL_THREADS) --output $@ $<

$(MODEL_DIR)/%: $(MODEL_DIR)/%.c
	cc -O2 -mcx16 -o $@ $< -lpthread
