# Port drivers, loads and derates shared by every mode (ps, fF)

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAMs have a typical view only, so their delays carry 10% each way.
set sram_cells [get_lib_cells {*/fakeram_256x128 */fakeram7_64x256 */fakeram7_128x64}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# Port budgets count from the mean clock arrival at the port registers.
source /opt/signoff/sdc.tcl
proc ports_by {direction patterns} {
  return [get_ports -quiet -filter "direction == $direction" $patterns]
}
proc port_budget {clock budget patterns} {
  set outside [at_mean_arrival $clock]
  set inputs [ports_by input $patterns]
  set outputs [ports_by output $patterns]
  if {[llength $inputs] == 0 && [llength $outputs] == 0} { error "no port matches $patterns" }
  if {[llength $inputs] > 0} {
    set_input_delay {*}$outside -max $budget $inputs
    set_input_delay {*}$outside -min 0 $inputs
  }
  if {[llength $outputs] > 0} {
    set_output_delay {*}$outside -max $budget $outputs
    set_output_delay {*}$outside -min 0 $outputs
  }
}
