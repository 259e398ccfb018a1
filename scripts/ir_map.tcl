# Static IR drop over the bump array: openroad -exit -no_init scripts/ir_map.tcl (IR_CASE peak or shift)
set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build"}]
set case [expr {[info exists ::env(IR_CASE)] ? $::env(IR_CASE) : ""}]
set clock_pins ""
set database [expr {[info exists ::env(IR_DB)] ? $::env(IR_DB) : "$build_dir/finish.odb"}]
set out_dir [expr {[info exists ::env(IR_DIR)] ? $::env(IR_DIR) : "$build_dir/ir/$case"}]
set supply 0.63
set limit_pct 3.0

proc fail {message} {
  global case
  puts "FAIL ir_$case: $message"
  exit 1
}

# Shift power
# Run in a session of its own (IR_STEP=power), because the solver takes the
# Liberty power of every cell that has a view and ignores the power given to it.
# Half the flops toggle each shift cycle, so every flop and lockup latch
# output makes 0.5 transitions a scan_clk period. Functional inputs are held
# by the tester, and the disabled SRAMs keep their outputs.
if {[info exists ::env(IR_STEP)]} {
  set ::env(FLOW_CORNERS) SS
  source flow/setup.tcl
  read_db $database
  set_flow_rc
  read_mode_sdc shift
  set spef [expr {[info exists ::env(IR_SPEF)] ? $::env(IR_SPEF) : ""}]
  if {$spef ne ""} {
    read_spef $spef
    set_propagated_clock [all_clocks]
    set parasitics [file tail $spef]
  } else {
    estimate_parasitics -placement
    set parasitics "placement estimate"
  }
  # OpenSTA passes no rising clock edge through a clock gate whose SE is held
  # at 1, which leaves the gated leaf clusters and most flops without clock
  # power. The constant moves from the scan_en port to the shift mux selects
  # of the roots, as in the clock report.
  unset_case_analysis [get_ports scan_en]
  set_case_analysis 1 [get_pins -of_objects [get_cells u_clk_group*.u_shift_mux.u_mux] -filter "lib_pin_name == A2"]
  set_case_analysis 1 [get_pins -of_objects [get_cells u_clk_group*.u_shift_mux.u_select_inv] -filter "lib_pin_name == A"]

  # Register clock pins with a rising scan clock arrival
  sta::redirect_string_begin
  report_worst_slack -max
  sta::redirect_string_end
  set clock_pins [all_registers -clock_pins]
  set clocked 0
  foreach pin $clock_pins {
    set paths [[lindex [$pin vertices] 0] path_iterator rise max]
    while {[$paths has_next]} {
      if {[string match "* ^ (clock *" [[$paths next] tag]]} {
        incr clocked
        break
      }
    }
    $paths finish
  }
  if {$clocked == 0} {
    puts "shift clock pins: none of [llength $clock_pins] register clock pins is clocked"
    exit 1
  }
  puts "shift clock pins: $clocked of [llength $clock_pins] register clock pins clocked"

  set period [get_property [get_clocks scan_clk] period]
  set_power_activity -input -density 0 -duty 0
  set_power_activity -input_ports [get_ports scan_in*] -density [expr {0.5 / $period}] -duty 0.5
  set registers [get_cells -filter "ref_name =~ SDF* || ref_name =~ DFF* || ref_name =~ DLL* || ref_name =~ DHL*"]
  set_power_activity -pins [get_pins -of_objects $registers -filter "direction == output"] -density [expr {0.5 / $period}] -duty 0.5
  set_power_activity -pins [get_pins -of_objects [get_cells -filter "ref_name =~ fakeram*"] -filter "direction == output"] -density 0 -duty 0
  puts [format "shift activity: 0.5 transitions a %.1f ns scan_clk cycle on the outputs of %d flops and latches, parasitics %s" \
    [expr {$period * [sta::time_ui_sta 1.0] * 1e9}] [llength $registers] $parasitics]

  set table [open $out_dir/shift_instances.tsv w]
  puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
  foreach inst [sta::network_leaf_instances] {
    set name [string map {\\ {}} [get_full_name $inst]]
    puts $table [join [list $name [get_property $inst ref_name] {*}[sta::instance_power $inst [sta::cmd_scene]]] \t]
  }
  close $table
  exit 0
}

if {$case ni {peak shift}} { fail "IR_CASE must be peak or shift" }
if {![file exists $database]} { fail "no database $database" }
file mkdir $out_dir

