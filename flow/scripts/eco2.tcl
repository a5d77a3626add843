# eco 2 on release 1.1's final database, in two sessions. The first applies
# the functional patch of scripts/eco_patch.py (the changed registers' new
# fan-in, a new register on its clock tree and in a scan chain), sweeps the
# gates that drive nothing any more, adds the spare cells and routes the
# changed nets; the second repairs slew, load and setup on the sign-off
# extraction of the first one's output. Every cell of the release that stays
# keeps its place, and only new cells are placed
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
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set pins [$net getName] [net_pins $net]
  }
}

source $::env(FASTROUTE_TCL)
source $::env(DSA_ROOT)/flow/scripts/route_layers.tcl
global_route -start_incremental

# repair limited to the nets that the eco made or changed, as in eco 1
proc repair_nets {names margin} {
  set nets [get_nets $names]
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

if {$step eq "insert"} {
  source $::env(ECO2_PATCH)
  set db [ord::get_db]

  # new gates at the middle of the endpoints that they feed; the detailed
  # placer takes them to the nearest free sites
  set new_nets {}
  foreach entry $eco_cells {
    lassign $entry name master_name inputs output_pin output_net x y
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      error "no master $master_name"
    }
    set inst [odb::dbInst_create $block $master $name]
    foreach connection $inputs {
      lassign $connection pin net_name
      [$inst findITerm $pin] connect [net_for $block $net_name]
      lappend new_nets $net_name
    }
    [$inst findITerm $output_pin] connect [net_for $block $output_net]
    lappend new_nets $output_net
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
  puts "gates added: [llength $eco_cells]"

  # endpoints move to the new cones; the nets that they leave and the nets
  # that the new cells load are open to repair too
  set endpoint_nets {}
  foreach entry $eco_rewires {
    lassign $entry inst_name pin net_name
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      error "eco patch names $inst_name, which is not in the database"
    }
    set iterm [$inst findITerm $pin]
    lappend endpoint_nets [[$iterm getNet] getName]
    $iterm disconnect
    $iterm connect [find_net $block $net_name]
  }
  puts "endpoints moved: [llength $eco_rewires]"

  # new registers: the scan twin, clocked from the nearest leaf net of their
  # tree with room under the fanout limit of 8, and put into the chain ahead
  # of a register on that leaf net, whose scan input it takes over
  set new_flops {}
  foreach entry $eco_flops {
    lassign $entry name master_name inputs output_net leaves x y
    set inst [odb::dbInst_create $block [$db findMaster $master_name] $name]
    foreach connection $inputs {
      lassign $connection pin net_name
      [$inst findITerm $pin] connect [net_for $block $net_name]
    }
    [$inst findITerm Q] connect [net_for $block $output_net]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED

    set best ""
    foreach leaf_name $leaves {
      set leaf [find_net $block $leaf_name]
      set sinks {}
      foreach iterm [$leaf getITerms] {
        if {![$iterm isOutputSignal]} {
          lappend sinks $iterm
        }
      }
      if {[llength $sinks] >= 8} continue
      set sx 0
      set sy 0
      foreach iterm $sinks {
        lassign [$iterm getAvgXY] found px py
        set sx [expr {$sx + $px}]
        set sy [expr {$sy + $py}]
      }
      set distance [expr {abs($sx / [llength $sinks] - $x) + abs($sy / [llength $sinks] - $y)}]
      if {$best eq "" || $distance < [lindex $best 1]} {
        set best [list $leaf $distance $sinks]
      }
    }
    if {$best eq ""} {
      error "no leaf net of [lindex $leaves 0]'s tree has room for $name"
    }
    lassign $best leaf distance sinks
    [$inst findITerm CLK] connect $leaf

    set next ""
    foreach iterm $sinks {
      set sink [$iterm getInst]
      if {[string match sg13g2_sdf* [[$sink getMaster] getName]] && [$sink findITerm SCD] ne "NULL"} {
        set next $sink
        break
      }
    }
    if {$next eq ""} {
      error "no scan register on [$leaf getName] to chain $name ahead of"
    }
    set scan_in [[$next findITerm SCD] getNet]
    [$inst findITerm SCD] connect $scan_in
    [$inst findITerm SCE] connect [[$next findITerm SCE] getNet]
    [$next findITerm SCD] disconnect
    [$next findITerm SCD] connect [$block findNet $output_net]
    lappend new_flops $name
    lappend new_nets $output_net
    puts "  $name: clock [$leaf getName] at [format %.1f [expr {$distance / double($units)}]] um,\
      chained ahead of [$next getName]"
  }
  puts "registers added: [llength $new_flops]"

  # sweep: gates whose outputs drive nothing, until none is left. Spares,
  # tie cells of the release, clock cells and physical cells stay
  set removed 0
  set swept {}
  set changed 1
  while {$changed} {
    set changed 0
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      set master_name [$master getName]
      if {[$master getType] ne "CORE" || [$inst isDoNotTouch]
          || [regexp {^sg13g2_(sdf|df|dl|slgcp|lgcp|tie|antenna|fill|decap)} $master_name]} continue
      set outputs [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}]
      if {[llength $outputs] == 0} continue
      # a cell with an open output, such as the clock tree's dummy loads
      # (clkload*), was built so and stays
      set used 0
      foreach iterm $outputs {
        set net [$iterm getNet]
        if {$net eq "NULL" || [llength [$net getBTerms]] > 0 || [llength [$net getITerms]] > 1} {
          set used 1
        }
      }
      if {$used} continue
      foreach iterm $outputs {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
          $iterm disconnect
          odb::dbNet_destroy $net
        }
      }
      lappend swept [$inst getName]
      odb::dbInst_destroy $inst
      incr removed
      set changed 1
    }
  }
  puts "gates swept: $removed"
  set file [open $output.swept w]
  puts $file [join [lsort $swept] "\n"]
  close $file

  # spare cells (the plan's Spare cells): a group on each point of a 200 um
  # grid over the standard-cell rows, away from the macros and the notch.
  # Inputs and the flop's clock are tied low; nothing is connected to their
  # outputs, and they are in no scan chain
  set group_masters {
    inv sg13g2_inv_1 inv sg13g2_inv_1 nand2 sg13g2_nand2_1 nand2 sg13g2_nand2_1
    nor2 sg13g2_nor2_1 nor2 sg13g2_nor2_1 mux2 sg13g2_mux2_1 a21o sg13g2_a21o_1
    sdfrbpq sg13g2_sdfrbpq_1
  }
  set pitch [expr {200 * $units}]
  set clearance [expr {40 * $units}]
  set core [$block getCoreArea]
  set blocked {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK"} {
      set box [$inst getBBox]
      lappend blocked [list [expr {[$box xMin] - $clearance}] [expr {[$box yMin] - $clearance}] \
        [expr {[$box xMax] + $clearance}] [expr {[$box yMax] + $clearance}]]
    }
  }
  lassign $::env(DSA_NOTCH_AREA) nx1 ny1 nx2 ny2
  lappend blocked [list [expr {round($nx1 * $units) - $clearance}] [expr {round($ny1 * $units) - $clearance}] \
    [expr {round($nx2 * $units) + $clearance}] [expr {round($ny2 * $units) + $clearance}]]
  set groups 0
  set column 0
  for {set gx [expr {[$core xMin] + $pitch / 2}]} {$gx < [$core xMax]} {incr gx $pitch} {
    set row 0
    for {set gy [expr {[$core yMin] + $pitch / 2}]} {$gy < [$core yMax]} {incr gy $pitch} {
      set free 1
      foreach box $blocked {
        lassign $box bx1 by1 bx2 by2
        if {$gx >= $bx1 && $gx <= $bx2 && $gy >= $by1 && $gy <= $by2} {
          set free 0
          break
        }
      }
      if {$free} {
        set prefix [format "spare_c%02d_r%02d" $column $row]
        set tie [odb::dbInst_create $block [$db findMaster sg13g2_tielo] ${prefix}_tielo]
        set low [odb::dbNet_create $block ${prefix}_low]
        [$tie findITerm L_LO] connect $low
        $tie setLocation $gx $gy
        $tie setPlacementStatus PLACED
        $tie setDoNotTouch 1
        set index 0
        foreach {kind master_name} $group_masters {
          set inst [odb::dbInst_create $block [$db findMaster $master_name] ${prefix}_${kind}_$index]
          foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} {
              $iterm connect $low
            }
          }
          $inst setLocation $gx $gy
          $inst setPlacementStatus PLACED
          $inst setDoNotTouch 1
          incr index
        }
        incr groups
      }
      incr row
    }
    incr column
  }
  puts "spare groups: $groups, spare cells: [expr {$groups * (1 + [llength $group_masters] / 2)}]"

  global_connect
  place_new_cells $block $cells

  # slew and load of the new nets on placement parasitics before routing
  estimate_parasitics -placement
  set open_nets {}
  foreach name [lsort -unique [concat $new_nets $endpoint_nets]] {
    if {[$block findNet $name] ne "NULL"} {
      lappend open_nets $name
    }
  }
  repair_nets $open_nets 20

  # the copied logic comes from synthesis, unsized and placed at the middle
  # of its endpoints; on the scratch database of release 1.0's tree it
  # missed setup by 4.3 ns on placement parasitics. Setup repair is free to
  # work on any cell, since with a margin under release 1.1's worst slack
  # (+0.305 ns) only paths through the patch violate
  repair_timing -setup -setup_margin 0.1 -repair_tns 100 -skip_buffer_removal -verbose
  report_worst_slack -max -digits 3
} else {
  # on the extraction of the routed patch: slew and load of the changed
  # nets, and setup where the patch took the margin. A margin under release
  # 1.1's worst slack keeps repair off the paths that the change does not
  # touch. A repair held to the changed nets by dont_touch stopped with
  # ODB-0372 on the scratch database, where it moved a load of a held net
  set file [open $::env(ECO_IN).nets]
  set open_nets [string trim [read $file]]
  close $file
  repair_nets $open_nets 20
  repair_timing -setup -setup_margin 0.05 -repair_tns 100 -skip_buffer_removal -verbose
  report_worst_slack -max -digits 3
}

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

# every other routed net is held as drawn while the changed nets route
# (eco1_route.tcl, shared with eco 1)
set kept [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL" || [dict exists $touched [$net getName]]} continue
  dict set kept [$net getName] $net
}
puts "nets held as drawn: [dict size $kept]"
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
# which the next session leaves to the tree
set open_nets {}
foreach name [lsort [dict keys $touched]] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getSigType] eq "CLOCK" || [string match clknet* $name]
      || [string match spare_* $name]} continue
  lappend open_nets $name
}
set file [open $output.nets w]
puts $file [join $open_nets]
close $file
