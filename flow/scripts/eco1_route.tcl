# routing of eco 1's changed nets, sourced by eco1.tcl with $touched (the
# nets to route) and $kept (every other routed net).
#
# Release 1.0's eco_route.tcl holds only the clock trunk nets and lets the
# router move any other net while it clears markers; in run 022 that moved
# 44 nets that neither session touched. Here every routed net that the
# session did not touch goes to the router as obstructions (freeze_net,
# with the wide-wire widening of eco_route.tcl) and comes back unchanged
# after the last detailed route, but for the nets named in the file
# ECO1_RELEASED, which stay routed nets with their wires that the router
# may move where it clears markers, as in release 1.0's eco.
#
# With every other net held, a route of run 022's changes kept 38 Metal2
# markers after 12 passes, at pins of the changed nets beside a held net's
# wire (18 held nets in them, all among run 022's 44; a scratch run on
# release 1.0's final database). A held net in a marker is therefore
# written to $output.release, the session writes no database, and make runs
# it again with those nets released (flow/eco1.mk). Each round is a session
# of its own, since a second detailed_route in one session kept the
# obstructions of nets put back after the first (hundreds of markers
# against their own old shapes, in two scratch runs)
if {[dict size $touched] == 0} {
  filler_placement $::env(FILL_CELLS)
  global_connect
  return
}

set ::wide_width [expr {round(0.39 * [$block getDbUnitsPerMicron])}]
set ::wide_extra [expr {round((0.24 - 0.21) * [$block getDbUnitsPerMicron])}]
proc freeze_net {net} {
  set block [$net getBlock]
  set wire [$net getWire]
  set obstructions {}
  set rects {}
  foreach rect [wire_rects $wire] {
    lassign $rect layer x1 y1 x2 y2
    set dx [expr {$x2 - $x1}]
    set dy [expr {$y2 - $y1}]
    if {[$layer getType] eq "ROUTING" && min($dx, $dy) >= $::wide_width} {
      if {$dx >= $dy} {
        set y1 [expr {$y1 - $::wide_extra}]
        set y2 [expr {$y2 + $::wide_extra}]
      }
      if {$dy >= $dx} {
        set x1 [expr {$x1 - $::wide_extra}]
        set x2 [expr {$x2 + $::wide_extra}]
      }
      incr ::widened
    }
    lappend obstructions [odb::dbObstruction_create $block $layer $x1 $y1 $x2 $y2]
    lappend rects [list [$layer getName] $x1 $y1 $x2 $y2]
  }
  set guides {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    set guides [linsert $guides 0 [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] \
      [$box xMax] [$box yMax] [$guide isCongested] [$guide isConnectedToTerm] [$guide isJumper]]]
  }
  $net clearGuides
  $wire detach
  set iterms [$net getITerms]
  foreach iterm $iterms {
    $iterm disconnect
  }
  return [list $net $wire $obstructions $guides $iterms $rects]
}

proc thaw_net {frozen} {
  lassign $frozen net wire obstructions guides iterms
  foreach obstruction $obstructions {
    odb::dbObstruction_destroy $obstruction
  }
  if {[$net getWire] ne "NULL"} {
    error "router wrote a wire on held net [$net getName]"
  }
  foreach iterm $iterms {
    $iterm connect $net
  }
  $wire attach $net
  foreach saved $guides {
    lassign $saved layer via_layer x1 y1 x2 y2 congested term jumper
    set guide [odb::dbGuide_create $net $layer $via_layer [odb::Rect x $x1 $y1 $x2 $y2] $congested]
    $guide setIsConnectedToTerm $term
    $guide setIsJumper $jumper
  }
}

# markers of a router report: layer and box in database units, and whether
# an obstruction is among the sources. A line that is not read fails
proc read_markers {report} {
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  set file [open $report]
  set lines [split [read $file] "\n"]
  close $file
  set markers {}
  set obstruction 0
  foreach line $lines {
    set line [string trim $line]
    if {$line eq "" || [string match "violation type:*" $line]} {
      continue
    }
    if {[string match "srcs:*" $line]} {
      set obstruction [string match "*obstruction:*" $line]
    } elseif {[regexp {^bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)$} \
                $line - x1 y1 x2 y2 layer]} {
      lappend markers [list $layer [expr {round($x1 * $units)}] [expr {round($y1 * $units)}] \
        [expr {round($x2 * $units)}] [expr {round($y2 * $units)}] $obstruction]
    } else {
      error "router report $report: line not read: $line"
    }
  }
  return $markers
}

