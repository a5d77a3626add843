FLOW_WORK := build/flow
FLOW_RESULTS := $(FLOW_WORK)/results/ihp-sg13g2/dsa_chip/base
FLOW_LOGS := $(FLOW_WORK)/logs/ihp-sg13g2/dsa_chip/base
FLOW_STAMPS := $(FLOW_WORK)/stamps
FLOW_PLACED := $(FLOW_RESULTS)/3_place.odb
FLOW_FINAL := $(FLOW_RESULTS)/6_final.odb
FLOW_GDS := $(FLOW_RESULTS)/dsa_chip.gds
FLOW_CONFIG := $(CURDIR)/flow/config.mk
FLOW_RTL := $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('design.json'))['files']))")

# runs repeat exactly only at a fixed thread count; detailed routing, the
# longest step, takes ten
ORFS_CALL := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(FLOW_CONFIG) \
  WORK_HOME=$(CURDIR)/$(FLOW_WORK)
ORFS := $(ORFS_CALL) NUM_CORES=6
ORFS_ROUTE := $(ORFS_CALL) NUM_CORES=10

.PHONY: synth floorplan place cts grt route eco antenna final gds final-checks handoff early check-floorplan em-check picture mode-timing scan-chains scan-sim xprop-sim FORCE

# a stage runs again when the content of its inputs changes: each stamp holds
# the hashes of its inputs and is rewritten only when they differ
define stamp
	@mkdir -p $(FLOW_STAMPS)
	@new=$@.$$$$; sha256sum $(1) > $$new && if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi
endef

# sram views with the A_DOUT load limit read as 64 fF (see config.mk)
SRAM_VIEWS := $(foreach m,RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist,\
  $(foreach c,slow_1p08V_125C fast_1p32V_m55C typ_1p20V_25C,$(FLOW_WORK)/lib/$(m)_$(c).lib))

$(FLOW_WORK)/lib/%.lib: $(FLOW_HOME)/platforms/ihp-sg13g2/lib/%.lib
	@mkdir -p $(@D)
	sed 's/max_capacitance  : "6.4e-14"/max_capacitance  : "0.064"/' $< > $@
	grep -q 'max_capacitance  : "0.064"' $@

# synthesis
$(FLOW_STAMPS)/synth.sha: FORCE
	$(call stamp,design.json $(FLOW_RTL) flow/config.mk flow/sdc/flow.sdc flow/sdc/dsa_chip.sdc)

$(FLOW_STAMPS)/synth.done: $(FLOW_STAMPS)/synth.sha $(SRAM_VIEWS)
	$(ORFS) clean_synth
	$(ORFS) synth
	touch $@

synth: $(FLOW_STAMPS)/synth.done

# floorplan: pad ring, l-shaped core, macros, power grid
$(FLOW_STAMPS)/floorplan.sha: $(FLOW_STAMPS)/synth.done FORCE
	$(call stamp,$(FLOW_RESULTS)/1_2_yosys.v flow/config.mk flow/scripts/floorplan.tcl \
	  flow/scripts/tracks.tcl flow/scripts/fastroute.tcl flow/scripts/macro_place.tcl flow/scripts/rows.tcl \
	  flow/scripts/pdn.tcl flow/scripts/scan_replace.tcl)

$(FLOW_STAMPS)/floorplan.done: $(FLOW_STAMPS)/floorplan.sha
	$(ORFS) do-floorplan
	touch $@

floorplan: $(FLOW_STAMPS)/floorplan.done

# placement: global placement, repair_design, detailed placement, then the
# checks that stop the flow
$(FLOW_STAMPS)/place.sha: $(FLOW_STAMPS)/floorplan.done FORCE
	$(call stamp,$(FLOW_STAMPS)/floorplan.sha flow/scripts/place.tcl flow/scripts/place_repair.tcl \
	  flow/scripts/place_scan.tcl flow/scripts/scan_stitch.tcl)

$(FLOW_STAMPS)/place.done: $(FLOW_STAMPS)/place.sha
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp do-3_4_place_resized \
	  do-3_5_place_dp do-3_place do-3_place.sdc
	touch $@

place: $(FLOW_STAMPS)/place.done
	set -o pipefail; ODB=$(FLOW_PLACED) \
	  DSA_NOTCH_AREA="$$(sed -n 's/^export DSA_NOTCH_AREA = //p' flow/config.mk)" \
	  openroad -no_splash -threads 6 -exit flow/scripts/check_place.tcl 2>&1 | tee $(FLOW_WORK)/check_place.log
	@$(PYTHON) $(FLOW_HOME)/util/genElapsedTime.py -d $(FLOW_LOGS)

