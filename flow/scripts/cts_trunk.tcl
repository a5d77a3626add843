# gated tree roots beside their gates
# the builder puts a gated tree's root buffer in the middle of its registers,
# and the gate's weak output then drove the wire to it (0.5 ns, 0.5 ns slew);
# the root moves next to its gate so that the 16x buffer drives that wire,
# which took the latest register from 3.70 to 3.28 ns (run 011)
set block [ord::get_db_block]
set moved 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} continue
  set loads {}
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [$iterm getInst]
    }
  }
  set root [lindex $loads 0]
  if {[llength $loads] != 1 || ![string match "sg13g2_buf_*" [[$root getMaster] getName]]} continue
  $root setLocation {*}[$inst getLocation]
  $root setPlacementStatus PLACED
  incr moved
}
puts "gated tree roots moved to their gates: $moved"

# clock fanout
# the tree builder leaves some buffers with more sinks than the library's
# fanout limit of 8 (five roots of 16 in run 010, more with a buffer every
# 350 um); their sinks are split into groups of eight by position, each
# behind a buffer of the driver's own cell
set split 0
foreach inst [$block getInsts] {
  if {![string match clkbuf_* [$inst getName]]} continue
  set master [$inst getMaster]
  set net [[$inst findITerm X] getNet]
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      lappend sinks [list $x $y $iterm]
    }
  }
  if {[llength $sinks] <= 8} continue
  set groups [expr {int(ceil([llength $sinks] / 8.0))}]
  set size [expr {int(ceil([llength $sinks] / double($groups)))}]
  set sinks [lsort -integer -index 0 $sinks]
  for {set group 0} {$group < $groups} {incr group} {
    set members [lrange $sinks [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
    set buffer [odb::dbInst_create $block $master clkbuf_split_$split]
    set leaf [odb::dbNet_create $block clknet_split_$split]
    $leaf setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $leaf
    set sum_x 0
    set sum_y 0
    foreach member $members {
      lassign $member x y iterm
      $iterm disconnect
      $iterm connect $leaf
      incr sum_x $x
      incr sum_y $y
    }
    set count [llength $members]
    $buffer setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
    $buffer setPlacementStatus PLACED
    incr split
  }
}
global_connect
puts "clock fanout split buffers: $split"
detailed_placement

# trunk under a double-width, double-spacing rule
source $::env(DSA_ROOT)/flow/scripts/clock_trunk.tcl
create_ndr -name clock_trunk -width "*2" -spacing "*2"
set trunk [clock_trunk_nets]
foreach net $trunk {
  assign_ndr -ndr clock_trunk -net [$net getName]
}
puts "clock trunk nets: [llength $trunk]"
