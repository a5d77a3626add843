# markers between changed nets alone (sourced by eco2_repair.tcl before the
# route). In run 033's repair session the second round ended after 12
# passes with one Metal2 spacing marker between two changed nets
# (eco2_504_Y and eco2_2556_Y) and no held net in it, so the round's
# release list was empty and the session stopped. A round after such a
# round releases the held nets that have a wire within 1 um of one of its
# markers on the marker's layer or the one above or below, by adding them
# to the session's list of released nets (ECO1_RELEASED), so that the
# router may move them while it clears the marker. A round before that
# also released held nets is left as it is
source $::env(DSA_ROOT)/flow/scripts/wire_rects.tcl

proc eco2_marker_release {block} {
  if {![regexp {^(.*)_r([0-9]+)$} $::env(RUN_LOG_NAME_STEM) - stem round] || $round < 2} {
    return
  }
  set report $::env(REPORTS_DIR)/${stem}_r[expr {$round - 1}].rpt
  if {![file exists $report]} {
    error "no routing report $report of the round before"
  }
  set units [$block getDbUnitsPerMicron]
  set reach [expr {$units * 1}]
  set markers {}
  set held_markers 0
  set obstruction 0
  set file [open $report]
  foreach line [split [read $file] "\n"] {
    set line [string trim $line]
    if {$line eq "" || [string match "violation type:*" $line]} continue
    if {[string match "srcs:*" $line]} {
      set obstruction [string match "*obstruction:*" $line]
    } elseif {[regexp {^bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)$} \
                $line - x1 y1 x2 y2 layer]} {
      incr held_markers $obstruction
      if {!$obstruction} {
        lappend markers [list $layer [expr {round($x1 * $units) - $reach}] [expr {round($y1 * $units) - $reach}] \
          [expr {round($x2 * $units) + $reach}] [expr {round($y2 * $units) + $reach}]]
      }
    } else {
      close $file
      error "router report $report: line not read: $line"
    }
  }
  close $file
  # a round with a marker that names a held net has released that net, and
  # the other markers are left to the next round's passes
  puts "markers of the round before: [expr {$held_markers + [llength $markers]}], naming a held net: $held_markers"
  if {[llength $markers] == 0 || $held_markers > 0} {
    return
  }
  set tech [ord::get_db_tech]
  set near {}
  foreach marker $markers {
    lassign $marker layer_name x1 y1 x2 y2
    set layer [$tech findLayer $layer_name]
    if {$layer eq "NULL"} {
      error "marker on unknown layer $layer_name"
    }
    set number [$layer getRoutingLevel]
    lappend near [list [expr {$number - 1}] [expr {$number + 1}] $x1 $y1 $x2 $y2]
  }
  set names {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
    set hit 0
    foreach rect [wire_rects [$net getWire]] {
      lassign $rect layer rx1 ry1 rx2 ry2
      set level [$layer getRoutingLevel]
      if {$level == 0} continue
      foreach box $near {
        lassign $box low high x1 y1 x2 y2
        if {$level >= $low && $level <= $high && $rx1 < $x2 && $x1 < $rx2 && $ry1 < $y2 && $y1 < $ry2} {
          set hit 1
          break
        }
      }
      if {$hit} break
    }
    if {$hit} {
      lappend names [$net getName]
    }
  }
  set file [open $::env(ECO1_RELEASED) a]
  foreach name $names {
    puts $file $name
  }
  close $file
  puts "nets with a wire within 1 um of those markers, released: [llength $names]: [join $names]"
}
