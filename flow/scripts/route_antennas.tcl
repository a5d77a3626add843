# electrical repair on the global routes
# routed wires ran longer than placement estimated, and a BIST compare gate
# on 213 fF of wire missed setup by 1.75 ns (run 011); the global routes give
# repair_design those lengths before the detailed route
estimate_parasitics -global_routing
repair_design -slew_margin 10 -cap_margin 10 -verbose
global_route -start_incremental
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

repair_antennas -iterations 5 -ratio_margin 30
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log
