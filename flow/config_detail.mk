# routing
# timing is repaired on the global routes in sessions of their own (flow.mk),
# so the global routing step does no repair
export PRE_GLOBAL_ROUTE_TCL = $(DSA_ROOT)/flow/scripts/route_layers.tcl
export SKIP_INCREMENTAL_REPAIR = 1

# antennas are repaired in the last session on the global routes, with a
# 50% margin on the ratio. A repair after detailed routing reruns the router
# from its first pass, and in run 014 the first detailed route held one
# Metal2 spacing marker beside a trunk net from about its ninth pass on, at
# a minute a pass, until it was stopped at the 41st of 64. The router now
# stops after 12 passes, and antennas are not repaired after it
export MAX_REPAIR_ANTENNAS_ITER_GRT =
export SKIP_ANTENNA_REPAIR_POST_DRT = 1
export DETAILED_ROUTE_END_ITERATION = 12

# finishing
# plain fill cells only, since the decap cells break metal1 spacing
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
export ADDITIONAL_GDS = $(foreach m,$(SRAM_MACROS),$(FLOW_HOME)/platforms/ihp-sg13g2/gds/$(m).gds)
