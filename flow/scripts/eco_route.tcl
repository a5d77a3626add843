# routing of the changed nets
if {[dict size $touched] == 0} {
  filler_placement $::env(FILL_CELLS)
  global_connect
  return
}

# untouched trunk nets as obstructions
# the router puts a net's non-default rule on every shape that it reads
# back, also on the default-width stubs and vias at the pins that it drew
# itself, so run 014's trunk read as 2287 spacing markers with nothing
# changed. Clearing them rewrote every trunk net and left 130 of them open
# without a marker, as in run 012. Each untouched net under such a rule, and
# each net that eco.tcl keeps, goes to the router as obstructions with its
# pins, wire and guides taken off, and comes back unchanged after the last
# detailed route. Other nets read back as they were drawn and stay movable:
# with every clock net fixed, one new net kept a marker against a leaf
#
# The router keeps only the narrow spacing (0.21 um) from an obstruction,
# also from a trunk wire 0.4 um wide, where the technology's spacing table
# asks 0.24 um over a parallel run of more than 1 um (M2.e and its like on
# Metal3 to Metal5): run 017 kept two Metal2 markers at 0.215 and 0.22 um,
# and a scratch reroute of their nets on run 017's database with the
# obstructions' effective width set to the wire's width gave 0.22 um again.
# So each obstruction of a wire at least 0.39 um wide is widened by the
# difference on its long sides, and the router's 0.21 um from it is 0.24 um
# from the wire
set ::wide_width [expr {round(0.39 * [$block getDbUnitsPerMicron])}]
set ::wide_extra [expr {round((0.24 - 0.21) * [$block getDbUnitsPerMicron])}]
proc freeze_net {net} {
  set block [$net getBlock]
  set wire [$net getWire]
  set obstructions {}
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
  return [list $net $wire $obstructions $guides $iterms]
}

proc thaw_net {frozen} {
  lassign $frozen net wire obstructions guides iterms
  foreach obstruction $obstructions {
    odb::dbObstruction_destroy $obstruction
  }
  if {[$net getWire] ne "NULL"} {
    error "router wrote a wire on frozen net [$net getName]"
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

set frozen {}
set ::widened 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net isSpecial] || [$net getWire] eq "NULL" || [dict exists $touched $name]} continue
  if {[$net getNonDefaultRule] ne "NULL" || [dict exists $kept $name]} {
    lappend frozen [freeze_net $net]
  }
}
puts "nets fixed while routing: [llength $frozen], wide wire obstructions widened: $::widened"

# the router stops after as many passes as in the routing step, since a
# marker that it cannot clear holds it for minutes a pass
set drc_report $::env(REPORTS_DIR)/$::env(RUN_LOG_NAME_STEM).rpt
file delete -force $drc_report
set passes $::env(DETAILED_ROUTE_END_ITERATION)
if {[info exists ::env(ECO_ROUTE_PASSES)]} {
  set passes $::env(ECO_ROUTE_PASSES)
}
detailed_route -output_drc $drc_report -droute_end_iter $passes -verbose 1

# rerouted long nets can break the antenna rules again; a round of repair
# and reroute stalled for over 15 minutes on one region twice (runs 010 and
# 011), so the rounds are a setting, and nets left over are reported for
# the sign-off antenna check. The fixed nets have no pins until they are
# put back, so they get no diodes
set round 0
while {$round < $::env(ECO_ANTENNA_ROUNDS) && [check_antennas] > 0} {
  repair_antennas
  detailed_route -output_drc $drc_report -droute_end_iter $passes -verbose 1
  incr round
}
foreach net $frozen {
  thaw_net $net
}

# a step that leaves routing violations writes no output
set violations [check_antennas -report_file $::env(REPORTS_DIR)/$::env(RUN_LOG_NAME_STEM)_antennas.log]
if {![file exists $drc_report]} {
  write_db $output.failed
  error "no routing report $drc_report"
}
set file [open $drc_report]
set drc_count [regexp -all -line {^violation type:} [read $file]]
close $file
puts "routing violations $drc_count, antenna violations $violations"
# an antenna session that leaves markers is discarded: its input, which is
# clean, goes on unchanged, the antenna nets stay for the sign-off antenna
# check, and a file beside the output says so
if {$drc_count != 0 || ![design_is_routed]} {
  write_db $output.failed
  if {$step eq "antenna"} {
    puts "ANTENNA SESSION DISCARDED: $drc_count routing violations after $passes passes;\
      $::env(ECO_IN) goes on unchanged as $::env(ECO_OUT)"
    file copy -force $::env(RESULTS_DIR)/$::env(ECO_IN) $output
    set note [open $output.passed_on w]
    puts $note "$::env(RUN_LOG_NAME_STEM): $drc_count routing violations after $passes passes,\
      antenna nets $violations; output discarded, $::env(ECO_IN) passed on"
    close $note
    exit 0
  }
  error "$step left $drc_count routing violations"
}

filler_placement $::env(FILL_CELLS)
check_placement
global_connect
