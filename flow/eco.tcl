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

# Clock latency trim, ahead of the repairs, which then time the new clock
# arrivals. The cap leaves 10 ps of the specification's 350 ps for the
# reroute below, which draws the clock nets again.
source flow/cts_structure.tcl
source flow/eco_clock.tcl
set clock_roots [group_clock_roots $block]
# A removal puts the next cell's larger input on the net above in place of
# the delay cell's, and passes that net's slew on unbuffered, so a pass
# lowers less than the delays it takes out: on the tenth attempt's routed
# database the first pass took the latest sink from 372.1 to 366.9 ps where
# its bookkeeping foresaw 353.2 ps. The trim therefore works in rounds, timed
# again on the edited SPEF after each, with the first round's earliest sink
# as the floor throughout. On that database three rounds took out 164 delay
# cells and left the sinks at 304.2 to 366.9 ps; the latest ones sit below
# one region node of the west edge whose path holds no delay cell.
file copy -force $build_dir/eco_start.spef $build_dir/eco_trim.spef
set floor ""
for {set round 1} {$round <= 3} {incr round} {
  lassign [trim_clock_delays core_clk $clock_roots SS 340.0 $floor] nets dropped renames floor
  if {![llength $dropped]} { break }
  spef_trimmed $build_dir/eco_trim.spef $build_dir/eco_trim.next $nets $dropped $renames
  file rename -force $build_dir/eco_trim.next $build_dir/eco_trim.spef
  estimate_parasitics -placement
  foreach corner $corners { read_spef -corner $corner $build_dir/eco_trim.spef }
}
report_timing_summary eco_trim

# Launch clock advance (useful skew)
# After the trim and the repairs the fourteenth attempt missed setup at SS
# by up to 17.3 ps on six paths, all from the core reset synchronizer's last
# flop (u_core_reset_sync.reset_sync_q) through the write datapath's zero
# select into axi_wdata and beat_q; their routed fanout wires take 50 to
# 82 ps that sizing cannot shorten. That flop launched at 328.9 ps at SS
# behind four delay cells that the balance had put on its path, while the
# paths into it keep over 700 ps of slack. Delay cells come out ahead of the
# registers that start paths under the repair's 20 ps margin. The floor is
# the specification's insertion cap less its skew, 350 - 80 ps, plus 10 ps
# for the reroute: with every sink at or under the cap, skew then stays
# within 80 ps. Registers on port paths stay within sign-off's port window,
# 5% of the period, less 5 ps, at SS and at FF.
lassign [advance_launch_clocks core_clk $clock_roots 20.0 280.0 [expr {0.05 * [get_property [get_clocks core_clk] period]}] 5.0] nets dropped renames
spef_trimmed $build_dir/eco_trim.spef $build_dir/eco_trim.next $nets $dropped $renames
file rename -force $build_dir/eco_trim.next $build_dir/eco_trim.spef
estimate_parasitics -placement
foreach corner $corners { read_spef -corner $corner $build_dir/eco_trim.spef }
report_timing_summary eco_advance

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

# Loads within a fraction of their slew limit on the parasitics in hand
# The report lists the worst pins whether they meet their limit or not. Every
# line is parsed, and the list must reach a pin under the fraction, so that no
# pin over it is cut off. Clock nets are left to the tree.
proc slow_loads {fraction} {
  # The report's time grows much faster than its length, so it is asked for
  # 5,000 pins and then twice as many until it reaches below the fraction.
  set count 5000
  while 1 {
    tee -quiet -variable text "report_check_types -max_slew -max_count $count"
    set tail [lindex [regexp -all -inline {[^\n]*\((?:VIOLATED|MET)\)} $text] end]
    if {![regexp {\s([0-9.]+)\s+([0-9.]+)\s+-?[0-9.]+ \(} $tail -> limit slew] || \
        $slew < $fraction * $limit || $count > 640000} { break }
    set count [expr {2 * $count}]
  }
  set loads [dict create]
  set parsed 0
  set last 1.0
  foreach line [split $text "\n"] {
    if {[regexp {^\s*$|^max slew$|^Pin\s+Limit\s+Slew\s+Slack$|^-+$} $line]} { continue }
    if {![regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-?[0-9.]+) \((VIOLATED|MET)\)$} $line -> name limit slew]} {
      error "eco: slew report line not parsed: $line"
    }
    incr parsed
    set last [expr {$slew / $limit}]
    if {$last < $fraction} { break }
    set pin [get_pins $name]
    if {[get_property $pin direction] ne "input"} { continue }
    set net [[sta::sta_to_db_pin $pin] getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} { continue }
    dict lappend loads [$net getName] $pin
  }
  if {$parsed == 0 || $last >= $fraction} { error "eco: slew report ends at $parsed pins, [expr {100 * $last}]% of the limit" }
  return $loads
}