# held nets with an obstruction within 0.05 um of a marker that names an
# obstruction, on the marker's layer. Markers are few and small, so they go
# into 20 um buckets, and each held rectangle looks only in the buckets it
# spans; a rectangle longer than 200 um is compared with every marker
proc nets_in_markers {markers} {
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  set reach [expr {$units / 20}]
  set bucket [expr {20 * $units}]
  set long [expr {200 * $units}]
  set buckets [dict create]
  set near {}
  foreach marker $markers {
    lassign $marker layer mx1 my1 mx2 my2 obstruction
    if {!$obstruction} continue
    set box [list $layer [expr {$mx1 - $reach}] [expr {$my1 - $reach}] [expr {$mx2 + $reach}] \
      [expr {$my2 + $reach}]]
    lappend near $box
    for {set bx [expr {[lindex $box 1] / $bucket}]} {$bx <= [lindex $box 3] / $bucket} {incr bx} {
      for {set by [expr {[lindex $box 2] / $bucket}]} {$by <= [lindex $box 4] / $bucket} {incr by} {
        dict lappend buckets $bx,$by $box
      }
    }
  }
  set found {}
  dict for {name frozen} $::held {
    foreach rect [lindex $frozen 5] {
      lassign $rect layer x1 y1 x2 y2
      if {$x2 - $x1 > $long || $y2 - $y1 > $long} {
        set boxes $near
      } else {
        set boxes {}
        for {set bx [expr {$x1 / $bucket}]} {$bx <= $x2 / $bucket} {incr bx} {
          for {set by [expr {$y1 / $bucket}]} {$by <= $y2 / $bucket} {incr by} {
            if {[dict exists $buckets $bx,$by]} {
              lappend boxes {*}[dict get $buckets $bx,$by]
            }
          }
        }
      }
      set hit 0
      foreach box $boxes {
        lassign $box box_layer bx1 by1 bx2 by2
        if {$box_layer eq $layer && $x1 <= $bx2 && $bx1 <= $x2 && $y1 <= $by2 && $by1 <= $y2} {
          set hit 1
          break
        }
      }
      if {$hit} {
        lappend found $name
        break
      }
    }
  }
  return $found
}

set drc_report $::env(REPORTS_DIR)/$::env(RUN_LOG_NAME_STEM).rpt
set passes $::env(ECO1_PASSES)
file delete -force $output.release

set released {}
if {[file exists $::env(ECO1_RELEASED)]} {
  set file [open $::env(ECO1_RELEASED)]
  # a line a name, as written; names hold backslashes, so not a Tcl list
  set released [lsort -unique [lsearch -all -inline -not -exact [split [read $file] "\n"] ""]]
  close $file
}
puts "nets released by earlier rounds: [llength $released]"

# a detailed route; markers that name held nets end the session with those
# nets in $output.release, and any others with an empty one
proc route_once {label} {
  global drc_report passes output
  file delete -force $drc_report
  detailed_route -output_drc $drc_report -droute_end_iter $passes -verbose 1
  if {![file exists $drc_report]} {
    error "no routing report $drc_report"
  }
  set markers [read_markers $drc_report]
  puts "$label ($passes passes): [llength $markers] markers"
  if {[llength $markers] == 0} {
    return
  }
  set names [nets_in_markers $markers]
  set file [open $output.release w]
  if {[llength $names] > 0} {
    puts $file [join $names "\n"]
  }
  close $file
  puts "RELEASE ROUND: [llength $markers] markers, held nets in them: [llength $names]: [join $names]"
  exit 0
}

set ::held [dict create]
set ::widened 0
dict for {name net} $kept {
  if {$name in $released} continue
  dict set ::held $name [freeze_net $net]
}
puts "nets held while routing: [dict size $::held], wide wire obstructions widened: $::widened"

route_once "changed nets"

# rerouted long nets can break the antenna rules again: one round of repair
# and reroute, as in release 1.0's eco. The held nets have no pins until they
# are put back, so they get no diodes
set round 0
while {$round < $::env(ECO_ANTENNA_ROUNDS) && [check_antennas] > 0} {
  repair_antennas
  route_once "antenna round $round"
  incr round
}
dict for {name frozen} $::held {
  thaw_net $frozen
}
foreach name $released {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "released net $name is not in the database"
  }
  dict set touched $name $net
}

set violations [check_antennas -report_file $::env(REPORTS_DIR)/$::env(RUN_LOG_NAME_STEM)_antennas.log]
puts "routing violations 0, antenna violations $violations"
if {![design_is_routed]} {
  write_db $output.failed
  error "$step left nets unrouted"
}

filler_placement $::env(FILL_CELLS)
check_placement
global_connect
