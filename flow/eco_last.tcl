# Timing ECO, last hold misses on the rerouted database
# The reroute that ends the ECO moves hold slack by up to 17 ps, so a few
# endpoints can still miss after it (sixteenth attempt: one SRAM write-data
# pin at -2.1 ps at FF). This round repairs them on the rerouted database's
# own parasitics and routes only the nets it changes, around every wire in
# place, so the rest of the timing stays as extracted. With nothing under
# the margin it saves the database unchanged.
# It runs in five sessions, since one session times one mode:
#   tree, SS only: region nodes of the clock tree whose sinks reach past the
#     specification's insertion move towards the nodes they drive, and their
#     nets are routed and extracted at once, so that the sessions below time
#     the new arrivals (release 2.2: 355.3 ps at SS below one region node).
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
if {$mode ni {tree clock capture shift func}} { error "eco last: ECO_LAST_MODE is tree, clock, capture, shift or func, not $mode" }
if {$mode in {capture shift}} { set ::env(FLOW_CORNERS) FF }
if {$mode in {tree clock}} { set ::env(FLOW_CORNERS) SS }
source flow/setup.tcl
source flow/extract.tcl
source flow/eco_cells.tcl
read_stage [dict get {tree eco clock eco_last_tree capture eco_last_clock shift eco_last_capture func eco_last_shift} $mode]
set_flow_routing_layers
set_dont_use $dont_use_cells
set ::clock_tree_built 1
read_mode_sdc [expr {$mode in {tree clock} ? "func" : $mode}]
set_propagated_clock [all_clocks]
sta::set_recovery_removal_checks_enabled 1
if {$mode eq "shift"} { shift_through_clock_gates }
set block [ord::get_db_block]

# Parasitics from the reroute's own extraction, and after the tree session
# from that session's, which it makes once its database is saved.
# Extraction in a session before its save would order the wires and drop
# the router's patches: release 1.2's sign-off then found 19 M2 shapes of
# the database missing from the GDS, and a reroute around such wires ran
# to 4.3 million violations in its first pass. Nets that the capture session
# split keep their estimates.
estimate_parasitics -placement
set spef [expr {$mode eq "tree" ? "eco.spef" : "eco_last_tree.spef"}]
foreach corner $corners { read_spef -corner $corner $build_dir/$spef }
if {$mode eq "func"} { report_timing_summary eco_last_before }
report_worst_slack -min -digits 1

# Late region nodes
# The tree stage moves a region node 0.4 of the way from its quadrant node
# towards the centre of its leaves (flow/cts.tcl), which can leave it far
# from the cluster nodes it drives. In the release 2.2 build the latest
# sinks at SS after the ECO's reroute, 355.3 ps against the specification's
# 350 ps, were slice 0 skid FIFO entries below clkregion_135, 59 um east of
# its five cluster nodes' centre, where one cluster net took about 70 ps of
# its 91.9 ps stage; the FF port window's worst register, fill_data[101],
# hangs from the same node. A region node with a sink over the insertion
# target moves 0.7 of the way to the centre of the nodes it drives, and its
# input and output nets are drawn again. That move, tried on the finished
# database, gave a latest sink of 346.2 ps and 67.0 ps of skew at SS, and
# took fill_data[101] from 265.6 to 221.3 ps at FF (flow timing).
proc move_late_regions {clock corner target fraction} {
  set block [ord::get_db_block]
  set arrival [sink_arrivals $clock $corner]
  set nets [dict create]
  foreach node [$block getInsts] {
    if {![string match clkregion_* [$node getName]]} { continue }
    set latest ""
    foreach iterm [clock_sinks [output_net $node]] {
      set name [string map {\\ {}} [[$iterm getInst] getName]]
      if {[dict exists $arrival $name] && ($latest eq "" || [dict get $arrival $name] > $latest)} { set latest [dict get $arrival $name] }
    }
    if {$latest eq "" || $latest <= $target} { continue }
    set children [tree_children $node]
    set sum_x 0.0
    set sum_y 0.0
    foreach child $children {
      lassign [inst_center $child] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set centre_x [expr {$sum_x / [llength $children]}]
    set centre_y [expr {$sum_y / [llength $children]}]
    lassign [inst_center $node] x y
    move_inst $node [expr {$x + $fraction * ($centre_x - $x)}] [expr {$y + $fraction * ($centre_y - $y)}]
    puts [format "eco last tree: %s, latest sink %.1f ps, from %.1f %.1f towards its %d nodes' centre %.1f %.1f um" \
      [$node getName] $latest $x $y [llength $children] $centre_x $centre_y]
    foreach iterm [$node getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} { dict set nets [[$iterm getNet] getName] 1 }
    }
  }
  return [dict keys $nets]
}

