# timing repair after the tree, one corner a session: with both corners
# loaded, opensta gives the divided host clock and the clock forwarded on
# hst_clk the slow latency at the fast corner too, and the repair then
# chases host port misses that neither corner has
set step $::env(REPAIR_STEP)
set corner [dict get {slow_setup slow fast_hold fast slow_final slow} $step]
source $::env(DSA_ROOT)/flow/scripts/corner_libs.tcl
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
