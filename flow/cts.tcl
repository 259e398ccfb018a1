# Clock tree, port budgets on the built tree, and timing repair
source flow/setup.tcl
read_stage place
set block [ord::get_db_block]
set_flow_routing_layers
set_dont_use $dont_use_cells
read_mode_sdc func
source flow/cts_structure.tcl

# Roots and clock gates
set roots {}
foreach inst [$block getInsts] {
  if {[regexp {^u_clk_group\d+\.u_mode_mux\.u_mux$} [$inst getName]]} { lappend roots $inst }
}
if {[llength $roots] != 4} { error "found [llength $roots] group roots, expected 4" }
set drivers [place_clock_roots $roots]
lappend drivers [add_clock_driver [$block findInst u_apb_clock_mux.u_mux] apb_clock_driver]
place_clock_gates

# Trees
# Leaf buffers take up to 32 sinks within 30 um of half perimeter, every
# other level up to 8 loads within 100 um. The APB tree is built the same way
# and is not balanced against the core groups.
foreach driver $drivers { build_group_tree $driver 32 30 8 100 }
detailed_placement
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_clock_nets

# Latency balance
# Each round measures at SS and inserts chains of BUFx2. At SS the first
# cell of a chain takes about 50 ps, since it sees the slew of a tree wire,
# and each further cell about 25 ps. A round that raises the latest sink
# means the chains are off, and the loop stops.
set latest_before 1e9
for {set round 0} {$round < 4} {incr round} {
  estimate_parasitics -placement
  lassign [balance_clock_latency core_clk $roots SS 25 50 BUFx2_ASAP7_75t_R] latest inserted
  if {$inserted == 0 || $latest > $latest_before + 10} { break }
  set latest_before $latest
}
detailed_placement

# Port budgets move to the mean arrival of the built tree.
set ::clock_tree_built 1
read_mode_sdc func
check_constraints
estimate_parasitics -placement
report_clock_latency > $build_dir/cts.latency.rpt

# Repair
# Setup repair goes after the worst paths and a fifth of the total negative
# slack, to bound the run time. Hold is repaired at both corners with a few
# picoseconds beyond the SDC's 8 ps, since flat timing of the routed block
# reads a little worse.
# Tree buffers are kept as built, since setup repair otherwise swaps some of
# them to a faster threshold flavour and skews whole groups.
set tree_buffers [clock_tree_buffers [concat $roots [$block findInst u_apb_clock_mux.u_mux]]]
foreach inst $tree_buffers { $inst setDoNotTouch 1 }
repair_design
repair_timing -setup -setup_margin 0 -repair_tns 20 -max_passes 100
repair_timing -hold -hold_margin 5 -allow_setup_violations
foreach inst $tree_buffers { $inst setDoNotTouch 0 }
detailed_placement
check_placement -verbose

report_clock_skew > $build_dir/cts.skew.rpt
save_stage cts
estimate_parasitics -placement
report_timing_summary cts
