# routing
# timing is repaired on the global routes in sessions of their own (flow.mk),
# so the global routing step does no repair
export PRE_GLOBAL_ROUTE_TCL = $(DSA_ROOT)/flow/scripts/route_layers.tcl
export SKIP_INCREMENTAL_REPAIR = 1

# detailed routing
include $(DSA_ROOT)/flow/config_drt.mk

# finishing
# plain fill cells only, since the decap cells break metal1 spacing
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
export ADDITIONAL_GDS = $(foreach m,$(SRAM_MACROS),$(FLOW_HOME)/platforms/ihp-sg13g2/gds/$(m).gds)
