# murphi models of the pair directory and the core pipeline

MODEL_DIR := build/murphi
MODEL_SECONDS := 300
RUMUR_FLAGS := --threads 2 --deadlock-detection stuck
MODEL_CFLAGS := -O2 -mcx16

# each line: model, the constants with the values that give back the rule as
# first written (or turn on a check of an accepted limit), then the message of
# the counterexample that the run must end with
define model_counterexamples
dir_messages keep_saved_copy=false the kept copy is the best completed copy
dir_messages cancel_owner_only=false an owned entry is receiving for its live copy
dir_messages status_cancel_missing=false,written_drops_saved=false,check_close_restore=false,check_reset_restore=false restored flags cover misaligned words
dir_messages count_skip_on_open=false skipped numbers counted twice
dir_messages confirm_first_number=false the window never runs ahead of the tape
dir_messages written_drops_saved=false restored flags cover misaligned words
dir_messages written_drops_saved=false,check_reset_restore=false restored flags cover misaligned words
dir_messages written_drops_saved=false,check_close_restore=false restored flags cover misaligned words
dir_messages check_best_delivered=true a better delivered copy was not kept
dir_pipeline p2_bypass_full=false drain reads errors that its flags miss
dir_pipeline p2_writes_kept_only=false a receiving entry has a live owner
dir_pipeline drain_waits_for_pipeline=false drain starts with a write for its slot in flight
dir_pipeline written_drops_saved=false restored flags cover words of a cut copy
dir_pipeline mark_in_p1=false restored flags cover words of a cut copy
endef
export model_counterexamples

.PHONY: model model-check model-counterexamples

model: model-check model-counterexamples

# a run that stops on the time limit is a failure, never a pass
model-check:
	@mkdir -p $(MODEL_DIR)
	@for name in dir_messages dir_pipeline; do \
	  rumur $(RUMUR_FLAGS) --output $(MODEL_DIR)/$$name.c model/$$name.m || exit 1; \
	  cc $(MODEL_CFLAGS) -o $(MODEL_DIR)/$$name $(MODEL_DIR)/$$name.c -lpthread || exit 1; \
	  timeout $(MODEL_SECONDS) $(MODEL_DIR)/$$name > $(MODEL_DIR)/$$name.log 2>&1; \
	  status=$$?; \
	  summary=$$(grep -E '^[[:space:]]*[0-9]+ states' $(MODEL_DIR)/$$name.log | tail -n 1 | sed 's/^[[:space:]]*//'); \
	  if [ $$status -eq 124 ]; then \
	    echo "MODEL $$name FAIL: stopped after $(MODEL_SECONDS) s"; exit 1; \
	  elif [ $$status -ne 0 ] || ! grep -q 'No error found' $(MODEL_DIR)/$$name.log; then \
	    echo "MODEL $$name FAIL: see $(MODEL_DIR)/$$name.log"; \
	    grep -E 'failed|Assertion|error' $(MODEL_DIR)/$$name.log | head -n 5; exit 1; \
	  fi; \
	  echo "MODEL $$name PASS: $$summary"; \
	done

model-counterexamples:
	@mkdir -p $(MODEL_DIR)
	@printf '%s\n' "$$model_counterexamples" | while read -r name settings message; do \
	  run=$$name-$$(printf '%s' "$$settings" | sed 's/=[a-z]*//g; s/,/-/g'); \
	  cp model/$$name.m $(MODEL_DIR)/$$run.m; \
	  for setting in $$(printf '%s' "$$settings" | tr ',' ' '); do \
	    constant=$${setting%%=*}; value=$${setting#*=}; \
	    sed -i "s/^  $$constant: .*;/  $$constant: $$value;/" $(MODEL_DIR)/$$run.m; \
	    grep -q "^  $$constant: $$value;" $(MODEL_DIR)/$$run.m || { echo "MODEL $$run FAIL: no constant $$constant"; exit 1; }; \
	  done; \
	  rumur $(RUMUR_FLAGS) --output $(MODEL_DIR)/$$run.c $(MODEL_DIR)/$$run.m || exit 1; \
	  cc $(MODEL_CFLAGS) -o $(MODEL_DIR)/$$run $(MODEL_DIR)/$$run.c -lpthread || exit 1; \
	  timeout $(MODEL_SECONDS) $(MODEL_DIR)/$$run > $(MODEL_DIR)/$$run.log 2>&1; \
	  status=$$?; \
	  if [ $$status -eq 124 ]; then \
	    echo "MODEL $$run FAIL: stopped after $(MODEL_SECONDS) s"; exit 1; \
	  elif [ $$status -eq 0 ] || ! grep -q "$$message" $(MODEL_DIR)/$$run.log; then \
	    echo "MODEL $$run FAIL: expected \"$$message\""; exit 1; \
	  fi; \
	  echo "MODEL $$run PASS: gives \"$$message\""; \
	done
