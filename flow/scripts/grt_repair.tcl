# timing repair on the global routes, one corner a session as after the tree
set step $::env(REPAIR_STEP)
set corner [dict get {slow_setup slow fast_hold fast slow_final slow} $step]
source $::env(DSA_ROOT)/flow/scripts/corner_libs.tcl
read_db $::env(RESULTS_DIR)/$::env(REPAIR_IN)
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(DSA_ROOT)/flow/scripts/layer_rc.tcl
set ::clock_tree_built 1
read_sdc $::env(DSA_FLOW_SDC)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

# the routes of the input are routed again here, since a session keeps no
# global routes of its own
source $::env(DSA_ROOT)/flow/scripts/route_layers.tcl
global_route -congestion_iterations 30
estimate_parasitics -global_routing
puts "before $step"
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3

# the margins hold room for what the detailed route adds to the global
# routes' length and coupling (run 012: -0.80 ns on the global routes, -1.51
# ns at sign-off, on the same path). A margin of 10% on slew and load left
# 66 pins over their limits at sign-off in run 014, the worst 28% over the
# estimate of its last session
set electrical_margin 20

# the write data pins of the banks are driven by the queues' output muxes,
# single-strength and-or cells up to 110 um from the pin, and repair_design
# leaves the pins' slew over the views' 0.595 ns (0.76 ns on these routes in
# run 014). A buffer at the pin edge takes each pin whose slew is over 0.45 ns
proc buffer_macro_inputs {step} {
  set block [ord::get_db_block]
  set pins {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || ![$iterm isInputSignal] || [$net getSigType] ne "SIGNAL"} continue
      set name [[$iterm getMTerm] getName]
      if {[string match *CLK* $name]} continue
      set pin [get_pins [$inst getName]/$name]
      if {[get_property $pin slew_max] > 0.45} {
        lappend pins [list $iterm $pin]
      }
    }
  }
  set count 0
  foreach entry $pins {
    lassign $entry iterm pin
    lassign [$iterm getAvgXY] found x y
    insert_buffer -buffer_cell sg13g2_buf_2 -load_pins [list $pin] \
      -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] \
      -buffer_name grt_${step}_pin_$count -net_name grt_${step}_pin_net_$count
    incr count
  }
  puts "buffers at macro input pins: $count"
  return $count
}

# the detailed placer moves the repair's buffers onto rows, which leaves
# their global routes short of the pins (EST-0026) unless the moves are
# routed incrementally
proc buffer_and_legalize {step} {
  global_route -start_incremental
  detailed_placement
  buffer_macro_inputs $step
  detailed_placement
  global_route -end_incremental
  estimate_parasitics -global_routing
}

if {$step eq "slow_setup"} {
  repair_design -slew_margin $electrical_margin -cap_margin $electrical_margin -verbose
  buffer_and_legalize $step
  repair_timing -setup -hold -setup_margin 0.4 -hold_margin $::env(HOLD_SLACK_MARGIN) \
    -repair_tns 100 -verbose
} elseif {$step eq "fast_hold"} {
  # host outputs first: the repair leaves output ports alone, because the
  # only net it could buffer is the one between the pad and the port, and
  # it then spends buffers elsewhere on their paths. A delay cell goes on
  # the pad's input net instead, up to three in a row, to a wider margin
  # than after the tree, since the output hold at the fast corner lost
  # 0.25 ns from the placement estimate to sign-off (run 012)
  # insert_buffer legalizes each cell as it goes, which needs the detailed
  # placer's state (a floating point fault without it)
  detailed_placement
  set block [ord::get_db_block]
  set count 0
  foreach port [get_ports -quiet {hst_*}] {
    if {[get_property $port direction] ne "output"} continue
    set pad [$block findInst "u_pad_[string map {[ _ ] {}} [get_full_name $port]]"]
    if {$pad eq "NULL"} continue
    for {set round 0} {$round < 3} {incr round} {
      set path [find_timing_paths -path_delay min -to $port]
      if {$path eq "" || [get_property $path slack] >= 0.3} break
      lassign [[$pad findITerm c2p] getAvgXY] found x y
      insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins [list [get_pins [$pad getName]/c2p]] \
        -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] \
        -buffer_name grt_hold_$count -net_name grt_hold_net_$count
      incr count
    }
  }
  puts "output hold delay cells: $count"

  # the rest as delay cells on the endpoints themselves, up to three rounds:
  # repair_timing on these parasitics took over ten seconds an iteration and
  # stalled on one scan input, adding buffers elsewhere on its path without
  # gain, past its iteration bound (a scratch run on run 012's routes). An
  # endpoint gets a cell only where the fast corner shows over 4 ns of setup
  # slack, so that the slow corner keeps its setup
  for {set round 1} {$round <= 3} {incr round} {
    # the endpoints are listed before anything else is asked of the timer,
    # which leaves its paths stale (a crash otherwise)
    set pins {}
    foreach path [find_timing_paths -path_delay min -slack_max $::env(HOLD_SLACK_MARGIN) \
        -group_path_count 2000] {
      lappend pins [get_property $path endpoint]
    }
    set count 0
    foreach pin $pins {
      set iterm [sta::sta_to_db_pin $pin]
      if {$iterm eq "NULL" || [get_property $pin slack_max] < 4.0} continue
      lassign [$iterm getAvgXY] found x y
      insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins [list $pin] \
        -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] \
        -buffer_name grt_end_hold_${round}_$count -net_name grt_end_hold_net_${round}_$count
      incr count
    }
    puts "endpoint hold delay cells, round $round: $count"
    if {$count == 0} break
  }
} else {
  repair_design -slew_margin $electrical_margin -cap_margin $electrical_margin -verbose
  buffer_and_legalize $step
  repair_timing -setup -setup_margin 0.3 -repair_tns 100 -skip_buffer_removal -verbose
}

# the new cells are legalized and every net is routed again, since the
# incremental route after the fast corner's hold buffers ended in overflow
detailed_placement
global_route -congestion_iterations 30

# antennas last, once no cell moves; the load of their diodes and jumpers
# is left to the eco on the routed database
if {$step eq "slow_final"} {
  repair_antennas -iterations 5 -ratio_margin 50
  check_placement -verbose
  check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log
}
global_connect

estimate_parasitics -global_routing
puts "after $step"
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
report_tns -min -digits 3
write_db $::env(RESULTS_DIR)/$::env(REPAIR_OUT)
