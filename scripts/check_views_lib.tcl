# Timing model of one corner, linked as the only instance of a small top
set views [expr {[info exists ::env(VIEWS_DIR)] ? $::env(VIEWS_DIR) : "build/views"}]
set scratch [expr {[info exists ::env(VIEWS_SCRATCH)] ? $::env(VIEWS_SCRATCH) : "/tmp/viewcheck"}]
set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
set corner $::env(VIEWS_CORNER)
set lib $views/zouerat_pss_$corner.lib
set name [file tail $lib]
proc check {ok message} {
  global name
  puts "[expr {$ok ? "PASS" : "FAIL"}] $name: $message"
}

read_lef $flow_home/platforms/asap7/lef/asap7_tech_1x_201209.lef
if {[catch {read_lef $views/zouerat_pss.lef} message]} {
  check 0 "not linked, the abstract was not read: $message"
  exit 1
}
set failed [catch {read_liberty $lib} message]
set cell [expr {$failed ? "NULL" : [sta::find_liberty_cell zouerat_pss]}]
if {$cell eq "NULL"} {
  check 0 "cell zouerat_pss not read: $message"
  exit 1
}
set library [get_name [get_libs *]]
check [expr {$library eq "zouerat_pss_$corner"}] "library $library"

# Ports against the abstract
set ports {}
set directions [dict create]
set bits {}
set declarations {}
set iterator [$cell liberty_port_iterator]
while {[$iterator has_next]} {
  set port [$iterator next]
  set range ""
  if {[$port is_bus]} {
    regexp {\[\d+:\d+\]$} [$port bus_name] range
    set members [$port member_iterator]
    while {[$members has_next]} { lappend bits [[$members next] name] }
    $members finish
  } else {
    lappend bits [$port name]
  }
  set direction [sta::liberty_port_direction $port]
  dict set directions [$port name] $direction
  # supplies stay unconnected in the one-instance top
  if {[$port is_pwr_gnd]} { continue }
  lappend ports [$port name]
  lappend declarations "  $direction $range [$port name];"
}
$iterator finish
set pins {}
set supplies {}
set turned {}
foreach mterm [[[ord::get_db] findMaster zouerat_pss] getMTerms] {
  set pin [$mterm getName]
  lappend pins $pin
  if {[$mterm getSigType] in {POWER GROUND}} {
    lappend supplies $pin
    continue
  }
  set bus [regsub {\[\d+\]$} $pin {}]
  if {[dict exists $directions $bus] && [string toupper [dict get $directions $bus]] ne [$mterm getIoType]} {
    lappend turned $pin
  }
}
set only_model [lmap bit $bits {expr {$bit in $pins ? [continue] : $bit}}]
set only_abstract [lmap pin $pins {expr {$pin in $bits ? [continue] : $pin}}]
if {[llength $only_model] || [llength $only_abstract]} {
  puts "NOTE $name: only in the model: [lrange $only_model 0 9], only in the abstract: [lrange $only_abstract 0 9]"
}
if {[llength $turned]} { puts "NOTE $name: direction differs from the abstract: [lrange $turned 0 9]" }
check [expr {[llength $only_model] == 0 && [llength $only_abstract] == 0 && [llength $turned] == 0}] \
  "[llength $bits] port bits, names and directions as in the abstract"

# A supply may be left out of the model or be a pg_pin, but a top that sees
# it as a signal input will want it driven.
set signal_supplies {}
foreach supply $supplies {
  set port [$cell find_liberty_port $supply]
  if {$port ne "NULL" && ![$port is_pwr_gnd]} {
    lappend signal_supplies "$supply [sta::liberty_port_direction $port]"
  }
}
check [expr {[llength $signal_supplies] == 0}] \
  "supplies [join $supplies {, }] [expr {[llength $signal_supplies] ? "are signal pins ([join $signal_supplies {, }])" : "are not signal pins"}]"

