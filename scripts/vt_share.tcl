# Share of SLVT cells in a database, against the specification's 28% limit
#
# VT_DB names the database (default build/place.odb). Macros, taps, fill and
# decap cells are not counted. Prints one PASS or FAIL line and exits non-zero
# on a failure or when no cell is found.
set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build"}]
set database [expr {[info exists ::env(VT_DB)] ? $::env(VT_DB) : "$build_dir/place.odb"}]
set limit 28.0

read_db $database
set counts [dict create R 0 L 0 SL 0 SRAM 0]
set total 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock]} { continue }
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $name]} { continue }
  if {![regexp {_ASAP7_75t_(R|L|SL|SRAM)$} $name -> flavour]} {
    puts "FAIL slvt_share unknown cell $name"
    exit 1
  }
  dict incr counts $flavour
  incr total
}
if {$total == 0} {
  puts "FAIL slvt_share no standard cell in $database"
  exit 1
}

set share [expr {100.0 * [dict get $counts SL] / $total}]
set detail [format "%.1f%% SLVT of %d cells (RVT %d, LVT %d, SLVT %d), limit %.0f%%" \
  $share $total [dict get $counts R] [dict get $counts L] [dict get $counts SL] $limit]
if {$share <= $limit} {
  puts "PASS slvt_share $detail"
  exit 0
}
puts "FAIL slvt_share $detail"
exit 1
