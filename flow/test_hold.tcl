# Hold repair in the shift and capture modes, after the functional repair
set mode $::env(HOLD_MODE)
set stage_in [expr {$mode eq "shift" ? "cts" : "hold_shift"}]
set stage_out hold_$mode
if {[info exists ::env(HOLD_CORNER)]} {
  set ::env(FLOW_CORNERS) $::env(HOLD_CORNER)
  if {$::env(HOLD_CORNER) eq "FF"} {
    set stage_out hold_${mode}_ff
  } else {
    set stage_in hold_${mode}_ff
  }
}
source flow/setup.tcl
read_stage $stage_in
set_flow_routing_layers
set_dont_use $dont_use_cells
set ::clock_tree_built 1
read_mode_sdc $mode
set_propagated_clock [all_clocks]
# Sign-off times recovery and removal, which OpenSTA leaves out by default.
sta::set_recovery_removal_checks_enabled 1

# OpenSTA passes no clock edge through a clock gate whose SE is held at 1,
# which would leave most shift registers unclocked. In shift the constant
# therefore moves from the scan_en port to the shift mux selects of the
# roots, which is all the clock structure takes from it.
# The constraint check of the flow is not run in the test modes. In shift the
# SE pins then have no input delay, and in capture the static functional
# inputs are bounded by set_max_delay alone, which check_setup counts as
# unconstrained; sign-off judges both SDCs as written.
if {$mode eq "shift"} {
  unset_case_analysis [get_ports scan_en]
  set_case_analysis 1 [get_pins -of_objects [get_cells u_clk_group*.u_shift_mux.u_mux] -filter "lib_pin_name == A2"]
  set_case_analysis 1 [get_pins -of_objects [get_cells u_clk_group*.u_shift_mux.u_select_inv] -filter "lib_pin_name == A"]
}

# Hold repair
# In shift the chain paths Q to SI see the whole spread of a group's tree,
# and the functional repair never timed them because scan_en is held low
# there. Capture runs the functional paths from scan_clk, whose entry
# differs from core_clk's. The tree itself is kept as built, and the margin
# is the tree stage's 8 ps.
set tree_buffers {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  set net [expr {[$inst findITerm Y] eq "NULL" ? "NULL" : [[$inst findITerm Y] getNet]}]
  if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
    $inst setDoNotTouch 1
    lappend tree_buffers $inst
  }
}
puts "clock tree cells held: [llength $tree_buffers]"
estimate_parasitics -placement
report_worst_slack -min -digits 1
repair_hold -hold_margin 8 -allow_setup_violations
foreach inst $tree_buffers { $inst setDoNotTouch 0 }
detailed_placement
check_placement -verbose

save_stage $stage_out
estimate_parasitics -placement
report_worst_slack -min -digits 1
report_worst_slack -max -digits 1