# Load pins in boxes of at most span um, halved along the longer side.
proc load_boxes {pins span} {
  set xs {}; set ys {}
  foreach pin $pins {
    set iterm [sta::sta_to_db_pin $pin]
    lassign [$iterm getAvgXY] ok x y
    lappend xs $x; lappend ys $y
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set w [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) / double($dbu)}]
  set h [expr {([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
  if {[llength $pins] < 2 || ($w <= $span && $h <= $span)} {
    set cx [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs]) / $dbu}]
    set cy [expr {[tcl::mathop::+ {*}$ys] / double([llength $ys]) / $dbu}]
    return [list [list $cx $cy $pins]]
  }
  set keys [expr {$w >= $h ? $xs : $ys}]
  set order [lsort -real -indices $keys]
  set half [expr {[llength $order] / 2}]
  set low {}; set high {}
  foreach i [lrange $order 0 [expr {$half - 1}]] { lappend low [lindex $pins $i] }
  foreach i [lrange $order $half end] { lappend high [lindex $pins $i] }
  return [concat [load_boxes $low $span] [load_boxes $high $span]]
}

proc split_slow_loads {fraction span} {
  set loads [slow_loads $fraction]
  set added 0
  dict for {name pins} $loads {
    foreach box [load_boxes $pins $span] {
      lassign $box x y box_pins
      incr added
      set buffer [insert_buffer -buffer_cell [lindex [get_lib_cells BUFx4f_ASAP7_75t_R] 0] -net [get_nets $name] \
        -load_pins $box_pins -location [list $x $y] -buffer_name eco_slew_$added -net_name eco_slew_${added}_net]
      if {$added == 1} { puts "eco: first slew buffer [get_full_name $buffer] at [[sta::sta_to_db_inst $buffer] getLocation] for $x $y um" }
    }
  }
  puts "eco: [dict size $loads] nets with loads over [expr {100 * $fraction}]% of their limit, $added buffers at their loads"
  set left [dict size [slow_loads 1.0]]
  puts "eco: nets with loads over their limit after the split: $left"
}

