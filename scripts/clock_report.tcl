# Clock tree figures of a database: openroad -exit -no_init scripts/clock_report.tcl (CLOCK_DB, default the tree stage)
source flow/setup.tcl

set insertion_limit 350.0
set skew_limit 80.0
set spacing_limit 200.0
set slew_limit 60.0
set database [expr {[info exists ::env(CLOCK_DB)] ? $::env(CLOCK_DB) : [stage_db cts]}]

# Modes
# Constraints can't be unloaded from a session, so each mode is measured in a
# session of its own and this one only collects the verdicts. Clock-pin slew
# is judged at the typical corner, in a func session of its own. Shift gets a
# session for each corner, because with two corners loaded OpenSTA gives the
# group clocks the slow latency at the fast corner too.
if {![info exists ::env(CLOCK_MODE)]} {
  set failed 0
  foreach {mode session_corners} {func {SS FF} shift SS shift FF typical TT} {
    set ::env(CLOCK_MODE) $mode
    set ::env(FLOW_CORNERS) $session_corners
    catch {exec openroad -threads $threads -exit -no_init [info script] 2>@1} output
    set complete 0
    foreach line [split $output "\n"] {
      if {[string match "| *" $line]} { puts [string range $line 2 end] }
      if {[string match "| FAIL *" $line]} { set failed 1 }
      if {$line eq "|| complete"} { set complete 1 }
    }
    if {!$complete} {
      puts "FAIL $mode: the measurement did not complete"
      set failed 1
    }
  }
  puts [expr {$failed ? "clock report: FAIL" : "clock report: PASS"}]
  exit $failed
}
set mode $::env(CLOCK_MODE)

read_db $database
set_flow_rc
set block [ord::get_db_block]
set ::clock_tree_built 1

# Clocks and case analysis without the path exceptions
# Arrivals are read from path tags, and OpenSTA writes out the pin list of
# every exception a tag belongs to, which with the 19,000 SI pins of the func
# SDC took minutes a pin. Exceptions don't move a clock arrival.
foreach command {set_false_path set_max_delay set_multicycle_path} {
  rename $command sdc_$command
  proc $command {args} {}
}
read_mode_sdc [expr {$mode eq "typical" ? "func" : $mode}]
foreach command {set_false_path set_max_delay set_multicycle_path} {
  rename $command {}
  rename sdc_$command $command
}
set_propagated_clock [all_clocks]

# OpenSTA passes no clock edge through a clock gate whose SE is held at 1,
# which would leave most shift registers without an arrival. In shift the
# constant therefore moves from the scan_en port to the shift mux selects of
# the roots, which is all the clock structure takes from it.
if {$mode eq "shift"} {
  unset_case_analysis [get_ports scan_en]
  set_case_analysis 1 [get_pins -of_objects [get_cells u_clk_group*.u_shift_mux.u_mux] -filter "lib_pin_name == A2"]
  set_case_analysis 1 [get_pins -of_objects [get_cells u_clk_group*.u_shift_mux.u_select_inv] -filter "lib_pin_name == A"]
}
# Parasitics
# CLOCK_SPEF names a folder with one SPEF a corner (zouerat_pss_ss.spef and
# so on, as make views writes them); without it they are estimated from
# placement.
if {[info exists ::env(CLOCK_SPEF)]} {
  foreach corner $corners {
    read_spef -corner $corner $::env(CLOCK_SPEF)/zouerat_pss_[string tolower $corner].spef
  }
  puts "| parasitics: extracted, $::env(CLOCK_SPEF)"
} else {
  estimate_parasitics -placement
  puts "| parasitics: estimated from placement"
}
sta::redirect_string_begin
report_worst_slack -max
report_worst_slack -min
sta::redirect_string_end

proc say {text} { puts "| $text" }
proc verdict {pass text} {
  say "[expr {$pass ? "PASS" : "FAIL"}] $text"
}

