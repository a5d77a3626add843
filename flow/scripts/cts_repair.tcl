# timing repair after the tree, one corner a session: with both corners
# loaded, opensta gives the divided host clock and the clock forwarded on
# hst_clk the slow latency at the fast corner too, and the repair then
# chases host port misses that neither corner has
set step $::env(REPAIR_STEP)
set corner [dict get {slow_setup slow fast_hold fast slow_final slow} $step]
set names [dict create \
  slow {sg13g2_stdcell_slow_1p08V_125C sg13g2_io_slow_1p08V_3p0V_125C slow_1p08V_125C} \
  fast {sg13g2_stdcell_fast_1p32V_m40C sg13g2_io_fast_1p32V_3p6V_m40C fast_1p32V_m55C}]
lassign [dict get $names $corner] stdcell io sram
read_liberty $::env(PLATFORM_DIR)/lib/$stdcell.lib
read_liberty $::env(PLATFORM_DIR)/lib/$io.lib
foreach lib [glob $::env(DSA_ROOT)/build/flow/lib/*_$sram.lib] {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/$::env(REPAIR_IN)
source $::env(PLATFORM_DIR)/setRC.tcl

set ::clock_tree_built 1
read_sdc $::env(DSA_FLOW_SDC)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
puts "before $step"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# the setup margin holds room for the routed wires
if {$step eq "slow_setup"} {
  repair_timing -setup -hold -setup_margin 0.1 -hold_margin $::env(HOLD_SLACK_MARGIN) \
    -repair_tns 100 -verbose
} elseif {$step eq "fast_hold"} {
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
} else {
  repair_timing -setup -setup_margin 0.1 -repair_tns 100 -skip_buffer_removal -verbose
}
detailed_placement

# diodes beside the macros once the cells have settled
if {$step eq "slow_final"} {
  source $::env(DSA_ROOT)/flow/scripts/sram_antenna.tcl
  detailed_placement
  check_placement -verbose
}
global_connect

estimate_parasitics -placement
puts "after $step"
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
report_tns -min -digits 3
write_db $::env(RESULTS_DIR)/$::env(REPAIR_OUT)
