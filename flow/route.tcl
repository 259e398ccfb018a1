# Global and detailed routing on M2 to M7
source flow/setup.tcl
read_stage cts
set_flow_routing_layers
set_dont_use $dont_use_cells
set ::clock_tree_built 1
read_mode_sdc func
set_propagated_clock [all_clocks]

# Global route and repair on its parasitics
global_route -congestion_report_file $build_dir/route.congestion.rpt -allow_congestion
estimate_parasitics -global_routing
repair_timing -setup -setup_margin 0
repair_timing -hold -hold_margin 5
detailed_placement
global_route -start_incremental
global_route -end_incremental

# Detailed route
detailed_route -output_drc $build_dir/route.drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -droute_end_iter 64
save_stage route
