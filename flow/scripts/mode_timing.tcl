# slack of a database in one sign-off mode at one corner, with estimated
# parasitics; clocks are propagated once the tree is built
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow"}]
source flow/scripts/corner_libs.tcl
read_db $::env(ODB)
source $platform/setRC.tcl

set mode $::env(MODE)
read_sdc flow/sdc/$mode.sdc
set tree [expr {[llength [get_cells -quiet clkbuf_*]] > 0}]
if {$tree} {
  set_propagated_clock [all_clocks]
}
estimate_parasitics -placement
puts "mode $mode corner $corner tree $tree"
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
report_tns -min -digits 3
report_checks -path_delay max -group_path_count 1 -format end
report_checks -path_delay min -group_path_count 1 -format end
report_checks -path_delay max -fields {fanout} -digits 3
report_checks -path_delay min -fields {fanout} -digits 3
