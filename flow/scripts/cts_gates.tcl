# clock gates beside their registers
# the placer left four gates 200 to 400 um from the registers they clock, and
# a gate's weak output then drove the wire to its tree: 1.4 ns and a 1.7 ns
# slew, the source of run 010's worst hold, removal and insertion figures.
# each gate moves to the middle of its registers before the tree is built
set block [ord::get_db_block]
set moved 0
set farthest 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} continue
  set sum_x 0.0
  set sum_y 0.0
  set sinks {}
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [[$iterm getInst] getLocation] x y
    lappend sinks [list $x $y]
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  if {[llength $sinks] == 0} continue

  # the register nearest the middle, since the middle of a group split by a
  # macro lies on the macro
  set middle_x [expr {$sum_x / [llength $sinks]}]
  set middle_y [expr {$sum_y / [llength $sinks]}]
  set nearest ""
  foreach sink $sinks {
    lassign $sink x y
    set distance [expr {abs($x - $middle_x) + abs($y - $middle_y)}]
    if {$nearest eq "" || $distance < $nearest} {
      set nearest $distance
      lassign $sink new_x new_y
    }
  }
  lassign [$inst getLocation] x y
  set distance [expr {(abs($new_x - $x) + abs($new_y - $y)) / double([$block getDefUnits])}]
  set farthest [expr {max($farthest, $distance)}]
  $inst setLocation $new_x $new_y
  $inst setPlacementStatus PLACED
  incr moved
}
puts "clock gates moved to their registers: $moved, farthest [format %.1f $farthest] um"
detailed_placement
check_placement -verbose
