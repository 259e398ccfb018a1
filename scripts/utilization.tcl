# Starting and final utilization: standard cells and macros over the core
#
# Taps are given apart, because the floorplan check counts without them and
# the sign-off placement figure with them.
# The starting figure is the scan netlist on the floorplan (FLOORPLAN_DB),
# the final one the routed block without fill and decap (FINAL_DB). Exits
# non-zero when a database is missing or holds no cell.
set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build"}]
set databases [list start [expr {[info exists ::env(FLOORPLAN_DB)] ? $::env(FLOORPLAN_DB) : "$build_dir/floorplan.odb"}] \
  final [expr {[info exists ::env(FINAL_DB)] ? $::env(FINAL_DB) : "$build_dir/finish.odb"}]]
set target 54.0

proc utilization {database} {
  if {![file exists $database]} { error "no database $database" }
  set db [odb::dbDatabase_create]
  odb::read_db $db $database
  set block [[$db getChip] getBlock]
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  set core [$block getCoreArea]
  set core_area [expr {[$core dx] / $dbu * [$core dy] / $dbu}]
  set area 0.0
  set tap_area 0.0
  set cells 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set inst_area [expr {[$master getWidth] / $dbu * [$master getHeight] / $dbu}]
    if {[regexp {^(FILLER|DECAP)} [$master getName]]} { continue }
    if {[regexp {^TAPCELL} [$master getName]]} {
      set tap_area [expr {$tap_area + $inst_area}]
      continue
    }
    set area [expr {$area + $inst_area}]
    incr cells
  }
  if {$cells == 0} { error "no cell in $database" }
  odb::dbDatabase_destroy $db
  return [list [expr {100.0 * $area / $core_area}] [expr {100.0 * $tap_area / $core_area}] $cells $core_area]
}

foreach {stage database} $databases {
  if {[catch {utilization $database} result]} {
    puts "FAIL utilization $stage: $result"
    exit 1
  }
  lassign $result percent tap_percent cells core_area
  puts [format "utilization %s %.2f%% (%d cells and macros, taps %.2f%% more, core %.1f um2, %s)" $stage $percent $cells $tap_percent $core_area $database]
}
puts [format "utilization target at the start: %.0f%%" $target]
exit 0