proc report_latest_sinks {clock corner count} {
  set rows {}
  dict for {name time} [sink_arrivals $clock $corner] { lappend rows [list $time $name] }
  set rows [lsort -real -decreasing -index 0 $rows]
  foreach row [lrange $rows 0 [expr {$count - 1}]] { puts [format "latest sink: %.1f ps %s" {*}$row] }
  puts [format "earliest sink: %.1f ps %s" {*}[lindex $rows end]]
}

if {$mode eq "tree"} {
  source flow/cts_structure.tcl
  report_latest_sinks core_clk SS 5
  set places_before [cell_places $block]
  set nets [move_late_regions core_clk SS 350.0 0.7]
  puts "eco last tree: [llength $nets] clock nets to route"
  if {![llength $nets]} {
    file copy -force $build_dir/eco.spef $build_dir/eco_last_tree.spef
    close [open $build_dir/eco_last_tree.drc.rpt w]
    save_stage eco_last_tree
    exit
  }
  legalize_changed $block $places_before
  foreach name $nets { guide_over_pins [$block findNet $name] }
  route_detailed $build_dir/eco_last_tree.drc.rpt
  puts "eco last tree: [llength [violating_nets $build_dir/eco_last_tree.drc.rpt]] nets in violations, routed again by the func session"
  save_stage eco_last_tree
  read_extracted_parasitics eco_last_tree
  report_latest_sinks core_clk SS 5
  exit
}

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

# Slow loads, func only
# The ECO splits a net's slow loads with a buffer at their centre, which
# leaves the long wire in front of a lone far load. In the release 2.2 build
# _076850_/A read 325.8 ps of slew at SS after the reroute, over the kit's
# 320 ps limit: a 41 um net from slice 1's rd_data[120] flop, an SDFHx1.
# The driver of a signal net with a load within the guard of the limit gets
# the next drive strength of the same cell, flavour and pins, so the logic
# stays and only that cell and its nets change.
proc stronger_twin {master} {
  set pattern {^(.*x)([0-9]+)([a-z]*)(_ASAP7_75t_[A-Z]+)$}
  if {![regexp $pattern [$master getName] -> head drive tail flavour]} { return "" }
  set pins [lsort [lmap mterm [$master getMTerms] {$mterm getName}]]
  set best ""
  foreach lib [[ord::get_db] getLibs] {
    foreach candidate [$lib getMasters] {
      if {![regexp $pattern [$candidate getName] -> other_head other_drive other_tail other_flavour]} { continue }
      if {$other_head ne $head || $other_tail ne $tail || $other_flavour ne $flavour || $other_drive <= $drive} { continue }
      if {[lsort [lmap mterm [$candidate getMTerms] {$mterm getName}]] ne $pins} { continue }
      if {$best eq "" || $other_drive < $best_drive} {
        set best $candidate
        set best_drive $other_drive
      }
    }
  }
  return $best
}

proc size_slow_drivers {limit guard} {
  set block [ord::get_db_block]
  set drivers [dict create]
  foreach pin [get_pins -hierarchical -filter "direction == input"] {
    set slew [get_property $pin slew_max]
    if {$slew eq "" || $slew <= $limit - $guard} { continue }
    set net [[sta::sta_to_db_pin $pin] getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} { continue }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "OUTPUT"} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} {
      puts [format "eco last: %s at %.1f ps is driven by a port, left as it is" [get_full_name $pin] $slew]
      continue
    }
    dict lappend drivers [$driver getName] [format "%s %.1f ps" [get_full_name $pin] $slew]
  }
  set sized 0
  dict for {name loads} $drivers {
    set inst [$block findInst $name]
    set master [$inst getMaster]
    set twin [stronger_twin $master]
    if {$twin eq ""} {
      puts "eco last: no stronger twin of [$master getName] at $name, for [join $loads {, }]"
      continue
    }
    $inst swapMaster $twin
    incr sized
    puts "eco last: $name from [$master getName] to [$twin getName], for [join $loads {, }]"
  }
  puts "eco last: [dict size $drivers] drivers of loads over [expr {$limit - $guard}] ps, $sized sized"
}
if {$mode eq "func"} { size_slow_drivers 320.0 10.0 }
legalize_changed $block $places_before

# Nets to route
set changed [dict create]
dict for {name place} [cell_places $block] {
  if {[dict exists $places_before $name] && [dict get $places_before $name] eq $place} { continue }
  # A resized register's clock pin moves too.
  foreach iterm [[$block findInst $name] getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] in {SIGNAL CLOCK}} { dict set changed [[$iterm getNet] getName] 1 }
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
foreach name [violating_nets $build_dir/eco_last_tree.drc.rpt] { dict set changed $name 1 }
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
