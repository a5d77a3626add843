# release 1.0's antenna stage for the gates behind the SRAM pins, between the
# antenna stage and the final database (flow/scripts/macro_antenna.tcl). A
# gate whose estimate reaches MACRO_ANTENNA_TARGET gets a new diode beside
# its pin and its net is routed anew with every other routed net held. A
# session whose route leaves markers writes the held nets in them and no
# database, and runs again with those nets released, at most
# MACRO_ANTENNA_ROUNDS times, as eco 1's sessions do (flow/eco1.mk).
#
# The target sits below the limit of 200 that the kit's deck applies,
# since the estimate and the deck part ways where wires overlap
MACRO_ANTENNA_TARGET := 150
MACRO_ANTENNA_ROUNDS := 4
MACRO_ANTENNA_PASSES := 12
MACRO_ANTENNA_OUT := 5_9_macro_antenna
MACRO_ANTENNA_SESSION = $(ORFS_ROUTE) run RUN_SCRIPT=$(CURDIR)/flow/scripts/macro_antenna.tcl \
  ECO_IN=5_8_eco_antenna_second.odb ECO_OUT=$(MACRO_ANTENNA_OUT).odb ECO_ANTENNA_ROUNDS=1 \
  ECO1_PASSES=$(MACRO_ANTENNA_PASSES) ECO1_RELEASED=$(CURDIR)/$(FLOW_WORK)/$(MACRO_ANTENNA_OUT).released \
  MACRO_ANTENNA_TARGET=$(MACRO_ANTENNA_TARGET)

$(FLOW_STAMPS)/macro_antenna.sha: $(FLOW_STAMPS)/antenna.done FORCE
	$(call stamp,$(FLOW_STAMPS)/antenna.sha flow/macro_antenna.mk flow/scripts/macro_antenna.tcl \
	  flow/scripts/macro_antenna_lib.tcl flow/scripts/wire_rects.tcl flow/scripts/eco1_route.tcl \
	  flow/scripts/route_layers.tcl flow/scripts/corner_libs.tcl)

$(FLOW_STAMPS)/macro_antenna.done: $(FLOW_STAMPS)/macro_antenna.sha
	: > $(FLOW_WORK)/$(MACRO_ANTENNA_OUT).released
	for round in $$(seq $(MACRO_ANTENNA_ROUNDS)); do \
	  rm -f $(FLOW_RESULTS)/$(MACRO_ANTENNA_OUT).odb $(FLOW_RESULTS)/$(MACRO_ANTENNA_OUT).odb.release; \
	  $(MACRO_ANTENNA_SESSION) RUN_LOG_NAME_STEM=$(MACRO_ANTENNA_OUT)_r$$round || exit 1; \
	  if [ -f $(FLOW_RESULTS)/$(MACRO_ANTENNA_OUT).odb ]; then break; fi; \
	  if [ ! -s $(FLOW_RESULTS)/$(MACRO_ANTENNA_OUT).odb.release ]; then \
	    echo "$(MACRO_ANTENNA_OUT): no database and no held net to release"; exit 1; fi; \
	  cat $(FLOW_RESULTS)/$(MACRO_ANTENNA_OUT).odb.release >> $(FLOW_WORK)/$(MACRO_ANTENNA_OUT).released; \
	done; \
	if [ ! -f $(FLOW_RESULTS)/$(MACRO_ANTENNA_OUT).odb ]; then \
	  echo "$(MACRO_ANTENNA_OUT): markers left after $(MACRO_ANTENNA_ROUNDS) rounds"; exit 1; fi
	cp $(FLOW_RESULTS)/$(MACRO_ANTENNA_OUT).odb $(FLOW_RESULTS)/5_route.odb
	touch $@

macro-antenna: $(FLOW_STAMPS)/macro_antenna.done

# the estimate of every gate behind an SRAM pin on a database, worst first
macro-antenna-report:
	ODB=$(or $(ODB),$(FLOW_FINAL)) openroad -no_splash -exit flow/scripts/macro_antenna_report.tcl
