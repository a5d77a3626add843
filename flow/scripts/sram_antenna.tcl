# the sram abstracts carry no antenna values, so check_antennas cannot see
# the gates behind their pins; a diode beside each macro input, and beside
# each gate that a macro output drives, protects them whatever the router does
set block [ord::get_db_block]
set diode [[ord::get_db] findMaster sg13g2_antennanp]
set count 0

proc place_diode {net x y} {
  upvar 1 block block diode diode count count
  set inst [odb::dbInst_create $block $diode "sram_antenna_$count"]
  [$inst findITerm A] connect $net
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  incr count
}

foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} continue
  foreach iterm [$macro getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      place_diode $net $x $y
    } elseif {[$iterm isOutputSignal]} {
      foreach load [$net getITerms] {
        if {![$load isInputSignal] || [[$load getInst] isBlock]} continue
        lassign [[$load getInst] getLocation] x y
        place_diode $net $x $y
      }
    }
  }
}
puts "sram antenna diodes: $count"
global_connect
