name,figure,value
zouerat_pss,bench_restore_tile_cycles,256
zouerat_pss,bench_restore_tile_cycles_rt40,256
zouerat_pss,bench_restore_tile_cycles_rt8,256
zouerat_pss,bench_save_steady_end_ns,4125.2
zouerat_pss,bench_save_steady_start_ns,986.8
zouerat_pss,bench_save_tile_cycles,256
zouerat_pss,bench_save_tile_cycles_rt40,256
zouerat_pss,bench_save_tile_cycles_rt8,256
zouerat_pss,cell_area_um2,15733.8
zouerat_pss,core_area_um2,49277.1
zouerat_pss,die_area_um2,51240.4
zouerat_pss,excepted_endpoints,72534
zouerat_pss,exceptions,23
zouerat_pss,hold_slack_ns,0.003853
zouerat_pss,max_delays_ns,4.943
zouerat_pss,period_ns,0.943
zouerat_pss,power_mw,113.128
zouerat_pss,setup_slack_ns,0.010112
zouerat_pss,synth_cells,66482
zouerat_pss,timed_endpoints,69584
zouerat_pss,wire_length_um,1.14397e+06
