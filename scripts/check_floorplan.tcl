# Floorplan and scan targets on the built databases, one PASS or FAIL line each
#
# FLOORPLAN_DB (default build/floorplan.odb) gives the starting utilization,
# PLACED_DB (default build/place_global.odb) everything else.
set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build"}]
set floorplan_db [expr {[info exists ::env(FLOORPLAN_DB)] ? $::env(FLOORPLAN_DB) : "$build_dir/floorplan.odb"}]
set placed_db [expr {[info exists ::env(PLACED_DB)] ? $::env(PLACED_DB) : "$build_dir/place_global.odb"}]
set failures 0
proc item {name ok detail} {
  global failures
  puts [format "%-4s %-28s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
  if {!$ok} { incr failures }
}
proc um {value} { global dbu; return [expr {$value / double($dbu)}] }

# Starting utilization
# Cells and macros of the scan netlist over the core. The outline snaps to
# 0.432 um in width and 2.16 um in height, which moves the figure by up to
# 0.7 points at this size.
set floorplan [odb::dbDatabase_create]
odb::read_db $floorplan $floorplan_db
set block [[$floorplan getChip] getBlock]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^TAPCELL} [$master getName]]} { continue }
  set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set utilization [expr {100.0 * $area / ([um [$core dx]] * [um [$core dy]])}]
item utilization [expr {abs($utilization - 54.0) <= 0.7}] [format "%.2f%% (target 54 +- 0.7%%)" $utilization]
odb::dbDatabase_destroy $floorplan

read_db $placed_db
set block [ord::get_db_block]
set core [$block getCoreArea]
set die [$block getDieArea]

# Aspect ratio
# Snapping moves the ratio by less than 0.015.
set aspect [expr {double([$core dx]) / [$core dy]}]
item aspect [expr {abs($aspect - 1.4) <= 0.015}] [format "%.3f (target 1.4 wider east to west)" $aspect]

# Macros by master
proc macros_of {master} {
  global block
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master} { lappend found $inst }
  }
  return $found
}
set staging [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} [macros_of fakeram_256x128]]
set north [concat [macros_of fakeram7_64x256] [macros_of fakeram7_128x64]]
set macros [concat $staging $north]
item macro_count [expr {[llength $staging] == 8 && [llength $north] == 3}] "[llength $staging] staging, [llength $north] north"

# Orientation
set bad {}
foreach inst $macros {
  if {[$inst getOrient] ni {R0 MY MX R180}} { lappend bad "[$inst getName]:[$inst getOrient]" }
}
item macro_orientation [expr {[llength $bad] == 0}] [expr {[llength $bad] ? $bad : "R0, MY, MX or R180"}]

# Staging row
# Flush with the south edge, starting near x = 15 um, pins of each pair facing
# a channel of at least 15 um, pairs abutting back to back.
set bad {}
foreach inst $staging {
  if {[[$inst getBBox] yMin] != [$core yMin]} { lappend bad "[$inst getName] not flush south" }
}
set start [um [expr {[[[lindex $staging 0] getBBox] xMin] - [$core xMin]}]]
if {$start < 14.0 || $start > 17.0} { lappend bad [format "row starts %.2f um from the west edge" $start] }
set channels {}
foreach {buffer_a buffer_b} $staging {
  set channel [um [expr {[[$buffer_b getBBox] xMin] - [[$buffer_a getBBox] xMax]}]]
  lappend channels [format %.2f $channel]
  if {$channel < 15.0} { lappend bad "channel of [format %.2f $channel] um" }
  if {[$buffer_a getOrient] ne "MY" || [$buffer_b getOrient] ne "R0"} { lappend bad "pair [$buffer_a getName] does not face its channel" }
}
for {set pair 1} {$pair < 4} {incr pair} {
  set gap [um [expr {[[[lindex $staging [expr {2 * $pair}]] getBBox] xMin] - [[[lindex $staging [expr {2 * $pair - 1}]] getBBox] xMax]}]]
  if {$gap < 0 || $gap > 0.5} { lappend bad [format "pairs %d and %d %.2f um apart" [expr {$pair - 1}] $pair $gap] }
}
item staging_row [expr {[llength $bad] == 0}] [expr {[llength $bad] ? [join $bad "; "] : [format "start %.2f um, channels %s um" $start $channels]}]

