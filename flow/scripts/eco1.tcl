# eco 1 on release 1.0's final database, in two sessions. The first puts a
# gate in front of each macro pin that the patch changed and routes the
# changed nets; the second repairs slew, load and setup on the sign-off
# extraction of the first one's output. Every cell of the release stays where
# it is, and only new cells are placed
set step $::env(ECO1_STEP)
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

# nets of a test pin's tree: the pad's output and the outputs of the
# buffers below it, each with its driver's place and its loads
proc pin_tree {pad} {
  set block [ord::get_db_block]
  set root [[[$block findInst $pad] findITerm p2c] getNet]
  set tree {}
  set queue [list $root]
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set loads 0
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
        continue
      }
      incr loads
      set master [[[$iterm getInst] getMaster] getName]
      if {[string match sg13g2_buf_* $master]} {
        lappend queue [[[$iterm getInst] findITerm X] getNet]
      }
    }
    lassign [$driver getAvgXY] found x y
    lappend tree [list $net $x $y $loads]
  }
  return $tree
}

# repair limited to the nets that the eco made or changed: every other net
# is dont_touch for the resizer. On release 1.0's database a free
# repair_design at the flow's margins reworked 43 unrelated nets whose slew
# lies within 20% of its limit after the antenna stage's reroutes (a first
# eco attempt), so the release's nets are left as they are
proc repair_nets {names margin} {
  set nets [get_nets $names]
  set_dont_touch [get_nets *]
  unset_dont_touch $nets
  puts "nets open to repair: [llength $nets]"
  repair_design -slew_margin $margin -cap_margin $margin -verbose
  unset_dont_touch [get_nets *]
}

# only new and resized cells move
proc place_new_cells {block cells} {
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
}

