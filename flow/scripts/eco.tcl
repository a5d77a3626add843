# timing eco on the routed database, one corner a session for the reason
# given in cts_repair.tcl, and antenna diodes in sessions of their own; a
# session writes its output only once the routing is clean, so a failed step
# leaves nothing for the next one to read
set step $::env(ECO_STEP)
set corner [dict get {slow slow fast fast slow_final slow antenna slow} $step]
set output $::env(RESULTS_DIR)/$::env(ECO_OUT)
file delete -force $output $output.passed_on
source $::env(DSA_ROOT)/flow/scripts/corner_libs.tcl
read_db $::env(RESULTS_DIR)/$::env(ECO_IN)
source $::env(PLATFORM_DIR)/setRC.tcl

set ::clock_tree_built 1
read_sdc $::env(DSA_FLOW_SDC)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

# parasitics are the sign-off extraction of the input database; the flow's
# own extraction read setup 0.67 ns and hold 0.15 ns better at the slow
# corner (run 010), and without a spef in between 2 ns better. The antenna
# sessions time nothing
if {$step ne "antenna"} {
  set spef $::env(ECO_PARASITICS)/[dict get {slow slow_1p08V_125C fast fast_1p32V_m40C} $corner].spef
  if {[file mtime $spef] < [file mtime $::env(RESULTS_DIR)/$::env(ECO_IN)]} {
    error "$spef is older than $::env(ECO_IN)"
  }
  read_spef $spef
  puts "before $step"
  report_worst_slack -max -digits 3
  report_tns -max -digits 3
  report_worst_slack -min -digits 3
  report_tns -min -digits 3
  report_check_types -max_slew -max_capacitance -max_fanout
}

# state before the edits
remove_fillers
set block [ord::get_db_block]

# repair_antennas names a new diode ANTENNA_ and the count of those already
# there plus one, and stops on signal 11 when that name is taken. Diodes
# that an earlier session took out leave such gaps: run 017's 727 diodes up
# to ANTENNA_745 gave the crash, and the same database with them renamed
# took 30 new diodes (scratch). So the names are made dense again first
set numbered {}
foreach inst [$block getInsts] {
  if {[regexp {^ANTENNA_(\d+)$} [$inst getName] - index]} {
    lappend numbered [list $index $inst]
  }
}
set numbered [lsort -integer -index 0 $numbered]
if {[llength $numbered] > 0 && [lindex $numbered end 0] != [llength $numbered]} {
  foreach item $numbered {
    [lindex $item 1] rename renumbered_[lindex $item 0]
  }
  set index 0
  foreach item $numbered {
    [lindex $item 1] rename ANTENNA_[incr index]
  }
  puts "diodes renumbered: [llength $numbered], the highest was ANTENNA_[lindex $numbered end 0]"
}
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

# edits
# slew and load limits get a margin for the new nets, which have no
# parasitics until they are routed and extracted; the last slow session
# repairs what the fast one broke, and routes only if it changed something
set hold_margin $::env(HOLD_SLACK_MARGIN)
source $::env(DSA_ROOT)/flow/scripts/eco_fixes.tcl
if {$step eq "antenna"} {
  eco_antenna_diodes
} else {
  if {$step ne "fast"} {
    repair_design -slew_margin 20 -cap_margin 20 -verbose
    eco_buffer_macro_inputs $step $pins
    # the antenna stage after the last slow session adds diodes and reroutes
    # long nets without timing them. In run 018 the BIST compare from bank 5
    # left that session at +0.071 ns and failed sign-off at -0.066 ns, so the
    # last session repairs to a wider margin. At sign-off only one other
    # endpoint of run 018 lay below 0.35 ns, so few paths are touched
    set setup_margin [dict get {slow 0.05 slow_final 0.3} $step]
    repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_buffer_removal -verbose
  }
  if {$step ne "slow_final"} {
    repair_timing -hold -hold_margin $hold_margin -verbose
    if {$step eq "fast"} {
      eco_hold_endpoints $step $hold_margin
    }
    source $::env(DSA_ROOT)/flow/scripts/eco_hold_ports.tcl
  }
}

# only new and resized cells move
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

# the old wires of a net whose pins changed or moved still end on the old
# pins, and the router stops on them (DRT-1010), so they are destroyed and
# the net is routed anew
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

# shapes of a routed wire: segments, via layers and patches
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

  # patches (opcode 14 and three operands): the path iterator skips them
  # and the decoder cannot return their offsets to tcl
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

