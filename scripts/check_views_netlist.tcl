# Final netlist with the slow corner's parasitics and the functional constraints
set views [expr {[info exists ::env(VIEWS_DIR)] ? $::env(VIEWS_DIR) : "build/views"}]
set ::env(FLOW_CORNERS) SS
source flow/setup.tcl
proc check {ok name message} {
  puts "[expr {$ok ? "PASS" : "FAIL"}] $name: $message"
}

# A step runs with the tool's messages captured, and its warnings and errors
# are returned.
proc problems_in {script} {
  sta::redirect_string_begin
  set failed [catch {uplevel 1 $script} message]
  set text [sta::redirect_string_end]
  set problems [regexp -all -inline -line {^.*(?:WARNING|ERROR|Error).*$} $text]
  if {$failed} { lappend problems $message }
  return $problems
}

# Netlist
read_physical
set netlist $views/zouerat_pss.v
set problems [problems_in {
  read_verilog $netlist
  link_design zouerat_pss
}]
if {[catch {llength [get_cells *]} instances]} { set instances 0 }
set nets [expr {$instances ? [llength [get_nets *]] : 0}]
foreach problem [lrange $problems 0 9] { puts "NOTE [file tail $netlist]: $problem" }
check [expr {[llength $problems] == 0 && $instances > 0}] [file tail $netlist] \
  "linked with the kit and SRAM libraries, $instances instances, $nets nets"
if {!$instances} { exit 1 }
puts "VALUE scan_flops [llength [get_cells -quiet -filter {ref_name =~ SDF*} *]]"

# Parasitics
set spef $views/zouerat_pss_ss.spef
set problems [problems_in { read_spef $spef }]
foreach problem [lrange $problems 0 9] { puts "NOTE [file tail $spef]: $problem" }
check [expr {[llength $problems] == 0}] [file tail $spef] "read, [llength $problems] warnings or errors"

# Constraints
set sdc $views/zouerat_pss_func.sdc
set problems [problems_in { read_sdc $sdc }]
foreach problem [lrange $problems 0 9] { puts "NOTE [file tail $sdc]: $problem" }
check [expr {[llength $problems] == 0}] [file tail $sdc] "read, [llength $problems] warnings or errors"

# Annotation
# A net with a driver and no load has no wire, so the extraction leaves it
# out. Such drivers are listed, and any other unannotated driver fails.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set text [sta::redirect_string_end]
regexp {Found (\d+) unannotated drivers} $text -> unannotated
regexp {Found (\d+) partially unannotated drivers} $text -> partial
set floating {}
set missing {}
foreach line [split $text "\n"] {
  if {![regexp {^\s+(\S+)$} $line -> driver]} { continue }
  set pin [get_pins -quiet $driver]
  set net [expr {[llength $pin] ? [get_nets -quiet -of_objects $pin] : [get_nets -quiet $driver]}]
  set loads [expr {[llength $net] ? [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] : 0}]
  if {[llength $net] && [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]} { incr loads }
  if {$loads} { lappend missing $driver } else { lappend floating $driver }
}
if {[llength $floating]} { puts "NOTE [file tail $spef]: drivers without a load: [lrange $floating 0 19]" }
if {[llength $missing]} { puts "NOTE [file tail $spef]: loaded drivers without parasitics: [lrange $missing 0 19]" }
check [expr {[info exists unannotated] && [info exists partial] && $partial == 0 && [llength $missing] == 0}] \
  [file tail $spef] "every loaded net annotated ($unannotated unannotated drivers, [llength $floating] of them without a load, $partial partial)"

# Timing
sta::redirect_string_begin
check_setup -unconstrained_endpoints -no_clock -generated_clocks -loops
set text [string trim [sta::redirect_string_end]]
foreach line [lrange [split $text "\n"] 0 9] { puts "NOTE [file tail $sdc]: $line" }
check [expr {$text eq ""}] [file tail $sdc] "every endpoint constrained, no unclocked register and no loop"

sta::redirect_string_begin
report_wns -digits 1
report_tns -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
set text [sta::redirect_string_end]
foreach line [split [string trim $text] "\n"] { puts "NOTE timing: $line" }
check [regexp {wns max -?[0-9.]+} $text] timing "reported at SS with [file tail $spef] and [file tail $sdc]"
