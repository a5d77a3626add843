# eco 2's second and third sessions (sourced by eco2.tcl with
# ECO2_STEP=repair), each on the sign-off extraction of the session before:
# slew and load of the nets that the session before changed, and of every
# net with a slew or load violation on the extraction; then setup and hold
# at the slow corner where the patch took the margin.
#
# Release 1.0's repair buffers that drive nets to which the patch added
# loads are outside the changed nets: in run 026 nine slew and two load
# violations stood on such nets at sign-off (_26686_/A1 at 2.843 ns,
# fanout26778/X at 446.6 fF). The pads' own pins are left out, as in the
# sign-off configuration's [[timing.macro_pin]] entries, since their Liberty
# limits lie below the board load that the SDC sets.
#
# A margin under release 1.1's worst slack (+0.305 ns) keeps setup repair
# off the paths that the change does not touch. A repair held to the changed
# nets by dont_touch stopped with ODB-0372 on a scratch database, where it
# moved a load of a held net
# with the extraction alone (read_spef in eco2.tcl), the resizer timed the
# nets that it changed on the wire load model (EST-0027 in run 023's repair
# session, which reads its parasitics the same way), and run 026's repair
# session read +0.050 ns before its route against -0.131 ns on the
# extraction of the result. Here the nets get placement estimates, the
# extraction is read over them, and the resizer's parasitics source is set
# to placement, so that a net that the repair changes is estimated from
# placement and every other net keeps its extracted parasitics. Scratch
# sessions on release 1.1's database read +0.302 ns before and after this,
# with no EST-0027 in repair_design; set after eco2.tcl's own estimate and
# extraction alone, and after remove_fillers and the incremental global
# route, the source made repair_design stop with EST-0104 (inconsistent
# parasitics state)
estimate_parasitics -placement
read_spef $spef
est::set_parasitics_src placement
report_worst_slack -max -digits 3


set file [open $::env(ECO_IN).nets]
set open_nets [lsearch -all -inline -not -exact [split [read $file] "\n"] ""]
close $file

# nets of the pins that break the slew or load limit, from the violator
# tables of report_check_types. A line that is not read fails
proc violating_nets {} {
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -violators -max_count 100000
  set text [sta::redirect_string_end]
  set nets {}
  set pins 0
  foreach line [split $text "\n"] {
    set line [string trim $line]
    if {$line eq "" || $line in {"max slew" "max capacitance"} || [regexp {^-+$} $line]
        || [regexp {^Pin\s+Limit\s+(Slew|Cap)\s+Slack$} $line]} continue
    if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)$} $line - name]} {
      error "violator table: line not read: $line"
    }
    if {[string match u_pad_*/pad $name]} continue
    incr pins
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || $pin eq ""} {
      error "violating pin $name is not in the timing graph"
    }
    set term [sta::sta_to_db_pin $pin]
    if {$term eq "NULL"} {
      set term [[ord::get_db_block] findBTerm $name]
    }
    if {$term eq "NULL"} {
      error "violating pin $name is not in the database"
    }
    set net [$term getNet]
    if {$net eq "NULL"} {
      error "violating pin $name has no net"
    }
    lappend nets [$net getName]
  }
  puts "slew and load violations on the extraction: $pins pins on [llength [lsort -unique $nets]] nets"
  return [lsort -unique $nets]
}

set open_nets [lsort -unique [concat $open_nets [violating_nets]]]
repair_nets $open_nets 20

# a start cell keeps its place when it is resized, and place_new_cells
# (eco2.tcl) takes back a resize that overlaps the next start cell of its
# row, with the setup that it had bought: in run 027, 143 of 201 and 134 of
# 136 in the two repair sessions, where no smaller size of the same family
# fitted either. So setup is repaired in passes: after each, every resize of
# a start cell without room is taken back here, and those cells are held
# dont_touch for the next pass, so that it gets the slack from new cells
# and from the start cells that have room. Holding all 17,751 start cells
# that had no room for their next size stopped repair_design with RSZ-3006,
# since a buffer may not be put before a dont_touch cell's input; on run
# 027's first-session database a scratch session of this loop read +0.103
# ns after the first pass, -0.661 ns after 139 resizes were taken back, and
# +0.128 ns after the second pass, which took none back
proc take_back_without_room {block cells} {
  set rows [dict create]
  foreach inst [$block getInsts] {
    if {![dict exists $cells [$inst getName]] || [$inst getPlacementStatus] ni {PLACED LOCKED FIRM}} continue
    set box [$inst getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] $inst]
  }
  set db [ord::get_db]
  set back {}
  dict for {y row} $rows {
    set row [lsort -integer -index 0 $row]
    for {set index 0} {$index + 1 < [llength $row]} {incr index} {
      set inst [lindex $row $index 1]
      set start [$db findMaster [lindex [dict get $cells [$inst getName]] 0]]
      if {[$inst getMaster] eq $start} continue
      set room [expr {[lindex $row [expr {$index + 1}] 0] - [lindex $row $index 0]}]
      if {[[$inst getMaster] getWidth] > $room} {
        $inst swapMaster $start
        lappend back $inst
      }
    }
  }
  return $back
}
set held {}
for {set pass 0} {$pass < 4} {incr pass} {
  repair_timing -setup -setup_margin $::env(ECO2_SETUP_MARGIN) -repair_tns 100 -skip_buffer_removal -verbose
  report_worst_slack -max -digits 3
  set back [take_back_without_room $block $cells]
  puts "setup pass $pass: resizes of start cells without room taken back and held: [llength $back]"
  report_worst_slack -max -digits 3
  if {[llength $back] == 0} break
  foreach inst $back {
    $inst setDoNotTouch 1
    lappend held $inst
  }
}
foreach inst $held {
  $inst setDoNotTouch 0
}

# slew and load once more, on the nets that setup repair and the take-backs
# left over a limit
set open_nets [violating_nets]
if {[llength $open_nets] > 0} {
  repair_nets $open_nets 20
  puts "after the last slew and load repair, resizes taken back: [llength [take_back_without_room $block $cells]]"
  violating_nets
}

# hold at the slow corner, which this session loads: run 026 signed off at
# +0.001 ns there, against +0.042 ns for release 1.1
repair_timing -hold -hold_margin $::env(ECO2_HOLD_MARGIN) -verbose
report_worst_slack -min -digits 3
report_worst_slack -max -digits 3
violating_nets
