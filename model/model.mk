# MURPHI MODELS

RUMUR ?= rumur
MODEL_CC ?= gcc
MODEL_THREADS ?= 4
MODEL_FAULT_THREADS ?= 1
MODEL_TIMEOUT ?= 300
MODEL_BUILD := build/model

MODELS := ssq_messages ssq_pipeline
MODEL_CHECKERS := $(MODELS:%=$(MODEL_BUILD)/%.verifier)
MODEL_FAULTS := $(patsubst tests/cases/%.m,%,$(wildcard tests/cases/model_*.m))
MODEL_FAULT_CHECKERS := $(MODEL_FAULTS:%=$(MODEL_BUILD)/cases/%.verifier)

.PHONY: model model-faults

model: $(MODEL_CHECKERS)
	@for checker in $^; do \
	  echo "checking $$checker"; \
	  start=$$(date +%s); \
	  if ! timeout $(MODEL_TIMEOUT) $$checker > $${checker%.verifier}.log 2>&1 \
	     || ! grep -q 'No error found' $${checker%.verifier}.log; then \
	    tail -n 60 $${checker%.verifier}.log; \
	    echo "FAIL $$checker (error, crash or over $(MODEL_TIMEOUT) s)"; \
	    exit 1; \
	  fi; \
	  grep -h 'states,' $${checker%.verifier}.log; \
	  echo "PASS $$checker in $$(( $$(date +%s) - start )) s"; \
	done

# Each deliberately wrong model names the error it must end with on its
# second line, so a model that fails for another reason still fails here.
model-faults: $(MODEL_FAULT_CHECKERS)
	@test -n "$(MODEL_FAULTS)" || { echo "FAIL no deliberately wrong models found"; exit 1; }
	@for checker in $^; do \
	  name=$$(basename $$checker .verifier); \
	  expect=$$(sed -n 's/^-- Expect: //p' tests/cases/$$name.m); \
	  status=0; \
	  timeout $(MODEL_TIMEOUT) $$checker > $${checker%.verifier}.log 2>&1 || status=$$?; \
	  if [ -z "$$expect" ] || [ $$status -ne 1 ] \
	     || ! grep -qF -- "$$expect" $${checker%.verifier}.log; then \
	    echo "FAIL $$name: exit $$status, expected error '$$expect'"; \
	    exit 1; \
	  fi; \
	  echo "PASS $$name fails with: $$expect"; \
	done

$(MODEL_BUILD)/%.c: model/%.m
	mkdir -p $(@D)
	$(RUMUR) --threads $(MODEL_THREADS) --output $@ $<

# One thread keeps the search breadth first, so each trace is the shortest
# and always ends with the same error.
$(MODEL_BUILD)/cases/%.c: tests/cases/%.m
	mkdir -p $(@D)
	$(RUMUR) --threads $(MODEL_FAULT_THREADS) --output $@ $<

.SECONDARY: $(MODEL_CHECKERS:.verifier=.c) $(MODEL_FAULT_CHECKERS:.verifier=.c)

$(MODEL_BUILD)/%.verifier: $(MODEL_BUILD)/%.c
	$(MODEL_CC) -std=c11 -O2 -mcx16 -o $@ $< -lpthread
