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

# Arrival of a clock pin in ps, {corner value}, from the late or the early
# side of the timer, for the rising edge unless told otherwise
proc arrivals {pin side {edge rise}} {
  global clock
  set found {}
  set mark [expr {$edge eq "rise" ? "\\^" : "v"}]
  set vertex [lindex [$pin vertices] 0]
  set paths [$vertex path_iterator $edge $side]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp "^\\S+ (\\S+) \\S+ (\\S+) $mark \\(clock prop" [$path tag] -> corner name] || $name ni $clock} { continue }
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

  # Taps of the shift line
  # Tap k is the cell output that feeds root k's shift mux. Its late minus
  # early rising arrival is the CRPR credit of the crossing from group k,
  # because the clock paths of groups k and k+1 share everything up to it.
  set taps {}
  foreach group $groups {
    set net [[[$block findInst u_clk_group$group.u_shift_mux.u_mux] findITerm A1] getNet]
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "OUTPUT"} { set driver [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] }
    }
    # Before the tree stage scan_clk may reach the line straight from its port,
    # and the line's first input then stands in for tap 0.
    if {$driver eq "" && $group == 0} {
      set driver [get_pins "u_shift_line.delay_line\\\[0\\\].u_delay_cell/A"]
      say "shift: scan_clk reaches the line from its port, tap 0 read at the line's input"
    }
    if {$driver eq ""} {
      verdict 0 "shift: no driver found for the tap of group $group"
      exit
    }
    lappend taps $driver
  }
  set mux_inputs [lmap group $groups {get_pins u_clk_group$group.u_shift_mux.u_mux/A1}]

  # Group arrivals
  # Rising and falling, early and late, for every group and for the APB
  # registers, and the same at the taps.
  proc group_arrivals {} {
    global pins group_of apb_registers taps mux_inputs
    set result [dict create]
    foreach pin $pins {
      set name [get_full_name [$pin instance]]
      if {![dict exists $group_of $name]} { continue }
      set keys [list [dict get $group_of $name]]
      if {[dict exists $apb_registers $name]} { lappend keys apb }
      foreach key $keys {
        foreach edge {rise fall} {
          foreach side {min max} {
            dict for {corner time} [arrivals $pin $side $edge] { dict lappend result $corner,$key,$edge,$side $time }
          }
        }
      }
    }
    foreach tap $taps mux $mux_inputs group {0 1 2 3} {
      foreach edge {rise fall} {
        foreach side {min max} {
          dict for {corner time} [arrivals $tap $side $edge] { dict set result $corner,tap$group,$edge,$side $time }
          dict for {corner time} [arrivals $mux $side $edge] { dict set result $corner,mux$group,$edge,$side $time }
        }
      }
    }
    return $result
  }
  proc first {times key} {
    if {![dict exists $times $key]} { return "" }
    return [tcl::mathfunc::min {*}[dict get $times $key]]
  }
  proc last {times key} {
    if {![dict exists $times $key]} { return "" }
    return [tcl::mathfunc::max {*}[dict get $times $key]]
  }

  # Spacing
  # Requirement 5 is judged with the 5% derates and with CRPR at the shared
  # tap: the earliest rising arrival of group k+1, less the latest of group
  # k, plus the late minus early arrival at tap k. The figures without CRPR
  # and without derates are printed beside it.
  set derated_times [group_arrivals]
  foreach direction {-early -late} {
    foreach kind {-cell_delay -net_delay} { set_timing_derate $direction 1.0 $kind }
  }
  sta::redirect_string_begin
  report_worst_slack -max
  sta::redirect_string_end
  set plain_times [group_arrivals]
  foreach direction {-early -late} factor {0.95 1.05} {
    foreach kind {-cell_delay -net_delay} { set_timing_derate $direction $factor $kind }
  }
  sta::redirect_string_begin
  report_worst_slack -max
  sta::redirect_string_end

  set period 4000.0
  foreach corner $corners {
    set complete 1
    foreach group $groups {
      if {[first $derated_times $corner,$group,rise,min] eq "" || [first $derated_times $corner,tap$group,rise,min] eq ""} {
        verdict 0 "shift $corner group $group: no arrival at its sinks or its tap"
        set complete 0
      }
    }
    if {!$complete} { continue }
    foreach group $groups {
      set early [first $derated_times $corner,$group,rise,min]
      set late [last $derated_times $corner,$group,rise,max]
      set count [llength [dict get $derated_times $corner,$group,rise,min]]
      say [format "shift %s group %d: %d sinks, arrivals %.1f to %.1f ps, spread %.1f ps" $corner $group $count $early $late [expr {$late - $early}]]
      if {$group == 0 && [dict exists $derated_times $corner,apb,rise,min]} {
        say [format "shift %s group 0, APB registers: %d sinks, arrivals %.1f to %.1f ps" $corner \
          [llength [dict get $derated_times $corner,apb,rise,min]] [first $derated_times $corner,apb,rise,min] [last $derated_times $corner,apb,rise,max]]
      }
      set tap_early [first $plain_times $corner,tap$group,rise,min]
      set tap_late [last $plain_times $corner,tap$group,rise,max]
      say [format "shift %s group %d without derates: tap %.1f to %.1f ps, branch %.1f to %.1f ps" $corner $group $tap_early $tap_late \
        [expr {[first $plain_times $corner,$group,rise,min] - $tap_early}] [expr {[last $plain_times $corner,$group,rise,max] - $tap_late}]]
    }
    foreach group [lrange $groups 0 end-1] {
      set next [expr {$group + 1}]
      set plain [expr {[first $plain_times $corner,$next,rise,min] - [last $plain_times $corner,$group,rise,max]}]
      set derated [expr {[first $derated_times $corner,$next,rise,min] - [last $derated_times $corner,$group,rise,max]}]
      set credit [expr {[last $derated_times $corner,tap$group,rise,max] - [first $derated_times $corner,tap$group,rise,min]}]
      say [format "shift %s spacing group %d to %d: %.1f ps without derates, %.1f ps with derates, %.1f ps CRPR at tap %d" \
        $corner $group $next $plain $derated $credit $group]
      verdict [expr {$derated + $credit >= $spacing_limit}] [format "shift %s spacing group %d to %d with derates and CRPR: %.1f ps (limit %.0f)" \
        $corner $group $next [expr {$derated + $credit}] $spacing_limit]
    }

    # Falling edges
    # They are printed and not judged. Times are from the rising edge at the
    # scan_clk pin, and the gap is to the nearest rising window of any group
    # in this period or the next, negative where the two overlap.
    foreach group $groups {
      set fall_early [first $derated_times $corner,$group,fall,min]
      set fall_late [last $derated_times $corner,$group,fall,max]
      set gap ""
      foreach other $groups {
        set rise_early [first $derated_times $corner,$other,rise,min]
        set rise_late [last $derated_times $corner,$other,rise,max]
        foreach shift {0.0 4000.0 8000.0} {
          set distance [expr {max($rise_early + $shift - $fall_late, $fall_early - $rise_late - $shift)}]
          if {$gap eq "" || $distance < $gap} {
            set gap $distance
            set nearest [format "group %d%s" $other [expr {$shift > 0 ? " +[expr {int($shift / $period)}] period" : ""}]]
          }
        }
      }
      say [format "shift %s group %d falling: %.1f to %.1f ps, nearest rise %s, gap %.1f ps" $corner $group $fall_early $fall_late $nearest $gap]
    }

    # scan_en rule
    # Tap 3 must be low at its shift mux before scan_en changes, one period
    # after scan_clk falls at the pin (half a period after its rise). Judged at
    # SS with the late derate.
    if {$corner eq "SS"} {
      set pin_fall [expr {$period / 2}]
      set tap_fall [expr {[last $derated_times $corner,mux3,fall,max] - $pin_fall}]
      say [format "shift %s tap 3 falls %.1f ps after scan_clk at its shift mux, %.1f ps without derates" $corner $tap_fall \
        [expr {[last $plain_times $corner,mux3,fall,max] - $pin_fall}]]
      verdict [expr {$tap_fall <= $period}] [format "shift %s scan_en rule: margin %.1f ps" $corner [expr {$period - $tap_fall}]]
    }
  }

  # Chain crossings
  # Hold at each lockup latch and setup and hold from group 3 into the tail,
  # as OpenSTA reads them with derates and CRPR. Printed, not judged.
  foreach crossing {0 1 2} {
    set starts [get_pins -quiet scan_lockup_*_$crossing/CLK]
    if {![llength $starts]} { continue }
    set ends [find_timing_paths -path_delay min -from $starts -group_path_count 1]
    if {[llength $ends]} {
      say [format "shift %s latch crossing %d to %d: hold slack %.1f ps" [lindex $corners 0] $crossing [expr {$crossing + 1}] [get_property [lindex $ends 0] slack]]
    }
  }
  set tail_pins {}
  foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ SDF*"] -filter "lib_pin_name == SI"] {
    set name [get_full_name [$pin instance]]
    if {[dict exists $group_of $name] && [dict get $group_of $name] == 0} { lappend tail_pins $pin }
  }
  if {[llength $tail_pins]} {
    foreach delay {max min} check {setup hold} {
      set ends [find_timing_paths -path_delay $delay -from [get_clocks scan_clk_g3] -to $tail_pins -group_path_count 1]
      if {[llength $ends]} {
        say [format "shift %s group 3 into the tail: %s slack %.1f ps" [lindex $corners 0] $check [get_property [lindex $ends 0] slack]]
      }
    }
  }
}

puts "|| complete"
