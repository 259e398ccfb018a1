# Hand-off views read back in the tools that take them
#
# Run from the repository with `openroad -exit -no_init scripts/check_views.tcl`.
# VIEWS_DIR (default build/views) holds the views, and VIEWS_SCRATCH (default
# /tmp/viewcheck) gets the session logs and the one-instance tops.
set views [expr {[info exists ::env(VIEWS_DIR)] ? $::env(VIEWS_DIR) : "build/views"}]
set scratch [expr {[info exists ::env(VIEWS_SCRATCH)] ? $::env(VIEWS_SCRATCH) : "/tmp/viewcheck"}]
set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]
set ::env(VIEWS_DIR) $views
set ::env(VIEWS_SCRATCH) $scratch
set ::env(VIEWS_DIE) {266.544 192.240}
file mkdir $scratch

set passed 0
set failed 0
proc result {status message} {
  global passed failed
  puts "$status $message"
  if {$status eq "PASS"} { incr passed } else { incr failed }
}

# Every session gets a log of its own in the scratch folder. Its PASS and FAIL
# lines are counted here. A session that reports nothing, or stops on an error
# it did not report itself, fails.
set values [dict create]
proc run_session {name args} {
  global scratch values
  set log [open $scratch/$name.log w]
  set pipe [open |[concat $args {2>@1}] r]
  set results 0
  set failures 0
  while {[gets $pipe line] >= 0} {
    puts $log $line
    if {[regexp {^(PASS|FAIL) (.*)$} $line -> status message]} {
      result $status $message
      incr results
      if {$status eq "FAIL"} { incr failures }
    } elseif {[regexp {^VALUE (\S+) (\S+)$} $line -> key value]} {
      dict set values $key $value
    } elseif {[regexp {^(NOTE |Error|\[ERROR)} $line]} {
      puts $line
    }
  }
  close $log
  if {[catch {close $pipe}] && !$failures} {
    result FAIL "$name: session stopped on an error, see $scratch/$name.log"
  } elseif {$results == 0} {
    result FAIL "$name: session reported nothing, see $scratch/$name.log"
  }
}

# Files
set design zouerat_pss
set files [list $design.gds $design.lef $design.v $design.pg.v $design.scan]
foreach corner {ss tt ff} { lappend files ${design}_$corner.lib ${design}_$corner.spef }
foreach mode {func shift capture} { lappend files ${design}_$mode.sdc }
set missing {}
foreach file $files {
  if {![file isfile $views/$file] || [file size $views/$file] == 0} {
    lappend missing $file
    result FAIL "$file: missing or empty in $views"
  }
}
proc inputs_present {part args} {
  global missing
  set absent [lmap file $args {expr {$file in $missing ? $file : [continue]}}]
  if {[llength $absent]} { result FAIL "$part: not checked, [join $absent {, }] missing" }
  return [expr {[llength $absent] == 0}]
}
set openroad [list openroad -exit -no_init -threads $threads]

# Abstract
if {[inputs_present abstract $design.lef]} {
  run_session lef {*}$openroad scripts/check_views_lef.tcl
}

# Liberty, one corner a session
foreach corner {ss tt ff} {
  if {[inputs_present "$corner model" $design.lef ${design}_$corner.lib]} {
    set ::env(VIEWS_CORNER) $corner
    run_session lib_$corner {*}$openroad scripts/check_views_lib.tcl
  }
}

# The model is slower at every step from FF to SS.
foreach clock {core_clk pclk} {
  foreach side {max min} {
    set key $clock.clock_to_output_$side
    set times [lmap corner {ss tt ff} {
      expr {[dict exists $values $corner.$key] ? [dict get $values $corner.$key] : [continue]}
    }]
    if {[llength $times] != 3} {
      result FAIL "models: $clock $side clock-to-output not measured at every corner"
      continue
    }
    lassign $times ss tt ff
    result [expr {$ss > $tt && $tt > $ff ? "PASS" : "FAIL"}] \
      "models: $clock $side clock-to-output SS $ss, TT $tt, FF $ff ps, falling from SS to FF"
  }
}

# Netlist, parasitics and constraints
if {[inputs_present netlist $design.v ${design}_ss.spef ${design}_func.sdc]} {
  run_session netlist {*}$openroad scripts/check_views_netlist.tcl
}

# Scan chains
if {[inputs_present chains $design.scan]} {
  set chain_file $views/$design.scan
  set name [file tail $chain_file]
  set in [open $chain_file]
  set chains [dict create]
  set group_flops 0
  set enables {}
  set clocks {}
  set chain ""
  while {[gets $in line] >= 0} {
    set words [regexp -all -inline {\S+} $line]
    switch -- [lindex $words 0] {
      group { incr group_flops [lindex $words 3] }
      chain {
        set chain [lindex $words 1]
        if {[dict exists $chains $chain]} { result FAIL "$name: chain $chain listed twice" }
        dict set chains $chain {scan_in {} scan_out {} length -1 flops {}}
      }
      scan_in - scan_out - length { dict set chains $chain [lindex $words 0] [lindex $words 1] }
      scan_enable { lappend enables [lindex $words 1] }
      shift_clock { lappend clocks [lindex $words 1] }
      flop {
        set flops [dict get $chains $chain flops]
        dict set chains $chain flops [lappend flops [list [lindex $words 1] [lindex $words 3]]]
      }
    }
  }
  close $in

  set expected [lsort -dictionary [dict keys $chains]]
  set numbers {}
  for {set index 0} {$index < 16} {incr index} { lappend numbers $index }
  if {$expected ne $numbers} { puts "NOTE $name: chains numbered [join $expected { }]" }
  result [expr {$expected eq $numbers ? "PASS" : "FAIL"}] "$name: [dict size $chains] chains, 16 expected"

  set faults {}
  set total 0
  set lengths {}
  set seen [dict create]
  dict for {chain record} $chains {
    set flops [dict get $record flops]
    if {[dict get $record scan_in] ne "scan_in\[$chain\]" || [dict get $record scan_out] ne "scan_out\[$chain\]"} {
      lappend faults "chain $chain runs from [dict get $record scan_in] to [dict get $record scan_out]"
    }
    if {[dict get $record length] != [llength $flops]} {
      lappend faults "chain $chain has length [dict get $record length] but [llength $flops] flops"
    }
    set position 0
    foreach flop $flops {
      lassign $flop at instance
      if {$at != $position} { lappend faults "chain $chain lists position $at where $position belongs" }
      if {[dict exists $seen $instance]} { lappend faults "$instance is in chains [dict get $seen $instance] and $chain" }
      dict set seen $instance $chain
      incr position
    }
    incr total [llength $flops]
    lappend lengths [llength $flops]
  }
  if {$group_flops != $total} { lappend faults "groups hold $group_flops flops, chains $total" }
  if {[llength [lsort -unique $enables]] != 1 || [llength [lsort -unique $clocks]] != 1} {
    lappend faults "scan enable [lsort -unique $enables], shift clock [lsort -unique $clocks]"
  }
  foreach fault [lrange $faults 0 9] { puts "NOTE $name: $fault" }
  set range [expr {$total ? "[tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths]" : "none"}]
  result [expr {[llength $faults] == 0 && $total > 0 ? "PASS" : "FAIL"}] \
    "$name: $total flops, chain lengths $range, [llength $faults] faults"

  if {[dict exists $values scan_flops]} {
    set netlist_flops [dict get $values scan_flops]
    result [expr {$netlist_flops == $total ? "PASS" : "FAIL"}] \
      "$name: chains hold $total flops, the netlist has $netlist_flops scan flops"
  }
}

# Layout
if {[inputs_present layout $design.gds]} {
  run_session gds klayout -zz -rd gds=$views/$design.gds -rd die=$::env(VIEWS_DIE) -r scripts/check_views_gds.py
}

puts "views: $passed passed, $failed failed"
exit [expr {$failed > 0}]
