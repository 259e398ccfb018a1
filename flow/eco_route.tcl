# Timing ECO, every net routed again along its guides
source flow/setup.tcl
source flow/extract.tcl
source flow/eco_cells.tcl

# Connectivity of the routed database
set routed [odb::dbDatabase_create]
odb::read_db $routed [stage_db route]
set routed_block [[$routed getChip] getBlock]
set pins_before [dict create]
foreach net [$routed_block getNets] {
  if {[$net getSigType] in {SIGNAL CLOCK}} { dict set pins_before [$net getName] [net_pins $net] }
}
set places_before [cell_places $routed_block]
odb::dbDatabase_destroy $routed

read_stage eco_hold
set_flow_routing_layers
set ::clock_tree_built 1
read_mode_sdc func
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# Wires of every net whose pins changed, moved or changed cell are redrawn.
set changed [dict create]
dict for {name place} [cell_places $block] {
  if {[dict exists $places_before $name] && [dict get $places_before $name] eq $place} { continue }
  foreach iterm [[$block findInst $name] getITerms] {
    if {[$iterm getNet] ne "NULL"} { dict set changed [[$iterm getNet] getName] 1 }
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK}} { continue }
  set name [$net getName]
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} { dict set changed $name 1 }
}
# Guides of the changed nets
# Every other net keeps its global-route guides.
set guided 0
foreach name [dict keys $changed] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} { incr guided [guide_over_pins $net] }
}
puts "eco: [dict size $changed] nets changed, $guided rerouted"
save_stage eco_guides

# Every wire is redrawn
# Routing only the changed nets around the wires in place ran clean through a
# fifth of the first pass on release 1.0 and then jumped to 2.58 million
# violations, as the third attempt's incremental trial had. Keeping only the
# unchanged clock nets' wires, without guides, read 119,340 violations at 30%
# of the first pass on the seventh attempt, against 10,955 with every wire
# removed. Every net is therefore routed again along its guides, which takes
# as long as the first detailed route.
set destroyed 0
foreach net [$block getNets] {
  if {[$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
}
puts "eco: $destroyed wires removed"

# Detailed route
# A violation that the passes leave is routed again with the nets in it drawn
# afresh on guides over their pins and every other wire in place. On the
# seventh attempt one M2 spacing at the state SRAM's corner stayed through 56
# passes on its net's global-route guide.
route_detailed $build_dir/eco.drc.rpt
for {set round 1} {$round <= 3} {incr round} {
  set nets [violating_nets $build_dir/eco.drc.rpt]
  if {[llength $nets] == 0} { break }
  # Many nets at once would be the kept-wire routing that diverged above.
  if {[llength $nets] > 50} { puts "eco: violations left on [llength $nets] nets, more than 50, not rerouted"; break }
  puts "eco: violations left on [llength $nets] nets, round $round: [lrange $nets 0 9]"
  foreach name $nets { guide_over_pins [$block findNet $name] }
  route_detailed $build_dir/eco.drc.rpt
}
check_antennas -report_file $build_dir/eco.antenna.rpt
save_stage eco

read_extracted_parasitics eco
report_timing_summary eco
