MODEL_SOURCE := model/murphi
MODEL_BUILD := build/model
MODEL_NAMES := put_protocol context_pipeline slot_pipeline
MODEL_THREADS ?= 2
MODEL_SECONDS ?= 300

.PHONY: model
.PRECIOUS: $(MODEL_BUILD)/%.c

$(MODEL_BUILD)/%.c: $(MODEL_SOURCE)/%.m
	@mkdir -p $(MODEL_BUILD)
	rumur --threads $(MODEL_THREADS) --deadlock-detection stuck --pack-state off --output $@ $<

$(MODEL_BUILD)/%.run: $(MODEL_BUILD)/%.c
	cc -std=c11 -O2 -mcx16 -o $@ $< -lpthread

# A verifier exits non-zero on a failed assertion or invariant, a deadlock,
# an unproved liveness property or a cover that was never hit. A run that
# passes the time limit fails too.
model: $(MODEL_NAMES:%=$(MODEL_BUILD)/%.run)
	@set -e; for name in $(MODEL_NAMES); do \
	  log=$(MODEL_BUILD)/$$name.log; \
	  if ! timeout $(MODEL_SECONDS) nice ./$(MODEL_BUILD)/$$name.run > $$log 2>&1; then \
	    tail -n 40 $$log; echo "model $$name: FAIL (see $$log)"; exit 1; \
	  fi; \
	  grep -q 'No error found' $$log; \
	  echo "model $$name: pass, $$(grep 'rules fired in' $$log | tail -n 1 | sed 's/^[[:space:]]*//')"; \
	done
