# eco 2 on release 1.1's final database, in three sessions of this script,
# each on the sign-off extraction of its input. The first (eco2_insert.tcl)
# applies the functional patch, sweeps the gates that drive nothing any
# more, adds the spare cells and routes the changed nets; the second and the
# third (eco2_repair.tcl) repair slew, load, setup and hold on the extraction
# of the one before. Every cell of the release that stays keeps its place,
# and only new cells are placed
set step $::env(ECO2_STEP)
set corner slow
set output $::env(RESULTS_DIR)/$::env(ECO_OUT)
file delete -force $output
source $::env(DSA_ROOT)/flow/scripts/corner_libs.tcl
read_db $::env(ECO_IN)
source $::env(PLATFORM_DIR)/setRC.tcl

set ::clock_tree_built 1
read_sdc $::env(DSA_FLOW_SDC)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

set spef $::env(ECO_PARASITICS)/slow_1p08V_125C.spef
if {[file mtime $spef] < [file mtime $::env(ECO_IN)]} {
  error "$spef is older than $::env(ECO_IN)"
}
# every net gets placement estimates and then its extracted parasitics. The
# insert re-estimates from placement before it repairs; the repair step
# reads both again and sets the resizer's parasitics source
# (eco2_repair.tcl), so that the nets that it changes are not timed on the
# wire load model
estimate_parasitics -placement
read_spef $spef
puts "before $step"
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_check_types -max_slew -max_capacitance -max_fanout

# state before the edits
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
remove_fillers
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
set wired [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set pins [$net getName] [net_pins $net]
    if {[$net getWire] ne "NULL"} {
      dict set wired [$net getName] 1
    }
  }
}

source $::env(FASTROUTE_TCL)
source $::env(DSA_ROOT)/flow/scripts/route_layers.tcl
global_route -start_incremental

# repair limited to the nets that the eco made or changed, as in eco 1
# nets by their database names, one at a time: get_nets given a list of
# names with escaped brackets found none of them (1,001 nets of the
# directory entries in this session's first start)
proc repair_nets {names margin} {
  set nets {}
  foreach name $names {
    set net [sta::find_net $name]
    if {$net eq "NULL" || $net eq ""} {
      error "net $name is not in the timing graph"
    }
    lappend nets $net
  }
  set_dont_touch [get_nets *]
  unset_dont_touch $nets
  puts "nets open to repair: [llength $nets]"
  repair_design -slew_margin $margin -cap_margin $margin -verbose
  unset_dont_touch [get_nets *]
}

# a cell whose resize is taken back has had its master swapped twice, and
# with its nets held the route then crashed in odb's wire reader (run 026),
# so the nets of such a cell are routed anew
set ::taken_back [dict create]

# only new cells move. A start cell keeps its place when it is resized, and
# a resize that no longer fits beside the other start cells of its row there
# is taken back; in run 026 the legalizer moved 59 resized start cells
proc place_new_cells {block cells} {
  if {[info exists ::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)]} {
    set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
      -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
  }
  set rows [dict create]
  set resized {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {PLACED LOCKED} || ![dict exists $cells $name]} continue
    set box [$inst getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $name]
    if {[lindex [dict get $cells $name] 0] ne [[$inst getMaster] getName]} {
      lappend resized $inst
    }
  }
  set db [ord::get_db]
  foreach inst $resized {
    set box [$inst getBBox]
    set name [$inst getName]
    foreach other [dict get $rows [$box yMin]] {
      lassign $other x1 x2 other_name
      if {$other_name ne $name && $x1 < [$box xMax] && $x2 > [$box xMin]} {
        $inst swapMaster [$db findMaster [lindex [dict get $cells $name] 0]]
        dict set ::taken_back $name 1
        break
      }
    }
  }
  puts "start cells resized: [llength $resized], resizes taken back for want of room: [dict size $::taken_back]"
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $cells [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}

proc find_net {block name} {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "eco patch names net $name, which is not in the database"
  }
  return $net
}

proc net_for {block name} {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
  }
  return $net
}

source $::env(DSA_ROOT)/flow/scripts/eco2_$step.tcl

place_new_cells $block $cells

