# ODB=db [ANTENNA_ALL_NETS=1] openroad -no_splash -exit flow/scripts/macro_antenna_report.tcl
#
# prints the estimate of macro_antenna_lib.tcl for every gate behind an
# SRAM pin (or, with ANTENNA_ALL_NETS=1, for every cell input of every
# signal net), worst first
source [file join [file dirname [info script]] macro_antenna_lib.tcl]
source [file join [file dirname [info script]] wire_rects.tcl]

read_db $::env(ODB)
set block [ord::get_db_block]
set kit $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef
set info [read_lef_antenna [list $kit/sg13g2_stdcell.lef $kit/RM_IHPSG13_1P_512x64_c2_bm_bist.lef \
  $kit/RM_IHPSG13_1P_256x64_c2_bm_bist.lef]]

if {[info exists ::env(ANTENNA_ALL_NETS)] && $::env(ANTENNA_ALL_NETS)} {
  set gates [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net getWire] eq "NULL"} continue
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[$iterm isInputSignal] && [$master getType] ne "CORE_ANTENNACELL"} {
        dict lappend gates [$net getName] $iterm
      }
    }
  }
} else {
  set gates [macro_gates $block]
}

set rows {}
dict for {name iterms} $gates {
  set net [$block findNet $name]
  dict for {iterm estimate} [net_estimates $net $iterms $info] {
    lassign $estimate worst level levels
    set joined "-"
    foreach entry $levels {
      if {[lindex $entry 2]} {
        set joined [lindex $entry 0]
        break
      }
    }
    lappend rows [list $worst $level $joined $name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  }
}
set rows [lsort -real -decreasing -index 0 $rows]
puts "gates: [llength $rows]"
puts "ratio level protected_from net gate"
foreach row $rows {
  lassign $row worst level joined name gate
  puts [format "%8.1f M%s %s %s %s" $worst $level [expr {$joined eq "-" ? "none" : "M$joined"}] $name $gate]
}