# clock tree: trunk rule, timing repair at both corners, sram diodes
$(FLOW_STAMPS)/cts.sha: $(FLOW_STAMPS)/place.done FORCE
	$(call stamp,$(FLOW_STAMPS)/place.sha flow/config_route.mk flow/scripts/cts_gates.tcl flow/scripts/cts_trunk.tcl \
	  flow/scripts/clock_trunk.tcl flow/scripts/cts_repair.tcl flow/scripts/corner_libs.tcl \
	  flow/scripts/sram_antenna.tcl flow/sdc/shift.sdc flow/sdc/dsa_chip.sdc)

$(FLOW_STAMPS)/cts.done: $(FLOW_STAMPS)/cts.sha
	$(ORFS) do-4_1_cts
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/cts_repair.tcl RUN_LOG_NAME_STEM=4_2_slow_setup \
	  REPAIR_STEP=slow_setup REPAIR_IN=4_1_cts.odb REPAIR_OUT=4_2_slow_setup.odb
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/cts_repair.tcl RUN_LOG_NAME_STEM=4_3_fast_hold \
	  REPAIR_STEP=fast_hold REPAIR_IN=4_2_slow_setup.odb REPAIR_OUT=4_3_fast_hold.odb
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/cts_repair.tcl RUN_LOG_NAME_STEM=4_4_shift_slow_hold \
	  REPAIR_STEP=shift_slow_hold REPAIR_IN=4_3_fast_hold.odb REPAIR_OUT=4_4_shift_slow_hold.odb
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/cts_repair.tcl RUN_LOG_NAME_STEM=4_5_shift_fast_hold \
	  REPAIR_STEP=shift_fast_hold REPAIR_IN=4_4_shift_slow_hold.odb REPAIR_OUT=4_5_shift_fast_hold.odb
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/cts_repair.tcl RUN_LOG_NAME_STEM=4_6_slow_final \
	  REPAIR_STEP=slow_final REPAIR_IN=4_5_shift_fast_hold.odb REPAIR_OUT=4_cts.odb
	touch $@

cts: $(FLOW_STAMPS)/cts.done

# global routing, then repair on the global routes one corner a session,
# with the layer capacitances fitted to the sign-off extraction, and antenna
# repair once no cell moves
GRT_REPAIR := $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/grt_repair.tcl

$(FLOW_STAMPS)/grt.sha: $(FLOW_STAMPS)/cts.done FORCE
	$(call stamp,$(FLOW_STAMPS)/cts.sha flow/config_detail.mk flow/scripts/route_layers.tcl \
	  flow/scripts/grt_repair.tcl flow/scripts/layer_rc.tcl flow/scripts/corner_libs.tcl)

$(FLOW_STAMPS)/grt.done: $(FLOW_STAMPS)/grt.sha
	$(ORFS) do-5_1_grt
	mv $(FLOW_RESULTS)/5_1_grt.odb $(FLOW_RESULTS)/5_1_0_grt.odb
	$(GRT_REPAIR) RUN_LOG_NAME_STEM=5_1_1_slow_setup REPAIR_STEP=slow_setup \
	  REPAIR_IN=5_1_0_grt.odb REPAIR_OUT=5_1_1_slow_setup.odb
	$(GRT_REPAIR) RUN_LOG_NAME_STEM=5_1_2_fast_hold REPAIR_STEP=fast_hold \
	  REPAIR_IN=5_1_1_slow_setup.odb REPAIR_OUT=5_1_2_fast_hold.odb
	$(GRT_REPAIR) RUN_LOG_NAME_STEM=5_1_3_slow_final REPAIR_STEP=slow_final \
	  REPAIR_IN=5_1_2_fast_hold.odb REPAIR_OUT=5_1_grt.odb
	touch $@

grt: $(FLOW_STAMPS)/grt.done

# detailed routing and fill cells
$(FLOW_STAMPS)/route.sha: $(FLOW_STAMPS)/grt.done FORCE
	$(call stamp,$(FLOW_STAMPS)/grt.sha flow/config_drt.mk)

