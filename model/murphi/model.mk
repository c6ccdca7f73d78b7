# PROTOCOL MODELS
# make model generates, compiles and runs the Murphi models. A model passes only
# when the checker ends with "No error found" within fifteen minutes.

MODEL_DIR     = build/model/run
MODEL_SOURCES = model/murphi/messages.m model/murphi/pipeline.m $(MODEL_DIR)/pipeline_2_0.m
MODEL_LIMIT   = 900
MODEL_THREADS = 2

.PHONY: model model_bad

model: model_bad $(MODEL_DIR)/pipeline_2_0.m
	@mkdir -p $(MODEL_DIR)
	@failed=0; \
	for source in $(MODEL_SOURCES); do \
	  name=$$(basename $$source .m); \
	  rumur --threads $(MODEL_THREADS) --output $(MODEL_DIR)/$$name.c $$source > $(MODEL_DIR)/$$name.gen.log 2>&1 && \
	  gcc -std=c11 -O2 -mcx16 -o $(MODEL_DIR)/$$name $(MODEL_DIR)/$$name.c -lpthread > $(MODEL_DIR)/$$name.cc.log 2>&1 && \
	  timeout $(MODEL_LIMIT) $(MODEL_DIR)/$$name > $(MODEL_DIR)/$$name.log 2>&1 && \
	  grep -q "No error found" $(MODEL_DIR)/$$name.log && verdict=PASS || verdict=FAIL; \
	  [ $$verdict = PASS ] || failed=1; \
	  echo "$$name $$verdict $$(grep -m1 'states,' $(MODEL_DIR)/$$name.log)"; \
	done; \
	exit $$failed

# RELEASE 2.0 ADMISSION
# The pipeline model with release 2.0's admission is the same file with RELEASE
# set to 2.
$(MODEL_DIR)/pipeline_2_0.m: model/murphi/pipeline.m
	@mkdir -p $(MODEL_DIR)
	@grep -q '^  RELEASE: 1;' $< || { echo "$@: no line 'RELEASE: 1;' in $<"; exit 1; }
	@sed 's/^  RELEASE: 1;/  RELEASE: 2;/' $< > $@

# BAD CASES
# Each case patches a copy of one model and passes only if the checker reports
# the error named in the case.
MODEL_BAD_DIR   = build/model/bad
MODEL_BAD_CASES = model_retrain_in_up_wait model_ack_not_repeated model_free_before_mark \
                  model_mark_in_clear_command model_done_at_offer model_admission_room_two

model_bad:
	@failed=0; \
	for case in $(MODEL_BAD_CASES); do \
	  dir=$(MODEL_BAD_DIR)/$$case; \
	  rm -rf $$dir; \
	  mkdir -p $$dir; \
	  patchfile=$$(ls tests/cases/$$case/*.patch); \
	  name=$$(basename $$patchfile .patch); \
	  expected=$$(cat tests/cases/$$case/expected_error); \
	  cp model/murphi/$$name.m $$dir/$$name.m && \
	  patch -s $$dir/$$name.m $$patchfile && \
	  rumur --threads 1 --output $$dir/$$name.c $$dir/$$name.m > $$dir/$$name.gen.log 2>&1 && \
	  gcc -std=c11 -O2 -mcx16 -o $$dir/$$name $$dir/$$name.c -lpthread > $$dir/$$name.cc.log 2>&1 && \
	  { timeout $(MODEL_LIMIT) $$dir/$$name > $$dir/$$name.log 2>&1; true; } && \
	  grep -A2 "error trace for the error" $$dir/$$name.log | grep -qF "$$expected" && \
	  verdict="fails with $$expected, as it must" || { verdict="FAIL, $$expected not found"; failed=1; }; \
	  echo "$$case $$verdict"; \
	done; \
	exit $$failed
