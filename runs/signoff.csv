name,figure,value
goldeneye_pwe,bench_cycles,3939
goldeneye_pwe,bench_gbps_each_way,248.4
goldeneye_pwe,cell_area_um2,22219.4
goldeneye_pwe,core_area_um2,147605
goldeneye_pwe,die_area_um2,153811
goldeneye_pwe,excepted_endpoints,13928
goldeneye_pwe,exceptions,17
goldeneye_pwe,hold_slack_ns,0.005625
goldeneye_pwe,max_delays_ns,10.711
goldeneye_pwe,period_ns,0.711111
goldeneye_pwe,power_mw,311.961
goldeneye_pwe,setup_slack_ns,0.015273
goldeneye_pwe,synth_cells,93887
goldeneye_pwe,timed_endpoints,163651
goldeneye_pwe,wire_length_um,1.50176e+06
