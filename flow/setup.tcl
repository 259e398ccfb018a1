# Kit, corners and parasitics shared by every OpenROAD stage

set design zouerat_pss
set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
set platform $flow_home/platforms/asap7
set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build"}]
set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]
set_thread_count $threads

# Libraries
# Flops and clock buffers come from the first threshold flavour.
set vt_flavours {R L SL}
set lib_dir $platform/lib/NLDM
proc kit_libs {corner} {
  global lib_dir vt_flavours
  set libs {}
  foreach vt $vt_flavours {
    set tag ${vt}VT
    foreach group {AO OA SIMPLE} {
      lappend libs $lib_dir/asap7sc7p5t_${group}_${tag}_${corner}_nldm_211120.lib.gz
    }
    lappend libs $lib_dir/asap7sc7p5t_INVBUF_${tag}_${corner}_nldm_220122.lib.gz
    lappend libs $lib_dir/asap7sc7p5t_SEQ_${tag}_${corner}_nldm_220123.lib
  }
  return $libs
}
set macro_masters {fakeram_256x128 fakeram7_64x256 fakeram7_128x64}

# Corners
# The kit's Liberty repeats some warnings by the thousand.
source $platform/liberty_suppressions.tcl
# The SRAMs have a typical view only, so every corner reads the same one.
set corners {SS FF}
if {[info exists ::env(FLOW_CORNERS)]} { set corners $::env(FLOW_CORNERS) }
define_corners {*}$corners
foreach corner $corners {
  foreach lib [kit_libs $corner] { read_liberty -corner $corner $lib }
  foreach macro $macro_masters { read_liberty -corner $corner $lib_dir/$macro.lib }
}

# Physical views
set tech_lef $platform/lef/asap7_tech_1x_201209.lef
set cell_lefs {}
foreach vt $vt_flavours { lappend cell_lefs $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
set macro_lefs {}
foreach macro $macro_masters { lappend macro_lefs $platform/lef/$macro.lef }
proc read_physical {} {
  global tech_lef cell_lefs macro_lefs
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
}

# Cells kept out of synthesis and repair
# The platform bars the narrow xp cells for congestion. DFFHQx4 has no scan twin.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* SDF* ICG* DHL* DLL* DFFASRHQN*}

# Hold repair
# The HB delay cells fall under the narrow cells above, so hold repair put
# BUFx2 chains on short paths: 3,450 buffers in the sixth attempt's tree
# stage, 1,619 of them at the west-strip port registers, where global route
# overflowed. Hold repair alone may use them.
proc repair_hold {args} {
  set delay_cells [get_lib_cells */HB*xp67_ASAP7_75t_*]
  unset_dont_use $delay_cells
  repair_timing -hold {*}$args
  set_dont_use $delay_cells
}
set fill_cells {}
foreach vt $vt_flavours {
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} { lappend fill_cells ${cell}_ASAP7_75t_$vt }
}
set tap_cell TAPCELL_ASAP7_75t_R
set tie_high {TIEHIx1_ASAP7_75t_R H}
set tie_low {TIELOx1_ASAP7_75t_R L}
set site asap7sc7p5t

# Routing layers
# Signals and clocks stay on M1 to M7. M8 and M9 carry the power mesh only.
set signal_layers M2-M7
set clock_layers M4-M7
set top_signal_layer M7
proc set_flow_routing_layers {} {
  global signal_layers clock_layers
  set_routing_layers -signal $signal_layers -clock $clock_layers
  set_global_routing_layer_adjustment M2-M7 0.25
}

# Parasitics
# Layer values follow the platform's correlation. M8 and M9 get the extraction
# rules' resistance, because the platform leaves them at zero and the drop
# analysis then stops.
# Placement estimates use one value per um of Steiner length. On the third
# routing attempt the extracted signal nets had 0.213 fF/um (0.223 on nets
# over 80 um) and 29 to 37 ohm/um where the platform estimates 0.173 and 32,
# so signal wires take the extracted figures. Clock nets read 0.196 fF/um,
# with 23 ohm/um on the trunk nets over 80 um and 54 on the leaf and cluster
# nets. Clock wires take the trunk's resistance, which sets the insertion
# delay. With 50 ohm/um the fourth attempt's tree read 500 ps of insertion
# (394 extracted on the third attempt) and its hold repair put 2,072 buffers
# on the tile-buffer inputs at the west edge, where global route then
# overflowed.
proc set_flow_rc {} {
  global platform
  source $platform/setRC.tcl
  set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.5e-01
  set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.5e-01
  set_wire_rc -signal -resistance 3.5e-02 -capacitance 2.2e-01
  set_wire_rc -clock -resistance 2.3e-02 -capacitance 1.96e-01
}

# Stage databases and constraints
proc stage_db {name} { global build_dir; return $build_dir/$name.odb }
proc read_stage {name} {
  read_db [stage_db $name]
  set_flow_rc
}
proc save_stage {name} {
  write_db [stage_db $name]
}

# A constraint that names nothing stops the flow, and so does any endpoint
# left unconstrained.
proc read_mode_sdc {mode} {
  sta::redirect_string_begin
  set failed [catch {source constraints/$mode.sdc} message]
  set text [sta::redirect_string_end]
  puts -nonewline $text
  if {$failed} { error "constraints/$mode.sdc: $message" }
  foreach line [split $text "\n"] {
    if {[regexp {not found|no valid|matches nothing} $line]} { error "constraints/$mode.sdc: $line" }
  }
}
proc check_constraints {} {
  sta::redirect_string_begin
  check_setup -unconstrained_endpoints -no_clock -generated_clocks -loops
  set text [sta::redirect_string_end]
  puts -nonewline $text
  if {[regexp {unconstrained endpoints|unclocked|combinational loops|generated clock} $text]} {
    error "check_setup is not clean"
  }
}

# Timing report
proc report_timing_summary {stage} {
  global build_dir
  set corner SS
  set report $build_dir/$stage.timing.rpt
  report_tns -digits 1 > $report
  report_wns -digits 1 >> $report
  report_worst_slack -max -digits 1 >> $report
  report_worst_slack -min -digits 1 >> $report
  report_checks -path_delay max -group_path_count 10 -corner $corner -format full_clock_expanded -fields {fanout cap slew} -digits 1 >> $report
  report_design_area >> $report
  puts [exec head -4 $report]
}
