# routing
# timing is repaired after the tree with margin and by eco on the routed
# database, so global routing does no repair of its own
export PRE_GLOBAL_ROUTE_TCL = $(DSA_ROOT)/flow/scripts/route_layers.tcl
export SKIP_INCREMENTAL_REPAIR = 1

# antennas are repaired once, after global routing and with a 30% margin on
# the ratio; a repair after detailed routing stalled for over 20 minutes on
# one region (run 010)
export MAX_REPAIR_ANTENNAS_ITER_GRT =
export POST_GLOBAL_ROUTE_TCL = $(DSA_ROOT)/flow/scripts/route_antennas.tcl
export SKIP_ANTENNA_REPAIR_POST_DRT = 1

# finishing
# plain fill cells only, since the decap cells break metal1 spacing
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
export ADDITIONAL_GDS = $(foreach m,$(SRAM_MACROS),$(FLOW_HOME)/platforms/ihp-sg13g2/gds/$(m).gds)
