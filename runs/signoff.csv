name,figure,value
rkb,bench_commit_cycles,148.6
rkb,bench_line_cycles,37.53
rkb,cell_area_um2,17964.2
rkb,core_area_um2,70780.9
rkb,die_area_um2,73164.1
rkb,excepted_endpoints,556
rkb,exceptions,26
rkb,hold_slack_ns,-0.002619
rkb,max_delays_ns,0.888
rkb,period_ns,0.888
rkb,power_mw,143.691
rkb,setup_slack_ns,0.00432
rkb,synth_cells,114384
rkb,timed_endpoints,85600
rkb,wire_length_um,1.21728e+06
