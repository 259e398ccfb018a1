# Outline, macros, pins and tap cells of zouerat_pss
source flow/setup.tcl
read_stage scan
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Objects by master
proc instances_of {master} {
  global block
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master} { lappend found $inst }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}
set staging [instances_of fakeram_256x128]
set binning [instances_of fakeram7_64x256]
set state [instances_of fakeram7_128x64]
if {[llength $staging] != 8 || [llength $binning] != 2 || [llength $state] != 1} {
  error "expected 8 staging, 2 binning and 1 state SRAM, found [llength $staging], [llength $binning], [llength $state]"
}

# Outline
# Frozen at RTL freeze so that later RTL changes don't move it. It was sized
# from the scan netlist, 26,618 um2 of cells and macros, at 54%
# starting utilization over the core and 1.4:1, with the width snapped to
# 0.432 um (sites and M5 tracks) and the height to 2.16 um (rows and M4
# tracks), so macros flush with either edge have their pins on track. That
# gave a core of 262.224 x 187.92 um (1.395:1) inside a 2.16 um margin.
set core_width 262.224
set core_height 187.92
set margin 2.16
set core_lx $margin
set core_ly $margin
set core_ux [expr {$core_lx + $core_width}]
set core_uy [expr {$core_ly + $core_height}]
initialize_floorplan -site $site \
  -die_area [list 0 0 [expr {$core_ux + $margin}] [expr {$core_uy + $margin}]] \
  -core_area [list $core_lx $core_ly $core_ux $core_uy]
source $platform/openRoad/make_tracks.tcl

# Starting utilization against the frozen outline
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
puts [format "cell and macro area %.0f um2, core %.3f x %.3f um, starting utilization %.2f%%" \
  $cell_area $core_width $core_height [expr {100.0 * $cell_area / ($core_width * $core_height)}]]

# Macro placement
proc place_at {inst x y orient} {
  global dbu
  $inst setOrient $orient
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
}
set macro_width [expr {[[[lindex $staging 0] getMaster] getWidth] / double($dbu)}]

# Staging row
# Pair k holds slice k's buffers A and B facing a channel, A mirrored so both
# rd_out ranges sit at the same end. Each channel carries two macros' input
# registers, the bank mux and its register, and room for five hold buffers on
# each of the 139 inputs of either macro (about 0.1 um2 each), about 450 um2
# of its 1270 um2. The backs of neighbouring pairs abut.
proc snap_up {value grid} { return [expr {ceil($value / $grid - 1e-9) * $grid}] }
set row_start [expr {$core_lx + 15.0}]
set channel 15.12
set x [snap_up $row_start 0.432]
foreach {buffer_a buffer_b} $staging {
  place_at $buffer_a $x $core_ly MY
  set x [snap_up [expr {$x + $macro_width + $channel}] 0.432]
  place_at $buffer_b $x $core_ly R0
  set x [snap_up [expr {$x + $macro_width}] 0.432]
}
set row_end $x
if {$row_end > $core_ux - 10.0} {
  error [format "staging row ends at %.1f um, too close to the core edge at %.1f um" $row_end $core_ux]
}

# North edge
# The binning macros stand in a column near the west end of the north band,
# one flush with the north edge and one below it, both facing east toward the
# packer and the stream engine, so each has a clear way out along its own rows.
# Side by side, the west macro's traffic crossed the east one on M6, the only
# horizontal layer over a macro, and global routing overflowed there. The two
# stand almost together, since the keep-outs leave no rows between them
# anyway, which widens the channel above the staging row where the third
# routing attempt overflowed most (146 of 306 in one 20 um square) from 8.2
# to about 9 um. Abutting, the upper macro's lowest M4 pin (high_rd[0]) lay
# beside the lower macro's M4 obstruction, and the sixth attempt's detailed
# route ended on one M4 spacing violation there; a gap of 1.152 um (24 M4 and
# 32 M2 pitches, so the lower macro's pins stay on track) clears it. The state
# SRAM sits east of the stage pins, its pins facing east as well.
set centre [expr {($core_lx + $core_ux) / 2.0}]
set bin_width [expr {[[[lindex $binning 0] getMaster] getWidth] / double($dbu)}]
set bin_height [expr {[[[lindex $binning 0] getMaster] getHeight] / double($dbu)}]
set state_width [expr {[[[lindex $state 0] getMaster] getWidth] / double($dbu)}]
set state_height [expr {[[[lindex $state 0] getMaster] getHeight] / double($dbu)}]
set bin_x [snap_up [expr {$core_lx + 30.0}] 0.432]
set bin_gap 1.152
place_at [lindex $binning 0] $bin_x [expr {$core_uy - $bin_height}] MY
place_at [lindex $binning 1] $bin_x [expr {$core_uy - 2.0 * $bin_height - $bin_gap}] MY
set state_x [snap_up [expr {$centre + 30.0}] 0.432]
place_at [lindex $state 0] $state_x [expr {$core_uy - $state_height}] MY

