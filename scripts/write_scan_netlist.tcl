# Stitched netlist and scan chain order for the shift simulation
#
# Reads SCAN_DB, writes SCAN_DIR/zouerat_pss.v, the chain listing
# SCAN_DIR/chains.rpt and the testbench include SCAN_DIR/scan_chains.svh.
# The chain order is traced in the database itself, from scan_in through the
# SI pins, buffers and the lockup latches to scan_out, so the simulation checks
# the chains that were built, not the ones the flow meant to build.
set database $::env(SCAN_DB)
set out_dir $::env(SCAN_DIR)
set chains 16

# Shift line taps expected at the roots, from the RTL's step
set rtl_top [open rtl/zouerat_pss.sv]
if {![regexp {localparam int GROUP_STEP_STAGES = (\d+);} [read $rtl_top] -> step]} {
  close $rtl_top
  error "GROUP_STEP_STAGES not found in rtl/zouerat_pss.sv"
}
close $rtl_top
set expected_taps [list 0 $step [expr {2 * $step}] [expr {3 * $step}]]

read_db $database
set block [ord::get_db_block]

# Net names
# Verilog keeps nets and instances in one name space, and a net left with the
# name of a port it no longer reaches would be written as a second driver of
# that port. Such nets are renamed in memory before the netlist is written.
proc rename_nets {nets kind} {
  if {[llength $nets] == 0} { return }
  set names [lmap net $nets {$net getName}]
  puts "note: [llength $nets] nets named like $kind are written with _net appended ([join [lrange $names 0 2] {, }] ...)"
  foreach net $nets { $net rename "[$net getName]_net" }
}
set instance_names {}
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} { lappend instance_names $net }
}
rename_nets $instance_names "an instance"
set port_names {}
foreach bterm [$block getBTerms] {
  set net [$block findNet [$bterm getName]]
  if {$net ne "NULL" && $net ne [$bterm getNet]} { lappend port_names $net }
}
rename_nets $port_names "a port they do not reach"

# Tap, fill and decap cells have no function and no simulation model.
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} { lappend physical_only [$master getName] }
  }
}
write_verilog -remove_cells $physical_only $out_dir/zouerat_pss.v

set failures 0
proc fail {message} {
  global failures
  puts "FAIL $message"
  incr failures
}

proc master_name {inst} { return [[$inst getMaster] getName] }
proc pass_through {inst} { return [regexp {^(BUF|HB|INV|CKINV)} [master_name $inst]] }
proc inverting {inst} { return [regexp {^(INV|CKINV)} [master_name $inst]] }
proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getNet] }
  }
  return NULL
}

# Verilog name of a database object, as write_verilog spells it
proc verilog_name {name} { return "\\[string map {\\ {}} $name] " }

# Chain successors of a net
# Buffers and inverters are looked through. Each result is {kind object inversion}.
proc successors {start} {
  set found {}
  set queue [list [list $start 0]]
  set seen [dict create]
  while {[llength $queue]} {
    lassign [lindex $queue 0] net inversion
    set queue [lrange $queue 1 end]
    if {$net eq "NULL" || [dict exists $seen $net]} { continue }
    dict set seen $net 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match "scan_out*" [$bterm getName]]} {
        lappend found [list port $bterm $inversion]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} { continue }
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      set master [master_name $inst]
      if {[regexp {^SDF} $master] && $pin eq "SI"} {
        lappend found [list flop $inst $inversion]
      } elseif {[regexp {^(DLL|DHL)} $master] && $pin eq "D"} {
        lappend found [list latch $inst $inversion]
      } elseif {[pass_through $inst]} {
        lappend queue [list [output_net $inst] [expr {$inversion ^ [inverting $inst]}]]
      }
    }
  }
  return $found
}

