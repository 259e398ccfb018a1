# Bump feed points as [power] sources lines: openroad -exit -no_init scripts/bump_sources.tcl (BUILD_DIR/pdn.odb)
set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build"}]
read_db $build_dir/pdn.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]

# Bump array
# The chip's bumps stand on a 50 um pitch from (25, 25) um of the block, VDD and
# VSS alternating in both directions, and each has a 16 um pad on M9.
set pitch 50.0
set first 25.0
set pad 16.0

# A pad feeds every strap of its net that it covers, over the pad's height.
# The points are one strap width apart, so the sign-off solver's square
# sources tile each strap under the pad.
foreach net_name {VDD VSS} {
  set straps {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} { continue }
      lappend straps [list [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] \
                           [expr {[$box yMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
    }
  }
  if {[llength $straps] == 0} { error "$net_name has no M9 straps in $build_dir/pdn.odb" }

  set bumps {}
  for {set column 0} {$first + $column * $pitch < $die_width} {incr column} {
    for {set row 0} {$first + $row * $pitch < $die_height} {incr row} {
      if {(($column + $row) % 2 == 0) != ($net_name eq "VDD")} { continue }
      set x [expr {[$die xMin] / double($dbu) + $first + $column * $pitch}]
      set y [expr {[$die yMin] / double($dbu) + $first + $row * $pitch}]
      set points {}
      foreach strap $straps {
        lassign $strap x0 x1 y0 y1
        if {$x1 < $x - $pad / 2 || $x0 > $x + $pad / 2 || $y1 < $y - $pad / 2 || $y0 > $y + $pad / 2} { continue }
        set width [expr {$x1 - $x0}]
        set bottom [expr {max($y0, $y - $pad / 2) + $width / 2}]
        set top [expr {min($y1, $y + $pad / 2) - $width / 2}]
        set steps [expr {max(1, int(ceil(($top - $bottom) / $width - 1e-6)))}]
        for {set step 0} {$step <= $steps} {incr step} {
          lappend points [format {["M9", %.3f, %.3f]} [expr {($x0 + $x1) / 2}] [expr {$bottom + ($top - $bottom) * $step / $steps}]]
        }
      }
      if {[llength $points] == 0} { error "the $net_name bump at ($x, $y) covers no strap of its net" }
      lappend bumps "  [join $points {, }],"
    }
  }
  # One puts a line, because OpenROAD's console garbles a single write of more than 4 KB.
  puts "sources.$net_name = \["
  foreach line $bumps { puts $line }
  puts "\]"
}