$(FLOW_STAMPS)/route.done: $(FLOW_STAMPS)/route.sha
	$(ORFS_ROUTE) do-5_2_route
	$(ORFS) do-5_3_fillcell do-5_route do-5_route.sdc
	touch $@

route: $(FLOW_STAMPS)/route.done

# timing eco on the routed database: electrical, setup and hold at the slow
# corner, hold at the fast corner, then the slow corner again for what the
# fast session broke, each on the sign-off extraction of its input, which a
# scratch folder hands to signoff as that folder's final database. The
# router's own antenna round stays off (see config_drt.mk)
ECO := $(ORFS_ROUTE) run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco.tcl
ECO_WORK := $(FLOW_WORK)/eco

define eco_step
	mkdir -p $(ECO_WORK)/$(2)/results/ihp-sg13g2/dsa_chip/base
	ln -sfn $(CURDIR)/$(FLOW_RESULTS)/$(3) $(ECO_WORK)/$(2)/results/ihp-sg13g2/dsa_chip/base/6_final.odb
	signoff run signoff/dsa_chip.toml --only parasitics -D flow=$(ECO_WORK)/$(2) \
	  --out $(ECO_WORK)/$(2)/signoff -j $(SIGNOFF_CORES)
	$(ECO) RUN_LOG_NAME_STEM=$(1) ECO_STEP=$(2) ECO_IN=$(3) ECO_OUT=$(4) ECO_ANTENNA_ROUNDS=0 \
	  ECO_PARASITICS=$(CURDIR)/$(ECO_WORK)/$(2)/signoff/parasitics
endef

$(FLOW_STAMPS)/eco.sha: $(FLOW_STAMPS)/route.done FORCE
	$(call stamp,$(FLOW_STAMPS)/route.sha flow/flow.mk flow/scripts/eco.tcl flow/scripts/eco_route.tcl \
	  flow/scripts/eco_hold_ports.tcl flow/scripts/eco_fixes.tcl flow/scripts/corner_libs.tcl)

$(FLOW_STAMPS)/eco.done: $(FLOW_STAMPS)/eco.sha $(FLOW_STAMPS)/route.done
	$(call eco_step,5_4_eco_slow,slow,5_3_fillcell.odb,5_4_eco_slow.odb)
	$(call eco_step,5_5_eco_fast,fast,5_4_eco_slow.odb,5_5_eco_fast.odb)
	$(call eco_step,5_6_eco_slow_final,slow_final,5_5_eco_fast.odb,5_6_eco_slow_final.odb)
	touch $@

eco: $(FLOW_STAMPS)/eco.done

# antenna diodes on the eco's output, in one session with one round of
# repair and routing after its first route. A session routes at most eight
# passes a route and, if it leaves markers, passes its input on
# (eco_route.tcl); the session is then run again without the round. A
# second session on the first one's output repairs the nets that the first
# left, and runs only when the first reports any. Run 017's second session
# crashed in repair_antennas, which the dense diode names of eco.tcl cure
ANTENNA_SESSION = $(ECO) ECO_STEP=antenna ECO_ROUTE_PASSES=8
FIRST_ANTENNA = $(ANTENNA_SESSION) RUN_LOG_NAME_STEM=5_7_eco_antenna ECO_IN=5_6_eco_slow_final.odb \
  ECO_OUT=5_7_eco_antenna.odb
SECOND_ANTENNA = $(ANTENNA_SESSION) RUN_LOG_NAME_STEM=5_8_eco_antenna_second ECO_IN=5_7_eco_antenna.odb \
  ECO_OUT=5_8_eco_antenna_second.odb ECO_ANTENNA_ROUNDS=1

$(FLOW_STAMPS)/antenna.sha: $(FLOW_STAMPS)/eco.done FORCE
	$(call stamp,$(FLOW_STAMPS)/eco.sha flow/flow.mk)

$(FLOW_STAMPS)/antenna.done: $(FLOW_STAMPS)/antenna.sha
	$(FIRST_ANTENNA) ECO_ANTENNA_ROUNDS=1
	if [ -e $(FLOW_RESULTS)/5_7_eco_antenna.odb.passed_on ]; then \
	  mv $(FLOW_LOGS)/5_7_eco_antenna.log $(FLOW_LOGS)/5_7_eco_antenna_rounds.log; \
	  $(FIRST_ANTENNA) ECO_ANTENNA_ROUNDS=0; \
	fi
	if grep -q '^routing violations 0, antenna violations 0$$' $(FLOW_LOGS)/5_7_eco_antenna.log; then \
	  cp $(FLOW_RESULTS)/5_7_eco_antenna.odb $(FLOW_RESULTS)/5_8_eco_antenna_second.odb; \
	else \
	  $(SECOND_ANTENNA); \
	fi
	touch $@