# Shift group of a clock pin
# The clock net is traced back through buffers and clock gates to a group root.
# The APB clock mux takes scan_clk undelayed, which is group 0 in the test
# modes, and its nets are noted so that no chain starts or ends on one.
set group_cache [dict create]
set apb_nets [dict create]
proc clock_group {net} {
  global group_cache apb_nets
  set start $net
  if {[dict exists $group_cache $start]} { return [dict get $group_cache $start] }
  set group "?"
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    if {[llength [$net getBTerms]]} {
      set group "port:[[lindex [$net getBTerms] 0] getName]"
      break
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} { break }
    set inst [$driver getInst]
    if {[regexp {^u_clk_group([0-3])\.u_mode_mux\.} [$inst getName] -> root]} {
      set group $root
      break
    }
    if {[string match "u_apb_clock_mux.*" [$inst getName]]} {
      set group 0
      dict set apb_nets $start 1
      break
    }
    if {[regexp {^ICG} [master_name $inst]]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[pass_through $inst]} {
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} { set net [$iterm getNet] }
      }
    } else {
      set group "?[$inst getName]"
      break
    }
  }
  dict set group_cache $start $group
  return $group
}

# Scan flops, clock gates and macros
set scan_flops [dict create]
set gates {}
set macros {}
foreach inst [$block getInsts] {
  set master [master_name $inst]
  if {[regexp {^SDF} $master]} { dict set scan_flops $inst 0 }
  if {[regexp {^ICG} $master]} { lappend gates $inst }
  if {[regexp {^fakeram} $master]} { lappend macros $inst }
}

# Shift line
# The line is walked from its first cell, and each root's shift mux input
# (A1 of the AO22) must sit on the net after the expected number of cells.
set line_cells 0
foreach inst [$block getInsts] {
  if {[string match "u_shift_line.*" [$inst getName]]} { incr line_cells }
}
set line_nets {}
set cell [$block findInst "u_shift_line.delay_line\\\[0\\\].u_delay_cell"]
if {$cell ne "NULL"} {
  lappend line_nets [[$cell findITerm A] getNet]
  while {$cell ne "NULL" && [string match "u_shift_line.*" [$cell getName]]} {
    set net [output_net $cell]
    lappend line_nets $net
    set next NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [string match "u_shift_line.*" [[$iterm getInst] getName]]} { set next [$iterm getInst] }
    }
    set cell $next
  }
}
set taps {}
for {set root 0} {$root < 4} {incr root} {
  set mux [$block findInst u_clk_group$root.u_shift_mux.u_mux]
  lappend taps [expr {$mux eq "NULL" ? -1 : [lsearch -exact $line_nets [[$mux findITerm A1] getNet]]}]
}
set walked [expr {max(0, [llength $line_nets] - 1)}]
if {$line_cells == 3 * $step && $walked == $line_cells && $taps eq $expected_taps} {
  puts "PASS shift line: $line_cells cells in series, groups 0 to 3 tapped after $taps"
} else {
  fail "shift line: $line_cells cells, $walked in series, groups 0 to 3 tapped after $taps, expected [expr {3 * $step}] cells and taps after $expected_taps"
}

