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

# a start cell keeps its place when it is resized, and place_new_cells
# takes back a resize that overlaps the next start cell of its row (in this
# run's first session 41 of 80, with the setup that they had bought). A
# start cell whose next larger size does not fit in the gap to the next
# start cell on its right is therefore not resized: it is dont_touch while
# slew, load, setup and hold are repaired, so that repair buffers or sizes new cells
# instead. The mark comes off before the route, where a held net leaves its
# pins (ODB-0370 on a dont_touch cell)
proc fixed_start_cells {block cells} {
  set rows [dict create]
  foreach inst [$block getInsts] {
    if {![dict exists $cells [$inst getName]] || [$inst getPlacementStatus] ni {PLACED LOCKED FIRM}} continue
    set box [$inst getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
  }
  set widths [dict create]
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[regexp {^(sg13g2_[a-z0-9]+)_[0-9]+$} [$master getName] - family]} {
        dict lappend widths $family [$master getWidth]
      }
    }
  }
  set fixed {}
  dict for {y row} $rows {
    set row [lsort -integer -index 0 $row]
    for {set index 0} {$index < [llength $row]} {incr index} {
      lassign [lindex $row $index] x1 x2 inst
      if {$inst eq "" || [$inst isDoNotTouch]} continue
      if {![regexp {^(sg13g2_[a-z0-9]+)_[0-9]+$} [[$inst getMaster] getName] - family]} continue
      set width [expr {$x2 - $x1}]
      set next ""
      foreach other [dict get $widths $family] {
        if {$other > $width && ($next eq "" || $other < $next)} {
          set next $other
        }
      }
      if {$next eq ""} continue
      set gap 0
      if {$index + 1 < [llength $row]} {
        set gap [expr {[lindex $row [expr {$index + 1}] 0] - $x2}]
      }
      if {$gap < $next - $width} {
        $inst setDoNotTouch 1
        lappend fixed $inst
      }
    }
  }
  puts "start cells without room for their next size, not resized: [llength $fixed]"
  return $fixed
}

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
set fixed [fixed_start_cells $block $cells]

set open_nets [lsort -unique [concat $open_nets [violating_nets]]]
repair_nets $open_nets 20

repair_timing -setup -setup_margin $::env(ECO2_SETUP_MARGIN) -repair_tns 100 -skip_buffer_removal -verbose
report_worst_slack -max -digits 3

# hold at the slow corner, which this session loads: run 026 signed off at
# +0.001 ns there, against +0.042 ns for release 1.1
repair_timing -hold -hold_margin $::env(ECO2_HOLD_MARGIN) -verbose
report_worst_slack -min -digits 3
report_worst_slack -max -digits 3
violating_nets
foreach inst $fixed {
  $inst setDoNotTouch 0
}
