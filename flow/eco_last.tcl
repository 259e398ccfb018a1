# Timing ECO, last hold misses on the rerouted database
# The reroute that ends the ECO moves hold slack by up to 17 ps, so a few
# endpoints can still miss after it (sixteenth attempt: one SRAM write-data
# pin at -2.1 ps at FF). This round repairs them on the rerouted database's
# own parasitics and routes only the nets it changes, around every wire in
# place, so the rest of the timing stays as extracted. With nothing under
# the margin it saves the database unchanged.
# It runs in four sessions, since one session times one mode:
#   clock, SS only: the reroute draws the clock nets again, so a branch can
#     come out earlier than the ECO timed it (release 2.1: slice 0 staging
#     registers at 259.2 ps, 44.9 ps under the ECO's figure, for a skew of
#     87.0 ps at SS). Early branches get delay cells at their input, and
#     the nets that change are listed for the func session.
#   capture, FF only: capture runs the functional paths from scan_clk, so
#     paths that func leaves to the crossing bounds get a hold check there
#     (release 1.2: one at -0.18 ps, cfg_snapshot[18] into the drain
#     monitor's timeout register). No routing; the nets it changes are
#     listed for the func session.
#   shift, FF only: chain links and reset inputs, as in the shift hold
#     repair before the reroute (release 2.1: 18 W FIFO and staging links
#     at -9.6 ps worst after the reroute, from +30 ps before it). No
#     routing; its nets are listed for the func session too.
#   func, both corners: repairs func, routes the nets every session changed,
#     and times func setup last, over the other sessions' cells too.
set mode $::env(ECO_LAST_MODE)
if {$mode ni {clock capture shift func}} { error "eco last: ECO_LAST_MODE is clock, capture, shift or func, not $mode" }
if {$mode in {capture shift}} { set ::env(FLOW_CORNERS) FF }
if {$mode eq "clock"} { set ::env(FLOW_CORNERS) SS }
source flow/setup.tcl
source flow/extract.tcl
source flow/eco_cells.tcl
read_stage [dict get {clock eco capture eco_last_clock shift eco_last_capture func eco_last_shift} $mode]
set_flow_routing_layers
set_dont_use $dont_use_cells
set ::clock_tree_built 1
read_mode_sdc [expr {$mode eq "clock" ? "func" : $mode}]
set_propagated_clock [all_clocks]
sta::set_recovery_removal_checks_enabled 1
if {$mode eq "shift"} { shift_through_clock_gates }
set block [ord::get_db_block]

# Parasitics from the reroute's own extraction
# Extraction in this session would order the wires and drop the router's
# patches before the save: release 1.2's sign-off then found 19 M2 shapes of
# the database missing from the GDS, and a reroute around such wires ran
# to 4.3 million violations in its first pass. Nets that the capture session
# split keep their estimates.
estimate_parasitics -placement
foreach corner $corners { read_spef -corner $corner $build_dir/eco.spef }
if {$mode eq "func"} { report_timing_summary eco_last_before }
report_worst_slack -min -digits 1

# Early clock branches
# The floor is the specification's skew less an 8 ps guard under the latest
# sink, and a raise keeps 20 ps of setup on the paths out of every sink it
# moves, as the launch advance does.
if {$mode eq "clock"} {
  source flow/cts_structure.tcl
  source flow/eco_clock.tcl
  set places_before [cell_places $block]
  set pins_before [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] in {SIGNAL CLOCK}} { dict set pins_before [$net getName] [net_pins $net] }
  }
  raise_early_clocks core_clk [group_clock_roots $block] SS 80.0 8.0 20.0 {{BUFx4f_ASAP7_75t_SL 20}}
  legalize_changed $block $places_before
  set channel [open $build_dir/eco_last_clock.nets w]
  set count 0
  foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK}} { continue }
    set name [$net getName]
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} {
      puts $channel $name
      incr count
    }
  }
  close $channel
  puts "eco last clock: $count nets changed"
  save_stage eco_last_clock
  exit
}

# Hold repair
# The margin only has to cover the small reroute below, which leaves every
# other wire as it is.
set tree_cells [clock_tree_cells $block]
foreach inst $tree_cells { $inst setDoNotTouch 1 }
set places_before [cell_places $block]
set pins_before [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL"} { dict set pins_before [$net getName] [net_pins $net] }
}

# Setup by sizing, func only
# The ECO's functional hold repair can leave a slow delay cell on a wide
# fanout of a port path. In the release 2.0 build an HB4xp67 on 10 loads of
# the AR address load enable took axi_arready into axi_arid[0] to -11.0 ps at
# SS after the reroute. Sizing mends such a path. Buffers are neither added
# nor removed, since the test modes' hold buffers look like slack here, and
# the hold repair below keeps 5 ps of setup.
if {$mode eq "func"} {
  repair_timing -setup -setup_margin 5 -skip_buffer_removal -skip_buffering -skip_gate_cloning -max_passes 10
}
set held_nets {}
if {$mode eq "shift"} {
  split_short_scan_nets 5 hold_split_last
  set held_nets [hold_func_nets $block]
}
repair_hold -hold_margin 5 -setup_margin 5
foreach net $held_nets { $net setDoNotTouch 0 }
foreach inst $tree_cells { $inst setDoNotTouch 0 }
legalize_changed $block $places_before

# Nets to route
set changed [dict create]
dict for {name place} [cell_places $block] {
  if {[dict exists $places_before $name] && [dict get $places_before $name] eq $place} { continue }
  foreach iterm [[$block findInst $name] getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} { dict set changed [[$iterm getNet] getName] 1 }
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} { continue }
  set name [$net getName]
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} { dict set changed $name 1 }
}
puts "eco last $mode: [dict size $changed] nets changed"
if {$mode ne "func"} {
  set channel [open $build_dir/eco_last_$mode.nets w]
  foreach name [dict keys $changed] { puts $channel $name }
  close $channel
  save_stage eco_last_$mode
  report_worst_slack -min -digits 1
  exit
}
foreach session {clock capture shift} {
  set channel [open $build_dir/eco_last_$session.nets]
  foreach name [split [string trim [read $channel]] "\n"] {
    if {$name eq ""} { continue }
    if {[$block findNet $name] eq "NULL"} { error "eco last: net $name of the $session session is gone" }
    dict set changed $name 1
  }
  close $channel
}
puts "eco last: [dict size $changed] nets to route"

# Detailed route of the changed nets
# Nets that the passes leave in a violation are routed again in sessions of
# their own (flow/eco_last_route.tcl).
if {[dict size $changed] > 0} {
  foreach name [dict keys $changed] { guide_over_pins [$block findNet $name] }
  route_detailed $build_dir/eco_last.drc.rpt
  check_antennas -report_file $build_dir/eco_last.antenna.rpt
} else {
  close [open $build_dir/eco_last.drc.rpt w]
}
save_stage eco_last

read_extracted_parasitics eco_last
report_timing_summary eco_last
