# setup repair after legalization; hold waits for the clock tree
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement

# the margin holds room for the clock tree's skew and the routed wires
repair_timing -setup -setup_margin 0.1 -repair_tns 100 -verbose
detailed_placement
estimate_parasitics -placement

source $::env(DSA_ROOT)/flow/scripts/place.tcl
