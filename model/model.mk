MODEL_SOURCE ?= model/murphi
MODEL_BUILD ?= $(BUILD)/murphi
MODEL_NAMES ?= lap_message lap_bank_pipeline
MODEL_THREADS ?= 2

.PHONY: model
.SECONDARY: $(MODEL_NAMES:%=$(MODEL_BUILD)/%.c)

# a verifier exits non-zero on a failed property, a deadlock or an uncovered cover
model: $(MODEL_NAMES:%=$(MODEL_BUILD)/%.verifier)
	@set -e; for name in $(MODEL_NAMES); do \
	  log=$(MODEL_BUILD)/$$name.log; \
	  echo "model $$name"; \
	  if ! timeout 300 $(MODEL_BUILD)/$$name.verifier > $$log 2>&1; then \
	    grep -v "further liveness" $$log | tail -n 80; \
	    echo "model $$name failed (log in $$log)"; \
	    exit 1; \
	  fi; \
	  grep -q "No error found" $$log || { echo "model $$name: no verdict in $$log"; exit 1; }; \
	  grep "rules fired in" $$log | tail -n 1; \
	done

$(MODEL_BUILD)/%.c: $(MODEL_SOURCE)/%.m
	mkdir -p $(MODEL_BUILD)
	rumur --threads $(MODEL_THREADS) --deadlock-detection stuttering --output $@ $<

$(MODEL_BUILD)/%.verifier: $(MODEL_BUILD)/%.c
	cc -O2 -mcx16 -pthread -o $@ $<
