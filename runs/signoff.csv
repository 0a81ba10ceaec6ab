name,figure,value
basslet_deint,bench_symbol_cycles,1945
basslet_deint,cell_area_um2,762122
basslet_deint,core_area_um2,4.87107e+06
basslet_deint,die_area_um2,4.94898e+06
basslet_deint,excepted_endpoints,1716
basslet_deint,exceptions,16
basslet_deint,hold_slack_ns,0.037303
basslet_deint,max_delays_ns,10
basslet_deint,period_ns,10
basslet_deint,power_mw,13.408
basslet_deint,setup_slack_ns,0.100751
basslet_deint,synth_cells,31365
basslet_deint,timed_endpoints,26126
basslet_deint,wire_length_um,3.13728e+06
