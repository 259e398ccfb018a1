# Feed points of the bump array on the M9 straps, as [power] sources lines
#
# Bumps stand on a 50 um pitch from (25, 25) um, VDD and VSS alternating in
# both directions. Each bump feeds every strap of its net under its 16 um pad.
# Usage: openroad -exit -no_init scripts/bump_sources.tcl (reads build/pdn.odb)
set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build"}]
read_db $build_dir/pdn.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set pitch 50.0
set pad 16.0

foreach net_name {VDD VSS} {
  set straps {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} { continue }
      lappend straps [list [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] \
                           [expr {[$box yMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
    }
  }
  set points {}
  for {set i 0} {25.0 + $i * $pitch < [$die xMax] / double($dbu)} {incr i} {
    for {set j 0} {25.0 + $j * $pitch < [$die yMax] / double($dbu)} {incr j} {
      set bump_net [expr {($i + $j) % 2 == 0 ? "VDD" : "VSS"}]
      if {$bump_net ne $net_name} { continue }
      set x [expr {25.0 + $i * $pitch}]
      set y [expr {25.0 + $j * $pitch}]
      foreach strap $straps {
        lassign $strap x0 x1 y0 y1
        if {$x1 < $x - $pad / 2 || $x0 > $x + $pad / 2 || $y < $y0 || $y > $y1} { continue }
        lappend points [format {["M9", %.3f, %.3f]} [expr {($x0 + $x1) / 2}] $y]
      }
    }
  }
  puts "sources.$net_name = \[[join $points {, }]\]"
}
