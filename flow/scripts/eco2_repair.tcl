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

repair_timing -setup -setup_margin $::env(ECO2_SETUP_MARGIN) -repair_tns 100 -skip_buffer_removal -verbose
report_worst_slack -max -digits 3

# hold at the slow corner, which this session loads: run 026 signed off at
# +0.001 ns there, against +0.042 ns for release 1.1
repair_timing -hold -hold_margin $::env(ECO2_HOLD_MARGIN) -verbose
report_worst_slack -min -digits 3
report_worst_slack -max -digits 3
violating_nets

# a start cell keeps its place when it is resized, and place_new_cells
# (eco2.tcl) takes back a resize that overlaps the next start cell of its
# row: in this run's first session 41 of 80, with the setup that they had
# bought. Here such a cell gets instead the largest size of its family that
# fits in the gap to the next start cell, if that is larger than its start
# size. Holding the cells without room as dont_touch through repair failed:
# repair_design stopped with RSZ-3006, as it may not put a buffer before a
# dont_touch cell's input
proc fit_resizes {block cells} {
  set rows [dict create]
  foreach inst [$block getInsts] {
    if {![dict exists $cells [$inst getName]] || [$inst getPlacementStatus] ni {PLACED LOCKED FIRM}} continue
    set box [$inst getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] $inst]
  }
  set db [ord::get_db]
  set family_masters [dict create]
  foreach lib [$db getLibs] {
    foreach master [$lib getMasters] {
      set name [$master getName]
      if {![regexp {^(sg13g2_[a-z0-9]+)_[0-9]+$} $name - family]} continue
      set usable 1
      foreach pattern $::env(DONT_USE_CELLS) {
        if {[string match $pattern $name]} {
          set usable 0
        }
      }
      if {$usable && [sta::find_liberty_cell $name] ne "NULL"} {
        dict lappend family_masters $family $master
      }
    }
  }
  set fitted 0
  set overlapping 0
  dict for {y row} $rows {
    set row [lsort -integer -index 0 $row]
    for {set index 0} {$index + 1 < [llength $row]} {incr index} {
      set inst [lindex $row $index 1]
      set start [$db findMaster [lindex [dict get $cells [$inst getName]] 0]]
      set master [$inst getMaster]
      if {$master eq $start} continue
      set room [expr {[lindex $row [expr {$index + 1}] 0] - [lindex $row $index 0]}]
      if {[$master getWidth] <= $room} continue
      incr overlapping
      if {![regexp {^(sg13g2_[a-z0-9]+)_[0-9]+$} [$master getName] - family]
          || ![dict exists $family_masters $family]} continue
      set best ""
      foreach other [dict get $family_masters $family] {
        set width [$other getWidth]
        if {$width <= $room && $width > [$start getWidth] && $other ne $master
            && ($best eq "" || $width > [$best getWidth])} {
          set best $other
        }
      }
      if {$best ne ""} {
        $inst swapMaster $best
        incr fitted
      }
    }
  }
  puts "resized start cells without room for their size: $overlapping, given a size that fits: $fitted"
}
fit_resizes $block $cells
