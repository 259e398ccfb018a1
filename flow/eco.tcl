# Timing ECO on the routed database, functional repair on extracted parasitics
source flow/setup.tcl
source flow/extract.tcl
source flow/eco_cells.tcl
read_stage route
set_flow_routing_layers
set_dont_use $dont_use_cells
set ::clock_tree_built 1
read_mode_sdc func
set_propagated_clock [all_clocks]
# Sign-off times recovery and removal, which OpenSTA leaves out by default.
sta::set_recovery_removal_checks_enabled 1
set block [ord::get_db_block]

read_extracted_parasitics eco_start
report_timing_summary eco_before

# Cells kept as they are
# The tree is balanced by hand, and the hold buffers of the test modes are
# sized for shift and capture, which this session does not time. The hold
# buffers are released again for the hold repair, which stops (RSZ-3009)
# where every load of a driver is held.
set tree_cells [clock_tree_cells $block]
set hold_cells {}
foreach inst [$block getInsts] {
  if {[string match hold* [$inst getName]]} { lappend hold_cells $inst }
}
foreach inst [concat $tree_cells $hold_cells] { $inst setDoNotTouch 1 }
puts "cells held: [llength $tree_cells] in the tree, [llength $hold_cells] hold buffers"
set places_before [cell_places $block]

# Repair
# Placement estimates give new nets Steiner trees, and the extracted
# parasitics are read again on top of them for every net that the repair
# leaves alone.
estimate_parasitics -placement
foreach corner $corners { read_spef -corner $corner $build_dir/eco_start.spef }

# Slew and capacitance
# The test inputs are repaired with their case analysis lifted, as at
# placement and at the tree, since repair passes over a constant net.
unset_case_analysis [get_ports {test_mode scan_en}]
repair_design
set_case_analysis 0 [get_ports {test_mode scan_en}]

# Setup by sizing and threshold swaps. Buffers are not removed, since the
# hold buffers of the test modes look like slack to the functional repair.
repair_timing -setup -setup_margin 5 -skip_buffering -skip_buffer_removal -max_passes 20
foreach inst $hold_cells { $inst setDoNotTouch 0 }
repair_hold -hold_margin 5

foreach inst $tree_cells { $inst setDoNotTouch 0 }
legalize_changed $block $places_before
save_stage eco_func
