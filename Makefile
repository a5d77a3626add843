# krems-DSA build and check targets
SHELL := /bin/bash
CONFIG := signoff/dsa_chip.toml
SIGNOFF_CORES ?= 14
PYTHON ?= python3

.PHONY: ci test-model bench function signoff

# the checks that run on every landing
ci: test-model function eco1-bench place early check-floorplan scan-sim xprop-sim

test-model:
	$(PYTHON) -m pytest -q tests/test_model.py

bench:
	signoff run $(CONFIG) --only lock,design,bench -j $(SIGNOFF_CORES) --out build/signoff/bench

function:
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) --out build/signoff/function

# the chip from a clean checkout to the whole sign-off run, release 1.0 and
# then eco 1 on its final database; the project's own checks and the
# sign-off runs all run, and any failure fails the target
signoff: gds
	status=0; \
	signoff run $(CONFIG) -j $(SIGNOFF_CORES) || status=1; \
	$(MAKE) final-checks || status=1; \
	$(MAKE) em-check || status=1; \
	$(MAKE) eco1-gds || exit 1; \
	signoff run $(ECO1_CONFIG) -j $(SIGNOFF_CORES) || status=1; \
	$(MAKE) eco1-checks || status=1; \
	exit $$status

-include flow/flow.mk
-include flow/eco1.mk
-include flow/eco2.mk
-include flow/handoff.mk
-include model/model.mk