if {$case eq "peak"} {
  # The sign-off power check runs the save burst on the final netlist and
  # lists every instance at SS. The whole burst, SRAMs included, is scaled by 1.25.
  set scale 1.25
  set table [expr {[info exists ::env(IR_POWER)] ? $::env(IR_POWER) : "$build_dir/signoff/zouerat_pss/power/instances.tsv"}]
  set source "[file tail $table] (save burst) x $scale"
  set activity "the workload's steady save burst, each instance's power from $table"
} else {
  set scale 1.0
  set table $out_dir/shift_instances.tsv
  file delete $table
  set spef [expr {[info exists ::env(IR_SPEF)] ? $::env(IR_SPEF) : ""}]
  if {$spef ne "" && ![file exists $spef]} { fail "no parasitics file $spef" }
  set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]
  if {[catch {exec env IR_STEP=power openroad -threads $threads -exit -no_init [info script] 2>@1} output]} {
    puts $output
    fail "the shift power session failed"
  }
  set activity ""
  set clock_pins ""
  foreach line [split $output "\n"] {
    if {[string match "shift activity:*" $line]} { set activity [string range $line 16 end] }
    if {[string match "shift clock pins:*" $line]} { set clock_pins [string range $line 18 end] }
  }
  if {$clock_pins eq ""} { fail "the shift power session printed no clock pin count" }
  puts "shift clock pins: $clock_pins"
  set source "OpenSTA shift power, [expr {$spef eq "" ? "placement estimate" : [file tail $spef]}]"
}
if {![file exists $table]} { fail "no instance power table $table" }

read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Grid
# Without the M8 and M9 mesh the bumps have nothing to feed.
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} { fail "no net $net_name" }
  set straps 0
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} { incr straps }
    }
  }
  if {$straps == 0} { fail "$net_name has no M9 straps in $database" }
}
set unplaced 0
set floating 0
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} { incr unplaced }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} { incr floating }
  }
}
if {$unplaced} { fail "$unplaced instances are not placed" }
if {$floating} { fail "$floating supply pins are on no net (global_connect missing after a repair)" }

# Instance power
# The SRAMs take the figures of the specification in place of their Liberty
# view. Taps, fill and decap cells count when the table has them, every other
# cell must have a power.
set watts [dict create]
set in [open $table]
gets $in header
if {[lindex [split $header \t] 0] ne "instance" || [lindex [split $header \t] end] ne "total_w"} {
  fail "$table is not an instance power table"
}
set strangers 0
while {[gets $in line] >= 0} {
  set fields [split $line \t]
  # The table drops the escapes of the database's names.
  set inst [$block findInst [regsub -all {([][])} [lindex $fields 0] {\\\1}]]
  if {$inst eq "NULL"} { set inst [$block findInst [lindex $fields 0]] }
  if {$inst eq "NULL"} {
    incr strangers
    continue
  }
  if {[[$inst getMaster] isBlock]} { continue }
  set power [lindex $fields end]
  if {![string is double -strict $power]} { fail "no power for [lindex $fields 0] in $table" }
  dict set watts $inst [expr {$scale * $power}]
}
close $in
if {$strangers} { fail "$strangers instances of $table are not in $database" }
set missing 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]] || [dict exists $watts $inst]} { continue }
  incr missing
  if {$missing <= 3} { puts "  no power for [$inst getName]" }
}
if {$missing} { fail "$missing cells have no power in $table" }

set logic_w 0.0
dict for {inst power} $watts { set logic_w [expr {$logic_w + $power}] }
set sram_mw [dict create fakeram_256x128 2.5 fakeram7_64x256 2.0 fakeram7_128x64 0.8]
set sram_w 0.0
set srams 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![dict exists $sram_mw $master]} { continue }
  set power [expr {$scale * [dict get $sram_mw $master] * 1e-3}]
  dict set watts $inst $power
  set sram_w [expr {$sram_w + $power}]
  incr srams
}
if {$srams != 11} { fail "found $srams SRAM macros, expected 11" }
dict for {inst power} $watts {
  set_pdnsim_inst_power -inst [$inst getName] -power $power
}

# Bump feed points
# The points are those of the sign-off configuration, written by
# scripts/bump_sources.tcl. Each one feeds a square of its strap's width.
set config [read [open signoff/zouerat_pss.toml]]
set sources [dict create]
foreach net_name {VDD VSS} {
  if {![regexp "\nsources\\.$net_name = \\\[(.*?)\n\\\]" $config -> list]} { fail "no sources.$net_name in signoff/zouerat_pss.toml" }
  set volts [expr {$net_name eq "VDD" ? $supply : 0.0}]
  set vsrc [open $out_dir/$net_name.vsrc w]
  set count 0
  foreach {- layer x y} [regexp -all -inline {\["(\w+)", ([-0-9.]+), ([-0-9.]+)\]} $list] {
    set width 0
    set x_dbu [expr {round($x * $dbu)}]
    set y_dbu [expr {round($y * $dbu)}]
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne $layer} { continue }
        if {$x_dbu < [$box xMin] || $x_dbu > [$box xMax] || $y_dbu < [$box yMin] || $y_dbu > [$box yMax]} { continue }
        set width [expr {min([$box getDX], [$box getDY]) / double($dbu)}]
      }
    }
    if {$width == 0} { fail "feed point ($x, $y) lies on no $layer strap of $net_name" }
    puts $vsrc "$x, $y, $width, $volts"
    dict lappend sources $net_name [list $x $y]
    incr count
  }
  close $vsrc
  if {$count == 0} { fail "sources.$net_name lists no feed point" }
}

