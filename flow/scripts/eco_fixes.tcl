# a buffer at the pin edge of each macro input whose slew is over 0.45 ns,
# against the views' 0.595 ns; the queues' and-or cells that drive the
# write data pins cannot be sized up, and repair_design leaves these pins.
# A net that the session's repairs made or changed has no parasitics until
# it is routed and extracted, so its slew reads low: repair_design's wire
# buffer wire25832 drove u_bank4's A_ADDR[0] over 362 um, read under 0.45 ns
# here and 0.693 ns at sign-off (run 015). Such a net gets the buffer when
# its driver is over 150 um from the pin, where a single-size buffer drives
# about 30 fF of wire
proc eco_buffer_macro_inputs {step old_pins} {
  set block [ord::get_db_block]
  set reach [expr {150 * [$block getDbUnitsPerMicron]}]
  set pins {}
  set by_distance 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || ![$iterm isInputSignal] || [$net getSigType] ne "SIGNAL"} continue
      set name [[$iterm getMTerm] getName]
      if {[string match *CLK* $name]} continue
      set pin [get_pins [$inst getName]/$name]
      if {[get_property $pin slew_max] > 0.45} {
        lappend pins [list $iterm $pin]
        continue
      }
      set net_name [$net getName]
      if {[dict exists $old_pins $net_name] && [dict get $old_pins $net_name] eq [net_pins $net]} continue
      lassign [$iterm getAvgXY] found x y
      foreach other [$net getITerms] {
        if {![$other isOutputSignal]} continue
        lassign [$other getAvgXY] found dx dy
        if {abs($dx - $x) + abs($dy - $y) > $reach} {
          lappend pins [list $iterm $pin]
          incr by_distance
        }
      }
    }
  }
  set count 0
  foreach entry $pins {
    lassign $entry iterm pin
    lassign [$iterm getAvgXY] found x y
    insert_buffer -buffer_cell sg13g2_buf_2 -load_pins [list $pin] \
      -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] \
      -buffer_name eco_${step}_pin_$count -net_name eco_${step}_pin_net_$count
    incr count
  }
  puts "buffers at macro input pins: $count, of them for the driver's distance on a new net: $by_distance"
}

# delay cells on the endpoints that repair_timing leaves under the hold
# margin, up to three rounds, where the corner's own setup slack is over 4 ns
proc eco_hold_endpoints {step margin} {
  set total 0
  for {set round 1} {$round <= 3} {incr round} {
    # endpoints are listed before the timer is asked anything else, which
    # leaves its paths stale
    set pins {}
    foreach path [find_timing_paths -path_delay min -slack_max $margin -group_path_count 2000] {
      lappend pins [get_property $path endpoint]
    }
    set count 0
    foreach pin $pins {
      if {[get_property $pin is_port]} continue
      set iterm [sta::sta_to_db_pin $pin]
      if {$iterm eq "NULL" || [get_property $pin slack_max] < 4.0} continue
      lassign [$iterm getAvgXY] found x y
      insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins [list $pin] \
        -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] \
        -buffer_name eco_${step}_end_hold_${round}_$count \
        -net_name eco_${step}_end_hold_net_${round}_$count
      incr count
    }
    incr total $count
    if {$count == 0} break
  }
  puts "endpoint hold delay cells: $total"
}

# antenna diodes on the detailed routes
# the sessions on the global routes leave no antenna net at a 50% margin on
# the ratio, but 108 nets broke the cumulative ratio of 200 after detailed
# routing in run 015 (median 303, worst 957). The router's own round after
# detailed routing moved 46 cells to legalize 274 diodes, left their old
# wires in place, and stalled at its fourth pass on shorts against trunk
# nets. Here every cell is locked while the diodes are placed, so that only
# the diodes move; eco.tcl then routes their nets anew and eco_route.tcl
# holds the trunk. A diode's area lifts a net's cumulative limit from 200 to
# over 3200 (the kit's ANTENNACUMDIFFAREARATIO)
proc eco_antenna_diodes {} {
  set block [ord::get_db_block]
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  set old_diodes [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "sg13g2_antennanp"} {
      dict set old_diodes [$inst getName] 1
    }
  }
  set before [check_antennas]
  repair_antennas sg13g2_antennanp -ratio_margin 20
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  # no new diode on a net under the trunk rule: the eco reroutes a net that
  # gets a pin, and run 016's first antenna session, which rerouted eight
  # trunk nets with their diodes, stalled at 25 markers (Metal5 shorts)
  # with 17 minutes a pass, as run 015's antenna round after detailed
  # routing had. Those nets stay for the sign-off antenna check
  set diodes 0
  set trunk_skipped {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_antennanp"} continue
    if {![dict exists $old_diodes [$inst getName]]} {
      set net NULL
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
          set net [$iterm getNet]
        }
      }
      if {$net ne "NULL" && [$net getNonDefaultRule] ne "NULL"} {
        lappend trunk_skipped [$net getName]
        odb::dbInst_destroy $inst
        continue
      }
    }
    incr diodes
  }
  puts "antenna nets before the diodes: $before, diodes in the design now: $diodes"
  puts "diodes not added on trunk nets: [llength $trunk_skipped] ([join [lsort -unique $trunk_skipped]])"
}
