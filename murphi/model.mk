# Murphi models of the message protocol and the tile pipeline (make model)

MODEL_DIR := build/model
MODELS := protocol tile_pipeline
MODEL_THREADS := 2
MODEL_TIME_LIMIT := 300

.PHONY: model model-clean model-checker
.PRECIOUS: $(MODEL_DIR)/%.c

model-checker:
	@command -v rumur >/dev/null 2>&1 || { apt-get update && apt-get install -y rumur; }

# A state without any enabled rule is a deadlock. Each model has a rule
# that stays enabled once all its work is done.
$(MODEL_DIR)/%.c: murphi/%.m | model-checker
	mkdir -p $(MODEL_DIR)
	rumur --deadlock-detection stuck --threads $(MODEL_THREADS) --output $@ $<

$(MODEL_DIR)/%.verifier: $(MODEL_DIR)/%.c
	cc -O2 -mcx16 -pthread -o $@ $<

model: $(foreach m,$(MODELS),$(MODEL_DIR)/$(m).verifier)
	@failed=0; \
	for m in $(MODELS); do \
	  start=$$(date +%s); \
	  timeout $(MODEL_TIME_LIMIT) $(MODEL_DIR)/$$m.verifier > $(MODEL_DIR)/$$m.log 2>&1; \
	  rc=$$?; \
	  end=$$(date +%s); \
	  states=$$(grep -h 'states,' $(MODEL_DIR)/$$m.log | sed 's/^[[:space:]]*//'); \
	  if [ $$rc -eq 124 ]; then \
	    echo "model $$m: TIMEOUT after $(MODEL_TIME_LIMIT) s"; failed=1; \
	  elif [ $$rc -ne 0 ] || ! grep -q 'No error found' $(MODEL_DIR)/$$m.log; then \
	    echo "model $$m: FAIL (see $(MODEL_DIR)/$$m.log)"; failed=1; \
	  else \
	    echo "model $$m: PASS, $$states wall $$((end - start)) s"; \
	  fi; \
	done; \
	exit $$failed

model-clean:
	rm -rf $(MODEL_DIR)
