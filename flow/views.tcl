# Hand-off views of the finished block, one part a session
#
# VIEW is a corner (SS, TT, FF), a mode (func, shift, capture) or abstract.
# VIEW_DB overrides the database, build/finish.odb.
set view $::env(VIEW)
set corner [expr {$view in {SS TT FF} ? $view : "SS"}]
set ::env(FLOW_CORNERS) $corner
source flow/setup.tcl
set database [expr {[info exists ::env(VIEW_DB)] ? $::env(VIEW_DB) : [stage_db finish]}]
set views $build_dir/views
set suffix [string tolower $corner]
file mkdir $views
read_db $database
set_flow_rc
set block [ord::get_db_block]

# Parasitics
# A database that is not routed yet gets placement estimates, which the SPEF
# then says in its second line, so that early views cannot pass for final ones.
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
set spef $views/zouerat_pss_$suffix.spef
if {$view eq $corner} {
  if {$routed} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $spef
    read_spef $spef
  } else {
    estimate_parasitics -placement -spef_file $spef.tmp
    set in [open $spef.tmp]
    set out [open $spef w]
    puts $out [gets $in]
    puts $out "// Estimated from the placement of $database, not extracted"
    fcopy $in $out
    close $in
    close $out
    file delete $spef.tmp
  }
  puts "parasitics: [expr {$routed ? "extracted" : "estimated from placement"}], $spef"
} elseif {$view in {func shift capture}} {
  # The port budgets refer to the register nearest the mean clock arrival,
  # which is found on the slow corner's parasitics.
  if {$routed} {
    read_spef $spef
  } else {
    estimate_parasitics -placement
  }
}

# Liberty model
# write_timing_model adds the input ports' driving cell to every arc, the
# clock port's too, which would hide hold at the top by about 25 ps. The
# model is therefore written from the functional constraints without the
# port drivers.
if {$view eq $corner} {
  proc set_driving_cell {args} {}
  set ::clock_tree_built 1
  read_mode_sdc func
  set_propagated_clock [all_clocks]
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  set liberty $views/zouerat_pss_$suffix.lib
  write_timing_model -library_name zouerat_pss_$suffix -cell_name zouerat_pss $liberty

  # Supply pins
  # The model writes VDD and VSS as plain inputs, which a top would expect to
  # drive. They become supply pins at the library's nominal voltage.
  set file [open $liberty]
  set text [read $file]
  close $file
  if {![regexp {nom_voltage\s*:\s*([0-9.]+)} $text -> voltage]} { error "$liberty has no nom_voltage" }
  set supplies 0
  foreach {pin type} {VDD primary_power VSS primary_ground} {
    set pattern "pin\\(\"$pin\"\\) \\{\\s*direction : input;\\s*capacitance : \[0-9.\]+;\\s*\\}"
    incr supplies [regsub $pattern $text "pg_pin(\"$pin\") {\n      voltage_name : $pin;\n      pg_type : $type;\n    }" text]
  }
  if {$supplies != 2} { error "$liberty: found $supplies of the 2 supply pins" }
  regsub {(nom_voltage\s*:\s*[0-9.]+;)} $text "\\1\n  voltage_map(VDD, $voltage);\n  voltage_map(VSS, 0.0);" text
  set file [open $liberty w]
  puts -nonewline $file $text
  close $file
}

# Constraints
# Written back from the tool, so that every sourced file and the port budgets'
# reference registers are resolved.
if {$view in {func shift capture}} {
  set ::clock_tree_built 1

  # OpenSTA passes no rising clock edge through a clock gate whose SE is held
  # at 1, so with the shift SDC as written the scan ports' reference register
  # would be chosen from the few registers that no gate reaches. While the SDC
  # is read, the scan_en constant goes to the roots' shift mux selects, as in
  # the clock report, and it returns to the port before the SDC is written.
  if {$view eq "shift"} {
    rename set_case_analysis sdc_set_case_analysis
    proc set_case_analysis {value objects} {
      if {$value eq "1" && [llength $objects] == 1 && [get_full_name [lindex $objects 0]] eq "scan_en"} {
        sdc_set_case_analysis 1 [get_pins -of_objects [get_cells u_clk_group*.u_shift_mux.u_mux] -filter "lib_pin_name == A2"]
        sdc_set_case_analysis 1 [get_pins -of_objects [get_cells u_clk_group*.u_shift_mux.u_select_inv] -filter "lib_pin_name == A"]
        return
      }
      sdc_set_case_analysis $value $objects
    }
  }
  read_mode_sdc $view
  if {$view eq "shift"} {
    rename set_case_analysis {}
    rename sdc_set_case_analysis set_case_analysis
    unset_case_analysis [get_pins -of_objects [get_cells u_clk_group*.u_shift_mux.u_mux] -filter "lib_pin_name == A2"]
    unset_case_analysis [get_pins -of_objects [get_cells u_clk_group*.u_shift_mux.u_select_inv] -filter "lib_pin_name == A"]
    set_case_analysis 1 [get_ports scan_en]
  }
  set_propagated_clock [all_clocks]
  write_sdc -no_timestamp -digits 3 $views/zouerat_pss_$view.sdc
}

# Abstract and netlists
# The netlist for timing and simulation leaves out the cells without
# function. The one with supplies keeps every cell, for LVS.
if {$view eq "abstract"} {
  write_abstract_lef -bloat_occupied_layers $views/zouerat_pss.lef
  set physical_only {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} { lappend physical_only [$master getName] }
    }
  }
  write_verilog -remove_cells $physical_only $views/zouerat_pss.v
  write_verilog -include_pwr_gnd $views/zouerat_pss.pg.v
}
