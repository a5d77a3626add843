# hand-off views of the final database, with sign-off's parasitics and its IR
# and current results for that same database. The views are release 1.2's,
# eco 2's database; HANDOFF_RELEASE=1.1 or 1.0 gives an earlier release's
HANDOFF_RELEASE ?= 1.2
ifeq ($(HANDOFF_RELEASE),1.0)
HANDOFF := build/handoff_1.0
HANDOFF_SIGNOFF := build/signoff/dsa_chip
HANDOFF_FINAL := $(FLOW_FINAL)
HANDOFF_RESULTS := $(FLOW_RESULTS)
HANDOFF_GDS := $(FLOW_GDS)
HANDOFF_DONE := $(FLOW_STAMPS)/gds.done
else ifeq ($(HANDOFF_RELEASE),1.1)
HANDOFF := build/handoff_1.1
HANDOFF_SIGNOFF := build/signoff/dsa_chip_eco1
HANDOFF_FINAL := $(ECO1_FINAL)
HANDOFF_RESULTS := $(ECO1_RESULTS)
HANDOFF_GDS := $(ECO1_GDS)
HANDOFF_DONE := $(ECO1)/gds.done
else ifeq ($(HANDOFF_RELEASE),1.2)
HANDOFF := build/handoff
HANDOFF_SIGNOFF := build/signoff/dsa_chip_eco2
HANDOFF_FINAL := $(ECO2_FINAL)
HANDOFF_RESULTS := $(ECO2_RESULTS)
HANDOFF_GDS := $(ECO2_GDS)
HANDOFF_DONE := $(ECO2)/gds.done
else
$(error HANDOFF_RELEASE is 1.0, 1.1 or 1.2)
endif
HANDOFF_CORNERS := slow typ fast
HANDOFF_MODES := func bist shift capture
HANDOFF_VIEWS := dsa_chip.gds dsa_chip.lef dsa_chip.v dsa_chip.sdc $(addsuffix .sdc,$(HANDOFF_MODES)) \
  $(foreach corner,$(HANDOFF_CORNERS),dsa_chip_$(corner).lib dsa_chip_$(corner).spef) \
  ir_report.txt ir_vdd.png em_report.txt

.PHONY: handoff handoff-check

define handoff_check
	status=0; \
	for view in $(HANDOFF_VIEWS); do \
	  test -s $(HANDOFF)/$$view || { echo "handoff: $(HANDOFF)/$$view is missing or empty"; status=1; }; \
	done; \
	exit $$status
endef

handoff: $(HANDOFF_DONE)
	mkdir -p $(HANDOFF)
	rm -f $(addprefix $(HANDOFF)/,$(HANDOFF_VIEWS))

# reports from sign-off's results, which must be of this database
	$(PYTHON) scripts/handoff_ir.py $(HANDOFF_SIGNOFF) $(HANDOFF_FINAL) $(HANDOFF_GDS) \
	  signoff/dsa_chip.limits.toml $(HANDOFF)
	$(PYTHON) scripts/check_em.py --report $(HANDOFF)/em_report.txt $(HANDOFF_SIGNOFF) $(HANDOFF_FINAL)

# layout, netlist and parasitics at maximum, nominal and minimum RC
	cp $(HANDOFF_GDS) $(HANDOFF)/dsa_chip.gds
	cp $(HANDOFF_RESULTS)/6_final.v $(HANDOFF)/dsa_chip.v
	cp $(HANDOFF_SIGNOFF)/parasitics/slow_1p08V_125C.spef $(HANDOFF)/dsa_chip_slow.spef
	cp $(HANDOFF_SIGNOFF)/parasitics/typ_1p20V_25C.spef $(HANDOFF)/dsa_chip_typ.spef
	cp $(HANDOFF_SIGNOFF)/parasitics/fast_1p32V_m40C.spef $(HANDOFF)/dsa_chip_fast.spef

# the mode files source the common file beside them, wherever they are read from
	cp flow/sdc/dsa_chip.sdc $(HANDOFF)/dsa_chip.sdc
	for mode in $(HANDOFF_MODES); do \
	  sed 's|^source flow/sdc/dsa_chip.sdc$$|source [file join [file dirname [info script]] dsa_chip.sdc]|' \
	    flow/sdc/$$mode.sdc > $(HANDOFF)/$$mode.sdc || exit 1; \
	  grep -q '^source \[file join' $(HANDOFF)/$$mode.sdc || { echo "handoff: no source line in $$mode.sdc"; exit 1; }; \
	done

# liberty of the func mode, one corner a session; typ also writes the lef
	for corner in $(HANDOFF_CORNERS); do \
	  HANDOFF_CORNER=$$corner HANDOFF_ODB=$(HANDOFF_FINAL) HANDOFF_LIBS=$(FLOW_WORK)/lib HANDOFF_DIR=$(HANDOFF) \
	    openroad -no_splash -threads 4 -exit flow/scripts/handoff.tcl > $(HANDOFF)/$$corner.log 2>&1 \
	    || { tail -5 $(HANDOFF)/$$corner.log; exit 1; }; \
	done

	$(handoff_check)

handoff-check:
	$(handoff_check)
