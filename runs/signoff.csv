name,figure,value
hsp_engine,bench_cycles_per_extension,16.288
hsp_engine,bench_hits_per_cycle,3.93
hsp_engine,bench_window_reach,64
hsp_engine,cell_area_um2,549421
hsp_engine,core_area_um2,5.42035e+06
hsp_engine,die_area_um2,5.52211e+06
hsp_engine,excepted_endpoints,1034
hsp_engine,exceptions,8
hsp_engine,hold_slack_ns,0.070753
hsp_engine,max_delays_ns,25
hsp_engine,period_ns,12.5
hsp_engine,power_mw,154.965
hsp_engine,setup_slack_ns,2.03715
hsp_engine,synth_cells,32198
hsp_engine,timed_endpoints,48848
hsp_engine,wire_length_um,2.89892e+06
