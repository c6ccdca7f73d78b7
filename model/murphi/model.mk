# PROTOCOL MODELS
# make model generates, compiles and runs both Murphi models. A model passes only
# when the checker ends with "No error found" within five minutes.

MODEL_DIR     = build/model/run
MODEL_NAMES   = messages pipeline
MODEL_LIMIT   = 300
MODEL_THREADS = 4

.PHONY: model

model:
	@mkdir -p $(MODEL_DIR)
	@failed=0; \
	for name in $(MODEL_NAMES); do \
	  rumur --threads $(MODEL_THREADS) --output $(MODEL_DIR)/$$name.c model/murphi/$$name.m > $(MODEL_DIR)/$$name.gen.log 2>&1 && \
	  gcc -std=c11 -O2 -mcx16 -o $(MODEL_DIR)/$$name $(MODEL_DIR)/$$name.c -lpthread > $(MODEL_DIR)/$$name.cc.log 2>&1 && \
	  timeout $(MODEL_LIMIT) $(MODEL_DIR)/$$name > $(MODEL_DIR)/$$name.log 2>&1 && \
	  grep -q "No error found" $(MODEL_DIR)/$$name.log && verdict=PASS || verdict=FAIL; \
	  [ $$verdict = PASS ] || failed=1; \
	  echo "$$name $$verdict $$(grep -m1 'states,' $(MODEL_DIR)/$$name.log)"; \
	done; \
	exit $$failed