# Rising-edge arrival of a clock pin in ps, {corner value}, from the late or
# the early side of the timer
proc arrivals {pin side} {
  global clock
  set found {}
  set vertex [lindex [$pin vertices] 0]
  set paths [$vertex path_iterator rise $side]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop} [$path tag] -> corner name] || $name ni $clock} { continue }
    set time [expr {[$path arrival] * 1e12}]
    if {[dict exists $found $corner]} {
      set time [expr {$side eq "max" ? max($time, [dict get $found $corner]) : min($time, [dict get $found $corner])}]
    }
    dict set found $corner $time
  }
  $paths finish
  return $found
}

# Flop and macro clock pins of a clock
# Clock gates and lockup latches are level-sensitive and are left out.
proc sink_pins {clock} {
  set pins [all_registers -clock $clock -edge_triggered -clock_pins]
  set macros [get_cells -quiet -filter "ref_name =~ fakeram*"]
  foreach pin [get_pins -quiet -of_objects $macros -filter "lib_pin_name == clk"] {
    if {[lsearch -exact $pins $pin] < 0} { lappend pins $pin }
  }
  return $pins
}

proc summary {values} {
  set count [llength $values]
  if {$count == 0} { return {0 0 0 0} }
  return [list $count [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] [expr {[tcl::mathop::+ {*}$values] / $count}]]
}

# Functional mode
# Insertion and skew are read from the late arrivals at every sink of
# core_clk, so the 5% derate counts against the limits.
if {$mode eq "func"} {
  set clock core_clk
  set pins [sink_pins $clock]
  foreach corner $corners {
    set late {}
    foreach pin $pins {
      set times [arrivals $pin max]
      if {[dict exists $times $corner]} { lappend late [dict get $times $corner] }
    }
    lassign [summary $late] count low high mean
    if {$count == 0 || $count != [llength $pins]} {
      verdict 0 "func $corner: [llength $pins] sinks, $count with a propagated arrival"
      continue
    }
    say [format "func %s: %d sinks, insertion min %.1f max %.1f mean %.1f ps, skew %.1f ps" $corner $count $low $high $mean [expr {$high - $low}]]
    verdict [expr {$high <= $insertion_limit}] [format "func %s insertion %.1f ps (limit %.0f)" $corner $high $insertion_limit]
    verdict [expr {$high - $low <= $skew_limit}] [format "func %s skew %.1f ps (limit %.0f)" $corner [expr {$high - $low}] $skew_limit]
  }
}

# Clock-pin slew at the typical corner, at every flop, latch, clock gate and
# macro clock pin of both functional clocks
if {$mode eq "typical"} {
  set pins [all_registers -clock_pins]
  foreach pin [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name =~ ICG* || ref_name =~ fakeram*"] -filter "lib_pin_name == CLK || lib_pin_name == clk"] {
    lappend pins $pin
  }
  set worst 0.0
  set worst_pin ""
  foreach pin $pins {
    set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    if {$slew > $worst} {
      set worst $slew
      set worst_pin [get_full_name $pin]
    }
  }
  say [format "func TT: %d clock pins, slew at most %.1f ps at %s" [llength $pins] $worst $worst_pin]
  verdict [expr {[llength $pins] > 0 && $worst <= $slew_limit}] [format "func TT clock-pin slew %.1f ps (limit %.0f)" $worst $slew_limit]
}

# Shift mode
# Each sink belongs to the group whose root its clock passes. The APB
# registers take scan_clk through the APB clock mux with group 0 timing.
# Spacing is counted from the latest late arrival of group k to the earliest
# early arrival of group k+1.
proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] eq "OUTPUT" && [$iterm getNet] ne "NULL"} { return [$iterm getNet] }
  }
  return ""
}

proc group_of_sinks {start_nets group} {
  global group_of
  set queue $start_nets
  set seen [dict create]
  while {[llength $queue]} {
    set net [lindex $queue end]
    set queue [lrange $queue 0 end-1]
    if {[dict exists $seen $net]} { continue }
    dict set seen $net 1
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} { continue }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock] || ([$master isSequential] && ![string match ICG* [$master getName]])} {
        dict set group_of [string map {\\ {}} [$inst getName]] $group
      } elseif {[set next [output_net $inst]] ne ""} {
        lappend queue $next
      }
    }
  }
}

