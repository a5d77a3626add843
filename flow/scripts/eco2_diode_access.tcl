# diodes of the route's antenna rounds off the held nets' Metal2 (sourced by
# eco2_repair.tcl before the route). In run 033's first session the changed
# nets routed with no marker in its second and third rounds, and each time
# the antenna round put a diode under a held net's Metal2 wire, where the
# router shorted the diode's pin to it (net17531 in the second round,
# net17414 in the third), and the held net in that marker was released.
# repair_antennas is wrapped so that after it scripts/eco_pin_access.py
# moves the diodes that it placed, as the new cells are moved before the
# route (eco_pin_access.tcl), with the held nets' shapes as eco1_route.tcl
# holds them ($::held) in place of their wires
proc eco2_diode_access {block before} {
  set dir $::env(RESULTS_DIR)
  set input $dir/diode_access.tsv
  set moves $dir/diode_access.moves
  set file [open $input w]
  set grid_x [[$block findTrackGrid [[ord::get_db_tech] findLayer Metal2]] getGridX]
  puts $file "TRACK\t[lindex $grid_x 0]\t[expr {[lindex $grid_x 1] - [lindex $grid_x 0]}]"
  foreach row [$block getRows] {
    set box [$row getBBox]
    puts $file "ROW\t[$row getOrient]\t[$box xMin]\t[$box yMin]\t[$box xMax]\t[$box yMax]\t[[$row getSite] getWidth]"
  }
  set masters [dict create]
  set new 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set box [$inst getBBox]
    # antenna diodes are of type CORE_ANTENNACELL
    if {![string match CORE* [$master getType]] || [$master getType] eq "CORE_SPACER"} {
      if {[$inst getPlacementStatus] ne "NONE"} {
        puts $file "OBST\t[$box xMin]\t[$box yMin]\t[$box xMax]\t[$box yMax]"
      }
      continue
    }
    dict set masters [$master getName] $master
    set movable [expr {![dict exists $before [$inst getName]]}]
    incr new $movable
    set signal_pins {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
        lappend signal_pins [[$iterm getMTerm] getName]
      }
    }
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
  dict for {name frozen} $::held {
    foreach rect [lindex $frozen 5] {
      lassign $rect layer x1 y1 x2 y2
      if {$layer eq "Metal2"} {
        puts $file "WIRE\t$x1\t$y1\t$x2\t$y2"
      }
    }
  }
  close $file
  puts "diode access: $new cells placed by repair_antennas"
  if {$new == 0} {
    file delete $input
    return
  }
  exec python3 $::env(DSA_ROOT)/scripts/eco_pin_access.py $input $moves >@ stdout
  set file [open $moves]
  set lines [split [read $file] "\n"]
  close $file
  foreach line $lines {
    if {$line eq ""} continue
    lassign $line name x y orient
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [dict exists $before $name]} {
      error "diode access moves $name, which repair_antennas did not place"
    }
    $inst setOrient $orient
    $inst setLocation $x $y
    set box [$inst getBBox]
    if {[$box xMin] != $x || [$box yMin] != $y || [$inst getOrient] ne $orient} {
      error "diode access: $name is at [$box xMin] [$box yMin] [$inst getOrient], not at $x $y $orient"
    }
  }
  file delete $input
  check_placement -verbose
}

if {[info commands ::eco2_repair_antennas] eq ""} {
  rename ::repair_antennas ::eco2_repair_antennas
  proc ::repair_antennas {args} {
    set block [ord::get_db_block]
    set before [dict create]
    foreach inst [$block getInsts] {
      dict set before [$inst getName] 1
    }
    ::eco2_repair_antennas {*}$args
    eco2_diode_access $block $before
  }
}
