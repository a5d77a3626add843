# pin access of the session's new cells (sourced by eco2.tcl after the
# new cells are placed, with $cells, $touched and wire_rects). A new cell
# whose pins lie under the Metal2 of a net that the route holds can only be
# reached with a marker against that net, which is then released and routed
# again: in run 032's first session, 1,136 of the 1,298 released nets were
# such nets. scripts/eco_pin_access.py moves those cells to the nearest
# place in their row or the two rows either side where fewer pins are
# blocked; this writes its input from the database and applies its moves.
# Only cells that this session made move
set pa_input $output.pin_access.tsv
set pa_moves $output.pin_access.moves
set file [open $pa_input w]
set metal2_grid [$block findTrackGrid [[ord::get_db_tech] findLayer Metal2]]
set grid_x [$metal2_grid getGridX]
puts $file "TRACK\t[lindex $grid_x 0]\t[expr {[lindex $grid_x 1] - [lindex $grid_x 0]}]"
foreach row [$block getRows] {
  set box [$row getBBox]
  puts $file "ROW\t[$row getOrient]\t[$box xMin]\t[$box yMin]\t[$box xMax]\t[$box yMax]\t[[$row getSite] getWidth]"
}
set masters [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set box [$inst getBBox]
  if {[$master getType] ne "CORE"} {
    if {[$inst getPlacementStatus] ne "NONE"} {
      puts $file "OBST\t[$box xMin]\t[$box yMin]\t[$box xMax]\t[$box yMax]"
    }
    continue
  }
  dict set masters [$master getName] $master
  set signal_pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      lappend signal_pins [[$iterm getMTerm] getName]
    }
  }
  set movable [expr {![dict exists $cells [$inst getName]]}]
  puts $file "CELL\t[$inst getName]\t[$master getName]\t[$box xMin]\t[$box yMin]\t[$inst getOrient]\t$movable\t[expr {[llength $signal_pins] ? [join $signal_pins ,] : {-}}]"
}
dict for {name master} $masters {
  puts $file "MASTER\t$name\t[$master getWidth]\t[$master getHeight]"
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    foreach mpin [$mterm getMPins] {
      foreach shape [$mpin getGeometry] {
        if {[$shape getTechLayer] ne "NULL" && [[$shape getTechLayer] getName] eq "Metal1"} {
          puts $file "PIN\t$name\t[$mterm getName]\t[$shape xMin]\t[$shape yMin]\t[$shape xMax]\t[$shape yMax]"
        }
      }
    }
  }
}
set metal2 [[ord::get_db_tech] findLayer Metal2]
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL" || [dict exists $touched [$net getName]]} continue
  foreach rect [wire_rects [$net getWire]] {
    lassign $rect layer x1 y1 x2 y2
    if {$layer eq $metal2} {
      puts $file "WIRE\t$x1\t$y1\t$x2\t$y2"
    }
  }
}
close $file

exec python3 $::env(DSA_ROOT)/scripts/eco_pin_access.py $pa_input $pa_moves >@ stdout
set file [open $pa_moves]
set lines [split [read $file] "\n"]
close $file
foreach line $lines {
  if {$line eq ""} continue
  lassign $line name x y orient
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [dict exists $cells $name]} {
    error "pin access moves $name, which is not a new cell of this session"
  }
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setDoNotTouch $held
  set box [$inst getBBox]
  if {[$box xMin] != $x || [$box yMin] != $y || [$inst getOrient] ne $orient} {
    error "pin access: $name is at [$box xMin] [$box yMin] [$inst getOrient], not at $x $y $orient"
  }
}
file delete $pa_input
check_placement -verbose
