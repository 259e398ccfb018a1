# Placement: global (PLACE_STEP=global) or repair and detailed (PLACE_STEP=detail)
source flow/setup.tcl
set step [expr {[info exists ::env(PLACE_STEP)] ? $::env(PLACE_STEP) : "global"}]
set block_name [expr {$step eq "global" ? "pdn" : "place_global"}]
read_stage $block_name
set block [ord::get_db_block]
set_flow_routing_layers
set_dont_use $dont_use_cells

# Shift delay line
# The shift line's cells look like spare buffers to the timing-driven placer,
# which removes them, so they are held before any repair.
set delay_cells 0
foreach inst [$block getInsts] {
  if {[string match "u_shift_line.delay_line*" [$inst getName]]} {
    $inst setDoNotTouch 1
    incr delay_cells
  }
}
if {$delay_cells == 0} { error "no shift delay cell found under u_shift_line" }
puts "shift delay cells held: $delay_cells"

if {$step eq "global"} {
  # Port buffers
  # Every switching port gets its own buffer, placed before the constraints are
  # read so that ports under case analysis get one as well.
  buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_R
  read_mode_sdc func
  check_constraints

  # Global placement
  # The target density follows the free area that the macros leave, plus room
  # for repair. Routability mode spreads cells where routing demand is high,
  # as around the binning macros' pins.
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set free_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
  set cell_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
      set free_area [expr {$free_area - $area}]
    } else {
      set cell_area [expr {$cell_area + $area}]
    }
  }
  set density [format %.2f [expr {min(0.75, $cell_area / $free_area + 0.15)}]]
  puts "placement density $density"
  global_placement -timing_driven -routability_driven -density $density -pad_left 1 -pad_right 1
  source flow/stitch.tcl
  save_stage place_global
} else {
  read_mode_sdc func
  estimate_parasitics -placement

  # Test signal trees
  # Every mode holds test_mode and scan_en constant, and repair passes over a
  # constant net, so both are buffered with their case analysis lifted.
  unset_case_analysis [get_ports {test_mode scan_en}]
  repair_design
  set_case_analysis 0 [get_ports {test_mode scan_en}]
  foreach port {test_mode scan_en} {
    foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
      set first_net [[[$iterm getInst] findITerm Y] getNet]
      puts "$port: [[$iterm getInst] getName] drives [llength [$first_net getITerms]] pins after repair"
    }
  }

  # Electrical repair, then legal rows
  repair_design
  detailed_placement

  # Setup repair at placement parasitics
  # Most misses here share a few weak drivers (an SDFHx1 driving 14 fF, say), so
  # sizing and threshold swaps close them; the clock tree stage repairs again.
  estimate_parasitics -placement
  repair_timing -setup -setup_margin 10 -repair_tns 100 -max_utilization 70
  detailed_placement
  check_placement -verbose
  save_stage place
  write_def $build_dir/place.def
}

# Timing at the slow corner
estimate_parasitics -placement
report_timing_summary $step