# North band
# The state SRAM and the upper binning macro are flush with the north edge,
# and the lower binning macro stands right under the upper one.
set bad {}
set binning_boxes {}
foreach inst $north {
  if {[[$inst getMaster] getName] eq "fakeram7_64x256"} { lappend binning_boxes [$inst getBBox] }
}
set binning_boxes [lsort -command {apply {{a b} {expr {[$b yMax] - [$a yMax]}}}} $binning_boxes]
if {[llength $binning_boxes] != 2} {
  lappend bad "[llength $binning_boxes] binning macros"
} else {
  lassign $binning_boxes upper lower
  if {[$upper yMax] != [$core yMax]} { lappend bad "upper binning macro not flush north" }
  if {[$lower xMin] != [$upper xMin] || [um [expr {[$upper yMin] - [$lower yMax]}]] > 3.0} {
    lappend bad "lower binning macro not right under the upper one"
  }
}
foreach inst $north {
  if {[[$inst getMaster] getName] eq "fakeram7_128x64" && [[$inst getBBox] yMax] != [$core yMax]} {
    lappend bad "[$inst getName] not flush north"
  }
}
item north_macros [expr {[llength $bad] == 0}] [expr {[llength $bad] ? [join $bad "; "] : "state and upper binning SRAMs flush north, lower binning SRAM under the upper"}]

# Inside the core and apart
set bad {}
foreach inst $macros {
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} { lappend bad "[$inst getName] outside the core" }
  foreach other $macros {
    if {$other eq $inst} { continue }
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} { lappend bad "[$inst getName] overlaps [$other getName]" }
  }
}
item macro_legality [expr {[llength $bad] == 0}] [expr {[llength $bad] ? [join [lsort -unique $bad] "; "] : "inside the core, no overlap"}]

# Keep-outs
# No row and no standard cell within the keep-out around a macro, and the
# keep-out no wider than the 1.08 um that leaves the channels to the hold buffers.
set keepout [expr {round(1.08 * $dbu)}]
set bad {}
foreach inst $macros {
  set box [$inst getBBox]
  set lx [expr {[$box xMin] - $keepout}]
  set ly [expr {[$box yMin] - $keepout}]
  set ux [expr {[$box xMax] + $keepout}]
  set uy [expr {[$box yMax] + $keepout}]
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box xMin] < $ux && $lx < [$row_box xMax] && [$row_box yMin] < $uy && $ly < [$row_box yMax]} {
      lappend bad "row [$row getName] in the keep-out of [$inst getName]"
      break
    }
  }
}
set wide {}
foreach inst $staging {
  set box [$inst getBBox]
  set nearest ""
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box yMax] <= [$box yMin] || [$row_box yMin] >= [$box yMax]} { continue }
    if {[$inst getOrient] eq "MY"} {
      set gap [expr {[$row_box xMin] - [$box xMax]}]
    } else {
      set gap [expr {[$box xMin] - [$row_box xMax]}]
    }
    if {$gap >= 0 && ($nearest eq "" || $gap < $nearest)} { set nearest $gap }
  }
  if {$nearest eq "" || $nearest > $keepout + round(0.11 * $dbu)} { lappend wide [$inst getName] }
}
if {[llength $wide]} { lappend bad "keep-out wider than 1.08 um on the pin side of [join $wide {, }]" }
item keepouts [expr {[llength $bad] == 0}] [expr {[llength $bad] ? [join [lrange $bad 0 3] "; "] : "1.08 um around every macro"}]

