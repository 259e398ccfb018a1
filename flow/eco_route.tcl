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
# Incremental global routing from a database read from disk rerouted every
# net or none. So each changed net gets one guide a layer over its pins' box,
# widened by two gcells, and every other net keeps its global-route guides.
set tech [ord::get_db_tech]
set guide_layers {}
foreach name {M1 M2 M3 M4 M5 M6 M7} { lappend guide_layers [$tech findLayer $name] }
set guide_margin [expr {round(2 * 15 * 0.036 * [$block getDbUnitsPerMicron])}]
proc guide_over_pins {net} {
  global block guide_layers guide_margin
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  $net clearGuides
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} { return 0 }
  set die [$block getDieArea]
  set box [$net getTermBBox]
  set rect [odb::Rect]
  $rect init [expr {max([$box xMin] - $guide_margin, [$die xMin])}] [expr {max([$box yMin] - $guide_margin, [$die yMin])}] \
    [expr {min([$box xMax] + $guide_margin, [$die xMax])}] [expr {min([$box yMax] + $guide_margin, [$die yMax])}]
  foreach layer $guide_layers above [concat [lrange $guide_layers 1 end] [lindex $guide_layers end]] {
    set guide [odb::dbGuide_create $net $layer $above $rect 0]
    if {[$layer getName] eq "M1"} { $guide setIsConnectedToTerm 1 }
  }
  return 1
}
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
# violations, as the third attempt's incremental trial had. Every net is
# therefore routed again along its guides, which takes as long as the first
# detailed route.
set destroyed 0
foreach net [$block getNets] {
  if {[$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
}
puts "eco: $destroyed wires removed"

# Detailed route
# Where the router finds no access point for a pin (DRT-1231, met when the
# old wires were kept), that net gets a guide over its pins like the changed
# ones, and routing starts again.
# The router's command is built as a list, because tee takes it unsubstituted.
set route_command [list detailed_route -output_drc $build_dir/eco.drc.rpt -droute_end_iter 64 -verbose 1]
set retries 0
while {[catch {tee -variable route_log $route_command} message]} {
  if {![regexp {DRT-1231\] Pin (\S+) does not have access point} $route_log -> pin] || [incr retries] > 20} { error $message }
  set pin [string map {\\ {}} $pin]
  set slash [string last / $pin]
  set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
  if {$inst eq "NULL"} { error "eco: no instance for $pin" }
  set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { error "eco: no net at $pin" }
  puts "eco: no access point at $pin, rerouting [[$iterm getNet] getName]"
  guide_over_pins [$iterm getNet]
}
check_antennas -report_file $build_dir/eco.antenna.rpt
save_stage eco

read_extracted_parasitics eco
report_timing_summary eco
