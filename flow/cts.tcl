# Clock tree, port budgets on the built tree, and timing repair
source flow/setup.tcl
read_stage place
set block [ord::get_db_block]
set_flow_routing_layers
set_dont_use $dont_use_cells
read_mode_sdc func

# Tree
# One tree hangs from each group root and from the APB clock mux. BUFx12 on the
# trunk and upper-metal wire estimates keep the insertion under the 350 ps cap.
set_wire_rc -clock -layer M5
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_R \
  -buf_list {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R} \
  -sink_clustering_enable -balance_levels -repair_clock_nets
set_propagated_clock [all_clocks]
detailed_placement

# Port budgets move to the mean arrival of the built tree.
set ::clock_tree_built 1
read_mode_sdc func
check_constraints
estimate_parasitics -placement

# Repair
# Setup repair goes after the worst paths and a fifth of the total negative
# slack, to bound the run time while the RTL still misses by hundreds of ps.
# Hold is repaired at both corners with a few picoseconds beyond the SDC's
# 8 ps, since flat timing of the routed block reads a little worse.
repair_design
repair_timing -setup -setup_margin 0 -repair_tns 20 -max_passes 100
repair_timing -hold -hold_margin 5 -allow_setup_violations
detailed_placement
check_placement -verbose

report_clock_skew > $build_dir/cts.skew.rpt
report_clock_latency > $build_dir/cts.latency.rpt
save_stage cts
estimate_parasitics -placement
report_timing_summary cts