antenna: $(FLOW_STAMPS)/antenna.done

# final database, netlist and the streamed layout, after the macro pin
# antenna stage (flow/macro_antenna.mk) has written 5_route.odb
$(FLOW_STAMPS)/final.done: $(FLOW_STAMPS)/macro_antenna.done
	$(ORFS) do-finish do-gds
	touch $@

final: $(FLOW_STAMPS)/final.done

# seal ring and density fill on the streamed layout
$(FLOW_STAMPS)/gds.sha: $(FLOW_STAMPS)/final.done FORCE
	$(call stamp,$(FLOW_STAMPS)/macro_antenna.sha flow/scripts/finish_gds.py)

$(FLOW_STAMPS)/gds.done: $(FLOW_STAMPS)/gds.sha
	PDK=ihp-sg13g2 KLAYOUT_PATH=$(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout klayout -n sg13g2 -zz \
	  -rd input=$(FLOW_RESULTS)/6_final.gds -rd output=$(FLOW_GDS) -r flow/scripts/finish_gds.py
	touch $@

gds: $(FLOW_STAMPS)/gds.done

# the project's own checks of the final database, after the sign-off run,
# whose slow-corner parasitics time the clock insertion
final-checks: $(FLOW_STAMPS)/final.done
	status=0; \
	$(PYTHON) scripts/scan_shift_sim.py $(FLOW_FINAL) $(FLOW_WORK)/final_scan_sim || status=1; \
	$(PYTHON) scripts/xprop_sim.py $(FLOW_FINAL) $(FLOW_WORK)/final_xprop_sim || status=1; \
	$(PYTHON) scripts/check_clock.py $(FLOW_FINAL) build/signoff/dsa_chip/parasitics/slow_1p08V_125C.spef \
	  || status=1; \
	$(PYTHON) scripts/check_floorplan.py $(FLOW_FINAL) || status=1; \
	exit $$status

early: $(FLOW_STAMPS)/place.done
	signoff run signoff/dsa_chip.toml --early $(FLOW_PLACED) -j 6 --out build/signoff/early

check-floorplan: $(FLOW_STAMPS)/place.done
	$(PYTHON) scripts/check_floorplan.py $(FLOW_PLACED)

em-check:
	$(PYTHON) scripts/check_em.py build/signoff/dsa_chip $(FLOW_FINAL)

# layout picture of the placed design
picture: $(FLOW_STAMPS)/place.done
	ODB_FILE=$(FLOW_PLACED) DEF_FILE=$(FLOW_WORK)/placed.def openroad -no_splash -exit $(FLOW_HOME)/scripts/write_def.tcl
	klayout -zz -rd def_path=$(FLOW_WORK)/placed.def -rd png=$(FLOW_WORK)/place.png -r flow/scripts/picture.py

# slack of the placed database in each sign-off mode, slow corner
mode-timing: $(FLOW_STAMPS)/place.done
	@mkdir -p $(FLOW_WORK)/timing
	for mode in func bist shift capture; do \
	  MODE=$$mode ODB=$(FLOW_PLACED) openroad -no_splash -threads 4 -exit flow/scripts/mode_timing.tcl \
	    > $(FLOW_WORK)/timing/$$mode.log 2>&1 || exit 1; \
	  grep -A3 '^mode ' $(FLOW_WORK)/timing/$$mode.log | tr '\n' ' ' || exit 1; \
	  echo; \
	done

# the test program's chain list, from the final database; it is committed,
# and every scan flush checks the netlist against it
scan-chains: $(FLOW_STAMPS)/final.done
	$(PYTHON) scripts/scan_chains.py $(FLOW_FINAL)

# flush a pattern through every scan chain of the placed netlist
scan-sim: $(FLOW_STAMPS)/place.done
	$(PYTHON) scripts/scan_shift_sim.py $(FLOW_PLACED) $(FLOW_WORK)/scan_sim

# no control output of the placed netlist is unknown after reset
xprop-sim: $(FLOW_STAMPS)/place.done
	$(PYTHON) scripts/xprop_sim.py $(FLOW_PLACED) $(FLOW_WORK)/xprop_sim
