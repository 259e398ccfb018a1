# Scan chains restitched by location after global placement
#
# The scan script orders each group's flops by name, which leaves long chain
# wires across the die. Here every group's flops are cut into 16 horizontal
# bands, counted from the south, and chain c takes band c of every group. A
# band is walked in x, alternating direction from group to group, so that
# each crossing joins two ends on the same side of the die.
set block [ord::get_db_block]
set chains 16
set tail_length 4

# Shift group of every register, by the root whose clock reaches it
proc group_members {group} {
  global block
  set queue {}
  foreach inst [$block getInsts] {
    if {[string match "u_clk_group$group.*" [$inst getName]]} {
      foreach iterm [$inst getITerms] {
        if {[$iterm getIoType] eq "OUTPUT" && [$iterm getNet] ne "NULL"} { lappend queue [$iterm getNet] }
      }
    }
  }
  # The APB clock mux takes scan_clk from the port, with the timing of group 0.
  if {$group == 0} { lappend queue [[$block findBTerm scan_clk] getNet] }
  set seen [dict create]
  set members {}
  while {[llength $queue]} {
    set net [lindex $queue end]
    set queue [lrange $queue 0 end-1]
    if {[dict exists $seen $net]} { continue }
    dict set seen $net 1
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} { continue }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[string match "u_clk_group*" [$inst getName]] && ![string match "u_clk_group$group.*" [$inst getName]]} { continue }
      if {[$master isSequential] && ![regexp {^ICG} [$master getName]]} {
        if {[[$iterm getMTerm] getName] eq "CLK" && [regexp {^SDF} [$master getName]]} { lappend members $inst }
        continue
      }
      if {[$master isBlock]} { continue }
      foreach output [$inst getITerms] {
        if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} { lappend queue [$output getNet] }
      }
    }
  }
  return $members
}

# Registers on the APB clock
# They are in group 0, so a chain end could be one. A chain that starts or
# ends on it meets scan_in or drives scan_out from pclk while func times the
# ports against core_clk, and the crossing then depends on the placement, so
# no chain starts or ends on one.
proc apb_clocked {} {
  global block
  set queue [list [[[$block findInst u_apb_clock_mux.u_mux] findITerm Y] getNet]]
  set seen [dict create]
  set flops [dict create]
  while {[llength $queue]} {
    set net [lindex $queue end]
    set queue [lrange $queue 0 end-1]
    if {[dict exists $seen $net]} { continue }
    dict set seen $net 1
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} { continue }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isSequential] && ![regexp {^ICG} [$master getName]]} {
        dict set flops [$inst getName] 1
        continue
      }
      if {[$master isBlock]} { continue }
      foreach output [$inst getITerms] {
        if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} { lappend queue [$output getNet] }
      }
    }
  }
  return $flops
}
set apb_flops [apb_clocked]
if {[dict size $apb_flops] == 0} { error "no register found on the APB clock" }

# Port ends
# Port buffers sit between the ports and the chains.
proc buffer_on {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "INPUT" && [regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} { return [$iterm getInst] }
  }
  return ""
}
set chain_in {}
set chain_out {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set buffer [buffer_on $net]
  if {$buffer ne ""} { set net [[$buffer findITerm Y] getNet] }
  lappend chain_in $net
  set port [$block findBTerm "scan_out\[$chain\]"]
  set driver ""
  foreach iterm [[$port getNet] getITerms] {
    if {[$iterm getIoType] eq "OUTPUT" && [regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} { set driver [[$iterm getInst] findITerm A] }
  }
  lappend chain_out [expr {$driver ne "" ? $driver : $port}]
}

# Cut the old chains
set latches [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^scan_lockup_(\d+)_(\d)$} [$inst getName] -> chain group]} { dict set latches "$chain $group" $inst }
}
if {[dict size $latches] != 3 * $chains} { error "found [dict size $latches] lockup latches, expected [expr {3 * $chains}]" }
set groups {}
for {set group 0} {$group < 4} {incr group} { lappend groups [group_members $group] }
foreach members $groups {
  foreach flop $members { [$flop findITerm SI] disconnect }
}
dict for {key latch} $latches { [$latch findITerm D] disconnect }
foreach end $chain_out { $end disconnect }

# Bands
proc position {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc band {members index count order} {
  set sorted [lsort -integer -index 2 [lmap flop $members {list $flop {*}[position $flop]}]]
  set size [llength $sorted]
  set part [lrange $sorted [expr {($size * $index) / $count}] [expr {($size * ($index + 1)) / $count - 1}]]
  return [lmap entry [lsort -integer $order -index 1 $part] {lindex $entry 0}]
}
proc chain_net {flop} {
  global block
  set iterm [$flop findITerm QN]
  if {[$iterm getNet] eq "NULL"} { $iterm connect [odb::dbNet_create $block "[$flop getName]_scan"] }
  return [$iterm getNet]
}

# Chain ends
# The tail is the four easternmost group 0 flops of the band and the head the
# easternmost of the rest, all off the APB clock, so both ends face the scan
# pins in the south-east. The rest of group 0 runs from east to west.
proc chain_ends {flops tail_length} {
  global apb_flops
  set tail {}
  set head ""
  set rest {}
  foreach flop $flops {
    set apb [dict exists $apb_flops [$flop getName]]
    if {!$apb && [llength $tail] < $tail_length} {
      lappend tail $flop
    } elseif {!$apb && $head eq ""} {
      set head $flop
    } else {
      lappend rest $flop
    }
  }
  if {$head eq ""} { return {} }
  return [list [concat [list $head] $rest] [lreverse $tail]]
}

# Stitch
# Group 0 runs east to west, group 1 west to east, group 2 east to west,
# group 3 west to east and the tail west to east. Each lockup latch goes to
# the last flop of the group it follows and takes that flop's clock.
set directions {-decreasing -increasing -decreasing -increasing}
set lengths {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set segments {}
  foreach members $groups order $directions { lappend segments [band $members $chain $chains $order] }
  set ends [chain_ends [lindex $segments 0] $tail_length]
  if {![llength $ends]} { error "chain $chain: too few group 0 registers off the APB clock for its head and tail" }
  lassign $ends first tail
  lset segments 0 $first
  set net [lindex $chain_in $chain]
  set length 0
  for {set group 0} {$group < 4} {incr group} {
    if {$group > 0} {
      set latch [dict get $latches "$chain [expr {$group - 1}]"]
      set launch [lindex $segments [expr {$group - 1}] end]
      [$latch findITerm D] connect $net
      [$latch findITerm CLK] disconnect
      [$latch findITerm CLK] connect [[$launch findITerm CLK] getNet]
      $latch setLocation [[$launch getBBox] xMin] [[$launch getBBox] yMin]
      set net [[$latch findITerm Q] getNet]
    }
    foreach flop [lindex $segments $group] {
      [$flop findITerm SI] connect $net
      set net [chain_net $flop]
    }
    incr length [llength [lindex $segments $group]]
  }
  foreach flop $tail {
    [$flop findITerm SI] connect $net
    set net [chain_net $flop]
  }
  incr length [llength $tail]
  [lindex $chain_out $chain] connect $net
  lappend lengths $length
}

# Buffers that fed only chain pins are left without loads.
set removed 1
while {$removed} {
  set removed 0
  foreach inst [$block getInsts] {
    if {![regexp {^BUF} [[$inst getMaster] getName]]} { continue }
    set net [[$inst findITerm Y] getNet]
    if {$net ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      set removed 1
    }
  }
}

puts "restitched chains: $lengths, [dict size $apb_flops] registers on the APB clock kept off the chain ends"
