# Detailed route on M2 to M7, as set_flow_routing_layers gives them
source flow/setup.tcl
read_stage groute
set_flow_routing_layers
set ::clock_tree_built 1
read_mode_sdc func
set_propagated_clock [all_clocks]

detailed_route -output_drc $build_dir/route.drc.rpt -droute_end_iter 64 -verbose 1
check_antennas -report_file $build_dir/route.antenna.rpt
save_stage route
estimate_parasitics -placement
report_timing_summary route
