# eco 1 (release 1.1) on release 1.0's final database: the srams held in
# scan shift and their bist port fixed in test mode. Release 1.0's rtl and
# flow are not touched; the rtl and bench changes are patches in eco/ that
# are applied to a copy here
ECO1 := build/eco1
ECO1_SRC := $(ECO1)/src
ECO1_PATCHES := eco/rtl.patch $(wildcard eco/bench.patch)
ECO1_BENCH := $(shell $(PYTHON) -c "import json; d = json.load(open('design.json'))['bench']; print(' '.join(d['files']))") \
  $(wildcard tb/*.svh)

.PHONY: eco1-src eco1-synth eco1-gds eco1-checks eco1-bench

# patched copy of the rtl and bench, with its design file
$(ECO1)/src.sha: FORCE
	@mkdir -p $(ECO1)
	@new=$@.$$$$; sha256sum design.json $(FLOW_RTL) $(ECO1_BENCH) $(ECO1_PATCHES) scripts/eco_design.py > $$new \
	  && if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi

$(ECO1_SRC)/design.json: $(ECO1)/src.sha
	rm -rf $(ECO1_SRC)
	mkdir -p $(ECO1_SRC)
	cp -r rtl tb $(ECO1_SRC)/
	for patch in $(ECO1_PATCHES); do patch -s -d $(ECO1_SRC) -p1 < $$patch || exit 1; done
	$(PYTHON) scripts/eco_design.py design.json $(ECO1_SRC)

eco1-src: $(ECO1_SRC)/design.json

# synthesis of the patched rtl, with release 1.0's settings; its netlist is
# the sign-off reference for equivalence and gives the gates that the eco
# puts into the routed database
ECO1_SYNTH := $(ECO1)/synth
ECO1_SYNTH_NETLIST := $(ECO1_SYNTH)/results/ihp-sg13g2/dsa_chip/base/1_2_yosys.v
ECO1_ORFS := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(FLOW_CONFIG) NUM_CORES=6

$(ECO1)/synth.sha: $(ECO1_SRC)/design.json FORCE
	$(call stamp,$(ECO1_SRC)/design.json $(addprefix $(ECO1_SRC)/,$(FLOW_RTL)) flow/config.mk \
	  flow/sdc/flow.sdc flow/sdc/dsa_chip.sdc)

$(ECO1)/synth.done: $(ECO1)/synth.sha $(SRAM_VIEWS)
	$(ECO1_ORFS) WORK_HOME=$(CURDIR)/$(ECO1_SYNTH) DSA_RTL="$(addprefix $(ECO1_SRC)/,$(FLOW_RTL))" clean_synth
	$(ECO1_ORFS) WORK_HOME=$(CURDIR)/$(ECO1_SYNTH) DSA_RTL="$(addprefix $(ECO1_SRC)/,$(FLOW_RTL))" synth
	touch $@

eco1-synth: $(ECO1)/synth.done

# the macro pins that the patch changed, from the two netlists
$(ECO1)/changes.txt: $(ECO1)/synth.done $(FLOW_STAMPS)/synth.done scripts/eco_changes.py
	$(PYTHON) scripts/eco_changes.py $(FLOW_RESULTS)/1_2_yosys.v $(ECO1_SYNTH_NETLIST) $@

# two sessions on release 1.0's final database, each on the sign-off
# extraction of its input: the gates and their routes, then repair of slew,
# load and setup on the routed gates. Routing runs at release 1.0's thread
# count, and the router's antenna round is on, with one round.
#
# Every routed net that a session does not touch is held while it routes
# (flow/scripts/eco1_route.tcl). A session whose route leaves markers writes
# the held nets in them and no database, and runs again with those nets
# released, at most ECO1_ROUNDS times. The first round stops after
# ECO1_FIRST_PASSES router passes, since it mostly finds the nets to
# release; later ones take the routing step's 12 (flow/config_drt.mk)
ECO1_FLOW := $(ECO1)/flow
ECO1_RESULTS := $(ECO1_FLOW)/results/ihp-sg13g2/dsa_chip/base
ECO1_FINAL := $(ECO1_RESULTS)/6_final.odb
ECO1_GDS := $(ECO1_RESULTS)/dsa_chip.gds
ECO1_CALL := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(FLOW_CONFIG) \
  WORK_HOME=$(CURDIR)/$(ECO1_FLOW)
ECO1_SESSION := $(ECO1_CALL) NUM_CORES=10 run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco1.tcl ECO_ANTENNA_ROUNDS=1
ECO1_FIRST_PASSES := 5
ECO1_PASSES := 12
ECO1_ROUNDS := 4

# $(1): output stem, $(2): step, $(3): input database, $(4): more settings
define eco1_session
	: > $(ECO1)/$(1).released; \
	passes=$(ECO1_FIRST_PASSES); \
	for round in $$(seq $(ECO1_ROUNDS)); do \
	  rm -f $(ECO1_RESULTS)/$(1).odb $(ECO1_RESULTS)/$(1).odb.release; \
	  $(ECO1_SESSION) RUN_LOG_NAME_STEM=$(1)_r$$round ECO1_STEP=$(2) ECO_IN=$(3) ECO_OUT=$(1).odb \
	    ECO1_PASSES=$$passes ECO1_RELEASED=$(CURDIR)/$(ECO1)/$(1).released $(4) || exit 1; \
	  if [ -f $(ECO1_RESULTS)/$(1).odb ]; then break; fi; \
	  if [ ! -f $(ECO1_RESULTS)/$(1).odb.release ]; then echo "$(1): no database and no release list"; exit 1; fi; \
	  if [ ! -s $(ECO1_RESULTS)/$(1).odb.release ] && [ $$passes = $(ECO1_PASSES) ]; then \
	    echo "$(1): markers that name no held net after $$passes passes"; exit 1; fi; \
	  cat $(ECO1_RESULTS)/$(1).odb.release >> $(ECO1)/$(1).released; \
	  passes=$(ECO1_PASSES); \
	done; \
	if [ ! -f $(ECO1_RESULTS)/$(1).odb ]; then echo "$(1): markers left after $(ECO1_ROUNDS) rounds"; exit 1; fi
endef

define eco1_parasitics
	mkdir -p $(1)/results/ihp-sg13g2/dsa_chip/base
	ln -sfn $(CURDIR)/$(2) $(1)/results/ihp-sg13g2/dsa_chip/base/6_final.odb
	signoff run signoff/dsa_chip.toml --only parasitics -D flow=$(1) --out $(1)/signoff -j $(SIGNOFF_CORES)
endef

$(ECO1)/route.sha: $(FLOW_STAMPS)/final.done $(ECO1)/changes.txt FORCE
	$(call stamp,$(FLOW_FINAL) $(ECO1)/changes.txt flow/eco1.mk flow/scripts/eco1.tcl \
	  flow/scripts/eco1_route.tcl flow/scripts/corner_libs.tcl flow/config.mk flow/config_route.mk \
	  flow/config_detail.mk flow/config_drt.mk)

$(ECO1)/route.done: $(ECO1)/route.sha
	rm -rf $(ECO1_FLOW)
	mkdir -p $(ECO1_RESULTS)
	$(call eco1_parasitics,$(ECO1)/start,$(FLOW_FINAL))
	$(call eco1_session,5_1_eco1_insert,insert,$(CURDIR)/$(FLOW_FINAL),\
	  ECO1_CHANGES=$(CURDIR)/$(ECO1)/changes.txt ECO_PARASITICS=$(CURDIR)/$(ECO1)/start/signoff/parasitics)
	$(call eco1_parasitics,$(ECO1)/insert,$(ECO1_RESULTS)/5_1_eco1_insert.odb)
	$(call eco1_session,5_2_eco1_repair,repair,$(CURDIR)/$(ECO1_RESULTS)/5_1_eco1_insert.odb,\
	  ECO_PARASITICS=$(CURDIR)/$(ECO1)/insert/signoff/parasitics)
	cp $(ECO1_RESULTS)/5_2_eco1_repair.odb $(ECO1_RESULTS)/5_route.odb
	cp $(FLOW_RESULTS)/5_route.sdc $(ECO1_RESULTS)/5_route.sdc
	touch $@

# final database, netlist and streamed layout, then seal ring and fill, as
# for release 1.0
$(ECO1)/gds.done: $(ECO1)/route.done flow/scripts/finish_gds.py
	$(ECO1_CALL) NUM_CORES=6 do-finish do-gds
	PDK=ihp-sg13g2 KLAYOUT_PATH=$(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout klayout -n sg13g2 -zz \
	  -rd input=$(ECO1_RESULTS)/6_final.gds -rd output=$(ECO1_GDS) -r flow/scripts/finish_gds.py
	touch $@

eco1-gds: $(ECO1)/gds.done

# the project's own checks of the eco's final database, after its sign-off
# run, whose slow-corner parasitics time the clock insertion. The chain list
# is release 1.0's: the eco adds no flip-flop, and the scan flush fails on
# any difference
ECO1_CONFIG := signoff/dsa_chip_eco1.toml
ECO1_SIGNOFF := build/signoff/dsa_chip_eco1

eco1-checks: $(ECO1)/gds.done
	status=0; \
	$(PYTHON) scripts/scan_shift_sim.py $(ECO1_FINAL) $(ECO1)/final_scan_sim --macro-pins || status=1; \
	$(PYTHON) scripts/xprop_sim.py $(ECO1_FINAL) $(ECO1)/final_xprop_sim || status=1; \
	$(PYTHON) scripts/check_clock.py $(ECO1_FINAL) $(ECO1_SIGNOFF)/parasitics/slow_1p08V_125C.spef \
	  || status=1; \
	$(PYTHON) scripts/check_floorplan.py $(ECO1_FINAL) || status=1; \
	$(PYTHON) scripts/check_em.py $(ECO1_SIGNOFF) $(ECO1_FINAL) || status=1; \
	exit $$status

# the patched bench on the patched rtl, on every landing
eco1-bench: eco1-src
	signoff run $(ECO1_CONFIG) --only lock,design,bench -j $(SIGNOFF_CORES) --out build/signoff/eco1_bench
