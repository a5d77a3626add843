# slack of the placed database in one sign-off mode at the slow corner, with
# placement parasitics and ideal clocks
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $platform/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
foreach lib [glob build/flow/lib/*slow_1p08V_125C.lib] {
  read_liberty $lib
}
read_db $::env(ODB)
source $platform/setRC.tcl

set mode $::env(MODE)
read_sdc flow/sdc/$mode.sdc
estimate_parasitics -placement
puts "mode $mode"
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
report_checks -path_delay max -group_path_count 1 -format end
report_checks -path_delay max -fields {fanout} -digits 3
