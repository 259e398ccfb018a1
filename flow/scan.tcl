# Scan replacement and chain stitching on the synthesized netlist
#
# OpenROAD's scan_replace crashes on asap7, so flops are swapped by odb.
# DFFHQN and DFFLQN become SDFH and SDFL of the same drive (both have QN only,
# so every chain inverts at each flop). Reset synchronizers (the only flops
# with asynchronous pins) and synchronizer first stages stay unscanned.
source flow/setup.tcl
read_physical
read_verilog $build_dir/synth.v
link_design $design
set block [ord::get_db_block]
set db [ord::get_db]

# Net tracing
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} { return $iterm }
  }
  return ""
}
proc master_name {inst} { return [[$inst getMaster] getName] }
proc single_input_cell {inst} {
  return [regexp {^(BUF|INV|HB|CKINV)} [master_name $inst]]
}

# Clock root of a register
# Synthesis keeps no root output net names, so the clock cone of each register
# is searched backwards for the nearest cell of a root (the kept muxes have
# their RTL names). The shared shift line lies behind every root and is not
# one. A cone that reaches pclk is the APB domain, which hangs from group 0 in
# the test modes.
set clock_cache [dict create]
proc clock_root {inst} {
  global clock_cache
  set start [[$inst findITerm CLK] getNet]
  if {[dict exists $clock_cache $start]} { return [dict get $clock_cache $start] }
  set group ""
  set domain core
  set queue [list $start]
  set seen [dict create]
  while {[llength $queue] > 0 && [dict size $seen] < 400} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {$net eq "NULL" || [dict exists $seen $net]} { continue }
    dict set seen $net 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq "pclk"} { set domain apb }
    }
    set driver [net_driver $net]
    if {$driver eq ""} { continue }
    set source [$driver getInst]
    if {$group eq "" && [regexp {^u_clk_group([0-3])[./]} [$source getName] -> found]} { set group $found }
    if {[[$source getMaster] isSequential] && ![regexp {^ICG} [master_name $source]]} { continue }
    foreach iterm [$source getITerms] {
      if {[$iterm getIoType] eq "INPUT"} { lappend queue [$iterm getNet] }
    }
  }
  if {$group eq "" || $domain eq "apb"} { set group 0 }
  set result [list $group $domain]
  dict set clock_cache $start $result
  return $result
}

# Register that feeds a D pin
# Buffers and inverters are looked through, since QN flops put an inverter
# between most registers.
proc data_source {inst} {
  set net [[$inst findITerm D] getNet]
  for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
    set driver [net_driver $net]
    if {$driver eq ""} { return "" }
    set source [$driver getInst]
    if {[[$source getMaster] isSequential]} { return $source }
    if {![single_input_cell $source]} { return "" }
    foreach iterm [$source getITerms] {
      if {[$iterm isInputSignal]} { set net [$iterm getNet] }
    }
  }
  return ""
}

# Candidates
set registers {}
set unscanned {}
foreach inst [$block getInsts] {
  set master [master_name $inst]
  if {[regexp {^DFF[HL]QNx[123]_ASAP7_75t_(R|L|SL)$} $master]} {
    lappend registers $inst
  } elseif {[[$inst getMaster] isSequential] && ![regexp {^(ICG|fakeram|DLL|DHL)} $master]} {
    lappend unscanned $inst
  }
}
set domain [dict create]
set group [dict create]
foreach inst $registers {
  lassign [clock_root $inst] root kind
  dict set group [$inst getName] $root
  dict set domain [$inst getName] $kind
}

# Synchronizer first stages
# A register fed straight from a register of the other clock domain is the
# first stage of a synchronizer.
set scanned {}
foreach inst $registers {
  set source [data_source $inst]
  set first_stage 0
  if {$source ne "" && [dict exists $domain [$source getName]]} {
    set first_stage [expr {[dict get $domain [$source getName]] ne [dict get $domain [$inst getName]]}]
  } elseif {$source ne "" && [regexp {^DFFASRHQN} [master_name $source]]} {
    set first_stage 0
  }
  if {$first_stage} {
    lappend unscanned $inst
  } else {
    lappend scanned $inst
  }
}

