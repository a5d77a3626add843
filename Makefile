# krems-DSA build and check targets
SHELL := /bin/bash
CONFIG := signoff/dsa_chip.toml
SIGNOFF_CORES ?= 14
# a sign-off run beside an eco's layout stage, which takes ten cores
SIGNOFF_SIDE_CORES ?= 4
PYTHON ?= python3

.PHONY: ci test-model test-scripts bench function signoff

# the checks that run on every landing
ci: test-model test-scripts function eco1-bench eco2-bench place early check-floorplan scan-sim xprop-sim

test-model:
	$(PYTHON) -m pytest -q tests/test_model.py

# the eco's pin access step on small drawn inputs
test-scripts:
	$(PYTHON) -m pytest -q tests/test_eco_pin_access.py

bench:
	signoff run $(CONFIG) --only lock,design,bench -j $(SIGNOFF_CORES) --out build/signoff/bench

function:
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) --out build/signoff/function

# the chip from a clean checkout to the whole sign-off run: release 1.0,
# eco 1 on its final database, then eco 2 on eco 1's. Each release's
# sign-off run and own checks run beside the next eco's layout stage; any
# failure fails the target
signoff: gds
	status=0; \
	( signoff run $(CONFIG) -j $(SIGNOFF_SIDE_CORES) && $(MAKE) final-checks && $(MAKE) em-check \
	  && $(MAKE) kit-rules ) \
	  > build/signoff_1.0.log 2>&1 & release=$$!; \
	$(MAKE) eco1-gds || exit 1; \
	wait $$release || status=1; \
	( signoff run $(ECO1_CONFIG) -j $(SIGNOFF_SIDE_CORES) && $(MAKE) eco1-checks && $(MAKE) eco1-kit-rules ) \
	  > build/signoff_1.1.log 2>&1 & eco1=$$!; \
	$(MAKE) eco2-gds || exit 1; \
	wait $$eco1 || status=1; \
	signoff run $(ECO2_CONFIG) -j $(SIGNOFF_CORES) || status=1; \
	$(MAKE) eco2-checks || status=1; \
	$(MAKE) eco2-kit-rules || status=1; \
	cat build/signoff_1.0.log build/signoff_1.1.log; \
	exit $$status

-include flow/flow.mk
-include flow/macro_antenna.mk
-include flow/eco1.mk
-include flow/eco2.mk
-include flow/handoff.mk
-include flow/kit_rules.mk
-include model/model.mk
