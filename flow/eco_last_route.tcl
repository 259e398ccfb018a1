# Timing ECO, router violations left by the last repairs' route
# A second route in one session works on the wires the router read at its
# start. In the release 2.2 build three rounds in one session, each after
# the wires of the nets in a violation were removed, ended on the same 63
# violations, and the database saved after the third held neither the
# shapes of 18 of them (one net over slice 0's A macro) nor the M3 wire
# named in another. Each round therefore reads the database afresh, draws
# the nets of the violations again on guides over their pins, and saves.
set round $::env(ECO_ROUTE_ROUND)
set stage [expr {$round == 1 ? "eco_last" : "eco_last_route[expr {$round - 1}]"}]
source flow/setup.tcl
source flow/extract.tcl
source flow/eco_cells.tcl
read_stage $stage
set_flow_routing_layers
set block [ord::get_db_block]

set nets [violating_nets $build_dir/$stage.drc.rpt]
puts "eco last route $round: [llength $nets] nets in violations of $stage"
if {[llength $nets] == 0} {
  file copy -force $build_dir/$stage.drc.rpt $build_dir/eco_last_route$round.drc.rpt
  save_stage eco_last_route$round
  exit
}
foreach name $nets { guide_over_pins [$block findNet $name] }
route_detailed $build_dir/eco_last_route$round.drc.rpt
check_antennas -report_file $build_dir/eco_last_route$round.antenna.rpt
save_stage eco_last_route$round

set ::clock_tree_built 1
read_mode_sdc func
set_propagated_clock [all_clocks]
sta::set_recovery_removal_checks_enabled 1
read_extracted_parasitics eco_last_route$round
report_timing_summary eco_last_route$round
