name,figure,value
hsp_engine,bench_cycles_per_extension,16.288
hsp_engine,bench_hits_per_cycle,3.93
hsp_engine,bench_window_reach,64
hsp_engine,cell_area_um2,546059
hsp_engine,core_area_um2,5.42035e+06
hsp_engine,die_area_um2,5.52211e+06
hsp_engine,hold_slack_ns,0.107653
hsp_engine,period_ns,12.5
hsp_engine,power_mw,154.324
hsp_engine,setup_slack_ns,2.08429
hsp_engine,synth_cells,32198
hsp_engine,wire_length_um,2.92368e+06
