# the core clock trunk runs from the clk pad through the tree's buffers down
# to the buffers above the clock gates; every tree net that drives a buffer
# is trunk, and the leaf nets into registers, gates and muxes keep the
# default rule
proc clock_trunk_nets {} {
  set block [ord::get_db_block]
  set pad [$block findInst u_pad_clk]
  set start [[$pad findITerm p2c] getNet]
  set trunk {}
  set queue [list $start]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set drives_buffer 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {![regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} continue
      set drives_buffer 1
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend queue [$output getNet]
        }
      }
    }
    if {$drives_buffer} {
      lappend trunk $net
    }
  }
  return $trunk
}
