# eco 2's first session (sourced by eco2.tcl with ECO2_STEP=insert): the
# functional patch of scripts/eco_patch.py (the changed registers' new
# fan-in, a new register on its clock tree and in a scan chain), the sweep of
# the gates that drive nothing any more, the spare cells, and slew, load and
# setup repair of the new logic on placement parasitics
source $::env(ECO2_PATCH)
set db [ord::get_db]

# new gates at the middle of the endpoints that they feed; the detailed
# placer takes them to the nearest free sites
set new_nets {}
foreach entry $eco_cells {
  lassign $entry name master_name inputs output_pin output_net x y
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "no master $master_name"
  }
  set inst [odb::dbInst_create $block $master $name]
  foreach connection $inputs {
    lassign $connection pin net_name
    [$inst findITerm $pin] connect [net_for $block $net_name]
    lappend new_nets $net_name
  }
  [$inst findITerm $output_pin] connect [net_for $block $output_net]
  lappend new_nets $output_net
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}
puts "gates added: [llength $eco_cells]"

# endpoints move to the new cones; the nets that they leave and the nets
# that the new cells load are open to repair too
set endpoint_nets {}
foreach entry $eco_rewires {
  lassign $entry inst_name pin net_name
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "eco patch names $inst_name, which is not in the database"
  }
  set iterm [$inst findITerm $pin]
  lappend endpoint_nets [[$iterm getNet] getName]
  $iterm disconnect
  $iterm connect [find_net $block $net_name]
}
puts "endpoints moved: [llength $eco_rewires]"

# new registers: the scan twin, clocked from the nearest leaf net of their
# tree with room under the fanout limit of 8, and put into the chain ahead
# of a register on that leaf net, whose scan input it takes over
set new_flops {}
foreach entry $eco_flops {
  lassign $entry name master_name inputs output_net leaves x y
  set inst [odb::dbInst_create $block [$db findMaster $master_name] $name]
  foreach connection $inputs {
    lassign $connection pin net_name
    [$inst findITerm $pin] connect [net_for $block $net_name]
  }
  [$inst findITerm Q] connect [net_for $block $output_net]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED

  set best ""
  foreach leaf_name $leaves {
    set leaf [find_net $block $leaf_name]
    set sinks {}
    foreach iterm [$leaf getITerms] {
      if {![$iterm isOutputSignal]} {
        lappend sinks $iterm
      }
    }
    if {[llength $sinks] >= 8} continue
    set sx 0
    set sy 0
    foreach iterm $sinks {
      lassign [$iterm getAvgXY] found px py
      set sx [expr {$sx + $px}]
      set sy [expr {$sy + $py}]
    }
    set distance [expr {abs($sx / [llength $sinks] - $x) + abs($sy / [llength $sinks] - $y)}]
    if {$best eq "" || $distance < [lindex $best 1]} {
      set best [list $leaf $distance $sinks]
    }
  }
  if {$best eq ""} {
    error "no leaf net of [lindex $leaves 0]'s tree has room for $name"
  }
  lassign $best leaf distance sinks
  [$inst findITerm CLK] connect $leaf

  set next ""
  foreach iterm $sinks {
    set sink [$iterm getInst]
    if {[string match sg13g2_sdf* [[$sink getMaster] getName]] && [$sink findITerm SCD] ne "NULL"} {
      set next $sink
      break
    }
  }
  if {$next eq ""} {
    error "no scan register on [$leaf getName] to chain $name ahead of"
  }
  set scan_in [[$next findITerm SCD] getNet]
  [$inst findITerm SCD] connect $scan_in
  [$inst findITerm SCE] connect [[$next findITerm SCE] getNet]
  [$next findITerm SCD] disconnect
  [$next findITerm SCD] connect [$block findNet $output_net]
  lappend new_flops $name
  lappend new_nets $output_net
  puts "  $name: clock [$leaf getName] at [format %.1f [expr {$distance / double($units)}]] um,\
    chained ahead of [$next getName]"
}
puts "registers added: [llength $new_flops]"

