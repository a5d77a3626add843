# hold misses that repair_timing leaves at output ports and reset pins
# an output port's only net runs from its pad, which takes no buffer, so the
# delay cell goes on the pad's input net, in the row nearest to the pad; a
# reset pin gets its delay cell beside it
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set units [$block getDbUnitsPerMicron]
set count 0
for {set round 0} {$round < 4} {incr round} {
  set ends {}
  foreach path [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 \
                  -slack_max $hold_margin] {
    set pin [get_property $path endpoint]
    if {[get_property $pin is_port]} {
      if {[get_property $pin direction] ne "output"} continue
      set pad NULL
      foreach iterm [[[$block findBTerm [get_full_name $pin]] getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
          set pad [$iterm getInst]
        }
      }
      if {$pad eq "NULL" || [$pad findITerm c2p] eq "NULL"} continue
      set iterm [$pad findITerm c2p]
      lappend ends [list $iterm [get_pins [$pad getName]/c2p]]
    } elseif {[get_property $pin lib_pin_name] eq "RESET_B"} {
      lappend ends [list [sta::sta_to_db_pin $pin] $pin]
    }
  }
  if {$ends eq ""} break

  foreach end $ends {
    lassign $end iterm pin
    lassign [$iterm getAvgXY] found x y
    set best {}
    foreach row $rows {
      lassign $row x0 y0 x1 y1
      set px [expr {min(max($x, $x0), $x1)}]
      set py [expr {min(max($y, $y0), $y1)}]
      set distance [expr {abs($px - $x) + abs($py - $y)}]
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance $px $py]
      }
    }
    lassign $best - px py
    insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins [list $pin] \
      -location [list [expr {double($px) / $units}] [expr {double($py) / $units}]] \
      -buffer_name eco_${step}_hold_$count -net_name eco_${step}_hold_net_$count
    incr count
  }
}
puts "hold delay cells at ports and reset pins: $count"