# Pin sides
proc side {bterm} {
  global die
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[$box xMin] == [$die xMin]} { return [list west [$box yMin]] }
      if {[$box xMax] == [$die xMax]} { return [list east [$box yMin]] }
      if {[$box yMax] == [$die yMax]} { return [list north [$box xMin]] }
      if {[$box yMin] == [$die yMin]} { return [list south [$box xMin]] }
    }
  }
  return {none 0}
}
set row_end [[lindex $staging end] getBBox]
set centre [expr {([$core xMin] + [$core xMax]) / 2}]
set bad {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  lassign [side $bterm] edge position
  switch -glob -- $name {
    tbuf_* { set want west }
    axi_* { set want east }
    stage_* - state_* - bin_* { set want north }
    core_clk - core_rst_n {
      set want north
      if {abs($position - $centre) > 10 * $dbu} { lappend bad "$name off the north centre" }
    }
    apb_* - scan_* - test_mode - pclk - presetn {
      set want south
      if {$position < [$row_end xMax]} { lappend bad "$name west of the staging row end" }
    }
    default { set want any }
  }
  if {$want ne "any" && $edge ne $want} { lappend bad "$name on $edge, not $want" }
}
item pin_sides [expr {[llength $bad] == 0}] [expr {[llength $bad] ? [join [lrange $bad 0 5] "; "] : "tbuf west, axi east, stage/state/bin north, APB and test south-east"}]

# Routing layers
# The flow's signal and clock layer ranges end at M7, and no pin, signal wire
# or signal via lies above M7.
set settings [read [open flow/setup.tcl]]
foreach name {signal_layers clock_layers top_signal_layer} {
  if {![regexp -line "^set $name (\\S+)\$" $settings -> value]} { error "flow/setup.tcl sets no $name" }
  set $name $value
}
set tech [ord::get_db_tech]
set top_level [[$tech findLayer $top_signal_layer] getRoutingLevel]
set bad {}
foreach range [list $signal_layers $clock_layers] {
  set upper [lindex [split $range -] end]
  if {[[$tech findLayer $upper] getRoutingLevel] > [[$tech findLayer M7] getRoutingLevel]} { lappend bad "layer range $range" }
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} { continue }
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_level} { lappend bad "pin [$bterm getName]" }
    }
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} { continue }
  set wire [$net getWire]
  if {$wire eq "NULL"} { continue }
  foreach layer [lsort -unique [lmap shape [$wire getShapes] {[$shape getTechLayer] getName}]] {
    if {[[$tech findLayer $layer] getRoutingLevel] > $top_level} { lappend bad "net [$net getName] on $layer"; break }
  }
}
item routing_layers [expr {[llength $bad] == 0}] [expr {[llength $bad] ? [join [lrange $bad 0 3] "; "] : "signals on $signal_layers, clocks on $clock_layers, M8 and M9 for power"}]

# Shift group of every register
# Registers are assigned by the group root whose clock reaches them, through
# clock gates, buffers and clock muxes. The APB clock mux and the shift line
# take scan_clk from the port, and the walk from the port stops at the other
# roots, so the APB registers count in group 0.
set group_of [dict create]
for {set group 0} {$group < 4} {incr group} {
  set queue {}
  foreach inst [$block getInsts] {
    if {[string match "u_clk_group$group.*" [$inst getName]]} {
      foreach iterm [$inst getITerms] { if {[$iterm getIoType] eq "OUTPUT" && [$iterm getNet] ne "NULL"} { lappend queue [$iterm getNet] } }
    }
  }
  if {$group == 0} { lappend queue [[$block findBTerm scan_clk] getNet] }
  set seen [dict create]
  while {[llength $queue]} {
    set net [lindex $queue end]
    set queue [lrange $queue 0 end-1]
    if {[dict exists $seen $net]} { continue }
    dict set seen $net 1
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} { continue }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[string match "u_clk_group*" [$inst getName]] && ![string match "u_clk_group$group.*" [$inst getName]]} { continue }
      if {[$master isSequential] && ![regexp {^ICG} [$master getName]]} {
        if {[[$iterm getMTerm] getName] eq "CLK" && [regexp {^(SDF|DFF|DLL)} [$master getName]]} { dict set group_of $inst $group }
        continue
      }
      if {[$master isBlock]} { continue }
      foreach output [$inst getITerms] { if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} { lappend queue [$output getNet] } }
    }
  }
}

