# cells whose resize was taken back keep their nets' wires (sourced at the
# end of eco2_repair.tcl). A cell that the resizer swaps is marked in the
# incremental global route, and global_route -end_incremental then drops
# the wires of all its nets, even when the cell is back at its start size
# (a scratch session on run 033's insert database: 300 cells swapped to the
# next size and back lost the wires of all their 788 nets). eco2.tcl routed
# such nets anew: in run 033's first repair session 178 cells were taken
# back. Here a cell that is back at its start size, place and orientation
# is no longer counted as taken back, so that its nets stay held unless
# their pins changed, and global_route is wrapped so that the wires of those
# nets are detached while -end_incremental runs and attached again after it
# (in the same scratch session the 549 wires so kept came back identical)
set ::eco2_kept_back {}
dict for {name -} $::taken_back {
  set inst [$block findInst $name]
  if {$inst ne "NULL" && [dict get $cells $name]
      eq [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
    lappend ::eco2_kept_back $name
  }
}
foreach name $::eco2_kept_back {
  dict unset ::taken_back $name
}
puts "cells back at their start size, whose nets keep their wires: [llength $::eco2_kept_back]"

if {[info commands ::eco2_global_route] eq ""} {
  rename ::global_route ::eco2_global_route
  proc ::global_route {args} {
    if {"-end_incremental" ni $args} {
      return [::eco2_global_route {*}$args]
    }
    set block [ord::get_db_block]
    set saved {}
    set seen [dict create]
    foreach name $::eco2_kept_back {
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        error "cell $name, taken back, is not in the database"
      }
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [$net getWire] eq "NULL"
            || [dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        set wire [$net getWire]
        $wire detach
        lappend saved [list $net $wire]
      }
    }
    set result [::eco2_global_route {*}$args]
    foreach pair $saved {
      lassign $pair net wire
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      $wire attach $net
    }
    puts "wires kept through the incremental global route: [llength $saved] nets of the cells back at their start size"
    return $result
  }
}
