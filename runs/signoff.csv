name,figure,value
goldeneye_pwe,bench_cycles,3939
goldeneye_pwe,bench_gbps_each_way,248.4
goldeneye_pwe,cell_area_um2,21890.3
goldeneye_pwe,core_area_um2,147605
goldeneye_pwe,die_area_um2,153811
goldeneye_pwe,excepted_endpoints,13926
goldeneye_pwe,exceptions,17
goldeneye_pwe,hold_slack_ns,0.003985
goldeneye_pwe,max_delays_ns,10.711
goldeneye_pwe,period_ns,0.711111
goldeneye_pwe,power_mw,312.446
goldeneye_pwe,setup_slack_ns,0.007003
goldeneye_pwe,synth_cells,94077
goldeneye_pwe,timed_endpoints,163650
goldeneye_pwe,wire_length_um,1.51604e+06
