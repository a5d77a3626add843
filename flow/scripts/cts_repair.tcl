# timing repair after the tree, one corner a session: with both corners
# loaded, opensta gives the divided host clock and the clock forwarded on
# hst_clk the slow latency at the fast corner too, and the repair then
# chases host port misses that neither corner has
set step $::env(REPAIR_STEP)
set corner [dict get {slow_setup slow fast_hold fast shift_slow_hold slow shift_fast_hold fast
  slow_final slow} $step]
source $::env(DSA_ROOT)/flow/scripts/corner_libs.tcl
read_db $::env(RESULTS_DIR)/$::env(REPAIR_IN)
source $::env(PLATFORM_DIR)/setRC.tcl

# scan shift runs every flop on clk, whose latency to the link, spi and host
# flops differs from their own clocks', so its hold is repaired in its own
# sign-off mode as well
set ::clock_tree_built 1
if {[string match shift_* $step]} {
  read_sdc $::env(DSA_ROOT)/flow/sdc/shift.sdc
} else {
  read_sdc $::env(DSA_FLOW_SDC)
}
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
puts "before $step"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# the setup margin holds room for the routed wires
if {$step eq "slow_setup"} {
  repair_design -verbose
  repair_timing -setup -hold -setup_margin 0.1 -hold_margin $::env(HOLD_SLACK_MARGIN) \
    -repair_tns 100 -verbose
} elseif {[string match shift_* $step]} {
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
} elseif {$step eq "fast_hold"} {
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose

  # the repair leaves output ports alone, because the only net it could
  # buffer is the one between the pad and the port; a delay cell goes on the
  # pad's input net instead, up to three in a row
  set block [ord::get_db_block]
  set count 0
  foreach port [get_ports -quiet {hst_*}] {
    if {[get_property $port direction] ne "output"} continue
    set pad [$block findInst "u_pad_[string map {[ _ ] {}} [get_full_name $port]]"]
    if {$pad eq "NULL"} continue
    for {set round 0} {$round < 3} {incr round} {
      set path [find_timing_paths -path_delay min -to $port]
      if {$path eq "" || [get_property $path slack] >= $::env(HOLD_SLACK_MARGIN)} break
      lassign [[$pad findITerm c2p] getAvgXY] found x y
      insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins [list [get_pins [$pad getName]/c2p]] \
        -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] \
        -buffer_name cts_hold_$count -net_name cts_hold_net_$count
      incr count
    }
  }
  puts "output hold delay cells: $count"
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