# nets whose pins changed or moved lose their old wires and are routed anew
proc changed_nets {block cells pins} {
  set touched [dict create]
  set pin_boxes {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    if {[dict exists $cells $name] && [dict get $cells $name] eq $now
        && ![dict exists $::taken_back $name]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
        set box [$iterm getBBox]
        lappend pin_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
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
  return [list $touched $pin_boxes]
}
lassign [changed_nets $block $cells $pins] touched pin_boxes

# shapes of a routed wire: segments, via layers and patches (as in eco1.tcl)
proc wire_rects {wire} {
  set rects {}
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      if {[$shape isVia]} {
        set point [odb::dbWirePathShape_point_get $path_shape]
        set x [$point getX]
        set y [$point getY]
        foreach box [[$shape getTechVia] getBoxes] {
          lappend rects [list [$box getTechLayer] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
            [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
        }
      } else {
        lappend rects [list [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
  set offsets {}
  for {set index 0} {$index < [$wire length]} {incr index} {
    if {([$wire getOpcode $index] & 0x1f) == 14} {
      lappend offsets [list [$wire getData $index] [$wire getData [expr {$index + 1}]] \
        [$wire getData [expr {$index + 2}]] [$wire getData [expr {$index + 3}]]]
    }
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$op == $odb::dbWireDecoder_PATH || $op == $odb::dbWireDecoder_JUNCTION
        || $op == $odb::dbWireDecoder_SHORT || $op == $odb::dbWireDecoder_VWIRE} {
      set layer [$decoder getLayer]
    } elseif {$op == $odb::dbWireDecoder_POINT} {
      lassign [$decoder getPoint] x y
    } elseif {$op == $odb::dbWireDecoder_POINT_EXT} {
      lassign [$decoder getPoint_ext] x y
    } elseif {$op == $odb::dbWireDecoder_TECH_VIA} {
      set via [$decoder getTechVia]
      set layer [expr {$layer eq [$via getTopLayer] ? [$via getBottomLayer] : [$via getTopLayer]}]
    } elseif {$op == $odb::dbWireDecoder_RECT} {
      lassign [lindex $offsets 0] x1 y1 x2 y2
      set offsets [lrange $offsets 1 end]
      lappend rects [list $layer [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]]
    }
  }
  if {[llength $offsets] != 0} {
    error "patches of [[$wire getNet] getName] not decoded"
  }
  return $rects
}

# new cells off the held nets' Metal2, then the changed nets and the new
# cells' pins again
source $::env(DSA_ROOT)/flow/scripts/eco_pin_access.tcl
lassign [changed_nets $block $cells $pins] touched pin_boxes

# a trunk net with Metal2 within 0.5 um of a pin of a new cell is routed
# anew too, as in eco 1
set reach [expr {$units / 2}]
set bucket [expr {20 * $units}]
set near_pins [dict create]
foreach box $pin_boxes {
  lassign $box x1 y1 x2 y2
  for {set bx [expr {($x1 - $reach) / $bucket}]} {$bx <= ($x2 + $reach) / $bucket} {incr bx} {
    for {set by [expr {($y1 - $reach) / $bucket}]} {$by <= ($y2 + $reach) / $bucket} {incr by} {
      dict lappend near_pins $bx,$by $box
    }
  }
}
set metal2 [[ord::get_db_tech] findLayer Metal2]
set trunk_near_pins {}
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] eq "NULL" || [$net getWire] eq "NULL"
      || [dict exists $touched [$net getName]]} continue
  foreach rect [wire_rects [$net getWire]] {
    lassign $rect layer x1 y1 x2 y2
    if {$layer ne $metal2} continue
    set hit 0
    for {set bx [expr {$x1 / $bucket}]} {$bx <= $x2 / $bucket && !$hit} {incr bx} {
      for {set by [expr {$y1 / $bucket}]} {$by <= $y2 / $bucket && !$hit} {incr by} {
        if {![dict exists $near_pins $bx,$by]} continue
        foreach box [dict get $near_pins $bx,$by] {
          lassign $box px1 py1 px2 py2
          if {$x1 < $px2 + $reach && $px1 - $reach < $x2 && $y1 < $py2 + $reach && $py1 - $reach < $y2} {
            set hit 1
            break
          }
        }
      }
    }
    if {$hit} {
      dict set touched [$net getName] $net
      lappend trunk_near_pins [$net getName]
      break
    }
  }
}
puts "trunk nets beside pins of new cells, routed anew: [join $trunk_near_pins]"

# a clock net that an earlier round released from a marker loses its
# wires and is routed anew, as a trunk net beside a new pin is. In run 025
# the router kept 4 of 183 released clock nets partly routed, with no
# marker, and the extraction found them open
if {[file exists $::env(ECO1_RELEASED)]} {
  set file [open $::env(ECO1_RELEASED)]
  set released_clocks {}
  foreach name [split [read $file] "\n"] {
    set net [$block findNet $name]
    if {$name eq "" || $net eq "NULL" || [dict exists $touched $name]} continue
    if {[$net getSigType] eq "CLOCK" || [$net getNonDefaultRule] ne "NULL" || [string match clknet* $name]} {
      dict set touched $name $net
      lappend released_clocks $name
    }
  }
  close $file
  puts "released clock nets routed anew: [llength $released_clocks]"
}

set destroyed 0
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
puts "nets touched [dict size $touched], wires destroyed $destroyed"

global_route -end_incremental -allow_congestion

# every other routed net is held as drawn while the changed nets route
# (eco1_route.tcl, shared with eco 1). A net can lose its wire in the
# incremental global route although its pins and cells are as they were:
# in run 029's close session _06061_ had a wire when the held nets were
# listed before it, and none when it was to be held, with only the changed
# nets' wires destroyed in between, and odb's wire reader crashed on it, as
# the same reader stopped run 028's repair session. Such a net is listed
# after the global route and routed anew
set kept [dict create]
set dropped {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $touched [$net getName]]} continue
  if {[$net getWire] ne "NULL"} {
    dict set kept [$net getName] $net
  } elseif {[dict exists $wired [$net getName]]} {
    dict set touched [$net getName] $net
    lappend dropped [$net getName]
  }
}
puts "nets held as drawn: [dict size $kept]"
puts "nets whose wires the incremental global route dropped, routed anew: [llength $dropped]"

# a held net leaves its pins while the router runs, which odb refuses on a
# dont_touch cell, so the spares lose the mark for the route alone. In run
# 026 the repair session stopped at a spare flop's tie net (ODB-0370)
set spares {}
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch] && [string match spare_* [$inst getName]]} {
    $inst setDoNotTouch 0
    lappend spares $inst
  }
}
source $::env(DSA_ROOT)/flow/scripts/eco1_route.tcl
foreach inst $spares {
  $inst setDoNotTouch 1
}
write_db $output

# the nets that this session made or changed, but for the clock nets,
# which the next session leaves to the tree; a name a line, as written,
# since names hold backslashes
set open_nets {}
foreach name [lsort [dict keys $touched]] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getSigType] eq "CLOCK" || [string match clknet* $name]
      || [string match spare_* $name]} continue
  lappend open_nets $name
}
set file [open $output.nets w]
puts $file [join $open_nets "\n"]
close $file
