name,figure,value
hsp_engine,bench_cycles_per_extension,16.281
hsp_engine,bench_hits_per_cycle,3.93
hsp_engine,bench_window_end_ns,100381
hsp_engine,bench_window_reach,64
hsp_engine,bench_window_start_ns,70456.2
hsp_engine,cell_area_um2,544599
hsp_engine,core_area_um2,5.42035e+06
hsp_engine,die_area_um2,5.52211e+06
hsp_engine,excepted_endpoints,1062
hsp_engine,exceptions,8
hsp_engine,hold_slack_ns,0.059876
hsp_engine,max_delays_ns,25
hsp_engine,period_ns,12.5
hsp_engine,power_mw,173.675
hsp_engine,setup_slack_ns,2.66416
hsp_engine,synth_cells,31879
hsp_engine,timed_endpoints,49718
hsp_engine,wire_length_um,3.01274e+06
hsp_engine_eco1,bench_cycles_per_extension,16.281
hsp_engine_eco1,bench_hits_per_cycle,3.93
hsp_engine_eco1,bench_window_reach,64
hsp_engine_eco1,cell_area_um2,550130
hsp_engine_eco1,core_area_um2,5.42035e+06
hsp_engine_eco1,die_area_um2,5.52211e+06
hsp_engine_eco1,eco_cells_changed,286
hsp_engine_eco1,excepted_endpoints,1038
hsp_engine_eco1,exceptions,8
hsp_engine_eco1,hold_slack_ns,0.069873
hsp_engine_eco1,max_delays_ns,25
hsp_engine_eco1,period_ns,12.5
hsp_engine_eco1,power_mw,154.363
hsp_engine_eco1,setup_slack_ns,2.03789
hsp_engine_eco1,synth_cells,32322
hsp_engine_eco1,timed_endpoints,48837
hsp_engine_eco1,wire_length_um,2.93605e+06
