# Global route on M2 to M7
source flow/setup.tcl
read_stage hold_capture
set block [ord::get_db_block]
set_flow_routing_layers
set_dont_use $dont_use_cells
set ::clock_tree_built 1
read_mode_sdc func
set_propagated_clock [all_clocks]

# Clock nets keep the default rule. With a double width and spacing rule on
# the 68 trunk nets, global route took the rule off one net at a time
# (GRT-0273) and reran its overflow iterations after each, for over 40 minutes.

# Pin access, then global route
# Each overflow iteration takes about a minute here, and the iterations after
# the first few move little, so they are bounded. Remaining overflow is left
# to the detailed router and reported. More than 2,000 congested gcells stops
# the stage, because detailed routing would then hardly converge: the sixth
# attempt's 1,160 gcells (1,592 overflow) still routed to one violation, so
# the earlier stop at 1,000 was stricter than routing needs.
set congestion_report $build_dir/groute.congestion.rpt
set overflow_limit 2000
file delete -force $congestion_report
pin_access
global_route -congestion_iterations 8 -congestion_report_file $congestion_report -allow_congestion -verbose
set overflow_cells 0
if {[file exists $congestion_report]} {
  set report [open $congestion_report]
  set overflow_cells [regexp -all {violation type} [read $report]]
  close $report
}
puts "global route: $overflow_cells congested gcells"
if {$overflow_cells > $overflow_limit} {
  save_stage groute_overflow
  error "global route left $overflow_cells congested gcells, see $congestion_report"
}

# Timing is not repaired on global-route parasitics. repair_design on them
# ran for over half an hour without finishing its first pass on this block,
# so setup and hold after routing go to the ECO stage on extracted
# parasitics instead.
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Antennas
# The kit's technology LEF has no antenna rules and its library no diode, so
# there is nothing to repair here; check_antennas runs after detailed routing.
# repair_antennas without a diode also drops the global routes.

save_stage groute
report_timing_summary groute
