# a buffer at the pin edge of each macro input whose slew is over 0.45 ns,
# against the views' 0.595 ns; the queues' and-or cells that drive the
# write data pins cannot be sized up, and repair_design leaves these pins
proc eco_buffer_macro_inputs {step} {
  set block [ord::get_db_block]
  set pins {}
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
  puts "buffers at macro input pins: $count"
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
