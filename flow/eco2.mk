# eco 2 (release 1.2) on release 1.1's final database: a cut-short copy never
# keeps good flags, the first number after reset is confirmed, and the ID
# register reads release 1.2. Its patches apply after eco 1's to a copy here
ECO2 := build/eco2
ECO2_SRC := $(ECO2)/src
ECO2_PATCHES := $(ECO1_PATCHES) eco/eco2_rtl.patch $(wildcard eco/eco2_bench.patch)

.PHONY: eco2-src eco2-synth eco2-bench eco2-patch eco2-gds

# patched copy of the rtl and bench, with its design file. Release 1.2's
# bench replays the three model cases in one run, which leaves room under
# sign-off's twelve runs for the runs of its own that the shared design
# file cannot name
ECO2_RUNS_DROPPED := +test=case_clean +test=case_mixed +test=case_window
ECO2_RUNS_ADDED := +test=cases +test=first_write +test=header_close

$(ECO2)/src.sha: FORCE
	@mkdir -p $(ECO2)
	@new=$@.$$$$; sha256sum design.json $(FLOW_RTL) $(ECO1_BENCH) $(ECO2_PATCHES) scripts/eco_design.py flow/eco2.mk > $$new \
	  && if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi

$(ECO2_SRC)/design.json: $(ECO2)/src.sha
	rm -rf $(ECO2_SRC)
	mkdir -p $(ECO2_SRC)
	cp -r rtl tb $(ECO2_SRC)/
	for patch in $(ECO2_PATCHES); do patch -s -d $(ECO2_SRC) -p1 < $$patch || exit 1; done
	$(PYTHON) scripts/eco_design.py design.json $(ECO2_SRC) --drop $(ECO2_RUNS_DROPPED) --add $(ECO2_RUNS_ADDED)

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

# the functional patch, from the connectivity of release 1.1's final database
# and of the patched synthesis
ECO2_WORK := $(ECO2)/work
ECO2_LIBERTY := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib

$(ECO2_WORK)/database.dump: $(ECO1)/gds.done flow/scripts/eco_dump.tcl
	mkdir -p $(ECO2_WORK)
	ECO_DUMP_DB=$(ECO1_FINAL) ECO_DUMP_OUT=$@ openroad -exit -no_splash flow/scripts/eco_dump.tcl

$(ECO2_WORK)/synthesis.dump: $(ECO2)/synth.done flow/scripts/eco_dump.tcl
	mkdir -p $(ECO2_WORK)
	ECO_DUMP_DB=$(ECO2_SYNTH)/results/ihp-sg13g2/dsa_chip/base/1_synth.odb ECO_DUMP_OUT=$@ \
	  openroad -exit -no_splash flow/scripts/eco_dump.tcl

$(ECO2)/patch.tcl: $(ECO2_WORK)/database.dump $(ECO2_WORK)/synthesis.dump scripts/eco_patch.py
	$(PYTHON) scripts/eco_patch.py $(ECO2_WORK)/database.dump $(ECO2_WORK)/synthesis.dump $(ECO2_LIBERTY) \
	  $@ $(ECO2)/patch.txt

eco2-patch: $(ECO2)/patch.tcl

# three sessions on release 1.1's final database, each on the sign-off
# extraction of its input, routed as eco 1's sessions are (flow/eco1.mk):
# every net that a session does not touch is held, and a route that leaves
# markers names the held nets to release for the next round. The first
# inserts the patch (eco2_insert.tcl); the second and the third repair on
# the extraction of the one before (eco2_repair.tcl), the third with the
# smaller setup margin and the antenna nets of its input (eco2_close.tcl).
# Each session has a stamp of its own inputs' content, so a change to the
# repair step starts from the first session's database
ECO2_FLOW := $(ECO2)/flow
ECO2_RESULTS := $(ECO2_FLOW)/results/ihp-sg13g2/dsa_chip/base
ECO2_FINAL := $(ECO2_RESULTS)/6_final.odb
ECO2_GDS := $(ECO2_RESULTS)/dsa_chip.gds
ECO2_CALL := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(FLOW_CONFIG) \
  WORK_HOME=$(CURDIR)/$(ECO2_FLOW)