# Chain walk
set misplaced_latches {}
set order {}
set lengths {}
set inversions {}
set latches {}
set sequences {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set inversion 0
  set elements {}
  set latch_count 0
  set sequence {}
  set ended 0
  while {!$ended} {
    set next [successors $net]
    if {[llength $next] == 0} {
      set last [expr {[llength $elements] ? [[lindex $elements end 0] getName] : "scan_in\[$chain\]"}]
      fail "chain $chain: broken after $last"
      break
    }
    if {[llength $next] > 1} {
      fail "chain $chain: forks into [llength $next] branches at net [$net getName]"
      break
    }
    lassign [lindex $next 0] kind object step
    set inversion [expr {$inversion ^ $step}]
    switch $kind {
      port {
        if {[$object getName] ne "scan_out\[$chain\]"} { fail "chain $chain: ends at [$object getName]" }
        set ended 1
      }
      latch {
        incr latch_count
        set launch [lindex $sequence end]
        lappend sequence L
        if {[clock_group [[$object findITerm CLK] getNet]] ne $launch} {
          fail "chain $chain: lockup latch [$object getName] is not on the clock of group $launch, which it follows"
          lappend misplaced_latches $chain
        }
        set net [[$object findITerm Q] getNet]
      }
      flop {
        if {![dict exists $scan_flops $object]} {
          fail "chain $chain: [$object getName] is not a scan flop"
          break
        }
        if {[dict get $scan_flops $object] ne 0} {
          fail "chain $chain: [$object getName] is already in chain [lindex [dict get $scan_flops $object] 0]"
          break
        }
        set group [clock_group [[$object findITerm CLK] getNet]]
        dict set scan_flops $object [list $chain [llength $elements]]
        # QN inverts, so the inversion up to this flop's output counts the flop too.
        set inversion [expr {$inversion ^ 1}]
        lappend elements [list $object $inversion $group]
        if {[lindex $sequence end] ne $group} { lappend sequence $group }
        set net [[$object findITerm QN] getNet]
        if {$net eq "NULL"} {
          fail "chain $chain: [$object getName] has no QN net"
          break
        }
      }
    }
  }
  lappend order $elements
  lappend lengths [llength $elements]
  lappend inversions $inversion
  lappend latches $latch_count
  lappend sequences [join $sequence " "]
}

# Coverage and group order
set missing 0
dict for {inst place} $scan_flops {
  if {$place eq 0} {
    incr missing
    if {$missing <= 5} { puts "  not in a chain: [$inst getName]" }
  }
}
if {$missing} { fail "coverage: $missing of [dict size $scan_flops] scan flops are in no chain" }
set total [tcl::mathop::+ {*}$lengths]
if {$total == [dict size $scan_flops] && $missing == 0} {
  puts "PASS coverage: $chains chains hold every one of the $total scan flops exactly once"
}
puts "chain lengths: $lengths"
set bad_order 0
for {set chain 0} {$chain < $chains} {incr chain} {
  if {[lindex $sequences $chain] ne "0 L 1 L 2 L 3 0" || [lindex $latches $chain] != 3} {
    fail "chain $chain: group order [lindex $sequences $chain], expected 0 L 1 L 2 L 3 0"
    set bad_order 1
  }
  set elements [lindex $order $chain]
  foreach end [list [lindex $elements 0 0] [lindex $elements end 0]] {
    if {$end ne "" && [dict exists $apb_nets [[$end findITerm CLK] getNet]]} {
      fail "chain $chain: [$end getName] at a chain end is on the APB clock"
      set bad_order 1
    }
  }
}
if {[llength $misplaced_latches]} { set bad_order 1 }
if {!$bad_order} { puts "PASS group order: every chain runs groups 0, 1, 2 and 3 with a lockup latch at each crossing and ends in group 0, with no APB register at either end" }

# Chain listing
set listing [open $out_dir/chains.rpt w]
puts $listing "database $database"
puts $listing "shift line cells $line_cells taps $taps"
for {set chain 0} {$chain < $chains} {incr chain} {
  puts $listing "chain $chain length [lindex $lengths $chain] inversion [lindex $inversions $chain] groups [lindex $sequences $chain]"
}
for {set chain 0} {$chain < $chains} {incr chain} {
  set position 0
  foreach element [lindex $order $chain] {
    lassign $element inst inversion group
    puts $listing "$chain $position $group [$inst getName]"
    incr position
  }
}
close $listing

