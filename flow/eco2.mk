# eco 2 (release 1.2) on release 1.1's final database: a cut-short copy never
# keeps good flags, the first number after reset is confirmed, and the ID
# register reads release 1.2. Its patches apply after eco 1's to a copy here
ECO2 := build/eco2
ECO2_SRC := $(ECO2)/src
ECO2_PATCHES := $(ECO1_PATCHES) eco/eco2_rtl.patch $(wildcard eco/eco2_bench.patch)

.PHONY: eco2-src eco2-synth eco2-bench

# patched copy of the rtl and bench, with its design file
$(ECO2)/src.sha: FORCE
	@mkdir -p $(ECO2)
	@new=$@.$$$$; sha256sum design.json $(FLOW_RTL) $(ECO1_BENCH) $(ECO2_PATCHES) scripts/eco_design.py > $$new \
	  && if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi

$(ECO2_SRC)/design.json: $(ECO2)/src.sha
	rm -rf $(ECO2_SRC)
	mkdir -p $(ECO2_SRC)
	cp -r rtl tb $(ECO2_SRC)/
	for patch in $(ECO2_PATCHES); do patch -s -d $(ECO2_SRC) -p1 < $$patch || exit 1; done
	$(PYTHON) scripts/eco_design.py design.json $(ECO2_SRC)

eco2-src: $(ECO2_SRC)/design.json

# synthesis of the patched rtl with release 1.0's settings, the sign-off
# reference for equivalence and the source of the eco's new gates
ECO2_SYNTH := $(ECO2)/synth
ECO2_SYNTH_NETLIST := $(ECO2_SYNTH)/results/ihp-sg13g2/dsa_chip/base/1_2_yosys.v

$(ECO2)/synth.sha: $(ECO2_SRC)/design.json FORCE
	$(call stamp,$(ECO2_SRC)/design.json $(addprefix $(ECO2_SRC)/,$(FLOW_RTL)) flow/config.mk \
	  flow/sdc/flow.sdc flow/sdc/dsa_chip.sdc)

$(ECO2)/synth.done: $(ECO2)/synth.sha $(SRAM_VIEWS)
	$(ECO1_ORFS) WORK_HOME=$(CURDIR)/$(ECO2_SYNTH) DSA_RTL="$(addprefix $(ECO2_SRC)/,$(FLOW_RTL))" clean_synth
	$(ECO1_ORFS) WORK_HOME=$(CURDIR)/$(ECO2_SYNTH) DSA_RTL="$(addprefix $(ECO2_SRC)/,$(FLOW_RTL))" synth
	touch $@

eco2-synth: $(ECO2)/synth.done

ECO2_CONFIG := signoff/dsa_chip_eco2.toml

# the patched bench on the patched rtl, on every landing
eco2-bench: eco2-src
	signoff run $(ECO2_CONFIG) --only lock,design,bench -j $(SIGNOFF_CORES) --out build/signoff/eco2_bench