ECO2_CORES := 10
ECO2_SESSION := $(ECO2_CALL) NUM_CORES=$(ECO2_CORES) run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco2.tcl ECO_ANTENNA_ROUNDS=1
# the first round only finds the held nets that block the patch: in run 025
# its last three passes took the markers only from 6,537 to 5,594, and the
# second round cleared them once they were released
ECO2_FIRST_PASSES := 3
ECO2_PASSES := 12
ECO2_ROUNDS := 4
# setup margins of the two repair sessions and their hold margin, at the
# slow corner. Run 026's single repair session read +0.050 ns against a
# margin of 0.05 ns before its route, and -0.131 ns on the extraction
ECO2_REPAIR_MARGIN := 0.1
ECO2_CLOSE_MARGIN := 0.03
ECO2_HOLD_MARGIN := 0.02
ECO2_COMMON := flow/scripts/eco2.tcl flow/scripts/eco1_route.tcl flow/scripts/eco_pin_access.tcl \
  scripts/eco_pin_access.py flow/scripts/corner_libs.tcl \
  flow/scripts/fastroute.tcl flow/scripts/route_layers.tcl flow/config.mk flow/config_route.mk \
  flow/config_detail.mk flow/config_drt.mk flow/sdc/flow.sdc
ECO2_SETTINGS := cores $(ECO2_CORES) passes $(ECO2_FIRST_PASSES) $(ECO2_PASSES) rounds $(ECO2_ROUNDS) antenna 1

# $(1): files, $(2): settings
define eco2_stamp
	@mkdir -p $(dir $@)
	@new=$@.$$$$; { sha256sum $(1) && echo "$(2)"; } > $$new && if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi
endef

# $(1): output stem, $(2): step, $(3): input database, $(4): more settings
define eco2_session
	: > $(ECO2)/$(1).released; \
	passes=$(ECO2_FIRST_PASSES); \
	for round in $$(seq $(ECO2_ROUNDS)); do \
	  rm -f $(ECO2_RESULTS)/$(1).odb $(ECO2_RESULTS)/$(1).odb.release; \
	  $(ECO2_SESSION) RUN_LOG_NAME_STEM=$(1)_r$$round ECO2_STEP=$(2) ECO_IN=$(3) ECO_OUT=$(1).odb \
	    ECO1_PASSES=$$passes ECO1_RELEASED=$(CURDIR)/$(ECO2)/$(1).released $(4) || exit 1; \
	  if [ -f $(ECO2_RESULTS)/$(1).odb ]; then break; fi; \
	  if [ ! -f $(ECO2_RESULTS)/$(1).odb.release ]; then echo "$(1): no database and no release list"; exit 1; fi; \
	  if [ ! -s $(ECO2_RESULTS)/$(1).odb.release ] && [ $$passes = $(ECO2_PASSES) ]; then \
	    echo "$(1): markers that name no held net after $$passes passes; the next round releases the held nets beside them"; fi; \
	  cat $(ECO2_RESULTS)/$(1).odb.release >> $(ECO2)/$(1).released; \
	  passes=$(ECO2_PASSES); \
	done; \
	if [ ! -f $(ECO2_RESULTS)/$(1).odb ]; then echo "$(1): markers left after $(ECO2_ROUNDS) rounds"; exit 1; fi
endef

ECO2_INSERT := $(ECO2_RESULTS)/5_1_eco2_insert.odb
ECO2_REPAIR := $(ECO2_RESULTS)/5_2_eco2_repair.odb

$(ECO2)/insert.sha: $(ECO1)/gds.done $(ECO2)/patch.tcl FORCE
	$(call eco2_stamp,$(ECO1_FINAL) $(ECO2)/patch.tcl $(ECO2_COMMON) flow/scripts/eco2_insert.tcl,$(ECO2_SETTINGS))

$(ECO2)/insert.done: $(ECO2)/insert.sha
	rm -rf $(ECO2_FLOW) $(ECO2)/start $(ECO2)/insert $(ECO2)/repair
	mkdir -p $(ECO2_RESULTS)
	$(call eco1_parasitics,$(ECO2)/start,$(ECO1_FINAL))
	$(call eco2_session,5_1_eco2_insert,insert,$(CURDIR)/$(ECO1_FINAL),\
	  ECO2_PATCH=$(CURDIR)/$(ECO2)/patch.tcl ECO_PARASITICS=$(CURDIR)/$(ECO2)/start/signoff/parasitics)
	$(call eco1_parasitics,$(ECO2)/insert,$(ECO2_INSERT))
	touch $@