# Analysis
# The grid's resistances are the technology LEF's, which the flow's
# set_layer_rc values for M8 and M9 equal.
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0
set results [dict create]
foreach net_name {VDD VSS} {
  set voltage_file $out_dir/$net_name.voltage.csv
  file delete $voltage_file
  if {[catch {analyze_power_grid -net $net_name -vsrc $out_dir/$net_name.vsrc -voltage_file $voltage_file} message]} {
    fail "analyze_power_grid on $net_name: $message"
  }
  if {![file exists $voltage_file]} { fail "analyze_power_grid wrote no voltages for $net_name" }

  # Worst drop over every cell and macro supply pin
  set ideal [expr {$net_name eq "VDD" ? $supply : 0.0}]
  set worst -1.0
  set seen [dict create]
  set in [open $voltage_file]
  gets $in
  while {[gets $in line] >= 0} {
    lassign [split $line ,] inst_name terminal layer x y voltage
    if {![string is double -strict $voltage]} { fail "unreadable line in $voltage_file: $line" }
    dict set seen $inst_name 1
    set drop [expr {abs($voltage - $ideal)}]
    if {$drop > $worst} {
      set worst $drop
      set where "$inst_name ($x, $y)"
    }
  }
  close $in

  # A cell left off the grid draws no current and would hide its drop.
  set loose 0
  dict for {inst power} $watts {
    if {$power > 0 && ![dict exists $seen [$inst getName]]} { incr loose }
  }
  if {$loose} { fail "$loose instances with power are not on the $net_name grid" }
  if {$worst < 0} { fail "no voltages for $net_name" }
  dict set results $net_name [list $worst $where]
}

# Report
set report [open $out_dir/ir_$case.rpt w]
set title [expr {$case eq "peak" ? "save burst at 1.25 times its power" : "scan shift, half the flops toggling at 250 MHz"}]
set lines [list \
  "IR drop, $title" \
  "database $database" \
  "corner SS, $supply V, 100 C" \
  "activity $activity" \
  {*}[expr {$case eq "shift" ? [list "clock pins $clock_pins"] : {}}] \
  [format "power %.2f mW: cells %.2f mW (%s), SRAMs %.2f mW (estimate)" \
    [expr {($logic_w + $sram_w) * 1e3}] [expr {$logic_w * 1e3}] $source [expr {$sram_w * 1e3}]] \
  "sources [llength [dict get $sources VDD]] VDD and [llength [dict get $sources VSS]] VSS feed points on M9" \
  [format "%-5s %9s %7s %7s  %s" rail drop_mV drop_% limit_% worst]]
set failed 0
dict for {net_name result} $results {
  lassign $result worst where
  set pct [expr {100.0 * $worst / $supply}]
  set verdict [expr {$pct <= $limit_pct ? "PASS" : "FAIL"}]
  if {$verdict eq "FAIL"} { set failed 1 }
  lappend lines [format "%-5s %9.2f %7.2f %7.1f  %s %s" $net_name [expr {$worst * 1e3}] $pct $limit_pct $verdict $where]
}
lappend lines "[expr {$failed ? "FAIL" : "PASS"}] ir_$case (estimate: the SRAM powers are the specification's figures)"
foreach line $lines {
  puts $line
  puts $report $line
}
close $report

# Outline, macros and feed points for the picture
set geometry [open $out_dir/layout.txt w]
set die [$block getDieArea]
puts $geometry "die [expr {[$die xMin] / double($dbu)}] [expr {[$die yMin] / double($dbu)}] [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]"
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} { continue }
  set box [$inst getBBox]
  puts $geometry "macro [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]"
}
dict for {net_name points} $sources {
  foreach point $points { puts $geometry "source $net_name $point" }
}
dict for {net_name result} $results {
  puts $geometry "worst $net_name [expr {[lindex $result 0] * 1e3}]"
}
puts $geometry "supply $supply"
puts $geometry "limit [expr {$supply * $limit_pct * 10.0}]"
puts $geometry "case $case"
close $geometry

exit $failed
