# Timing ECO on the routed database: repair on extracted parasitics, then incremental routing
source flow/setup.tcl
source flow/extract.tcl
read_stage route
set_flow_routing_layers
set_dont_use $dont_use_cells
set ::clock_tree_built 1
read_mode_sdc func
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

read_extracted_parasitics eco_start
report_timing_summary eco_before

# Cells kept as they are
# The tree is balanced by hand, and the hold buffers of the test modes are
# sized for shift and capture, which this session does not time. The hold
# buffers are released again for the hold repair, which stops (RSZ-3009)
# where every load of a driver is held.
set tree_cells {}
set hold_cells {}
foreach inst [$block getInsts] {
  set output [$inst findITerm Y]
  if {$output ne "NULL" && [$output getNet] ne "NULL" && [[$output getNet] getSigType] eq "CLOCK"} {
    lappend tree_cells $inst
  } elseif {[string match hold* [$inst getName]]} {
    lappend hold_cells $inst
  }
}
foreach inst [concat $tree_cells $hold_cells] { $inst setDoNotTouch 1 }
puts "cells held: [llength $tree_cells] in the tree, [llength $hold_cells] hold buffers"

# Connectivity before the repair
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return [lsort $pins]
}
# A threshold swap keeps the cell's layout and pins, so it counts as unchanged
# and its wires stay.
proc cell_places {block} {
  set places [dict create]
  foreach inst [$block getInsts] {
    regsub {_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] {} footprint
    dict set places [$inst getName] [list $footprint {*}[$inst getLocation] [$inst getOrient]]
  }
  return $places
}
set pins_before [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] in {SIGNAL CLOCK}} { dict set pins_before [$net getName] [net_pins $net] }
}
set places_before [cell_places $block]

# Repair
# After global_route -start_incremental the resizer builds new buffer trees
# along the global routes, which a routed database read from disk lacks
# (RSZ-0074). Placement estimates give it Steiner trees instead, and the
# extracted parasitics are read again on top of them for every net that the
# repair leaves alone.
global_route -start_incremental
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

# Legal rows for new and resized cells only
# Every cell that kept its master and place is locked around the legalizer,
# so its wires stay. Without that the first trial's legalizer moved enough
# neighbours to leave 9,808 nets for incremental routing.
set locked {}
dict for {name place} [cell_places $block] {
  if {![dict exists $places_before $name] || [dict get $places_before $name] ne $place} { continue }
  set inst [$block findInst $name]
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement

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
set redrawn 0
foreach name [dict keys $changed] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr redrawn
  }
}
puts "eco: [dict size $changed] nets changed, $redrawn wires removed"
foreach inst $tree_cells { $inst setDoNotTouch 0 }

global_route -end_incremental
detailed_route -output_drc $build_dir/eco.drc.rpt -droute_end_iter 64 -verbose 1
save_stage eco

read_extracted_parasitics eco
report_timing_summary eco