# Swap to scan flops
set scan_enable [[$block findBTerm scan_en] getNet]
set chain_members {0 {} 1 {} 2 {} 3 {}}
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $scanned] {
  set name [$inst getName]
  regexp {^DFF([HL])QNx([123])_ASAP7_75t_(.*)$} [master_name $inst] -> edge drive vt
  set new_master [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$vt]
  set nets {}
  foreach pin {D CLK QN} { dict set nets $pin [[$inst findITerm $pin] getNet] }
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block $new_master $name]
  foreach pin {D CLK QN} { [$flop findITerm $pin] connect [dict get $nets $pin] }
  [$flop findITerm SE] connect $scan_enable
  dict lappend chain_members [dict get $group $name] $flop
}

# Chain nets
# A register whose output is unused still shifts, so it gets a net of its own.
proc chain_net {flop} {
  global block
  set iterm [$flop findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$flop getName]_scan"]
    $iterm connect $net
  }
  return $net
}

# Chains
# Every chain takes an equal share of each group and runs the groups in
# rising order, with a lockup latch at each crossing, then ends in a tail of
# four group 0 flops. Both scan ports therefore stay on group 0 registers,
# and the crossing from group 3 into the tail goes from the latest clock to
# the earliest, which needs no latch.
set chains 16
set tail_length 4
proc share {items index count} {
  set size [llength $items]
  set first [expr {($size * $index) / $count}]
  set last [expr {($size * ($index + 1)) / $count - 1}]
  return [lrange $items $first $last]
}
set latch_master [$db findMaster DLLx1_ASAP7_75t_R]
set chain_lengths {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set group0 [share [dict get $chain_members 0] $chain $chains]
  set split [expr {[llength $group0] - $tail_length}]
  set segments [list [lrange $group0 0 [expr {$split - 1}]]]
  foreach g {1 2 3} { lappend segments [share [dict get $chain_members $g] $chain $chains] }
  set tail [lrange $group0 $split end]
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  foreach segment $segments g {0 1 2 3} {
    # Lockup latch, open while the launching group's clock is low
    if {$g > 0} {
      set latch [odb::dbInst_create $block $latch_master scan_lockup_${chain}_[expr {$g - 1}]]
      [$latch findITerm D] connect $net
      [$latch findITerm CLK] connect [[[lindex $launch end] findITerm CLK] getNet]
      set net [odb::dbNet_create $block scan_lockup_${chain}_[expr {$g - 1}]_q]
      [$latch findITerm Q] connect $net
    }
    foreach flop $segment {
      [$flop findITerm SI] connect $net
      set net [chain_net $flop]
    }
    set launch $segment
    incr length [llength $segment]
  }
  foreach flop $tail {
    [$flop findITerm SI] connect $net
    set net [chain_net $flop]
  }
  incr length [llength $tail]

  # The RTL ties scan_out low and the port moves to the chain's last net. The
  # old net keeps the port's name, so its tie driver would be written as a
  # second driver of scan_out. It goes with the net once nothing else reads it.
  set port [$block findBTerm "scan_out\[$chain\]"]
  set tie_net [$port getNet]
  $port disconnect
  $port connect $net
  set drivers {}
  set loads 0
  foreach iterm [$tie_net getITerms] {
    if {[$iterm isOutputSignal]} { lappend drivers [$iterm getInst] } else { incr loads }
  }
  if {$loads == 0} {
    foreach inst $drivers { odb::dbInst_destroy $inst }
    odb::dbNet_destroy $tie_net
  } else {
    $tie_net rename scan_out_${chain}_tie
  }
  lappend chain_lengths $length
}

# Tie cells left without loads
foreach inst [$block getInsts] {
  if {![regexp {^TIE(HI|LO)} [master_name $inst]]} { continue }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      break
    }
  }
}

# Report
set report [open $build_dir/scan.rpt w]
puts $report "scanned flops: [llength $scanned]"
foreach g {0 1 2 3} {
  set count [llength [dict get $chain_members $g]]
  puts $report [format "group %d: %d flops (%.1f%%)" $g $count [expr {100.0 * $count / max(1, [llength $scanned])}]]
}
puts $report "chain lengths: $chain_lengths"
puts $report [format "chain balance: %.1f%%" [expr {100.0 * ([tcl::mathfunc::max {*}$chain_lengths] - [tcl::mathfunc::min {*}$chain_lengths]) / [tcl::mathfunc::max {*}$chain_lengths]}]]
puts $report "unscanned registers: [llength $unscanned]"
foreach inst $unscanned { puts $report "  [$inst getName] [master_name $inst]" }
close $report
puts [exec head -8 $build_dir/scan.rpt]

save_stage scan
write_verilog $build_dir/scan.v
