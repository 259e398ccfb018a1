# Timing ECO on the routed database: repair, then incremental routing
source flow/setup.tcl
read_stage finish
set_flow_routing_layers
set_dont_use $dont_use_cells
set ::clock_tree_built 1
read_mode_sdc func
set_propagated_clock [all_clocks]

# Repair with the fill removed
remove_fillers
global_route -start_incremental
estimate_parasitics -global_routing
repair_timing -setup -setup_margin 0
repair_timing -hold -hold_margin 5
detailed_placement
global_route -end_incremental
detailed_route -bottom_routing_layer M2 -top_routing_layer M7

filler_placement $fill_cells
global_connect
save_stage eco
report_timing_summary eco