# an antenna session moves a new diode whose pin lies within 0.5 um of a
# trunk wire on Metal2 (the reach below) along its row rather than route the
# trunk anew: run 016's first antenna session routed eight trunk nets anew
# and stalled at 25 markers, 11 of them Metal5 shorts, and run 017 took
# those 13 diodes out, one of whose nets stayed over the ratio. The diode
# goes to the nearest free sites of its row, up to 60 sites either way,
# where its pin is out of reach of the trunk; the detailed placer, which
# kept them where they were with placement blockages over the trunk (a
# scratch run on run 017's database), is not asked. A diode with no such
# place is taken out, and its net stays for the sign-off antenna check
proc diode_near_trunk {inst dx trunk_m2 reach bucket} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" || [[$iterm getNet] isSpecial]} continue
    set box [$iterm getBBox]
    set px1 [expr {[$box xMin] + $dx}]; set py1 [$box yMin]
    set px2 [expr {[$box xMax] + $dx}]; set py2 [$box yMax]
    for {set bx [expr {($px1 - $reach) / $bucket}]} {$bx <= ($px2 + $reach) / $bucket} {incr bx} {
      for {set by [expr {($py1 - $reach) / $bucket}]} {$by <= ($py2 + $reach) / $bucket} {incr by} {
        if {![dict exists $trunk_m2 $bx,$by]} continue
        foreach rect [dict get $trunk_m2 $bx,$by] {
          lassign $rect x1 y1 x2 y2
          if {$x1 < $px2 + $reach && $px1 - $reach < $x2 && $y1 < $py2 + $reach && $py1 - $reach < $y2} {
            return [$iterm getNet]
          }
        }
      }
    }
  }
  return NULL
}

proc box_is_free {occupied x1 y1 x2 y2 self bucket} {
  for {set bx [expr {$x1 / $bucket}]} {$bx <= $x2 / $bucket} {incr bx} {
    for {set by [expr {$y1 / $bucket}]} {$by <= $y2 / $bucket} {incr by} {
      if {![dict exists $occupied $bx,$by]} continue
      foreach item [dict get $occupied $bx,$by] {
        lassign $item inst ox1 oy1 ox2 oy2
        if {$inst ne $self && $ox1 < $x2 && $x1 < $ox2 && $oy1 < $y2 && $y1 < $oy2} {
          return 0
        }
      }
    }
  }
  return 1
}

