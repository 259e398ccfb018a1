# Two-tap CRPR check: openroad -exit -no_init scripts/tap_crpr.tcl (TAP_NETLIST, default tests/tap_crpr.v)
#
# Two roots take their clocks from taps of one delay line, as the shift
# groups do. OpenSTA must find the tap as the common pin of the two generated
# clocks and credit its late minus early arrival on every path between them.
# Run by hand when the shift line changes or OpenROAD is updated.
set netlist [expr {[info exists ::env(TAP_NETLIST)] ? $::env(TAP_NETLIST) : "tests/tap_crpr.v"}]
set tolerance 0.1

# Corners
# One session a corner, as for every shift figure of the flow.
if {![info exists ::env(TAP_CORNER)]} {
  set failed 0
  foreach corner {SS FF} {
    set ::env(TAP_CORNER) $corner
    set ::env(FLOW_CORNERS) $corner
    catch {exec openroad -threads 1 -exit -no_init [info script] 2>@1} output
    set complete 0
    foreach line [split $output "\n"] {
      if {[string match "| *" $line]} { puts [string range $line 2 end] }
      if {[string match "| FAIL *" $line]} { set failed 1 }
      if {$line eq "|| complete"} { set complete 1 }
    }
    if {!$complete} {
      puts "FAIL $corner: the check did not complete"
      set failed 1
    }
  }
  puts [expr {$failed ? "tap CRPR: FAIL" : "tap CRPR: PASS"}]
  exit $failed
}
set corner $::env(TAP_CORNER)

source flow/setup.tcl
read_physical
read_verilog $netlist
link_design tap_crpr

# Clocks as in the shift SDC, with its derates
create_clock -name scan_clk -period 4000 [get_ports scan_clk]
create_generated_clock -name group_0 -source [get_ports scan_clk] -combinational [get_pins u_root_0/Y]
create_generated_clock -name group_1 -source [get_ports scan_clk] -combinational [get_pins u_root_1/Y]
set_propagated_clock [all_clocks]
set_case_analysis 1 [get_ports select]
set_case_analysis 1 [get_ports scan_en]
set_input_delay 0 -clock scan_clk [get_ports scan_in]
set_output_delay 0 -clock scan_clk [get_ports scan_out]
set_operating_conditions -analysis_type on_chip_variation
foreach direction {-early -late} factor {0.95 1.05} {
  foreach kind {-cell_delay -net_delay} { set_timing_derate $direction $factor $kind }
}
set sta_crpr_enabled 1
set sta_crpr_mode same_pin
proc say {text} { puts "| $text" }

# Late minus early arrival of scan_clk at a pin, for one edge
proc spread {pin edge} {
  set mark [expr {$edge eq "rise" ? "\\^" : "v"}]
  set times {}
  foreach side {max min} {
    set vertex [lindex [[get_pins $pin] vertices] 0]
    set paths [$vertex path_iterator $edge $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp "^\\S+ \\S+ \\S+ scan_clk $mark \\(clock prop" [$path tag]]} { dict set times $side [expr {[$path arrival] * 1e12}] }
    }
    $paths finish
  }
  if {[dict size $times] != 2} { return "" }
  return [expr {[dict get $times max] - [dict get $times min]}]
}

# CRPR credited on the worst path of a report
proc credit {args} {
  sta::redirect_string_begin
  report_checks {*}$args -format full_clock_expanded -digits 3
  set text [sta::redirect_string_end]
  if {![regexp -line {^\s*(-?[\d.]+)\s+[-\d.]+\s+clock reconvergence pessimism} $text -> value]} { return "" }
  return $value
}

# Arrivals are read only once the timing is up to date.
sta::redirect_string_begin
report_worst_slack -max
report_worst_slack -min
sta::redirect_string_end
set tap u_line_9/Y
set rise [spread $tap rise]
set fall [spread $tap fall]
if {$rise eq "" || $fall eq ""} {
  say "FAIL $corner: no early and late arrival of scan_clk at $tap"
  puts "|| complete"
  exit
}
say [format "%s tap 1 (%s): late minus early %.2f ps rising, %.2f ps falling" $corner $tap $rise $fall]

# Paths between the roots
# The flop-to-flop paths launch and capture on rising edges, which is what
# the spacing rests on, so their credit must equal the rising spread. The
# latch opens on the falling edge of group 0 and the flop captures on the
# rising edge of group 1, so no single spread is exact there. Its credit
# must be one of the two spreads at tap 1 and not exceed the smaller. The report gives the credit as a
# negative term of the required time for hold and a positive one for setup.
set smaller [expr {min($rise, $fall)}]
foreach {label args} {
  "flop to flop hold" {-path_delay min -from u_launch/CLK -to u_capture/D}
  "flop to flop setup" {-path_delay max -from u_launch/CLK -to u_capture/D}
  "latch to flop hold" {-path_delay min -through u_latch/Q -to u_capture/SI}
} {
  set value [credit {*}$args]
  if {$value eq ""} {
    say "FAIL $corner $label: no CRPR line in the report"
    continue
  }
  set value [expr {abs($value)}]
  if {[string match flop* $label]} {
    set pass [expr {abs($value - $rise) <= $tolerance}]
    say [format "%s %s %s: CRPR %.2f ps, rising spread at tap 1 %.2f ps" [expr {$pass ? "PASS" : "FAIL"}] $corner $label $value $rise]
  } else {
    set match [expr {abs($value - $rise) <= $tolerance ? "the rising spread" : (abs($value - $fall) <= $tolerance ? "the falling spread" : "neither spread")}]
    set pass [expr {$match ne "neither spread" && $value <= $smaller + $tolerance}]
    say [format "%s %s %s: CRPR %.2f ps, %s, at most %.2f ps allowed" [expr {$pass ? "PASS" : "FAIL"}] $corner $label $value $match $smaller]
  }
}
puts "|| complete"