# Macro legality
# Every macro inside the core, in an allowed orientation, and clear of the others.
set macros [concat $staging $binning $state]
set core [$block getCoreArea]
foreach inst $macros {
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "[$inst getName] lies outside the core"
  }
  if {[$inst getOrient] ni {R0 MY MX R180}} { error "[$inst getName] has orientation [$inst getOrient]" }
  foreach other $macros {
    if {$other eq $inst} { continue }
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      error "[$inst getName] overlaps [$other getName]"
    }
  }
}

# Rows, keep-outs and taps
# A keep-out of 1.08 um around every macro leaves the channel rows to its
# registers and hold buffers. Tap cells every 25 um keep each cell within the
# kit's 30 um of a tap.
set keepout 1.08
cut_rows -halo_width_x $keepout -halo_width_y $keepout -endcap_master $tap_cell
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $keepout -halo_width_y $keepout

# Pins
# Tile buffer on the west, AXI on the east, stage, state and binning buses on
# the north with the core clock and reset at the centre, APB and test on the
# south edge east of the staging row.
proc ports_like {patterns} {
  global block
  set names {}
  foreach bterm [$block getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} { lappend names [$bterm getName]; break }
    }
  }
  if {[llength $names] == 0} { error "no port matches $patterns" }
  return $names
}
proc span {from to} { return [format "%.3f-%.3f" $from $to] }
set bin_end [expr {$bin_x + $bin_width + 40.0}]
set_io_pin_constraint -pin_names [ports_like {tbuf_*}] -region left:*
set_io_pin_constraint -pin_names [ports_like {axi_*}] -region right:*
set_io_pin_constraint -pin_names [ports_like {bin_*}] -region top:[span $bin_x $bin_end]
set_io_pin_constraint -pin_names [ports_like {core_clk core_rst_n}] -region top:[span [expr {$centre - 1.0}] [expr {$centre + 1.0}]]
set_io_pin_constraint -pin_names [ports_like {stage_*}] -region top:[span [expr {$centre + 2.0}] [expr {$state_x - 2.0}]]
set_io_pin_constraint -pin_names [ports_like {state_*}] -region top:[span $state_x [expr {$state_x + $state_width + 24.0}]]
set_io_pin_constraint -pin_names [ports_like {apb_* scan_* test_mode pclk presetn}] -region bottom:[span [expr {$row_end + 1.0}] $core_ux]
place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 2.0 -min_distance 2 -min_distance_in_tracks

# Tile-buffer pins over the whole west edge
# place_pins packs the 1,052 tile-buffer pins at the least spacing into the
# middle of the edge (y = 50.9 to 151.8 um), and the west-strip registers and
# their hold buffers with them. The sixth attempt's global route then
# overflowed in 1,160 gcells, and most of the overflow lay within 80 um of
# the west edge between y = 60 and 140 um, where those nets meet the channel
# above the staging row. The pins keep the order that place_pins gave them and are
# spread evenly from 2 um above the core's bottom to 2 um below its top.
set tbuf_pins {}
foreach bterm [$block getBTerms] {
  if {![string match tbuf_* [$bterm getName]]} { continue }
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  lappend tbuf_pins [list [$bterm getName] [expr {([$box yMin] + [$box yMax]) / 2}] [$box getDX] [$box getDY] [[$box getTechLayer] getName]]
}
set tbuf_pins [lsort -integer -index 1 $tbuf_pins]
set low [expr {$core_ly + 2.0}]
set step [expr {($core_uy - 2.0 - $low) / ([llength $tbuf_pins] - 1)}]
set index 0
foreach pin $tbuf_pins {
  lassign $pin name y width height layer
  place_pin -pin_name $name -layer $layer -location [list 0.0 [expr {$low + $index * $step}]] \
    -pin_size [list [expr {double($width) / $dbu}] [expr {double($height) / $dbu}]] -force_to_die_boundary
  incr index
}

save_stage floorplan
