# Protocol models

MODEL_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
MODEL_BUILD ?= build/model
MODEL_THREADS ?= 4
MODEL_TIME_LIMIT ?= 300
MODEL_NAMES := set_ownership builder_pipe

# Models run again with a constant changed: the hashers of the 1.6 GHz grade
MODEL_VARIANTS := set_ownership:HASHED_DEPTH:4

# Rule choices that make model-literal turns off, one run each
MODEL_LITERAL := set_ownership:HOLD_FOR_PREVIOUS_TILE \
                 set_ownership:HOLD_FOR_OWN_ACTIVATION \
                 set_ownership:ACTIVATE_IN_ORDER \
                 set_ownership:OPEN_UNTIL_RELEASE \
                 set_ownership:MARK_ONLY_ACTIVE \
                 set_ownership:RELEASE_WHEN_DRAINED \
                 builder_pipe:FIRST_READ_WAITS

# Point port rules that the cycle model must refuse
POINT_MODEL := $(MODEL_DIR)/point_admission.py
POINT_BAD_RULES := v1-reserve v1-plain

RUMUR ?= rumur
MODEL_CC ?= gcc
MODEL_CFLAGS := -O2 -mcx16

.PHONY: model model-literal

# Generate, compile and run every model. Each run must end with no error and
# no deadlock within the time limit.
model:
	@command -v $(RUMUR) >/dev/null || { echo "model: $(RUMUR) not found (apt-get install rumur)"; exit 1; }
	@mkdir -p $(MODEL_BUILD)
	@status=0; \
	echo "model: checking point_admission"; \
	python3 $(POINT_MODEL) > $(MODEL_BUILD)/point_admission.log 2>&1 || status=1; \
	sed 's/^/  /' $(MODEL_BUILD)/point_admission.log; \
	if [ $$status -eq 0 ]; then echo "model: point_admission PASS"; else echo "model: point_admission FAIL"; fi; \
	for item in $(MODEL_NAMES) $(MODEL_VARIANTS); do \
	  name=$${item%%:*}; source=$(MODEL_DIR)/$$name.m; run=$$name; \
	  case $$item in *:*:*) \
	    constant=$$(echo $$item | cut -d: -f2); value=$$(echo $$item | cut -d: -f3); run=$${name}_$${constant}_$$value; \
	    sed "s/^  $$constant: [^;]*;/  $$constant: $$value;/" $$source > $(MODEL_BUILD)/$$run.m; \
	    grep -q "^  $$constant: $$value;" $(MODEL_BUILD)/$$run.m || { echo "model: $$constant not found in $$name.m"; exit 1; }; \
	    source=$(MODEL_BUILD)/$$run.m;; \
	  esac; \
	  echo "model: generating $$run"; \
	  $(RUMUR) --quiet --threads $(MODEL_THREADS) --deadlock-detection stuttering \
	    --output $(MODEL_BUILD)/$$run.c $$source || exit 1; \
	  $(MODEL_CC) $(MODEL_CFLAGS) -o $(MODEL_BUILD)/$$run $(MODEL_BUILD)/$$run.c -lpthread || exit 1; \
	  echo "model: checking $$run"; \
	  code=0; \
	  timeout $(MODEL_TIME_LIMIT) $(MODEL_BUILD)/$$run > $(MODEL_BUILD)/$$run.log 2>&1 || code=$$?; \
	  states=$$(grep -E '^[[:space:]]*[0-9]+ states' $(MODEL_BUILD)/$$run.log | tail -1 | sed 's/^[[:space:]]*//' || true); \
	  if [ $$code -eq 124 ]; then \
	    echo "model: $$run FAIL, past $(MODEL_TIME_LIMIT) s"; status=1; \
	  elif [ $$code -eq 0 ] && grep -q 'No error found' $(MODEL_BUILD)/$$run.log; then \
	    echo "model: $$run PASS, $$states"; \
	  else \
	    echo "model: $$run FAIL (exit $$code), $$states"; \
	    grep -A2 'error trace for' $(MODEL_BUILD)/$$run.log | sed 's/^/  /' || true; \
	    status=1; \
	  fi; \
	done; \
	exit $$status

# Run each model with one rule choice turned off. Each run must find its
# counterexample, whose trace stays in the run's log.
model-literal:
	@command -v $(RUMUR) >/dev/null || { echo "model: $(RUMUR) not found (apt-get install rumur)"; exit 1; }
	@mkdir -p $(MODEL_BUILD)
	@status=0; \
	for rule in $(POINT_BAD_RULES); do \
	  echo "model: checking point_admission with rule $$rule"; \
	  log=$(MODEL_BUILD)/point_admission_$$rule.log; \
	  if python3 $(POINT_MODEL) --rule $$rule > $$log 2>&1; then \
	    echo "model: point_admission_$$rule FAIL, the rule passed"; status=1; \
	  else \
	    echo "model: point_admission_$$rule refused as expected:"; grep FAIL $$log | sed 's/^/  /'; \
	  fi; \
	done; \
	for item in $(MODEL_LITERAL); do \
	  name=$${item%%:*}; rule=$${item##*:}; run=$${name}_without_$$rule; \
	  echo "model: checking $$name without $$rule"; \
	  sed "s/^  $$rule: true;/  $$rule: false;/" $(MODEL_DIR)/$$name.m > $(MODEL_BUILD)/$$run.m; \
	  grep -q "^  $$rule: false;" $(MODEL_BUILD)/$$run.m || { echo "model: $$rule not found in $$name.m"; exit 1; }; \
	  $(RUMUR) --quiet --threads $(MODEL_THREADS) --deadlock-detection stuttering \
	    --output $(MODEL_BUILD)/$$run.c $(MODEL_BUILD)/$$run.m || exit 1; \
	  $(MODEL_CC) $(MODEL_CFLAGS) -o $(MODEL_BUILD)/$$run $(MODEL_BUILD)/$$run.c -lpthread || exit 1; \
	  code=0; \
	  timeout $(MODEL_TIME_LIMIT) $(MODEL_BUILD)/$$run > $(MODEL_BUILD)/$$run.log 2>&1 || code=$$?; \
	  message=$$(grep -A2 'error trace for' $(MODEL_BUILD)/$$run.log | sed -n 3p | sed 's/^[[:space:]]*//' || true); \
	  if [ $$code -ne 0 ] && [ $$code -ne 124 ] && [ -n "$$message" ]; then \
	    echo "model: $$run counterexample as expected: $$message"; \
	  else \
	    echo "model: $$run FAIL, no counterexample (exit $$code)"; status=1; \
	  fi; \
	done; \
	exit $$status
