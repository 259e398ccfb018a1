# Clock tree, port budgets on the built tree, and timing repair
source flow/setup.tcl
read_stage place
set block [ord::get_db_block]
set_flow_routing_layers
set_dont_use $dont_use_cells

# Clocks without the path exceptions
# The tree is balanced on clock arrivals read from path tags, and OpenSTA
# writes out the pin list of every exception a tag belongs to. With the
# 19,000 SI pins of the func SDC under -from clock exceptions, one balance
# round ran for over half an hour. The exceptions come in when the SDC is
# read again once the tree is built.
foreach command {set_false_path set_max_delay set_multicycle_path} {
  rename $command sdc_$command
  proc $command {args} {}
}
read_mode_sdc func
foreach command {set_false_path set_max_delay set_multicycle_path} {
  rename $command {}
  rename sdc_$command $command
}
source flow/cts_structure.tcl

# Tree cells
# The tree is built from SLVT cells, which take about a third less delay per
# stage than the flops' RVT at the slow corner. With them, SLVT cells are
# under 4% of the block.
set clock_tree_vt SL

# Roots and port buffers
set roots {}
foreach inst [$block getInsts] {
  if {[regexp {^u_clk_group\d+\.u_mode_mux\.u_mux$} [$inst getName]]} { lappend roots $inst }
}
if {[llength $roots] != 4} { error "found [llength $roots] group roots, expected 4" }
set apb_root [$block findInst u_apb_clock_mux.u_mux]
place_port_buffer core_clk [tree_cell BUFx12f]
place_port_buffer pclk [tree_cell BUFx12f]
set drivers [place_clock_roots [concat $roots [list $apb_root]] [tree_cell AO22x2] [tree_cell BUFx24]]
set apb_driver [lindex $drivers end]
set drivers [lrange $drivers 0 end-1]

# Trees
# Leaves take up to 32 sinks within 30 um of half perimeter, cluster nodes up
# to 4 leaves within 35 um, region nodes up to 6 cluster nodes. Quadrant and
# region nodes then move 0.4 of the way from their parent towards the centre
# of their leaves, and cluster nodes all the way.
# Cluster nets route on M4 and M5 and extract at about 54 ohm/um, against the
# trunk's 23 that the estimate uses. With cluster nodes of up to 8 leaves
# within 60 um moved 0.6 of the way, release 1.0's slice-0 clock gates read
# 176.3 ps of clock-pin slew at TT extracted, and one skid gate 87 ps of
# delay in shift at FF, which made the 49 ps shift hold miss there (a
# cluster node 24 um east of its gates' centre). On release 1.0's placement,
# with every clock net estimated at 54 ohm/um, the worst clock-gate input
# slew at SS read 87.9 ps as built then, 47.5 ps with cluster nodes at their
# leaves' centre, and 28.6 ps with that and the smaller clusters; the latest
# sink before balancing at the flow's estimate moved from 331.7 to 337.6 ps.
set tree_cells [list [tree_cell ICGx5] [tree_cell BUFx12f] [tree_cell BUFx12f] [tree_cell BUFx16f] [tree_cell BUFx24] [tree_cell BUFx24]]
set root_center [inst_center $apb_driver]
foreach driver [concat $drivers [list $apb_driver]] {
  build_group_tree $driver $root_center 32 30 4 35 6 $tree_cells
  puts "[$driver getName]: [straighten_tree $driver {0.4 0.4 1.0}] nodes moved towards their leaves"
}
detailed_placement
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_clock_nets

# Latency balance
# Delay steps at SS for a buffer driving a tree node, from the shortest to
# the longest. Each round measures again and inserts its share of what is
# still missing, the last ones all of it. The target is the latest sink of
# each round. It was the latest sink before balancing until the ninth
# attempt, where the first round took that sink from 355.1 to 336.6 ps (the
# delay cells take load off the nets they share with it), and every other
# sink was still padded to 355.1 ps.
set delay_steps {
  {BUFx4f_ASAP7_75t_SL 20} {BUFx4f_ASAP7_75t_L 25} {BUFx4f_ASAP7_75t_R 31} {BUFx2_ASAP7_75t_R 38}
}
proc balance_rounds {clock drivers} {
  global delay_steps
  foreach share {0.6 0.8 0.9 0.9 0.0} {
    estimate_parasitics -placement
    lassign [balance_clock_latency $clock $drivers SS $delay_steps "" $share] target inserted
  }
  return $target
}
set target [balance_rounds core_clk $drivers]

# APB tree
# The APB tree is balanced on its own latest sink. In the test modes its
# mux takes scan_clk from the roots beside group 0's, and its registers
# belong to group 0, so the mux's scan input gets a delay that gives the
# APB tree group 0's scan clock arrival: the difference between the two
# trees below their mode muxes, and about one root shift mux (40 ps) that
# group 0's scan clock passes on the way. The pclk port is on the south
# edge, 43 ps further from the roots than core_clk's, and padding the APB
# tree itself to group 0 put its registers at 372 ps.
set apb_target [balance_rounds pclk [list $apb_driver]]
set group0_below [expr {$target - [pin_arrival u_clk_group0.u_mode_mux.u_mux/Y core_clk SS]}]
set apb_below [expr {$apb_target - [pin_arrival u_apb_clock_mux.u_mux/Y pclk SS]}]
set apb_scan_delay [expr {40 + $group0_below - $apb_below}]
puts [format "APB scan clock delay: %.1f ps (group 0 tree %.1f ps, APB tree %.1f ps below the mode muxes)" $apb_scan_delay $group0_below $apb_below]
insert_delay [$apb_root findITerm A1] $apb_scan_delay $delay_steps 0

