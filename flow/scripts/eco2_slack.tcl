# setup and hold of an eco 2 session's output on its sign-off extraction at
# the slow corner, with the flow's constraints, as the next session reads
# them (flow/eco2.mk runs another close session while either is negative).
# Writes "setup SLACK hold SLACK" to $::env(ECO2_SLACK_OUT)
set corner slow
source $::env(DSA_ROOT)/flow/scripts/corner_libs.tcl
read_db $::env(ECO_IN)
set spef $::env(ECO_PARASITICS)/slow_1p08V_125C.spef
if {[file mtime $spef] < [file mtime $::env(ECO_IN)]} {
  error "$spef is older than $::env(ECO_IN)"
}
set ::clock_tree_built 1
read_sdc $::env(DSA_ROOT)/flow/sdc/flow.sdc
set_propagated_clock [all_clocks]
read_spef $spef
set setup [sta::worst_slack_cmd max]
set hold [sta::worst_slack_cmd min]
report_checks -path_delay max -format full_clock_expanded -digits 3
puts [format "extracted slack: setup %.3f ns, hold %.3f ns" [expr {$setup * 1e9}] [expr {$hold * 1e9}]]
set file [open $::env(ECO2_SLACK_OUT) w]
puts $file [format "setup %.4f hold %.4f" [expr {$setup * 1e9}] [expr {$hold * 1e9}]]
close $file