# Scan chains
# Each chain is followed from scan_in through SI pins, the lockup latches and
# any port or repair buffers to scan_out. Chains must be balanced within 5%,
# run groups 0, 1, 2 and 3 with a latch on the launching group's clock at each
# crossing and end in group 0, and hold a share of every group within one flop
# of every other chain's.
proc chain_step {start port_name} {
  set queue [list $start]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach port [$net getBTerms] {
      if {[$port getName] eq $port_name} { return end }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} { continue }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SI"} { return [list $inst QN 1] }
      if {$pin eq "D" && [regexp {^DLL} $master]} { return [list $inst Q 0] }
      if {[regexp {^BUF} $master] && [[$inst findITerm Y] getNet] ne "NULL"} { lappend queue [[$inst findITerm Y] getNet] }
    }
  }
  return ""
}
set lengths {}
set bad {}
set group_counts {}
for {set chain 0} {$chain < 16} {incr chain} {
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  if {$bterm eq "NULL"} { lappend bad "no scan_in\[$chain\]"; continue }
  set net [$bterm getNet]
  set length 0
  set ended 0
  set sequence {}
  set counts {0 0 0 0}
  for {set steps 0} {$steps < 100000} {incr steps} {
    set step [chain_step $net "scan_out\[$chain\]"]
    if {$step eq "end"} { set ended 1 }
    if {$step eq "end" || $step eq ""} { break }
    lassign $step inst output counted
    incr length $counted
    set group [expr {[dict exists $group_of $inst] ? [dict get $group_of $inst] : "?"}]
    if {$counted} {
      if {[lindex $sequence end] ne $group} { lappend sequence $group }
      if {$group ne "?"} { lset counts $group [expr {[lindex $counts $group] + 1}] }
    } else {
      if {$group ne [lindex $sequence end]} { lappend bad "chain $chain: latch [$inst getName] on group $group after group [lindex $sequence end]" }
      lappend sequence L
    }
    set net [[$inst findITerm $output] getNet]
    if {$net eq "NULL"} { break }
  }
  if {!$ended} { lappend bad "chain $chain does not reach scan_out\[$chain\]" }
  if {[join $sequence " "] ne "0 L 1 L 2 L 3 0"} { lappend bad "chain $chain runs [join $sequence { }], not 0 L 1 L 2 L 3 0" }
  lappend lengths $length
  lappend group_counts $counts
}
set longest [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
set balance [expr {$longest > 0 ? 100.0 * ($longest - $shortest) / $longest : 100.0}]
if {$balance > 5.0} { lappend bad [format "balance %.1f%%" $balance] }
for {set group 0} {$group < 4} {incr group} {
  set shares [lmap counts $group_counts {lindex $counts $group}]
  if {[llength $shares] && [tcl::mathfunc::max {*}$shares] - [tcl::mathfunc::min {*}$shares] > 1} {
    lappend bad "group $group shares of [tcl::mathfunc::min {*}$shares] to [tcl::mathfunc::max {*}$shares] flops"
  }
}
item scan_chains [expr {[llength $bad] == 0}] [expr {[llength $bad] ? [join [lrange $bad 0 3] "; "] : [format "16 chains of %d to %d flops (%.1f%%), each 0 L 1 L 2 L 3 0" $shortest $longest $balance]}]

# Shift groups
# Each group holds at most 30% of the flops.
set counts {0 0 0 0}
dict for {inst group} $group_of {
  if {[regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} { lset counts $group [expr {[lindex $counts $group] + 1}] }
}
set total [tcl::mathop::+ {*}$counts]
set shares [lmap count $counts {format %.1f [expr {100.0 * $count / max(1, $total)}]}]
item shift_groups [expr {[tcl::mathfunc::max {*}$shares] <= 30.0}] "$total flops, groups 0 to 3: $shares %"

puts [expr {$failures ? "$failures FAILED" : "ALL PASS"}]
exit [expr {$failures ? 1 : 0}]
