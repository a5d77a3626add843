name,figure,value
dsa_chip,bench_drain_cycles_per_word,4.001
dsa_chip,bench_link_rate_pct,100
dsa_chip,bench_pairs_lost,0
dsa_chip,cell_area_um2,943472
dsa_chip,core_area_um2,5.41778e+06
dsa_chip,die_area_um2,9.55071e+06
dsa_chip,excepted_endpoints,32574
dsa_chip,exceptions,21
dsa_chip,hold_slack_ns,0.066197
dsa_chip,max_delays_ns,43
dsa_chip,period_ns,8.503
dsa_chip,power_mw,60.7504
dsa_chip,setup_slack_ns,0.297638
dsa_chip,synth_cells,32515
dsa_chip,timed_endpoints,100556
dsa_chip,wire_length_um,3.86691e+06
dsa_chip_eco1,bench_drain_cycles_per_word,4.001
dsa_chip_eco1,bench_link_rate_pct,100
dsa_chip_eco1,bench_pairs_lost,0
dsa_chip_eco1,cell_area_um2,944036
dsa_chip_eco1,core_area_um2,5.41778e+06
dsa_chip_eco1,die_area_um2,9.55071e+06
dsa_chip_eco1,excepted_endpoints,32574
dsa_chip_eco1,exceptions,21
dsa_chip_eco1,hold_slack_ns,0.04237
dsa_chip_eco1,max_delays_ns,43
dsa_chip_eco1,period_ns,8.503
dsa_chip_eco1,power_mw,60.7439
dsa_chip_eco1,setup_slack_ns,0.30568
dsa_chip_eco1,synth_cells,32648
dsa_chip_eco1,timed_endpoints,99040
dsa_chip_eco1,wire_length_um,3.87552e+06
dsa_chip_eco2,bench_drain_cycles_per_word,4.001
dsa_chip_eco2,bench_link_rate_pct,100
dsa_chip_eco2,bench_pairs_lost,1
dsa_chip_eco2,cell_area_um2,964005
dsa_chip_eco2,core_area_um2,5.41778e+06
dsa_chip_eco2,die_area_um2,9.55071e+06
dsa_chip_eco2,excepted_endpoints,32578
dsa_chip_eco2,exceptions,21
dsa_chip_eco2,hold_slack_ns,0.039175
dsa_chip_eco2,max_delays_ns,43
dsa_chip_eco2,period_ns,8.503
dsa_chip_eco2,power_mw,70.4607
dsa_chip_eco2,setup_slack_ns,0.037588
dsa_chip_eco2,synth_cells,37729
dsa_chip_eco2,timed_endpoints,99052
dsa_chip_eco2,wire_length_um,4.14062e+06
