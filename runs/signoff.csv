name,figure,value
basslet_deint,bench_symbol_cycles,1944
basslet_deint,cell_area_um2,633467
basslet_deint,core_area_um2,4.87107e+06
basslet_deint,die_area_um2,4.94898e+06
basslet_deint,excepted_endpoints,2034
basslet_deint,exceptions,16
basslet_deint,hold_slack_ns,0.026458
basslet_deint,max_delays_ns,10
basslet_deint,period_ns,10
basslet_deint,power_mw,16.3364
basslet_deint,setup_slack_ns,-0.330429
basslet_deint,synth_cells,22176
basslet_deint,timed_endpoints,22856
basslet_deint,wire_length_um,2.57755e+06