detailed_placement
if {[info exists ::env(CTS_TREE_ONLY)]} {
  save_stage cts_tree
  exit
}

# Port budgets move to the mean arrival of the built tree.
set ::clock_tree_built 1
read_mode_sdc func
check_constraints
estimate_parasitics -placement
report_clock_latency > $build_dir/cts.latency.rpt

# Repair
# Setup repair goes after the worst paths and half the total negative slack,
# to bound the run time. Both repairs keep a margin, 20 ps for setup and 8 ps
# for hold at both corners, for what the wire estimate still misses on single
# nets. On the third attempt one mux output read 10.1 fF at placement and
# 23.9 fF extracted, which cost its path 190 ps. A 15 ps hold margin took
# 8,128 hold buffers, several on input paths that then missed setup by
# 108 ps, so hold keeps the smaller one and the ECO takes the rest.
# Hold repair keeps 20 ps of setup slack. Allowed to break setup, it put an
# HB4xp67 (105 ps at SS) on the shared axi_bid[1] input net, and the path to
# the W grant register read -91.6 ps after the tree and -89.1 ps at sign-off
# in release 1.0. On that placement, with cluster nodes at their leaves'
# centre, the tree stage ended at -212.2 ps of setup when allowed (1,629
# hold buffers) and +6.4 ps with the setup slack kept (513); with the
# smaller clusters as well, at -222.7 ps when allowed and -3.8 ps kept (1,508
# and 1,509). Hold ended at +6.7 to +7.0 ps in all four.
# Every buffer that drives a clock net is kept as built, since setup repair
# otherwise resizes some of them and skews whole branches. Port buffers and
# clock gates stay free, because a held load stops repair from buffering
# the net that feeds it (the scan_clk port's wire, an enable).
set tree_buffers {}
foreach inst [$block getInsts] {
  set net [output_net $inst]
  if {$net eq "" || [$net getSigType] ne "CLOCK" || ![string match BUF* [[$inst getMaster] getName]] || [$inst isDoNotTouch]} {
    continue
  }
  if {[llength [[[$inst findITerm A] getNet] getBTerms]] == 0} { lappend tree_buffers $inst }
}
foreach inst $tree_buffers { $inst setDoNotTouch 1 }

# Test signal trees
# The tree builder clones clock gates, which adds loads to the scan enable
# nets. Repair sizes those nets on Steiner estimates, and on the eighth
# attempt one BUFx16f drove the scan enables of 58 port clock gates along
# 140 um of the west edge, which read 0.34 ns of slew at SS once routed
# (limit 0.32 ns). Every test net whose loads spread further is therefore
# cut into clusters of at most 32 loads within 60 um of half perimeter, each
# with a buffer of its own, before repair. Repair passes over a net under
# case analysis, so the test inputs are repaired with their case analysis
# lifted, as at placement.
set test_nets {}
set frontier {}
foreach port {test_mode scan_en} { lappend frontier [[$block findBTerm $port] getNet] }
while {[llength $frontier] > 0} {
  set net [lindex $frontier 0]
  set frontier [lrange $frontier 1 end]
  lappend test_nets $net
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm getIoType] ne "INPUT" || ![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} { continue }
    set next [output_net $inst]
    if {$next ne "" && [$next getSigType] eq "SIGNAL"} { lappend frontier $next }
  }
}
set spread_buffers 0
set spread_nets 0
foreach net $test_nets {
  set clusters [bisect [load_items $net] 32 60]
  if {[llength $clusters] < 2} { continue }
  incr spread_nets
  foreach cluster $clusters {
    set name test_spread_[incr spread_buffers]
    set buffer [odb::dbInst_create $block [master BUFx4f_ASAP7_75t_R] $name]
    set cluster_net [odb::dbNet_create $block ${name}_net]
    foreach item $cluster { reconnect [lindex $item 2] $cluster_net }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $cluster_net
    move_inst $buffer {*}[cluster_center $cluster]
  }
}
puts "test nets: [llength $test_nets], $spread_nets cut into $spread_buffers clusters"
estimate_parasitics -placement
unset_case_analysis [get_ports {test_mode scan_en}]
repair_design -slew_margin 10 -cap_margin 10
set_case_analysis 0 [get_ports {test_mode scan_en}]

repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 20 -repair_tns 50 -max_passes 100
repair_hold -hold_margin 8 -setup_margin 20
foreach inst $tree_buffers { $inst setDoNotTouch 0 }
detailed_placement
check_placement -verbose

report_clock_skew > $build_dir/cts.skew.rpt
save_stage cts
estimate_parasitics -placement
report_timing_summary cts