# Long wires on paths near the margin
# Repair sizes and buffers on the Steiner estimate of a net, and passes over
# routed wires that extract far slower. On the eleventh attempt's database
# after the repair, a session of the slow corner alone found 33 endpoints
# within 20 ps of missing (worst -6.6 ps, axi_wdata[89]), and the slowest
# wire on each of their paths took 50 to 82 ps: high-fanout nets of the
# write datapath and the bin_in_valid input. On axi_wdata[89]'s path a
# BUFx10's routed wire took 81.5 ps to its far load and delivered 245 ps of
# slew there. On each such path the loads of the slowest wire's net within
# span um of its far load get a buffer of their own, halfway between the
# driver and them, which halves the wire in front of them. On that database
# this took the worst slack from -6.6 to +20.5 ps at the estimate of the new
# nets; a buffer at the far loads instead read -28.4 ps, since the long wire
# stays in front of it. Repair then sizes the new buffers.
proc pin_xy {pin} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  if {[string first / [get_full_name $pin]] < 0} {
    set box [[[ord::get_db_block] findBTerm [get_full_name $pin]] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
  }
  lassign [[sta::sta_to_db_pin $pin] getAvgXY] ok x y
  return [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

proc split_slow_wires {margin limit span} {
  set far_pins [dict create]
  set paths [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 -slack_max $margin]
  foreach path $paths {
    set worst 0.0
    set far ""
    set previous ""
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      set arrival [get_property $point arrival]
      if {$previous ne "" && [get_property $pin direction] eq "input" && $arrival - $previous > $worst} {
        set worst [expr {$arrival - $previous}]
        set far $pin
      }
      set previous $arrival
    }
    if {$worst < $limit} { continue }
    set net [get_nets -of_objects $far]
    if {[[sta::sta_to_db_net $net] getSigType] ne "SIGNAL"} { continue }
    dict set far_pins [get_full_name $net] [get_full_name $far] 1
  }
  set added 0
  dict for {name fars} $far_pins {
    set net [get_nets $name]
    set xs {}
    set ys {}
    foreach far [dict keys $fars] {
      lassign [pin_xy [get_pins $far]] x y
      lappend xs $x
      lappend ys $y
    }
    set fx [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set fy [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    set near {}
    set sx 0.0
    set sy 0.0
    foreach load [get_pins -of_objects $net -filter "direction == input"] {
      lassign [pin_xy $load] x y
      if {abs($x - $fx) + abs($y - $fy) <= $span || [dict exists $fars [get_full_name $load]]} {
        lappend near $load
        set sx [expr {$sx + $x}]
        set sy [expr {$sy + $y}]
      }
    }
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {$driver eq ""} { set driver [get_ports -quiet -of_objects $net] }
    if {![llength $near] || [llength $driver] != 1} { error "eco: slow wire on $name: [llength $near] loads near its far load, [llength $driver] drivers" }
    lassign [pin_xy $driver] dx dy
    set cx [expr {($sx / [llength $near] + $dx) / 2.0}]
    set cy [expr {($sy / [llength $near] + $dy) / 2.0}]
    incr added
    # Held cells (the test modes' hold buffers) are released for the change
    # only, as a held cell's pins can't move.
    set held {}
    foreach pin [concat $near $driver] {
      if {[string first / [get_full_name $pin]] < 0} { continue }
      set inst [[sta::sta_to_db_pin $pin] getInst]
      if {[$inst isDoNotTouch]} {
        $inst setDoNotTouch 0
        lappend held $inst
      }
    }
    insert_buffer -buffer_cell [lindex [get_lib_cells BUFx6f_ASAP7_75t_L] 0] -net $net -load_pins $near \
      -location [list $cx $cy] -buffer_name eco_wire_$added -net_name eco_wire_${added}_net
    foreach inst $held { $inst setDoNotTouch 1 }
  }
  puts "eco: [llength $paths] endpoints within $margin ps of missing, $added slow wires over $limit ps split"
}

# Repair
# Placement estimates give new nets Steiner trees, and the extracted
# parasitics are read again on top of them for every net that the trim and
# the repair leave alone.
estimate_parasitics -placement
foreach corner $corners { read_spef -corner $corner $build_dir/eco_trim.spef }

# Slew and capacitance
# The test inputs are repaired with their case analysis lifted, as at
# placement and at the tree, since repair passes over a constant net.
# The repair sizes each net on its Steiner estimate, so it passes over loads
# whose slew comes from the routed wire: on the seventh attempt eight loads of
# net24008 (44 fF over a 37 x 37 um box, 7 kOhm of wire) read 0.49 ns at SS
# before and 0.50 ns after the repair. Those loads get a buffer of their own
# at their centre below. The reroute moves slews by a few percent (76 of the
# 89 loads over the limit after the seventh attempt's ECO were within 10 ps of
# it), so both repairs aim 10% under the library's 320 ps.
unset_case_analysis [get_ports {test_mode scan_en}]
repair_design -slew_margin 10 -cap_margin 10
split_slow_loads 0.9 40
set_case_analysis 0 [get_ports {test_mode scan_en}]
split_slow_wires 20 30 20

# Setup by sizing, threshold swaps and buffering. Buffers are not removed,
# since the hold buffers of the test modes look like slack to the
# functional repair. Sizing alone could not mend the tenth attempt's worst
# path: write_beat_q[0] fans out through a BUFx10 on 53 loads, and 170.6 ps
# pass from its output to that of the next level's BUFx5 (28 fF), most of
# it wire. The path read +5.6 ps on the routed database, and after the
# reroute -9.4 ps with a 5 ps margin and -2.8 ps with a 20 ps margin. The
# reroute below draws every wire again and moves slack by up to 15 ps, so
# the margin stays at 20 ps.
repair_timing -setup -setup_margin 20 -skip_buffer_removal -max_passes 20
foreach inst $hold_cells { $inst setDoNotTouch 0 }
# The reroute moves hold slack by several ps: one state SRAM write-data pin
# repaired with a 5 ps margin read -0.5 ps at FF on the eighth attempt, and
# on the tenth a binning SRAM address pin repaired with 10 ps read -1.4 ps
# (11.4 ps lower). On the sixteenth attempt a tile-stager SRAM write-data
# pin repaired to 15.0 ps read -2.1 ps after the reroute, which now keeps
# the changed clock nets on the clock layers and so drew both of its clock
# paths faster, the launch by 6.1 ps. Hold repair keeps 10 ps of setup
# slack for the same move.
repair_hold -hold_margin 25 -setup_margin 10

foreach inst $tree_cells { $inst setDoNotTouch 0 }
legalize_changed $block $places_before
save_stage eco_func