# sweep: gates whose outputs drive nothing, until none is left. Spares,
# tie cells of the release, clock cells and physical cells stay
set removed 0
set swept {}
set changed 1
while {$changed} {
  set changed 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set master_name [$master getName]
    if {[$master getType] ne "CORE" || [$inst isDoNotTouch]
        || [regexp {^sg13g2_(sdf|df|dl|slgcp|lgcp|tie|antenna|fill|decap)} $master_name]} continue
    set outputs [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}]
    if {[llength $outputs] == 0} continue
    # a cell with an open output, such as the clock tree's dummy loads
    # (clkload*), was built so and stays
    set used 0
    foreach iterm $outputs {
      set net [$iterm getNet]
      if {$net eq "NULL" || [llength [$net getBTerms]] > 0 || [llength [$net getITerms]] > 1} {
        set used 1
      }
    }
    if {$used} continue
    foreach iterm $outputs {
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        $iterm disconnect
        odb::dbNet_destroy $net
      }
    }
    lappend swept [$inst getName]
    odb::dbInst_destroy $inst
    incr removed
    set changed 1
  }
}
puts "gates swept: $removed"
set file [open $output.swept w]
puts $file [join [lsort $swept] "\n"]
close $file

# spare cells (the plan's Spare cells): a group on each point of a 200 um
# grid over the standard-cell rows, away from the macros and the notch.
# Inputs and the flop's clock are tied low; nothing is connected to their
# outputs, and they are in no scan chain
set group_masters {
  inv sg13g2_inv_1 inv sg13g2_inv_1 nand2 sg13g2_nand2_1 nand2 sg13g2_nand2_1
  nor2 sg13g2_nor2_1 nor2 sg13g2_nor2_1 mux2 sg13g2_mux2_1 a21o sg13g2_a21o_1
  sdfrbpq sg13g2_sdfrbpq_1
}
set pitch [expr {200 * $units}]
set clearance [expr {40 * $units}]
set core [$block getCoreArea]
set blocked {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    set box [$inst getBBox]
    lappend blocked [list [expr {[$box xMin] - $clearance}] [expr {[$box yMin] - $clearance}] \
      [expr {[$box xMax] + $clearance}] [expr {[$box yMax] + $clearance}]]
  }
}
lassign $::env(DSA_NOTCH_AREA) nx1 ny1 nx2 ny2
lappend blocked [list [expr {round($nx1 * $units) - $clearance}] [expr {round($ny1 * $units) - $clearance}] \
  [expr {round($nx2 * $units) + $clearance}] [expr {round($ny2 * $units) + $clearance}]]
set groups 0
set column 0
for {set gx [expr {[$core xMin] + $pitch / 2}]} {$gx < [$core xMax]} {incr gx $pitch} {
  set row 0
  for {set gy [expr {[$core yMin] + $pitch / 2}]} {$gy < [$core yMax]} {incr gy $pitch} {
    set free 1
    foreach box $blocked {
      lassign $box bx1 by1 bx2 by2
      if {$gx >= $bx1 && $gx <= $bx2 && $gy >= $by1 && $gy <= $by2} {
        set free 0
        break
      }
    }
    if {$free} {
      set prefix [format "spare_c%02d_r%02d" $column $row]
      set tie [odb::dbInst_create $block [$db findMaster sg13g2_tielo] ${prefix}_tielo]
      set low [odb::dbNet_create $block ${prefix}_low]
      [$tie findITerm L_LO] connect $low
      $tie setLocation $gx $gy
      $tie setPlacementStatus PLACED
      $tie setDoNotTouch 1
      set index 0
      foreach {kind master_name} $group_masters {
        set inst [odb::dbInst_create $block [$db findMaster $master_name] ${prefix}_${kind}_$index]
        foreach iterm [$inst getITerms] {
          if {[$iterm isInputSignal]} {
            $iterm connect $low
          }
        }
        $inst setLocation $gx $gy
        $inst setPlacementStatus PLACED
        $inst setDoNotTouch 1
        incr index
      }
      incr groups
    }
    incr row
  }
  incr column
}
puts "spare groups: $groups, spare cells: [expr {$groups * (1 + [llength $group_masters] / 2)}]"

global_connect
place_new_cells $block $cells

# slew and load of the new nets on placement parasitics before routing
estimate_parasitics -placement
set open_nets {}
foreach name [lsort -unique [concat $new_nets $endpoint_nets]] {
  if {[$block findNet $name] ne "NULL"} {
    lappend open_nets $name
  }
}
repair_nets $open_nets 20

# the copied logic comes from synthesis, unsized and placed at the middle
# of its endpoints; on the scratch database of release 1.0's tree it
# missed setup by 4.3 ns on placement parasitics. Setup repair is free to
# work on any cell, since with a margin under release 1.1's worst slack
# (+0.305 ns) only paths through the patch violate
repair_timing -setup -setup_margin 0.1 -repair_tns 100 -skip_buffer_removal -verbose
report_worst_slack -max -digits 3
