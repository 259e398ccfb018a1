# Global route, repair on its parasitics, and antenna repair on M2 to M7
source flow/setup.tcl
read_stage hold_capture
set block [ord::get_db_block]
set_flow_routing_layers
set_dont_use $dont_use_cells
set ::clock_tree_built 1
read_mode_sdc func
set_propagated_clock [all_clocks]

# Pin access, then global route
# Overflow stops the stage after the database is saved, because detailed
# routing of an overflowed layout does not converge.
set congestion_report $build_dir/groute.congestion.rpt
file delete -force $congestion_report
pin_access
global_route -congestion_iterations 50 -congestion_report_file $congestion_report -allow_congestion -verbose
if {[file exists $congestion_report] && [file size $congestion_report] > 0} {
  save_stage groute_overflow
  error "global route overflow, see $congestion_report"
}

# Repair on global-route parasitics
# The test-mode hold buffers are in place, so setup is repaired with them.
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 0 -repair_tns 20
repair_timing -hold -hold_margin 5 -allow_setup_violations
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $build_dir/groute.congestion_repair.rpt

# Antennas
repair_antennas -iterations 5 -ratio_margin 30
check_placement -verbose

save_stage groute
estimate_parasitics -global_routing
report_timing_summary groute
