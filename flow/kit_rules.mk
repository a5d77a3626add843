# the kit's rules that the sign-off command does not check, on each
# release's streamed layout (scripts/check_kit_rules.py): the recommended
# rules, TM2.bR among them, and the strict reading of the antenna rule with
# the metal and gates inside the SRAMs. A layout took about 20 minutes in
# run 032, with two jobs
KIT_RULES_JOBS ?= 4
KIT_RULES := build/kit_rules

.PHONY: kit-rules eco1-kit-rules eco2-kit-rules

kit-rules: $(FLOW_STAMPS)/gds.done
	$(PYTHON) scripts/check_kit_rules.py --jobs $(KIT_RULES_JOBS) $(FLOW_GDS) $(KIT_RULES)/1.0

eco1-kit-rules: $(ECO1)/gds.done
	$(PYTHON) scripts/check_kit_rules.py --jobs $(KIT_RULES_JOBS) $(ECO1_GDS) $(KIT_RULES)/1.1

eco2-kit-rules: $(ECO2)/gds.done
	$(PYTHON) scripts/check_kit_rules.py --jobs $(KIT_RULES_JOBS) $(ECO2_GDS) $(KIT_RULES)/1.2