# Testbench include
# Flops are numbered chain after chain from scan_in. OUT_INVERT holds, per flop,
# the parity of inversions from its QN to scan_out.
set flops $total
set include [open $out_dir/scan_chains.svh w]
puts $include "localparam int CHAINS = $chains;"
puts $include "localparam int FLOPS = [expr {max(1, $flops)}];"
puts $include "localparam int GATES = [expr {max(1, [llength $gates])}];"
puts $include "localparam int MACROS = [expr {max(1, [llength $macros])}];"
puts $include "localparam int MAX_LENGTH = [tcl::mathfunc::max {*}$lengths];"
puts $include "localparam bit \[CHAINS-1:0\] CHAIN_INVERT = 16'b[join [lreverse $inversions] {}];"
puts $include "function automatic int chain_length(input int chain);"
puts $include "  case (chain)"
for {set chain 0} {$chain < $chains} {incr chain} { puts $include "    $chain: return [lindex $lengths $chain];" }
puts $include "    default: return 0;"
puts $include "  endcase"
puts $include "endfunction"
puts $include "function automatic int chain_first(input int chain);"
puts $include "  case (chain)"
set first 0
for {set chain 0} {$chain < $chains} {incr chain} {
  puts $include "    $chain: return $first;"
  incr first [lindex $lengths $chain]
}
puts $include "    default: return 0;"
puts $include "  endcase"
puts $include "endfunction"

# Parity from a flop's QN to scan_out is the chain parity less the parity up to that QN.
set bits {}
for {set chain 0} {$chain < $chains} {incr chain} {
  foreach element [lindex $order $chain] {
    lappend bits [expr {[lindex $inversions $chain] ^ [lindex $element 1]}]
  }
}
if {$flops == 0} { set bits 0 }
# Written in pieces, because Icarus cannot read a literal of 20,000 digits.
set pieces {}
set text [join [lreverse $bits] {}]
for {set start 0} {$start < [string length $text]} {incr start 256} {
  set piece [string range $text $start [expr {$start + 255}]]
  lappend pieces "  [string length $piece]'b$piece"
}
puts $include "localparam bit \[FLOPS-1:0\] OUT_INVERT = {\n[join $pieces ",\n"]\n};"

# The flop outputs are read once, in a task, since a continuous vector of
# 20,000 hierarchical bits slows Icarus down badly.
puts $include "task automatic read_flops(output logic \[FLOPS-1:0\] state);"
set index 0
foreach elements $order {
  foreach element $elements {
    puts $include "  state\[$index\] = dut.[verilog_name [[lindex $element 0] getName]].QN;"
    incr index
  }
}
puts $include "endtask"
puts $include "wire \[GATES-1:0\] gate_clk;"
puts $include "wire \[GATES-1:0\] gate_out;"
set index 0
foreach gate $gates {
  puts $include "assign gate_clk\[$index\] = dut.[verilog_name [$gate getName]].CLK;"
  puts $include "assign gate_out\[$index\] = dut.[verilog_name [$gate getName]].GCLK;"
  incr index
}
if {$index == 0} { puts $include "assign gate_clk = 1'b0;\nassign gate_out = 1'b0;" }
puts $include "wire \[MACROS-1:0\] macro_enable;"
set index 0
foreach macro $macros {
  puts $include "assign macro_enable\[$index\] = dut.[verilog_name [$macro getName]].ce_in;"
  incr index
}
if {$index == 0} { puts $include "assign macro_enable = 1'b0;" }
puts $include "wire \[3:0\] root_clk;"
for {set root 0} {$root < 4} {incr root} {
  puts $include "assign root_clk\[$root\] = dut.[verilog_name u_clk_group$root.u_mode_mux.u_mux].Y;"
}

# Instance with every functional input tied low
set ports [dict create]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} { continue }
  regsub {\[[0-9]+\]$} [$bterm getName] {} base
  dict set ports $base [$bterm getIoType]
}
set tester {core_clk core_rst_n pclk presetn scan_clk test_mode scan_en scan_in scan_out}
set connections {}
foreach base [lsort [dict keys $ports]] {
  if {$base in $tester} {
    lappend connections "  .$base\($base\)"
  } elseif {[dict get $ports $base] eq "INPUT"} {
    lappend connections "  .$base\('0\)"
  } else {
    lappend connections "  .$base\(\)"
  }
}
puts $include "zouerat_pss dut (\n[join $connections ",\n"]\n);"
close $include

puts "scan netlist: $flops flops, [llength $gates] clock gates, [llength $macros] macros"
if {$failures} { exit 1 }
