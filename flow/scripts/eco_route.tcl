# routing of the changed nets
if {[dict size $touched] == 0} {
  filler_placement $::env(FILL_CELLS)
  global_connect
  return
}
set drc_report $::env(REPORTS_DIR)/5_4_eco_$step.rpt
file delete -force $drc_report
detailed_route -output_drc $drc_report -verbose 1

# rerouted long nets can break the antenna rules again; a round of repair
# and reroute stalled for over 15 minutes on one region twice (runs 010 and
# 011), so the rounds are a setting, and nets left over are reported for
# the sign-off antenna check
set round 0
while {$round < $::env(ECO_ANTENNA_ROUNDS) && [check_antennas] > 0} {
  repair_antennas
  detailed_route -output_drc $drc_report -verbose 1
  incr round
}

# a step that leaves routing violations writes no output
set violations [check_antennas -report_file $::env(REPORTS_DIR)/5_4_eco_${step}_antennas.log]
if {![file exists $drc_report]} {
  write_db $output.failed
  error "no routing report $drc_report"
}
set file [open $drc_report]
set drc_count [regexp -all -line {^violation type:} [read $file]]
close $file
puts "routing violations $drc_count, antenna violations $violations"
if {$drc_count != 0 || ![design_is_routed]} {
  write_db $output.failed
  error "$step left $drc_count routing violations"
}

filler_placement $::env(FILL_CELLS)
check_placement
global_connect