$(ECO2)/repair.sha: $(ECO2)/insert.done FORCE
	$(call eco2_stamp,$(ECO2_INSERT) $(ECO2_INSERT).nets $(ECO2_COMMON) flow/scripts/eco2_repair.tcl flow/scripts/eco2_diode_access.tcl \
	  flow/scripts/eco2_marker_release.tcl flow/scripts/wire_rects.tcl flow/scripts/eco2_taken_back.tcl,\
	  $(ECO2_SETTINGS) setup $(ECO2_REPAIR_MARGIN) hold $(ECO2_HOLD_MARGIN))

$(ECO2)/repair.done: $(ECO2)/repair.sha
	rm -rf $(ECO2)/repair $(ECO2_REPAIR)*
	$(call eco2_session,5_2_eco2_repair,repair,$(CURDIR)/$(ECO2_INSERT),\
	  ECO_PARASITICS=$(CURDIR)/$(ECO2)/insert/signoff/parasitics \
	  ECO2_SETUP_MARGIN=$(ECO2_REPAIR_MARGIN) ECO2_HOLD_MARGIN=$(ECO2_HOLD_MARGIN))
	$(call eco1_parasitics,$(ECO2)/repair,$(ECO2_REPAIR))
	touch $@

# antenna rounds of the close sessions, which also route anew the antenna
# nets of their input
ECO2_CLOSE_ANTENNA_ROUNDS := 3
# close sessions: the first on the repair session's extraction, and one
# more on the extraction of the one before while that misses setup or hold
# at the slow corner with the flow's constraints (flow/scripts/eco2_slack.tcl,
# which read -0.130 ns on run 032's final database, as its sign-off did).
# Run 032's single close session read +0.031 ns on its own parasitics after
# its repair, and its extraction -0.130 ns. Each session after the first
# repairs to its predecessor's margin plus the setup that the extraction of
# the predecessor's output missed: in run 033 two sessions at 0.03 ns read
# +0.031 and +0.021 ns on their own parasitics and -0.052 and -0.050 ns on
# the extraction. After the last session the flow goes on whatever the
# slack, and sign-off judges it
ECO2_CLOSE_SESSIONS := 3

$(ECO2)/route.sha: $(ECO2)/repair.done FORCE
	$(call eco2_stamp,$(ECO2_REPAIR) $(ECO2_REPAIR).nets $(ECO2_COMMON) flow/scripts/eco2_repair.tcl \
	  flow/scripts/eco2_diode_access.tcl flow/scripts/eco2_marker_release.tcl flow/scripts/wire_rects.tcl \
	  flow/scripts/eco2_taken_back.tcl flow/scripts/eco2_close.tcl flow/scripts/eco2_slack.tcl,\
	  $(ECO2_SETTINGS) setup $(ECO2_CLOSE_MARGIN) hold $(ECO2_HOLD_MARGIN) close antenna $(ECO2_CLOSE_ANTENNA_ROUNDS) \
	  sessions $(ECO2_CLOSE_SESSIONS) margin plus shortfall)