if {$step eq "antenna"} {
  set reach [expr {[$block getDbUnitsPerMicron] / 2}]
  set bucket [expr {20 * [$block getDbUnitsPerMicron]}]
  set metal2 [[ord::get_db_tech] findLayer Metal2]
  set trunk_m2 [dict create]
  foreach net [$block getNets] {
    if {[$net getNonDefaultRule] eq "NULL" || [$net getWire] eq "NULL"} continue
    foreach rect [wire_rects [$net getWire]] {
      lassign $rect layer x1 y1 x2 y2
      if {$layer ne $metal2} continue
      for {set bx [expr {$x1 / $bucket}]} {$bx <= $x2 / $bucket} {incr bx} {
        for {set by [expr {$y1 / $bucket}]} {$by <= $y2 / $bucket} {incr by} {
          dict lappend trunk_m2 $bx,$by [list $x1 $y1 $x2 $y2]
        }
      }
    }
  }
  set near {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_antennanp" || [dict exists $cells [$inst getName]]} continue
    if {[diode_near_trunk $inst 0 $trunk_m2 $reach $bucket] ne "NULL"} {
      lappend near $inst
    }
  }
  set moved 0
  set dropped {}
  if {[llength $near] > 0} {
    # every cell's box, and the placement blockages, by 20 um buckets
    set occupied [dict create]
    foreach inst [$block getInsts] {
      set box [$inst getBBox]
      set item [list $inst [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      for {set bx [expr {[$box xMin] / $bucket}]} {$bx <= [$box xMax] / $bucket} {incr bx} {
        for {set by [expr {[$box yMin] / $bucket}]} {$by <= [$box yMax] / $bucket} {incr by} {
          dict lappend occupied $bx,$by $item
        }
      }
    }
    foreach blockage [$block getBlockages] {
      set box [$blockage getBBox]
      set item [list $blockage [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      for {set bx [expr {[$box xMin] / $bucket}]} {$bx <= [$box xMax] / $bucket} {incr bx} {
        for {set by [expr {[$box yMin] / $bucket}]} {$by <= [$box yMax] / $bucket} {incr by} {
          dict lappend occupied $bx,$by $item
        }
      }
    }
    set rows [$block getRows]
    foreach inst $near {
      set box [$inst getBBox]
      set ix1 [$box xMin]; set iy1 [$box yMin]; set ix2 [$box xMax]; set iy2 [$box yMax]
      set row NULL
      foreach r $rows {
        set rb [$r getBBox]
        if {[$rb xMin] <= $ix1 && $ix2 <= [$rb xMax] && [$rb yMin] <= $iy1 && $iy2 <= [$rb yMax]} {
          set row $r
          break
        }
      }
      set found 0
      if {$row ne "NULL"} {
        set rb [$row getBBox]
        set site [[$row getSite] getWidth]
        lassign [$inst getLocation] x0 y0
        for {set k 1} {$k <= 60 && !$found} {incr k} {
          foreach sign {1 -1} {
            set dx [expr {$sign * $k * $site}]
            if {$ix1 + $dx < [$rb xMin] || $ix2 + $dx > [$rb xMax]} continue
            if {![box_is_free $occupied [expr {$ix1 + $dx}] $iy1 [expr {$ix2 + $dx}] $iy2 $inst $bucket]} continue
            if {[diode_near_trunk $inst $dx $trunk_m2 $reach $bucket] ne "NULL"} continue
            # repair_antennas leaves its diodes FIRM, which cannot move
            set status [$inst getPlacementStatus]
            $inst setPlacementStatus PLACED
            $inst setLocation [expr {$x0 + $dx}] $y0
            $inst setPlacementStatus $status
            set item [list $inst [expr {$ix1 + $dx}] $iy1 [expr {$ix2 + $dx}] $iy2]
            for {set bx [expr {($ix1 + $dx) / $bucket}]} {$bx <= ($ix2 + $dx) / $bucket} {incr bx} {
              for {set by [expr {$iy1 / $bucket}]} {$by <= $iy2 / $bucket} {incr by} {
                dict lappend occupied $bx,$by $item
              }
            }
            puts "  [$inst getName] moved [expr {$dx / double([$block getDbUnitsPerMicron])}] um along its row"
            set found 1
            break
          }
        }
      }
      if {!$found} {
        lappend dropped [[diode_near_trunk $inst 0 $trunk_m2 $reach $bucket] getName]
        odb::dbInst_destroy $inst
      } else {
        incr moved
      }
    }
    check_placement -verbose
  }
  puts "diodes beside trunk wires on Metal2: [llength $near], moved along their rows: $moved,\
    taken out: [llength $dropped] on nets [join [lsort -unique $dropped]]"
  lassign [changed_nets $block $cells $pins] touched pin_boxes
}

# a trunk net with Metal2 within 0.5 um of a pin of a new or moved cell is
# routed anew too, because the trunk stays fixed while the eco routes and a
# via on that pin may find no room beside it: in run 015's fast session a
# delay cell placed under a trunk wire kept a marker 0.18 um from it. A via
# landing reaches 0.145 um past its point and keeps 0.24 um from a wide
# wire, which with some margin gives the 0.5 um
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
puts "trunk nets beside pins of new or moved cells, routed anew: [join $trunk_near_pins]"

# nets in a marker that the routing step left are kept as they are, with the
# trunk: the eco does not repair them, and with the trunk fixed the router
# cannot either. Run 014 left one, on Metal2 between a trunk net and the
# via on a buffer pin below it, and rerouting both nets anew gave it again
set kept [dict create]
set file [open $::env(REPORTS_DIR)/5_route_drc.rpt]
foreach {- name} [regexp -all -inline -line {net:(\S+)} [read $file]] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "5_route_drc.rpt names net $name, which is not in the design"
  }
  if {![$net isSpecial] && ![dict exists $touched $name]} {
    dict set kept $name $net
  }
}
close $file
puts "nets in markers of the routing step, kept: [join [dict keys $kept]]"

set destroyed 0
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
puts "nets touched [dict size $touched], wires destroyed $destroyed"

# a few hundred hold buffers crowd the pin channels where they sit, and the
# detailed router clears the few overflows left there
global_route -end_incremental -allow_congestion

# new nets have no parasitics until the next extraction
if {$step ne "antenna"} {
  puts "after $step edits"
  report_worst_slack -max -digits 3
  report_tns -max -digits 3
  report_worst_slack -min -digits 3
  report_tns -min -digits 3
}

source $::env(DSA_ROOT)/flow/scripts/eco_route.tcl
write_db $output
