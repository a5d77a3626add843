# clock gate clones
# a queue entry's registers span the 784 um channel, and the tree under its
# one gate took four levels and 1.0 ns (run 011); a gate whose registers
# span more than 250 um is cloned, which took the latest register from 3.28
# to 2.88 ns with placement parasitics (run 011, up to four groups). The
# registers are halved across the wider side of the widest group until each
# group spans 250 um or there are eight: split into four stretches along
# the channel, the entries of queues 0 and 1, whose registers lie in two
# channels 470 um apart, kept both channels in every clone's tree, and
# their leaf nets broke the clock slew limit (run 012). With four groups at
# most, clone 2 of bank queue 1's entry 1 gate kept 15 registers over
# 211 x 487 um across u_bank2, and one leaf net of its tree ran 200 x 484 um
# to six of them at a slew of 298 ps (run 015), so a gate now gets up to
# eight groups
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set clone_span 250.0
set cloned 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} continue
  set net [[$inst findITerm GCLK] getNet]
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [[$iterm getInst] getLocation] x y
      lappend sinks [list $x $y $iterm]
    }
  }
  if {[llength $sinks] < 16} continue
  set groups [list $sinks]
  while {[llength $groups] < 8} {
    set widest -1
    set widest_span $clone_span
    for {set index 0} {$index < [llength $groups]} {incr index} {
      set xs [lmap sink [lindex $groups $index] {lindex $sink 0}]
      set ys [lmap sink [lindex $groups $index] {lindex $sink 1}]
      set width [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) / double($dbu)}]
      set height [expr {([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
      if {max($width, $height) > $widest_span} {
        set widest $index
        set widest_span [expr {max($width, $height)}]
        set axis [expr {$width >= $height ? 0 : 1}]
      }
    }
    if {$widest < 0} break
    # halved at the widest gap where a macro lies between, else at the middle
    set group [lsort -integer -index $axis [lindex $groups $widest]]
    set half [expr {[llength $group] / 2}]
    set gap [expr {50.0 * $dbu}]
    for {set index 1} {$index < [llength $group]} {incr index} {
      set step [expr {[lindex $group $index $axis] - [lindex $group [expr {$index - 1}] $axis]}]
      if {$step > $gap} {
        set gap $step
        set half $index
      }
    }
    set groups [lreplace $groups $widest $widest [lrange $group 0 [expr {$half - 1}]] [lrange $group $half end]]
  }
  if {[llength $groups] < 2} continue
  set spans {}
  foreach group $groups {
    set xs [lmap sink $group {lindex $sink 0}]
    set ys [lmap sink $group {lindex $sink 1}]
    lappend spans [format "%d:%.0fx%.0f" [llength $group] \
      [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) / double($dbu)}] \
      [expr {([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]]
  }
  puts "[$inst getName]: registers and span of each group [join $spans]"
  for {set group 1} {$group < [llength $groups]} {incr group} {
    set clone [odb::dbInst_create $block [$inst getMaster] "[$inst getName]_clone$group"]
    foreach pin {CLK GATE SCE} {
      [$clone findITerm $pin] connect [[$inst findITerm $pin] getNet]
    }
    set clone_net [odb::dbNet_create $block "[$net getName]_clone$group"]
    $clone_net setSigType CLOCK
    [$clone findITerm GCLK] connect $clone_net
    foreach sink [lindex $groups $group] {
      set iterm [lindex $sink 2]
      $iterm disconnect
      $iterm connect $clone_net
    }
    $clone setLocation {*}[$inst getLocation]
    $clone setPlacementStatus PLACED
    incr cloned
  }
}
global_connect
puts "clock gate clones: $cloned"

# clock gates beside their registers
# the placer left four gates 200 to 400 um from the registers they clock, and
# a gate's weak output then drove the wire to its tree: 1.4 ns and a 1.7 ns
# slew, the source of run 010's worst hold, removal and insertion figures.
# each gate moves to the middle of its registers before the tree is built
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