$(ECO2)/route.done: $(ECO2)/route.sha
	rm -rf $(ECO2_RESULTS)/5_3_eco2_close* $(ECO2_RESULTS)/5_route.* $(ECO2)/close_* $(ECO2)/5_3_eco2_close*
	input=$(ECO2_REPAIR); parasitics=$(ECO2)/repair/signoff/parasitics; margin=$(ECO2_CLOSE_MARGIN); \
	for session in $$(seq $(ECO2_CLOSE_SESSIONS)); do \
	  stem=5_3_eco2_close_$$session; \
	  $(call eco2_session,$${stem},close,$(CURDIR)/$$input,\
	    ECO_PARASITICS=$(CURDIR)/$$parasitics \
	    ECO2_SETUP_MARGIN=$$margin ECO2_HOLD_MARGIN=$(ECO2_HOLD_MARGIN) \
	    ECO_ANTENNA_ROUNDS=$(ECO2_CLOSE_ANTENNA_ROUNDS)); \
	  input=$(ECO2_RESULTS)/$$stem.odb; parasitics=$(ECO2)/close_$$session/signoff/parasitics; \
	  mkdir -p $(ECO2)/close_$$session/results/ihp-sg13g2/dsa_chip/base || exit 1; \
	  ln -sfn $(CURDIR)/$$input $(ECO2)/close_$$session/results/ihp-sg13g2/dsa_chip/base/6_final.odb || exit 1; \
	  signoff run signoff/dsa_chip.toml --only parasitics -D flow=$(ECO2)/close_$$session \
	    --out $(ECO2)/close_$$session/signoff -j $(SIGNOFF_CORES) || exit 1; \
	  DSA_ROOT=$(CURDIR) ECO_IN=$$input ECO_PARASITICS=$$parasitics ECO2_SLACK_OUT=$(ECO2)/close_$$session/slack \
	    openroad -no_init -exit flow/scripts/eco2_slack.tcl > $(ECO2)/close_$$session/slack.log 2>&1 || exit 1; \
	  read -r _ setup _ hold < $(ECO2)/close_$$session/slack || exit 1; \
	  echo "close session $$session (setup margin $$margin ns): extracted setup $$setup ns, hold $$hold ns"; \
	  if awk -v s=$$setup -v h=$$hold 'BEGIN { exit !(s >= 0 && h >= 0) }'; then break; fi; \
	  margin=$$(awk -v m=$$margin -v s=$$setup 'BEGIN { printf "%.3f", m - (s < 0 ? s : 0) }'); \
	done; \
	cp $$input $(ECO2_RESULTS)/5_route.odb
	cp $(FLOW_RESULTS)/5_route.sdc $(ECO2_RESULTS)/5_route.sdc
	touch $@

# final database, netlist and streamed layout, then seal ring and fill, and
# Metal5 squares in the gaps between the patch's Metal5 wires
$(ECO2)/gds.done: $(ECO2)/route.done flow/scripts/finish_gds.py flow/scripts/fill_metal5_gaps.py
	$(ECO2_CALL) NUM_CORES=6 do-finish do-gds
	PDK=ihp-sg13g2 KLAYOUT_PATH=$(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout klayout -n sg13g2 -zz \
	  -rd input=$(ECO2_RESULTS)/6_final.gds -rd output=$(ECO2_RESULTS)/6_filled.gds -r flow/scripts/finish_gds.py
	klayout -zz -rd input=$(ECO2_RESULTS)/6_filled.gds -rd output=$(ECO2_GDS) -r flow/scripts/fill_metal5_gaps.py
	touch $@

eco2-gds: $(ECO2)/gds.done

# the project's own checks of eco 2's final database, after its sign-off
# run. The chain list is release 1.2's, written from this database
ECO2_SIGNOFF := build/signoff/dsa_chip_eco2
ECO2_CHAINS := doc/scan_chains_1.2.txt

.PHONY: eco2-checks eco2-chains eco2-swept

eco2-chains: $(ECO2)/gds.done
	$(PYTHON) scripts/scan_chains.py $(ECO2_FINAL) $(ECO2_CHAINS)

eco2-checks: $(ECO2)/gds.done
	status=0; \
	$(PYTHON) scripts/scan_shift_sim.py $(ECO2_FINAL) $(ECO2)/final_scan_sim --chains $(ECO2_CHAINS) \
	  --macro-pins || status=1; \
	$(PYTHON) scripts/xprop_sim.py $(ECO2_FINAL) $(ECO2)/final_xprop_sim || status=1; \
	$(PYTHON) scripts/check_clock.py $(ECO2_FINAL) $(ECO2_SIGNOFF)/parasitics/slow_1p08V_125C.spef \
	  || status=1; \
	$(PYTHON) scripts/check_floorplan.py $(ECO2_FINAL) || status=1; \
	$(PYTHON) scripts/check_em.py $(ECO2_SIGNOFF) $(ECO2_FINAL) || status=1; \
	exit $$status

# the [frozen] exceptions that the sweep gives (committed; a sweep that
# differs from the committed list fails the frozen check)
eco2-swept: $(ECO2)/insert.done
	$(PYTHON) scripts/eco_swept.py $(ECO2)/patch.txt $(ECO2_RESULTS)/5_1_eco2_insert.odb.swept \
	  signoff/dsa_chip_eco2_swept.toml

# macro access power over the workload's sustained window, for [power]
# macro_mw in the eco's sign-off configuration
.PHONY: eco2-macro-power

eco2-macro-power: eco2-src $(SRAM_VIEWS)
	$(PYTHON) scripts/macro_power.py $(ECO2_SRC) $(FLOW_WORK)/lib $(ECO2)/macro_power
