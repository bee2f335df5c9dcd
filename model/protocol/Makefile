# ============================================================================
# Makefile
# Protocol models: checks and counterexample runs
# ============================================================================

BUILD   ?= $(abspath ../../build/protocol)
LIMIT   ?= 300
THREADS ?= 2
RUN      = LIMIT=$(LIMIT) THREADS=$(THREADS) ./run_model.sh

.PHONY: model messages fine_port mutants clean

model: messages fine_port mutants

# ---------------------------------------------------------------- models
messages:
	$(RUN) messages messages.m $(BUILD) pass

fine_port:
	$(RUN) fine_port fine_port.m $(BUILD) pass

# ---------------------------------------------------------------- mutants
# One thread keeps the first counterexample of each edit the same from run
# to run.
mutants:
	@failed=0; \
	while IFS='	' read -r name model expected edit; do \
	  case "$$name" in '#'*|'') continue ;; esac; \
	  LIMIT=$(LIMIT) THREADS=1 ./run_model.sh "$$name" "$$model" \
	    $(BUILD)/mutants "$$expected" "$$edit" || failed=1; \
	done < mutants.tsv; \
	exit $$failed

clean:
	rm -rf $(BUILD)
