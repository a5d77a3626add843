# timing eco on the routed database, one corner a session for the reason
# given in cts_repair.tcl; a session writes its output only once the routing
# is clean, so a failed step leaves nothing for the next one to read
set step $::env(ECO_STEP)
set corner [dict get {slow slow fast fast slow_final slow} $step]
set output $::env(RESULTS_DIR)/$::env(ECO_OUT)
file delete -force $output
source $::env(DSA_ROOT)/flow/scripts/corner_libs.tcl
read_db $::env(RESULTS_DIR)/$::env(ECO_IN)
source $::env(PLATFORM_DIR)/setRC.tcl

set ::clock_tree_built 1
read_sdc $::env(DSA_FLOW_SDC)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

# parasitics are the sign-off extraction of the input database; the flow's
# own extraction read setup 0.67 ns and hold 0.15 ns better at the slow
# corner (run 010), and without a spef in between 2 ns better
set spef $::env(ECO_PARASITICS)/[dict get {slow slow_1p08V_125C fast fast_1p32V_m40C} $corner].spef
if {[file mtime $spef] < [file mtime $::env(RESULTS_DIR)/$::env(ECO_IN)]} {
  error "$spef is older than $::env(ECO_IN)"
}
read_spef $spef
puts "before $step"
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
report_tns -min -digits 3
report_check_types -max_slew -max_capacitance -max_fanout

# state before the edits
remove_fillers
set block [ord::get_db_block]
set cells [dict create]
foreach inst [$block getInsts] {
  dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
proc net_pins {net} {
  set names {}
  foreach iterm [$net getITerms] {
    lappend names [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend names [$bterm getName]
  }
  return [lsort $names]
}
set pins [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set pins [$net getName] [net_pins $net]
  }
}

source $::env(FASTROUTE_TCL)
source $::env(DSA_ROOT)/flow/scripts/route_layers.tcl
global_route -start_incremental

# edits
# slew and load limits get a margin for the new nets, which have no
# parasitics until they are routed and extracted; the last slow session
# repairs what the fast one broke, and routes only if it changed something
set hold_margin $::env(HOLD_SLACK_MARGIN)
source $::env(DSA_ROOT)/flow/scripts/eco_fixes.tcl
if {$step ne "fast"} {
  repair_design -slew_margin 20 -cap_margin 20 -verbose
  eco_buffer_macro_inputs $step
  repair_timing -setup -setup_margin 0.05 -repair_tns 100 -skip_buffer_removal -verbose
}
if {$step ne "slow_final"} {
  repair_timing -hold -hold_margin $hold_margin -verbose
  if {$step eq "fast"} {
    eco_hold_endpoints $step $hold_margin
  }
  source $::env(DSA_ROOT)/flow/scripts/eco_hold_ports.tcl
}

# only new and resized cells move
if {[info exists ::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)]} {
  set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $cells $name]
      && [lindex [dict get $cells $name] 0] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# the old wires of a net whose pins changed or moved still end on the old
# pins, and the router stops on them (DRT-1010), so they are destroyed and
# the net is routed anew
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  if {[dict exists $cells $name] && [dict get $cells $name] eq $now} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {![dict exists $pins $name] || [dict get $pins $name] ne [net_pins $net]} {
    dict set touched $name $net
  }
}

# nets in a marker that the routing step left are kept as they are, with the
# trunk: the eco does not repair them, and with the trunk fixed the router
# cannot either. Run 014 left one, on Metal2 between a trunk net and the
# via on a buffer pin below it, and rerouting both nets anew gave it again
set kept [dict create]
set file [open $::env(REPORTS_DIR)/5_route_drc.rpt]
foreach {- name} [regexp -all -inline -line {net:(\S+)} [read $file]] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "5_route_drc.rpt names net $name, which is not in the design"
  }
  if {![$net isSpecial] && ![dict exists $touched $name]} {
    dict set kept $name $net
  }
}
close $file
puts "nets in markers of the routing step, kept: [join [dict keys $kept]]"

set destroyed 0
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
puts "nets touched [dict size $touched], wires destroyed $destroyed"

# a few hundred hold buffers crowd the pin channels where they sit, and the
# detailed router clears the few overflows left there
global_route -end_incremental -allow_congestion

# new nets have no parasitics until the next extraction
puts "after $step edits"
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
report_tns -min -digits 3

source $::env(DSA_ROOT)/flow/scripts/eco_route.tcl
write_db $output
