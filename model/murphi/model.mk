MODEL_NAMES := handoff_messages enqueue_pipeline
MODEL_BUILD := build/model
MODEL_THREADS := 8
MODEL_TIMEOUT := 300

.PHONY: model
model: $(addprefix $(MODEL_BUILD)/,$(MODEL_NAMES))
	@for verifier in $^; do \
	  echo "model: $$verifier"; \
	  status=0; \
	  timeout $(MODEL_TIMEOUT) $$verifier > $$verifier.log 2>&1 || status=$$?; \
	  grep -E "cover |error\(s\) found|No error found|states, " $$verifier.log | grep -v "thread " || true; \
	  grep -A 2 "error trace for the error" $$verifier.log | tail -n 1 || true; \
	  if [ $$status -ne 0 ] || ! grep -q "No error found" $$verifier.log; then \
	    echo "model: $$verifier failed (exit $$status), see $$verifier.log" >&2; \
	    exit 1; \
	  fi; \
	done

# build/ may be a link to a folder that does not exist yet
$(MODEL_BUILD)/.made:
	mkdir -p "$$(readlink -m build)/model"
	touch $@

.PRECIOUS: $(MODEL_BUILD)/%.c

$(MODEL_BUILD)/%.c: model/murphi/%.m $(MODEL_BUILD)/.made
	rumur --threads $(MODEL_THREADS) --deadlock-detection stuttering --output $@ $<

$(MODEL_BUILD)/%: $(MODEL_BUILD)/%.c
	cc -std=c11 -O2 -mcx16 -o $@ $< -lpthread
