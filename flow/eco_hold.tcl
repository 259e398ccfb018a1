# Timing ECO, hold repair in shift on the routed database's parasitics
# One corner a session: with SS and FF loaded, the FF hold check took the
# capture clock's delay line at SS delays and read -672.5 ps where the FF
# session alone reads +227.3 ps.
set corner $::env(ECO_HOLD_CORNER)
set ::env(FLOW_CORNERS) $corner
set stage_in [expr {$corner eq "FF" ? "eco_func" : "eco_hold_ff"}]
set stage_out [expr {$corner eq "FF" ? "eco_hold_ff" : "eco_hold"}]
source flow/setup.tcl
source flow/eco_cells.tcl
read_stage $stage_in
set_flow_routing_layers
set_dont_use $dont_use_cells
set ::clock_tree_built 1
read_mode_sdc shift
set_propagated_clock [all_clocks]
# Sign-off times recovery and removal, which OpenSTA leaves out by default.
sta::set_recovery_removal_checks_enabled 1
set block [ord::get_db_block]
set shift_hold_margin 30

shift_through_clock_gates

estimate_parasitics -placement
read_spef $build_dir/eco_trim.spef
report_worst_slack -min -digits 1

set tree_cells [clock_tree_cells $block]
foreach inst $tree_cells { $inst setDoNotTouch 1 }
set places_before [cell_places $block]

split_short_scan_nets $shift_hold_margin hold_split_$corner
set held_nets [hold_func_nets $block]

# Hold repair
# Beyond func, shift times the chain links, the scan ports and the removal
# checks of the reset synchronizers, whose clocks arrive up to three group
# steps late. The tree stays as built. The margin is wider than the tree
# stage's 8 ps, since the reroute that follows moves hold slack: on the eighth
# attempt five chain links repaired to 8 ps here read -3.1 ps at FF after it.
# Since the ECO's clock trim, the reroute moves them further: with 15 ps here
# the thirteenth attempt read -13.0 ps at FF on 29 links. The margin only
# costs delay on nets that feed SI and reset pins alone.
repair_hold -hold_margin $shift_hold_margin
foreach net $held_nets { $net setDoNotTouch 0 }
foreach inst $tree_cells { $inst setDoNotTouch 0 }
legalize_changed $block $places_before
save_stage $stage_out

report_worst_slack -min -digits 1
report_worst_slack -max -digits 1
