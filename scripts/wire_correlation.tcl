# Wire estimate against extraction on a routed database
# CORRELATION_DB (default build/finish.odb) and its SPEF CORRELATION_SPEF
# (default build/finish.spef); results go to CORRELATION_DIR.
set ::env(FLOW_CORNERS) SS
source flow/setup.tcl
set database [expr {[info exists ::env(CORRELATION_DB)] ? $::env(CORRELATION_DB) : [stage_db finish]}]
set spef [expr {[info exists ::env(CORRELATION_SPEF)] ? $::env(CORRELATION_SPEF) : "$build_dir/finish.spef"}]
set out_dir [expr {[info exists ::env(CORRELATION_DIR)] ? $::env(CORRELATION_DIR) : "$build_dir/correlation"}]
file mkdir $out_dir
read_db $database
set block [ord::get_db_block]
set ::clock_tree_built 1
read_mode_sdc func
set_propagated_clock [all_clocks]
set scene [sta::find_scene SS]

# Sample
# Every clock net and every twentieth routed signal net with two pins or more.
set sample {}
set index 0
foreach net [$block getNets] {
  set type [$net getSigType]
  if {$type in {POWER GROUND} || [$net getWire] eq "NULL"} { continue }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} { continue }
  incr index
  if {$index % 20 == 0 || $type eq "CLOCK"} { lappend sample $net }
}
puts "sample: [llength $sample] nets"

proc dump_nets {file} {
  global sample scene
  set out [open $file w]
  foreach net $sample {
    set sta_net [sta::find_net [$net getName]]
    if {$sta_net eq "NULL" || $sta_net eq ""} { continue }
    puts $out [format "%s %s %.6g %.6g" [$net getName] [$net getSigType] \
      [$sta_net wire_capacitance $scene max] [$sta_net pin_capacitance $scene max]]
  }
  close $out
}
proc dump_endpoints {file} {
  sta::redirect_file_begin $file
  report_checks -path_delay max -group_path_count 400 -endpoint_path_count 1 -format end
  sta::redirect_file_end
}

# Placement estimate, then extraction
estimate_parasitics -placement
dump_nets $out_dir/nets_placement.txt
dump_endpoints $out_dir/ends_placement.txt
read_spef $spef
dump_nets $out_dir/nets_extracted.txt
dump_endpoints $out_dir/ends_extracted.txt
puts "wire correlation: complete"
