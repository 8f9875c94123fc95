name,figure,value
bulawayo_wdf,bench_loop_cycles,8
bulawayo_wdf,bench_step_cycles,140
bulawayo_wdf,cell_area_um2,1.92954e+06
bulawayo_wdf,core_area_um2,4.288e+06
bulawayo_wdf,die_area_um2,4.47466e+06
bulawayo_wdf,excepted_endpoints,716
bulawayo_wdf,exceptions,14
bulawayo_wdf,hold_slack_ns,0.055735
bulawayo_wdf,max_delays_ns,6.25
bulawayo_wdf,period_ns,6.25
bulawayo_wdf,power_mw,104.928
bulawayo_wdf,setup_slack_ns,0.324549
bulawayo_wdf,synth_cells,102653
bulawayo_wdf,timed_endpoints,73340
bulawayo_wdf,wire_length_um,6.73754e+06
bulawayo_wdf_drop,bench_loop_cycles,8
bulawayo_wdf_drop,bench_step_cycles,140
bulawayo_wdf_drop,cell_area_um2,2.0757e+06
bulawayo_wdf_drop,core_area_um2,4.288e+06
bulawayo_wdf_drop,die_area_um2,4.47466e+06
bulawayo_wdf_drop,excepted_endpoints,716
bulawayo_wdf_drop,exceptions,14
bulawayo_wdf_drop,hold_slack_ns,0.041921
bulawayo_wdf_drop,max_delays_ns,6.25
bulawayo_wdf_drop,period_ns,6.25
bulawayo_wdf_drop,power_mw,111.249
bulawayo_wdf_drop,setup_slack_ns,0.514247
bulawayo_wdf_drop,synth_cells,114726
bulawayo_wdf_drop,timed_endpoints,75554
bulawayo_wdf_drop,wire_length_um,7.21696e+06