# One-instance top
set top $scratch/top_$corner.v
set out [open $top w]
puts $out "module top ([join $ports {, }]);"
puts $out [join $declarations "\n"]
puts $out "  zouerat_pss u_block ("
puts $out [join [lmap port $ports {string cat "    .$port" "($port)"}] ",\n"]
puts $out "  );"
puts $out "endmodule"
close $out
read_verilog $top
link_design top
check [expr {[llength [get_cells u_block]] == 1}] "linked as u_block in [file tail $top]"

# Arcs by type and clock
set roles [dict create]
set clock_to_output {core_clk {} pclk {}}
set setup_inputs {core_clk {} pclk {}}
set timed [dict create]
foreach pin [get_pins u_block/*] {
  foreach vertex [$pin vertices] {
    set edges [$vertex out_edge_iterator]
    while {[$edges has_next]} {
      set edge [$edges next]
      set role [$edge role]
      if {$role eq "wire"} { continue }
      set from [get_property [[$edge from] pin] lib_pin_name]
      set to [get_property [[$edge to] pin] lib_pin_name]
      dict incr roles [expr {$role eq "combinational" ? $role : "$role $from"}]
      dict set timed $from 1
      dict set timed $to 1
      switch -- $role {
        "Reg Clk to Q" { dict lappend clock_to_output $from $to }
        setup { dict lappend setup_inputs $from $to }
      }
    }
    $edges finish
  }
}
puts "NOTE $name: arcs [join [lmap {key count} [lsort -stride 2 $roles] {string cat "$key $count"}] {, }]"
foreach clock {core_clk pclk} {
  set counts [lmap role {setup hold {Reg Clk to Q}} {
    expr {[dict exists $roles "$role $clock"] ? [dict get $roles "$role $clock"] : 0}
  }]
  lassign $counts setup hold output
  check [expr {$setup > 0 && $hold > 0 && $output > 0}] \
    "$clock has $setup setup, $hold hold and $output clock-to-output arcs"
}
set untimed [lmap bit $bits {expr {[dict exists $timed $bit] ? [continue] : $bit}}]
if {[llength $untimed]} { puts "NOTE $name: [llength $untimed] ports without arcs: [lrange $untimed 0 19]" }

# Delays at the top
# The clocks are propagated, so the model's own insertion delay stays in
# every arc as it would in the chip.
set periods {core_clk 943 pclk 5000}
dict for {clock period} $periods { create_clock -name $clock -period $period [get_ports $clock] }
set_propagated_clock [all_clocks]
set_false_path -from [get_clocks core_clk] -to [get_clocks pclk]
set_false_path -from [get_clocks pclk] -to [get_clocks core_clk]
set_load 4 [all_outputs]
foreach clock {core_clk pclk} {
  set_input_delay 0 -clock $clock [get_ports [lsort -unique [dict get $setup_inputs $clock]]]
  set_output_delay 0 -clock $clock [get_ports [lsort -unique [dict get $clock_to_output $clock]]]
}
foreach clock {core_clk pclk} {
  set period [dict get $periods $clock]
  set outputs [get_ports [lsort -unique [dict get $clock_to_output $clock]]]
  set inputs [get_pins [lmap port [lsort -unique [dict get $setup_inputs $clock]] {string cat u_block/ $port}]]
  set times {}
  foreach side {max min} {
    set path [lindex [find_timing_paths -path_delay $side -from [get_pins u_block/$clock] -to $outputs] 0]
    set time [format %.1f [get_property [lindex [get_property $path points] end] arrival]]
    puts "VALUE $corner.$clock.clock_to_output_$side $time"
    lappend times $time
  }
  lassign $times latest earliest
  check [expr {0 < $earliest && $earliest <= $latest && $latest < $period}] \
    "$clock clock-to-output $earliest to $latest ps, period $period ps"

  # With the data at the port on the edge, the worst setup slack is the
  # period less the largest setup time, and the worst hold slack is the
  # largest hold time negated.
  set setup [expr {$period - [get_property [lindex [find_timing_paths -path_delay max -to $inputs] 0] slack]}]
  set hold [expr {-[get_property [lindex [find_timing_paths -path_delay min -to $inputs] 0] slack]}]
  check [expr {$setup < $period && $hold < $period}] \
    [format "%s inputs need up to %.1f ps setup and %.1f ps hold" $clock $setup $hold]
}
