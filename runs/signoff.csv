name,figure,value
zouerat_pss,bench_restore_tile_cycles,256
zouerat_pss,bench_restore_tile_cycles_rt40,256
zouerat_pss,bench_restore_tile_cycles_rt8,256
zouerat_pss,bench_save_steady_end_ns,4133.6
zouerat_pss,bench_save_steady_start_ns,995.3
zouerat_pss,bench_save_tile_cycles,256
zouerat_pss,bench_save_tile_cycles_rt40,256
zouerat_pss,bench_save_tile_cycles_rt8,256
zouerat_pss,cell_area_um2,15749.5
zouerat_pss,core_area_um2,49277.1
zouerat_pss,die_area_um2,51240.4
zouerat_pss,excepted_endpoints,72727
zouerat_pss,exceptions,23
zouerat_pss,hold_slack_ns,0.005636
zouerat_pss,max_delays_ns,4.943
zouerat_pss,period_ns,0.943
zouerat_pss,power_mw,113.542
zouerat_pss,setup_slack_ns,0.010225
zouerat_pss,synth_cells,66354
zouerat_pss,timed_endpoints,69816
zouerat_pss,wire_length_um,1.14721e+06
