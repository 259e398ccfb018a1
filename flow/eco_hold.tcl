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

# Clock edges through the clock gates
# OpenSTA passes no clock edge through a clock gate whose SE is held at 1, so
# the constant moves from the scan_en port to the shift mux selects of the
# roots, as in the tree stage's hold repair.
unset_case_analysis [get_ports scan_en]
set_case_analysis 1 [get_pins -of_objects [get_cells u_clk_group*.u_shift_mux.u_mux] -filter "lib_pin_name == A2"]
set_case_analysis 1 [get_pins -of_objects [get_cells u_clk_group*.u_shift_mux.u_select_inv] -filter "lib_pin_name == A"]

estimate_parasitics -placement
read_spef $build_dir/eco_trim.spef
report_worst_slack -min -digits 1

set tree_cells [clock_tree_cells $block]
foreach inst $tree_cells { $inst setDoNotTouch 1 }
set places_before [cell_places $block]

# Chain links and reset inputs on shared nets
# A hold delay at the driver of a net that also feeds functional logic costs
# func setup, which this session does not time. On the seventh attempt one
# such 110 ps cell took the W FIFO head clock-gate enables from +43.4 to
# -76.4 ps. The SI and asynchronous reset pins below the margin on such a net
# therefore get a buffer of their own first, so that the repair below can
# delay a net that feeds them alone.
set short_pins [dict create]
foreach pin [concat [get_pins -of_objects [all_registers] -filter "lib_pin_name == SI"] \
               [get_pins -of_objects [all_registers] -filter "lib_pin_name == RESETN"]] {
  if {[get_property $pin slack_min] < $shift_hold_margin} { dict lappend short_pins [get_full_name [get_nets -of_objects $pin]] $pin }
}
set isolated 0
dict for {name pins} $short_pins {
  set net [get_nets $name]
  if {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]] == [llength $pins]} { continue }
  incr isolated
  insert_buffer -buffer_cell [get_lib_cells BUFx2_ASAP7_75t_R] -net $net -load_pins $pins \
    -buffer_name hold_split_${corner}_$isolated -net_name hold_split_${corner}_${isolated}_net
}
puts "nets split for the hold repair: $isolated"

# Nets that func times are held, so the delay goes on nets that feed only
# SI pins or the reset synchronizers' asynchronous inputs.
set held_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} { continue }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ni {SI RESETN}} {
      $net setDoNotTouch 1
      lappend held_nets $net
      break
    }
  }
}
puts "nets held for func: [llength $held_nets]"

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
