name,figure,value
rkb,bench_commit_cycles,148.6
rkb,bench_line_cycles,37.53
rkb,cell_area_um2,17984.9
rkb,core_area_um2,70780.9
rkb,die_area_um2,73164.1
rkb,excepted_endpoints,556
rkb,exceptions,26
rkb,hold_slack_ns,0.002039
rkb,max_delays_ns,0.888
rkb,period_ns,0.888
rkb,power_mw,143.375
rkb,setup_slack_ns,0.005923
rkb,synth_cells,114384
rkb,timed_endpoints,85602
rkb,wire_length_um,1.23159e+06
