# Scan chains restitched by location after global placement
#
# The scan script orders each group's flops by name, which leaves long chain
# wires across the die. Here every group's flops are cut into 16 horizontal
# bands, one a chain, and each band is walked in a serpentine. The chain order
# of groups (group 0 head, lockup latch, groups 3, 2, 1, group 0 tail) stays.
set block [ord::get_db_block]
set chains 16
set head_length 4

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
# They are in group 0, so a band's last flop can be one. A chain that ends on
# it drives scan_out from pclk while func times the port against core_clk, and
# the crossing then depends on the placement, so no chain ends on one.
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
set latches {}
foreach inst [$block getInsts] {
  if {[string match scan_lockup_* [$inst getName]]} { lappend latches $inst }
}
set latches [lsort -command {apply {{a b} {expr {[regsub {\D+} [$a getName] {}] - [regsub {\D+} [$b getName] {}]}}}} $latches]
set groups {}
for {set group 0} {$group < 4} {incr group} { lappend groups [group_members $group] }
foreach members $groups {
  foreach flop $members { [$flop findITerm SI] disconnect }
}
foreach latch $latches { [$latch findITerm D] disconnect }
foreach end $chain_out { $end disconnect }

# Bands
proc position {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc band {members index count} {
  set sorted [lsort -integer -index 1 [lmap flop $members {list $flop {*}[position $flop]}]]
  set size [llength $sorted]
  set part [lrange $sorted [expr {($size * $index) / $count}] [expr {($size * ($index + 1)) / $count - 1}]]
  set order [expr {$index % 2 ? "-decreasing" : "-increasing"}]
  return [lmap entry [lsort -integer $order -index 1 $part] {lindex $entry 0}]
}
proc chain_net {flop} {
  global block
  set iterm [$flop findITerm QN]
  if {[$iterm getNet] eq "NULL"} { $iterm connect [odb::dbNet_create $block "[$flop getName]_scan"] }
  return [$iterm getNet]
}

# Stitch
set lengths {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set group0 [band [lindex $groups 0] $chain $chains]
  set head [lrange $group0 0 [expr {$head_length - 1}]]
  set tail [lrange $group0 $head_length end]
  for {set last [expr {[llength $tail] - 1}]} {$last >= 0} {incr last -1} {
    if {![dict exists $apb_flops [[lindex $tail $last] getName]]} { break }
  }
  if {$last < 0} { error "chain $chain: every register of its group 0 tail is on the APB clock" }
  set tail [concat [lreplace $tail $last $last] [list [lindex $tail $last]]]
  set body [concat [band [lindex $groups 3] $chain $chains] [band [lindex $groups 2] $chain $chains] [band [lindex $groups 1] $chain $chains]]
  set net [lindex $chain_in $chain]
  foreach flop $head {
    [$flop findITerm SI] connect $net
    set net [chain_net $flop]
  }
  set latch [lindex $latches $chain]
  [$latch findITerm D] connect $net
  [$latch findITerm CLK] disconnect
  [$latch findITerm CLK] connect [[[lindex $head end] findITerm CLK] getNet]
  set net [[$latch findITerm Q] getNet]
  foreach flop [concat $body $tail] {
    [$flop findITerm SI] connect $net
    set net [chain_net $flop]
  }
  [lindex $chain_out $chain] connect $net
  lappend lengths [expr {[llength $head] + [llength $body] + [llength $tail]}]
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
