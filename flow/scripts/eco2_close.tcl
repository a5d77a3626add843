# third session: the second session's repair, and the nets that break an
# antenna rule on the input routed anew. The antenna round in eco1_route.tcl
# sees only the nets that the session routes, since held nets have no pins
# while it runs, so a net left over the limit by an earlier session is
# otherwise held as drawn. Such nets lose their wires after the repair, and
# eco2.tcl routes them anew as nets whose wires were dropped

# antenna nets of the input
set report $::env(REPORTS_DIR)/$::env(RUN_LOG_NAME_STEM)_antennas_in.log
file delete -force $report
set count [check_antennas -report_file $report]
set antenna_nets {}
if {[file exists $report]} {
  set file [open $report]
  foreach line [split [read $file] "\n"] {
    if {[regexp {^Net:\s+(\S+)\s*$} $line - name]} {
      lappend antenna_nets $name
    }
  }
  close $file
}
set antenna_nets [lsort -unique $antenna_nets]
if {$count > 0 && [llength $antenna_nets] == 0} {
  error "check_antennas found $count violations and the report $report names no net"
}
puts "nets that break an antenna rule on the input: [llength $antenna_nets]: [join $antenna_nets]"

# repair
source $::env(DSA_ROOT)/flow/scripts/eco2_repair.tcl

# a resized start cell in a mirrored orientation (MY or R180, which the pin
# access step gives new cells) grows to the left, into the cell before it,
# where take_back_without_room looks only at the cell after it; eco2.tcl's
# place_new_cells then takes the resize back after the timing that counted
# it. In run 033 the three close sessions read +0.031, +0.074 and +0.080
# ns on their own parasitics after their repair, had 3, 5 and 6 resizes
# taken back so, and read -0.052, -0.009 and -0.011 ns on the extraction,
# each on the same path (u_core.u_front.cand_track[1] to
# u_dir.g_entry[18].entry_quality[1]). Here every resize of a start cell
# that overlaps another start cell of its row, on either side, is taken
# back and held, and setup is repaired again, until none is left
proc take_back_overlaps {block cells} {
  set rows [dict create]
  foreach inst [$block getInsts] {
    if {![dict exists $cells [$inst getName]] || [$inst getPlacementStatus] ni {PLACED LOCKED FIRM}} continue
    set box [$inst getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
  }
  set db [ord::get_db]
  set back {}
  dict for {y row} $rows {
    set row [lsort -integer -index 0 $row]
    set count [llength $row]
    for {set index 0} {$index < $count} {incr index} {
      lassign [lindex $row $index] x1 x2 inst
      set start [$db findMaster [lindex [dict get $cells [$inst getName]] 0]]
      if {[$inst getMaster] eq $start} continue
      set overlap 0
      if {$index > 0 && [lindex $row [expr {$index - 1}] 1] > $x1} {
        set overlap 1
      }
      if {$index + 1 < $count && [lindex $row [expr {$index + 1}] 0] < $x2} {
        set overlap 1
      }
      if {$overlap} {
        $inst swapMaster $start
        dict set ::taken_back [$inst getName] 1
        lappend back $inst
      }
    }
  }
  return $back
}
set held_overlaps {}
for {set pass 0} {$pass < 6} {incr pass} {
  set back [take_back_overlaps $block $cells]
  puts "close pass $pass: resizes that overlap a start cell, taken back and held: [llength $back]"
  if {[llength $back] == 0} break
  foreach inst $back {
    $inst setDoNotTouch 1
    lappend held_overlaps $inst
  }
  rebuild_parasitics $block "close pass $pass"
  repair_timing -setup -setup_margin $::env(ECO2_SETUP_MARGIN) -repair_tns 100 -skip_buffer_removal -verbose
  report_worst_slack -max -digits 3
}
foreach inst $held_overlaps {
  $inst setDoNotTouch 0
}
if {[llength $held_overlaps] > 0} {
  repair_timing -hold -hold_margin $::env(ECO2_HOLD_MARGIN) -verbose
  puts "after the hold repair, resizes that overlap a start cell, taken back: [llength [take_back_overlaps $block $cells]]"
  rebuild_parasitics $block "close hold"
  report_worst_slack -min -digits 3
  report_worst_slack -max -digits 3
}

# antenna nets routed anew
foreach name $antenna_nets {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "antenna net $name is not in the database"
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