if {$step eq "insert"} {
  # the macro pins that the patch changed, each with the test pin that now
  # holds it low (scripts/eco_changes.py, from the two syntheses). Each gets
  # a nor2b beside the macro: Y = B_N and not A, with the old net on B_N and
  # the test pin on A. For A_BIST_EN the patched synthesis shares one gate
  # among the ten macros; a gate at each macro keeps the change beside the
  # macros, and equivalence compares the macro inputs either way
  set trees [dict create scan_en [pin_tree u_pad_scan_en] test_mode [pin_tree u_pad_test_mode]]
  set gate_master [[ord::get_db] findMaster sg13g2_nor2b_1]
  set file [open $::env(ECO1_CHANGES)]
  set changes [split [string trim [read $file]] "\n"]
  close $file
  set added 0
  set test_nets {}
  set new_nets {}
  foreach change $changes {
    lassign $change inst_name pin_name test_pin
    set macro [$block findInst $inst_name]
    if {$macro eq "NULL"} {
      error "eco change names $inst_name, which is not in the database"
    }
    set iterm [$macro findITerm $pin_name]
    set old_net [$iterm getNet]
    if {$old_net eq "NULL"} {
      error "$inst_name/$pin_name is not connected"
    }
    lassign [$iterm getAvgXY] found px py

    # the test pin's net nearest to the macro pin with room under the
    # fanout limit of 8
    set best NULL
    foreach entry [dict get $trees $test_pin] {
      lassign $entry net x y loads
      if {$loads >= 8} continue
      set distance [expr {abs($x - $px) + abs($y - $py)}]
      if {$best eq "NULL" || $distance < [lindex $best 1]} {
        set best [list $net $distance $entry]
      }
    }
    if {$best eq "NULL"} {
      error "no net of the $test_pin tree has room for another load"
    }
    lassign $best test_net distance entry
    dict set trees $test_pin [lmap item [dict get $trees $test_pin] {
      expr {$item eq $entry ? [lreplace $item 3 3 [expr {[lindex $item 3] + 1}]] : $item}
    }]

    # names after the wrapper, as eco1_bank3_A_MEN
    regexp {u_(bank\d|emap\d)\.u_macro$} $inst_name - wrapper
    set gate [odb::dbInst_create $block $gate_master eco1_${wrapper}_$pin_name]
    set new_net [odb::dbNet_create $block eco1_${wrapper}_${pin_name}_net]
    $iterm disconnect
    $iterm connect $new_net
    [$gate findITerm Y] connect $new_net
    [$gate findITerm B_N] connect $old_net
    [$gate findITerm A] connect $test_net
    lappend test_nets [$test_net getName]
    lappend new_nets [$new_net getName]
    # start on the pin's side of the macro, 5 um out; the detailed placer
    # takes it to the nearest free sites
    set box [$macro getBBox]
    if {$py - [$box yMin] < [$box yMax] - $py} {
      set gy [expr {[$box yMin] - 5000}]
    } else {
      set gy [expr {[$box yMax] + 5000}]
    }
    $gate setLocation [expr {int($px)}] $gy
    $gate setPlacementStatus PLACED
    incr added
    puts "  [$gate getName]: $inst_name/$pin_name, old net [$old_net getName],\
      $test_pin from [$test_net getName] at [format %.1f [expr {$distance / 1000.0}]] um"
  }
  puts "gates added: $added"
  global_connect
  place_new_cells $block $cells

  # the test pin nets now reach gates up to 3 mm from their drivers; they
  # are buffered on placement parasitics before routing, since a first eco
  # attempt routed them unbuffered and its antenna round put 16 diodes on
  # two of them and left one over the ratio
  estimate_parasitics -placement
  set open_nets [lsort -unique [concat $test_nets $new_nets]]
  repair_nets $open_nets 20
} else {
  # on the extraction of the routed gates: slew and load of the new nets
  # and of the test pin nets that got a far load, and setup where the gates
  # took the margin. A margin under release 1.0's 0.3 ns keeps repair off
  # the paths that the change does not touch (its worst is 0.298 ns)
  set file [open $::env(ECO_IN).nets]
  set open_nets [string trim [read $file]]
  close $file
  repair_nets $open_nets 20
  set_dont_touch [get_nets *]
  unset_dont_touch [get_nets $open_nets]
  repair_timing -setup -setup_margin 0.05 -repair_tns 100 -skip_buffer_removal -verbose
  unset_dont_touch [get_nets *]

  # A_BIST_EN has no setup arc in the macros' views, so no mode times it;
  # its arrival is reported here against the clock period
  foreach pin [get_pins *.u_macro/A_BIST_EN] {
    report_checks -to $pin -unconstrained -format end -digits 3
  }
}

place_new_cells $block $cells

# nets whose pins changed or moved lose their old wires and are routed anew
proc changed_nets {block cells pins} {
  set touched [dict create]
  set pin_boxes {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    if {[dict exists $cells $name] && [dict get $cells $name] eq $now} continue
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

# shapes of a routed wire: segments, via layers and patches (as in eco.tcl)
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
# anew too, since a via on that pin may find no room beside the fixed trunk
# (run 015, eco.tcl)
set reach [expr {[$block getDbUnitsPerMicron] / 2}]
set bucket [expr {20 * [$block getDbUnitsPerMicron]}]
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

# every other routed net is held as drawn: eco1_route.tcl gives it to the
# router as obstructions and puts it back unchanged after the last detailed
# route, so the router can move only the nets above. In run 022 the router
# was free to move the release's other nets while it cleared markers, and
# 44 nets that neither session touched came out with new wires (123 nets
# rerouted against the goal of 100)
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
puts "touched: [join [lsort [dict keys $touched]]]"

global_route -end_incremental -allow_congestion

source $::env(DSA_ROOT)/flow/scripts/eco1_route.tcl
write_db $output

# the nets that this session made or changed, but for the clock nets,
# which the next session leaves to the tree
set open_nets {}
foreach name [lsort [dict keys $touched]] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getSigType] eq "CLOCK" || [string match clknet* $name]} continue
  lappend open_nets $name
}
set file [open $output.nets w]
puts $file [join $open_nets]
close $file
