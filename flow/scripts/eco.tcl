# timing eco on the routed database, one corner a session for the reason
# given in cts_repair.tcl; new cells are placed, their nets routed
# incrementally, and the fill cells put back
set step $::env(ECO_STEP)
set corner [dict get {fast_hold fast slow_setup slow} $step]
source $::env(DSA_ROOT)/flow/scripts/corner_libs.tcl
read_db $::env(RESULTS_DIR)/$::env(ECO_IN)
source $::env(PLATFORM_DIR)/setRC.tcl

set ::clock_tree_built 1
read_sdc $::env(DSA_FLOW_SDC)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

# routed wires at nominal rc; the margins cover the corners' rc
extract_parasitics -ext_model_file $::env(RCX_RULES)
puts "before $step"
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
report_tns -min -digits 3

# a database that already meets setup at the slow corner is left as it is
if {$step eq "slow_setup" && [sta::worst_slack_cmd max] >= 0.0} {
  puts "after $step: no setup violation, nothing changed"
  write_db $::env(RESULTS_DIR)/$::env(ECO_OUT)
  exit
}

# edits
remove_fillers
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}
source $::env(DSA_ROOT)/flow/scripts/route_layers.tcl
global_route -start_incremental
if {$step eq "fast_hold"} {
  repair_timing -hold -hold_margin 0.1 -verbose

  # the repair leaves output ports alone, because the only net it could
  # buffer is the one between the pad and the port; a delay cell goes on the
  # pad's input net instead, up to three in a row
  set count 0
  foreach port [get_ports -quiet {hst_*}] {
    if {[get_property $port direction] ne "output"} continue
    set name [get_full_name $port]
    set pad [$block findInst "u_pad_[string map {[ _ ] {}} $name]"]
    if {$pad eq "NULL"} continue
    for {set round 0} {$round < 3} {incr round} {
      set path [find_timing_paths -path_delay min -to $port]
      if {$path eq "" || [get_property $path slack] >= 0.1} break
      lassign [[$pad findITerm c2p] getAvgXY] found x y
      insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins [list [get_pins [$pad getName]/c2p]] \
        -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] \
        -buffer_name eco_hold_$count -net_name eco_hold_net_$count
      incr count
    }
  }
  puts "output hold delay cells: $count"
} else {
  repair_timing -setup -setup_margin 0.05 -repair_tns 100 -skip_buffer_removal -verbose
}

# only new and resized cells move
set fixed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name]
      && [dict get $before $name] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend fixed $inst
  }
}
detailed_placement
foreach inst $fixed {
  $inst setPlacementStatus PLACED
}
# a few hundred hold buffers crowd the pin channels where they sit, and the
# detailed router clears the few overflows left there
global_route -end_incremental -allow_congestion

# routing of the changed nets
detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_$step.rpt -verbose 1
check_antennas
filler_placement $::env(FILL_CELLS)
global_connect

extract_parasitics -ext_model_file $::env(RCX_RULES)
puts "after $step"
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
report_tns -min -digits 3
write_db $::env(RESULTS_DIR)/$::env(ECO_OUT)
