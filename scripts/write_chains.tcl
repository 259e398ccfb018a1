# Scan chain and shift group definitions for chip integration
#
# CHAIN_DB (default build/finish.odb) is the placed or routed database and
# CHAIN_FILE (default doc/handoff/zouerat_pss.scan) the file written. The
# chains are traced in the layout, so the file describes what was built.
set database [expr {[info exists ::env(CHAIN_DB)] ? $::env(CHAIN_DB) : "build/finish.odb"}]
set chain_file [expr {[info exists ::env(CHAIN_FILE)] ? $::env(CHAIN_FILE) : "doc/handoff/zouerat_pss.scan"}]
set chains 16

read_db $database
set block [ord::get_db_block]

set failures 0
proc fail {message} {
  global failures
  puts "FAIL $message"
  incr failures
}

proc master_name {inst} { return [[$inst getMaster] getName] }
proc pass_through {inst} { return [regexp {^(BUF|HB|INV|CKINV)} [master_name $inst]] }
proc inverting {inst} { return [regexp {^(INV|CKINV)} [master_name $inst]] }
proc input_pin {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} { return $iterm }
  }
  return NULL
}
proc output_pin {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return NULL
}

# Netlist spelling of an instance, without the database's escapes
proc netlist_name {inst} { return [string map {\\ {}} [$inst getName]] }

# Input port behind buffers, as {port inversions}
set port_cache [dict create]
proc source_port {net} {
  global port_cache
  set start $net
  if {[dict exists $port_cache $start]} { return [dict get $port_cache $start] }
  set result {{} 0}
  set inversions 0
  # The scan-enable tree is 41 buffers deep at its far flops (eighth routing
  # attempt), so the walk is bounded only against a loop of buffers.
  for {set depth 0} {$net ne "NULL"} {incr depth} {
    if {$depth > 10000} { error "source_port: no port within 10,000 buffers of [$start getName]" }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { set result [list [$bterm getName] $inversions] }
    }
    if {[lindex $result 0] ne ""} { break }
    set inst [driver_of $net]
    if {$inst eq "NULL" || ![pass_through $inst]} { break }
    incr inversions [inverting $inst]
    set net [[input_pin $inst] getNet]
  }
  dict set port_cache $start $result
  return $result
}
proc held_high {net ports} {
  lassign [source_port $net] port inversions
  return [expr {$port in $ports && $inversions % 2 == 0}]
}

# Shift clock of a clock pin
# The clock is traced back through the tree, clock gates and the shift line
# to its port. Every clock mux is an AO22 whose A input pair is chosen
# when its select is high, and in shift both test_mode and scan_en are high.
# The first mode mux met names the shift group. The APB mux passes scan_clk
# undelayed, which is group 0 in the test modes.
set clock_cache [dict create]
proc shift_clock {net} {
  global clock_cache
  set start $net
  if {[dict exists $clock_cache $start]} { return [dict get $clock_cache $start] }
  set group ""
  set root ""
  set port ""
  for {set depth 0} {$depth < 96 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { set port [$bterm getName] }
    }
    if {$port ne ""} { break }
    set inst [driver_of $net]
    if {$inst eq "NULL"} { break }
    set name [$inst getName]
    if {$group eq "" && [regexp {^u_clk_group([0-3])\.u_mode_mux\.} $name -> group]} {
      set root u_clk_group$group
    } elseif {$group eq "" && [string match u_apb_clock_mux.* $name]} {
      set group 0
      set root u_apb_clock_mux
    }
    if {[regexp {^AO22} [master_name $inst]]} {
      if {![held_high [[$inst findITerm A2] getNet] {test_mode scan_en}]} { break }
      set net [[$inst findITerm A1] getNet]
    } elseif {[regexp {^ICG} [master_name $inst]]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[pass_through $inst]} {
      set net [[input_pin $inst] getNet]
    } else {
      break
    }
  }
  set result [list $port $group $root]
  dict set clock_cache $start $result
  return $result
}

# Chain elements on a net
# Buffers and inverters are looked through. Each element is {kind object inversions}.
proc successors {start} {
  set found {}
  set queue [list [list $start 0]]
  set seen [dict create]
  while {[llength $queue]} {
    lassign [lindex $queue 0] net inversions
    set queue [lrange $queue 1 end]
    if {$net eq "NULL" || [dict exists $seen $net]} { continue }
    dict set seen $net 1
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} { lappend found [list port $bterm $inversions] }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} { continue }
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      set master [master_name $inst]
      if {[regexp {^SDF} $master] && $pin eq "SI"} {
        lappend found [list flop $inst $inversions]
      } elseif {[regexp {^(DLL|DHL)} $master] && $pin eq "D"} {
        lappend found [list latch $inst $inversions]
      } elseif {[pass_through $inst]} {
        lappend queue [list [[output_pin $inst] getNet] [expr {$inversions + [inverting $inst]}]]
      }
    }
  }
  return $found
}

# Scan flops
set chain_of [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^SDF} [master_name $inst]]} { dict set chain_of $inst "" }
}

