# cells added by timing-driven placement and repair_design join the supply nets
global_connect

# slack with placement parasitics and ideal clocks
report_worst_slack -max -digits 3
report_tns -digits 3