if {$mode eq "shift"} {
  set group_of [dict create]
  set groups {}
  foreach inst [$block getInsts] {
    if {[regexp {^u_clk_group(\d+)\.u_mode_mux\.u_mux$} [$inst getName]  -> group]} {
      lappend groups $group
      set start [list [output_net $inst]]
      if {$group == 0} { lappend start [output_net [$block findInst u_apb_clock_mux.u_mux]] }
      group_of_sinks $start $group
    }
  }
  set groups [lsort -integer $groups]
  if {[llength $groups] != 4} { verdict 0 "shift: [llength $groups] group roots found, 4 expected" }

  # scan_clk and the group clocks that the shift SDC puts on the roots
  set clock [lmap shift_clock [all_clocks] {get_property $shift_clock name}]
  set pins [sink_pins $clock]
  set core_groups $group_of
  set group_of [dict create]
  group_of_sinks [list [output_net [$block findInst u_apb_clock_mux.u_mux]]] apb
  set apb_registers $group_of
  set group_of $core_groups
  set lost 0
  foreach pin $pins {
    if {![dict exists $group_of [get_full_name [$pin instance]]]} { incr lost }
  }
  verdict [expr {$lost == 0 && [llength $pins] > 0}] "shift: [llength $pins] sinks, $lost outside the four groups"

  # Spacing is judged on the derated arrivals. Each delay line and tree then
  # carries its own 5% each way, which alone takes about a tenth of group
  # k+1's insertion from the spacing, so the arrivals without derates are
  # printed as well.
  foreach derated {1 0} {
    if {!$derated} {
      set_timing_derate -early 1.0 -cell_delay
      set_timing_derate -late 1.0 -cell_delay
      set_timing_derate -early 1.0 -net_delay
      set_timing_derate -late 1.0 -net_delay
      sta::redirect_string_begin
      report_worst_slack -max
      sta::redirect_string_end
    }
    set early [dict create]
    set late [dict create]
    foreach pin $pins {
      set name [get_full_name [$pin instance]]
      if {![dict exists $group_of $name]} { continue }
      set group [dict get $group_of $name]
      set keys [list $group]
      if {[dict exists $apb_registers $name]} { lappend keys apb }
      foreach key $keys {
        dict for {corner time} [arrivals $pin min] { dict lappend early $corner,$key $time }
        dict for {corner time} [arrivals $pin max] { dict lappend late $corner,$key $time }
      }
    }

    foreach corner $corners {
      set previous ""
      foreach group $groups {
        if {![dict exists $early $corner,$group]} {
          verdict 0 "shift $corner group $group: no arrival"
          set previous ""
          continue
        }
        lassign [summary [dict get $early $corner,$group]] count first
        lassign [summary [dict get $late $corner,$group]] count - last
        if {$derated} {
          say [format "shift %s group %d: %d sinks, arrivals %.1f to %.1f ps, spread %.1f ps" $corner $group $count $first $last [expr {$last - $first}]]
          if {$group == 0 && [dict exists $early $corner,apb]} {
            lassign [summary [dict get $early $corner,apb]] count apb_first
            lassign [summary [dict get $late $corner,apb]] count - apb_last
            say [format "shift %s group 0, APB registers: %d sinks, arrivals %.1f to %.1f ps" $corner $count $apb_first $apb_last]
          }
        }
        if {$previous ne ""} {
          set spacing [expr {$first - $previous}]
          if {$derated} {
            verdict [expr {$spacing >= $spacing_limit}] [format "shift %s spacing group %d to %d: %.1f ps (limit %.0f)" $corner [expr {$group - 1}] $group $spacing $spacing_limit]
          } else {
            say [format "shift %s spacing group %d to %d without derates: %.1f ps" $corner [expr {$group - 1}] $group $spacing]
          }
        }
        set previous $last
      }
    }
  }
}

puts "|| complete"