# Chains
set records {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set scan_in "scan_in\[$chain\]"
  set scan_out "scan_out\[$chain\]"
  set flops {}
  set latches {}
  set sequence {}
  set enables {}
  set clocks {}
  set inversions 0
  set net [[$block findBTerm $scan_in] getNet]
  set ended 0
  while {1} {
    set next [successors $net]
    if {[llength $next] != 1} {
      set last [expr {[llength $flops] ? [lindex $flops end 0] : $scan_in}]
      fail "chain $chain: [expr {[llength $next] ? "forks into [llength $next] branches" : "ends"}] after $last"
      break
    }
    lassign [lindex $next 0] kind object step
    incr inversions $step
    if {$kind eq "port"} {
      if {[$object getName] eq $scan_out} {
        set ended 1
      } else {
        fail "chain $chain: reaches [$object getName], not $scan_out"
      }
      break
    }
    if {$kind eq "latch"} {
      lappend latches "[netlist_name $object] group [lindex [shift_clock [[$object findITerm CLK] getNet]] 1]"
      lappend sequence L
      set net [[$object findITerm Q] getNet]
      continue
    }
    if {[dict get $chain_of $object] ne ""} {
      fail "chain $chain: [netlist_name $object] met again, already in chain [dict get $chain_of $object]"
      break
    }
    dict set chain_of $object $chain
    lassign [shift_clock [[$object findITerm CLK] getNet]] clock group root
    if {$clock eq "" || $group eq ""} {
      fail "chain $chain: no shift clock found for [netlist_name $object]"
      set group ?
    }
    lappend flops [list [netlist_name $object] $group $root]
    dict set clocks $clock 1
    lassign [source_port [[$object findITerm SE] getNet]] enable enable_inversions
    dict set enables [expr {$enable_inversions % 2 ? "!$enable" : $enable}] 1
    if {[lindex $sequence end] ne $group} { lappend sequence $group }
    # SDFH and SDFL have QN only, so every flop inverts.
    incr inversions
    set net [[$object findITerm QN] getNet]
  }
  if {!$ended} { continue }

  # Group order
  # Every chain runs groups 0 to 3 with a latch on the launching group's
  # clock at each crossing and ends in group 0, and neither end is on the
  # APB clock.
  if {[join $sequence " "] ne "0 L 1 L 2 L 3 0"} { fail "chain $chain: groups [join $sequence { }], expected 0 L 1 L 2 L 3 0" }
  set launch 0
  foreach latch $latches {
    if {[lindex $latch end] != $launch} { fail "chain $chain: lockup latch [lindex $latch 0] on group [lindex $latch end], expected $launch" }
    incr launch
  }
  foreach end [list [lindex $flops 0] [lindex $flops end]] {
    if {[lindex $end 2] eq "u_apb_clock_mux"} { fail "chain $chain: end flop [lindex $end 0] is on the APB clock" }
  }

  set enable [dict keys $enables]
  if {[llength $enable] != 1 || ![regexp {^\w+$} [lindex $enable 0]]} {
    fail "chain $chain: scan enable from [join $enable {, }], not one port with no inversion"
  }
  set clock [dict keys $clocks]
  if {[llength $clock] != 1 || [lindex $clock 0] eq ""} {
    fail "chain $chain: shift clock from [join $clock {, }], not one port"
  }
  lappend records [list $chain $scan_in $scan_out [llength $flops] [lindex $enable 0] [lindex $clock 0] \
    $inversions $sequence $latches $flops]
}

# Scan flops in no chain
set missing [llength [lmap {inst chain} $chain_of {expr {$chain eq "" ? $inst : [continue]}}]]
if {$missing} { fail "$missing of [dict size $chain_of] scan flops are in no chain" }

# Shift groups
set counts {0 0 0 0}
set roots {{} {} {} {}}
dict for {net result} $clock_cache {
  lassign $result clock group root
  if {$group ne "" && $root ni [lindex $roots $group]} { lset roots $group end+1 $root }
}
foreach record $records {
  foreach flop [lindex $record end] {
    set group [lindex $flop 1]
    if {$group ne "?"} { lset counts $group [expr {[lindex $counts $group] + 1}] }
  }
}

if {$failures} {
  puts "$failures FAILED, $chain_file not written"
  exit 1
}

# Definition file
file mkdir [file dirname $chain_file]
set out [open $chain_file w]
puts $out "# Generated by scripts/write_chains.tcl from $database"
puts $out "# Design zouerat_pss. Flops are listed from scan_in as position, shift group and instance."
puts $out ""
set total [tcl::mathop::+ {*}$counts]
for {set group 0} {$group < 4} {incr group} {
  puts $out [format "group %d flops %d share %.1f%% root %s" $group [lindex $counts $group] \
    [expr {100.0 * [lindex $counts $group] / max(1, $total)}] [join [lsort [lindex $roots $group]] " "]]
}
foreach record $records {
  lassign $record chain scan_in scan_out length enable clock inversions sequence latches flops
  puts $out ""
  puts $out "chain $chain"
  puts $out "  scan_in $scan_in"
  puts $out "  scan_out $scan_out"
  puts $out "  length $length"
  puts $out "  scan_enable $enable active_high"
  puts $out "  shift_clock $clock"
  puts $out "  inversions $inversions [expr {$inversions % 2 ? "scan_out_inverted" : "scan_out_true"}]"
  puts $out "  groups $sequence"
  foreach latch $latches { puts $out "  lockup_latch $latch" }
  set position 0
  foreach flop $flops {
    puts $out "  flop $position [lindex $flop 1] [lindex $flop 0]"
    incr position
  }
}
close $out

set lengths [lmap record $records {lindex $record 3}]
puts "chains: $chains, lengths [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths], $total flops"
puts "groups 0 to 3: $counts flops"
puts "written $chain_file"
