name,figure,value
bulawayo_wdf,bench_loop_cycles,8
bulawayo_wdf,bench_step_cycles,140
bulawayo_wdf,cell_area_um2,1.91718e+06
bulawayo_wdf,core_area_um2,4.288e+06
bulawayo_wdf,die_area_um2,4.47466e+06
bulawayo_wdf,excepted_endpoints,710
bulawayo_wdf,exceptions,14
bulawayo_wdf,hold_slack_ns,0.035036
bulawayo_wdf,max_delays_ns,6.25
bulawayo_wdf,period_ns,6.25
bulawayo_wdf,power_mw,105.035
bulawayo_wdf,setup_slack_ns,0.311818
bulawayo_wdf,synth_cells,102021
bulawayo_wdf,timed_endpoints,72434
bulawayo_wdf,wire_length_um,6.87307e+06
bulawayo_wdf_drop,bench_loop_cycles,8
bulawayo_wdf_drop,bench_step_cycles,140
bulawayo_wdf_drop,cell_area_um2,2.06553e+06
bulawayo_wdf_drop,core_area_um2,4.288e+06
bulawayo_wdf_drop,die_area_um2,4.47466e+06
bulawayo_wdf_drop,excepted_endpoints,710
bulawayo_wdf_drop,exceptions,14
bulawayo_wdf_drop,hold_slack_ns,0.075729
bulawayo_wdf_drop,max_delays_ns,6.25
bulawayo_wdf_drop,period_ns,6.25
bulawayo_wdf_drop,power_mw,107.448
bulawayo_wdf_drop,setup_slack_ns,0.330424
bulawayo_wdf_drop,synth_cells,113833
bulawayo_wdf_drop,timed_endpoints,74648
bulawayo_wdf_drop,wire_length_um,7.37776e+06
