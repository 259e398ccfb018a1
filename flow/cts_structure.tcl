# Clock trees of the core and APB clocks: roots, clock gates, group trees and latency balance

set clock_dbu [expr {double([[ord::get_db_block] getDbUnitsPerMicron])}]

proc inst_center {inst} {
  global clock_dbu
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $clock_dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $clock_dbu}]]
}

proc move_inst {inst x y} {
  global clock_dbu
  set master [$inst getMaster]
  $inst setLocation [expr {round($x * $clock_dbu - [$master getWidth] / 2.0)}] [expr {round($y * $clock_dbu - [$master getHeight] / 2.0)}]
  $inst setPlacementStatus PLACED
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] eq "OUTPUT" && [$iterm getNet] ne "NULL"} { return [$iterm getNet] }
  }
  return ""
}

proc is_clock_gate {inst} { return [string match ICG* [[$inst getMaster] getName]] }

proc is_sink {inst} {
  set master [$inst getMaster]
  return [expr {[$master isBlock] || ([$master isSequential] && ![is_clock_gate $inst])}]
}

proc master {name} { return [[ord::get_db] findMaster $name] }

# Cell of the tree in the tree's threshold flavour
proc tree_cell {name} {
  global clock_tree_vt
  return ${name}_ASAP7_75t_$clock_tree_vt
}

# Clock sinks below a net
# Buffers, inverters and clock gates are walked through. Every flop, latch
# and macro clock pin met on the way is a sink.
proc clock_sinks {net} {
  set sinks {}
  set queue [list $net]
  set seen [dict create]
  while {[llength $queue]} {
    set net [lindex $queue end]
    set queue [lrange $queue 0 end-1]
    if {[dict exists $seen $net]} { continue }
    dict set seen $net 1
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} { continue }
      set inst [$iterm getInst]
      if {[is_sink $inst]} {
        lappend sinks $iterm
        continue
      }
      set next [output_net $inst]
      if {$next ne ""} { lappend queue $next }
    }
  }
  return $sinks
}

proc pin_location {iterm} {
  global clock_dbu
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $clock_dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $clock_dbu}]]
}

# Centre of the bounding box of a set of pins
proc pins_center {pins} {
  set xs {}
  set ys {}
  foreach iterm $pins {
    lassign [pin_location $iterm] x y
    lappend xs $x
    lappend ys $y
  }
  return [list [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0}] [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0}]]
}

proc new_clock_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  return $net
}

# Move an input pin to another net; cells held against removal are
# released for the change only
proc reconnect {iterm net} {
  set inst [$iterm getInst]
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
  $iterm connect $net
  $inst setDoNotTouch $kept
}

# A buffer between a cell's output and all its loads
proc add_clock_driver {root cell name} {
  set block [ord::get_db_block]
  set net [output_net $root]
  set driver [odb::dbInst_create $block [master $cell] $name]
  set tree_net [new_clock_net "${name}_net"]
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "INPUT"} { reconnect $iterm $tree_net }
  }
  [$driver findITerm A] connect $net
  [$driver findITerm Y] connect $tree_net
  lassign [inst_center $root] x y
  move_inst $driver $x $y
  return $driver
}

# Pins of the root and APB clock muxes and of the shift line that a port
# reaches through its port buffer and any repair buffers
proc clock_mux_pins {net} {
  set pins {}
  set queue [list $net]
  while {[llength $queue]} {
    set net [lindex $queue end]
    set queue [lrange $queue 0 end-1]
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} { continue }
      set inst [$iterm getInst]
      if {[regexp {^(u_clk_group\d+|u_apb_clock_mux|u_shift_line)\.} [$inst getName]]} {
        lappend pins $iterm
      } elseif {[string match BUF* [[$inst getMaster] getName]] && [output_net $inst] ne ""} {
        lappend queue [output_net $inst]
      }
    }
  }
  return $pins
}

# Port buffers
# A clock port's buffer sits right at the port and drives one wire to the
# roots.
proc place_port_buffer {name cell} {
  global clock_dbu
  set block [ord::get_db_block]
  set port [$block findBTerm $name]
  set port_buffer ""
  foreach iterm [[$port getNet] getITerms] {
    if {[$iterm getIoType] eq "INPUT"} { set port_buffer [$iterm getInst] }
  }
  if {$port_buffer eq ""} { error "$name has no port buffer" }
  $port_buffer swapMaster [master $cell]
  set box [$port getBBox]
  set core [$block getCoreArea]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2.0, [$core xMin]), [$core xMax]) / $clock_dbu}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2.0, [$core yMin]), [$core yMax]) / $clock_dbu}]
  move_inst $port_buffer $x $y
  [output_net $port_buffer] setSigType CLOCK
}

# Group roots
# The four roots and the APB clock mux sit together at the centre of the
# bounding box of all core sinks, which bounds the longest branch. Every
# cell of a root moves with it, and the shift line's cells join them, so the
# line keeps its short wires and its taps sit at the shift muxes. The line
# is fed from the scan clock's root buffer with group 0's shift mux, which
# makes that buffer's output tap 0. In the test modes the APB registers belong to group 0, and with
# their mux beside group 0's root they get the same tree and the same scan
# clock wire. Each mux (an AO22x2, too weak for a tree) gets a driver at its
# output.
proc place_clock_roots {roots mux_cell driver_cell} {
  set block [ord::get_db_block]
  set sinks {}
  foreach root $roots {
    if {[string match u_clk_group* [$root getName]]} { lappend sinks {*}[clock_sinks [output_net $root]] }
  }
  lassign [pins_center $sinks] x y
  puts [format "clock roots at %.1f %.1f, centre of %d core sinks" $x $y [llength $sinks]]
  set prefixes {}
  foreach root $roots {
    regexp {^(u_clk_group\d+|u_apb_clock_mux)\.} [$root getName] -> prefix
    lappend prefixes $prefix
  }
  set line_cells 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    foreach prefix [concat $prefixes u_shift_line] {
      if {[string match "$prefix.*" $name]} { move_inst $inst $x $y }
    }
    if {[string match "u_shift_line.*" $name]} { incr line_cells }
  }
  if {$line_cells == 0} { error "no shift line cell found under u_shift_line" }

  # Scan clock and mode selects
  # OpenSTA carries the slew of a mux input to the mux output even where case
  # analysis holds that input. The roots' scan clock, test_mode and scan_en
  # pins sit far from their ports (scan_en also reaches every scan flop, and
  # its slew at the roots was over 200 ns), so the functional clock read up
  # to 220 ps of slew. Each of these ports gets a BUFx16f of its own among the
  # muxes, fed from the port.
  foreach port {scan_clk test_mode scan_en} {
    set port_net [[$block findBTerm $port] getNet]
    set buffer [odb::dbInst_create $block [master BUFx16f_ASAP7_75t_R] ${port}_roots_buffer]
    set net [odb::dbNet_create $block ${port}_roots]
    if {$port eq "scan_clk"} { $net setSigType CLOCK }
    foreach iterm [clock_mux_pins $port_net] { reconnect $iterm $net }
    [$buffer findITerm A] connect $port_net
    [$buffer findITerm Y] connect $net
    move_inst $buffer $x $y
    foreach iterm [$port_net getITerms] {
      set inst [$iterm getInst]
      set next [output_net $inst]
      if {$next ne "" && [llength [$next getITerms]] == 1} {
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $next
      }
    }
  }

  set drivers {}
  foreach root $roots prefix $prefixes {
    set kept [$root isDoNotTouch]
    $root setDoNotTouch 0
    $root swapMaster [master $mux_cell]
    $root setDoNotTouch $kept
    lappend drivers [add_clock_driver $root $driver_cell ${prefix}_driver]
  }
  return $drivers
}

# Clock arrival in ps at a pin, late and rising, at a corner
proc pin_arrival {pin clock corner} {
  set vertex [lindex [[get_pins $pin] vertices] 0]
  set paths [$vertex path_iterator rise max]
  set time ""
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop} [$path tag] -> path_corner path_clock]
        && $path_corner eq $corner && $path_clock eq $clock} {
      set time [expr {[$path arrival] * 1e12}]
    }
  }
  $paths finish
  return $time
}

# Clusters
# Items are {x y iterm}. They are split by recursive bisection at the median
# of the longer side until a cluster is small enough in count and in half
# perimeter, so each cluster is compact and of nearly equal size.
proc bisect {items size span} {
  set xs {}
  set ys {}
  foreach item $items {
    lappend xs [lindex $item 0]
    lappend ys [lindex $item 1]
  }
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $items] <= 1 || ([llength $items] <= $size && $width + $height <= $span)} { return [list $items] }
  set sorted [lsort -real -index [expr {$width >= $height ? 0 : 1}] $items]
  set half [expr {[llength $sorted] / 2}]
  return [concat [bisect [lrange $sorted 0 [expr {$half - 1}]] $size $span] [bisect [lrange $sorted $half end] $size $span]]
}

proc cluster_center {cluster} {
  set x 0.0
  set y 0.0
  foreach item $cluster {
    set x [expr {$x + [lindex $item 0]}]
    set y [expr {$y + [lindex $item 1]}]
  }
  return [list [expr {$x / [llength $cluster]}] [expr {$y / [llength $cluster]}]]
}

# A buffer at the centre of a cluster of load pins; the result is the item
# of the new buffer's input.
proc drive_cluster {cluster cell prefix} {
  set block [ord::get_db_block]
  lassign [cluster_center $cluster] x y
  set name "${prefix}_[incr ::clock_buffer_count]"
  set buffer [odb::dbInst_create $block [master $cell] $name]
  set net [new_clock_net "${name}_net"]
  foreach item $cluster { reconnect [lindex $item 2] $net }
  [$buffer findITerm Y] connect $net
  move_inst $buffer $x $y
  return [list $x $y [$buffer findITerm A]]
}

proc drive_clusters {items size span cell prefix} {
  set inputs {}
  foreach cluster [bisect $items $size $span] { lappend inputs [drive_cluster $cluster $cell $prefix] }
  return $inputs
}

proc load_items {net} {
  set items {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} { continue }
    lappend items [list {*}[pin_location $iterm] $iterm]
  }
  return $items
}

# Clock gates at the leaf level
# A gate of 128 registers placed ahead of its own leaf buffers is clocked two
# stages before its registers, and its enable, which comes from registers of
# the same tree, loses that time. Each gate is therefore cloned once for
# every leaf cluster of its registers, and each copy drives its cluster
# directly from the cluster's centre, in place of a leaf buffer. The copies
# share the enable and the test enable, so the function is that of the one
# gate. The result is the list of the copies' clock inputs.
proc split_clock_gate {gate size span cell} {
  set block [ord::get_db_block]
  set gate_net [output_net $gate]
  set enable [[$gate findITerm ENA] getNet]
  set test_enable [[$gate findITerm SE] getNet]
  set clock [[$gate findITerm CLK] getNet]
  set kept [$gate isDoNotTouch]
  $gate setDoNotTouch 0
  $gate swapMaster [master $cell]
  set inputs {}
  set copy 0
  foreach cluster [bisect [load_items $gate_net] $size $span] {
    lassign [cluster_center $cluster] x y
    if {$copy == 0} {
      set instance $gate
    } else {
      set instance [odb::dbInst_create $block [master $cell] "[$gate getName]_$copy"]
      set net [new_clock_net "[$gate_net getName]_$copy"]
      foreach item $cluster { reconnect [lindex $item 2] $net }
      [$instance findITerm GCLK] connect $net
      [$instance findITerm ENA] connect $enable
      [$instance findITerm SE] connect $test_enable
      [$instance findITerm CLK] connect $clock
    }
    move_inst $instance $x $y
    lappend inputs [list $x $y [$instance findITerm CLK]]
    incr copy
  }
  $gate setDoNotTouch $kept
  return $inputs
}

# Group trees
# The tree builder grows a binary H-tree, which took eight levels for the
# 3,600 registers of group 1. Each group is built here as a quad tree
# instead, so every sink sits at the same depth and no net spans more than
# a quadrant of the die:
#   root mux, driver, quadrant node, region node, cluster node, leaf, sink
# The die is split into four quadrants at the roots and each quadrant into
# four regions at its middle. A leaf is a copy of a clock gate for gated
# registers, a buffer for free registers, and a buffer of its own for each
# SRAM clock pin, whose 25 fF would slow a register leaf. Leaves take up to
# leaf_size sinks within leaf_span of half perimeter, cluster nodes up to
# fanout leaves of one region within cluster_span, and region nodes up to
# region_fanout cluster nodes. A region with more clusters gets several
# region nodes: with one, a region node drove up to 13 clusters, and the
# far clusters' wire made the latest sinks. Every node is first put at the
# centre of its loads; straighten_tree then moves it part of the way from
# its parent towards its leaves.
proc quarters {items x y} {
  set parts [dict create 0 {} 1 {} 2 {} 3 {}]
  foreach item $items {
    set part [expr {([lindex $item 0] >= $x ? 1 : 0) + ([lindex $item 1] >= $y ? 2 : 0)}]
    dict lappend parts $part $item
  }
  return $parts
}

proc build_group_tree {driver center leaf_size leaf_span fanout cluster_span region_fanout cells} {
  global clock_dbu
  lassign $cells gate_cell leaf_cell macro_cell cluster_cell region_cell quadrant_cell
  set tree_net [output_net $driver]
  set leaves {}
  set free_items {}
  set gates 0
  set macros 0
  foreach item [load_items $tree_net] {
    set inst [[lindex $item 2] getInst]
    if {[is_clock_gate $inst]} {
      lappend leaves {*}[split_clock_gate $inst $leaf_size $leaf_span $gate_cell]
      incr gates
    } elseif {[[$inst getMaster] isBlock]} {
      lappend leaves [drive_cluster [list $item] $macro_cell clkmacro]
      incr macros
    } else {
      lappend free_items $item
    }
  }
  if {[llength $free_items]} {
    lappend leaves {*}[drive_clusters $free_items $leaf_size $leaf_span $leaf_cell clkleaf]
  }

  set core [[ord::get_db_block] getCoreArea]
  set left [expr {[$core xMin] / $clock_dbu}]
  set right [expr {[$core xMax] / $clock_dbu}]
  set bottom [expr {[$core yMin] / $clock_dbu}]
  set top [expr {[$core yMax] / $clock_dbu}]
  lassign $center x y
  set quadrants {}
  set regions 0
  set clusters 0
  dict for {quadrant quadrant_items} [quarters $leaves $x $y] {
    if {![llength $quadrant_items]} { continue }
    set middle_x [expr {$quadrant & 1 ? ($x + $right) / 2.0 : ($left + $x) / 2.0}]
    set middle_y [expr {$quadrant & 2 ? ($y + $top) / 2.0 : ($bottom + $y) / 2.0}]
    set region_nodes {}
    dict for {region region_items} [quarters $quadrant_items $middle_x $middle_y] {
      if {![llength $region_items]} { continue }
      set cluster_nodes [drive_clusters $region_items $fanout $cluster_span $cluster_cell clkcluster]
      incr clusters [llength $cluster_nodes]
      lappend region_nodes {*}[drive_clusters $cluster_nodes $region_fanout 1e9 $region_cell clkregion]
    }
    incr regions [llength $region_nodes]
    lappend quadrants [drive_cluster $region_nodes $quadrant_cell clkquadrant]
  }
  foreach item $quadrants { reconnect [lindex $item 2] $tree_net }
  puts [format "%s: %d clock gates, %d macros, %d free sinks; %d leaves, %d clusters, %d regions, %d quadrants" [$driver getName] $gates $macros [llength $free_items] [llength $leaves] $clusters $regions [llength $quadrants]]
}

# Latency balance
# Wire lengths differ from cluster to cluster, and groups differ in their
# spread over the die. The latest sink of all groups sets the target, unless
# an earlier round has set it. Going
# down from each group's driver, every node gets the delay that all leaves
# below it still lack, so a delay is shared as high up as it can be and each
# leaf is left short by less than one step. The delay goes after the root
# mux, so that the shift mode sees the same balance as the functional one.
proc clock_input {inst} {
  if {[is_clock_gate $inst]} { return [$inst findITerm CLK] }
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] eq "INPUT" && ![$iterm isSpecial]} { return $iterm }
  }
}

# Late rising arrival in ps of every sink of a clock at a corner, lockup
# latches included, since their leaves have no other sink to be balanced by
proc sink_arrivals {clock corner} {
  sta::redirect_string_begin
  report_worst_slack -max
  sta::redirect_string_end
  set arrival [dict create]
  set pins [all_registers -clock $clock -clock_pins]
  foreach pin [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name =~ fakeram*"] -filter "lib_pin_name == clk"] {
    lappend pins $pin
  }
  foreach pin $pins {
    set vertex [lindex [$pin vertices] 0]
    set paths [$vertex path_iterator rise max]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop} [$path tag] -> path_corner path_clock]
          && $path_corner eq $corner && $path_clock eq $clock} {
        set name [get_full_name [$pin instance]]
        set time [expr {[$path arrival] * 1e12}]
        if {![dict exists $arrival $name] || $time > [dict get $arrival $name]} { dict set arrival $name $time }
      }
    }
    $paths finish
  }
  return $arrival
}

# A chain of delay buffers ahead of a pin. Steps are {cell delay} pairs
# from the shortest to the longest. The chain takes as many cells as the
# shortest step allows within the delay plus the allowed excess, and then
# slower cells in place of faster ones while the sum still fits. The result
# is the delay inserted.
proc insert_delay {pin delay steps excess} {
  set block [ord::get_db_block]
  set limit [expr {$delay + $excess}]
  set shortest [lindex $steps 0 1]
  set count [expr {int(floor($limit / $shortest))}]
  if {$count <= 0} { return 0.0 }
  set chain [lrepeat $count 0]
  set total [expr {$count * $shortest}]
  for {set index 0} {$index < $count} {incr index} {
    for {set kind 1} {$kind < [llength $steps]} {incr kind} {
      set longer [expr {$total - [lindex $steps [lindex $chain $index] 1] + [lindex $steps $kind 1]}]
      if {$longer > $limit} { break }
      lset chain $index $kind
      set total $longer
    }
  }
  lassign [inst_center [$pin getInst]] x y
  foreach kind $chain {
    set name "clkdelay_[incr ::clock_delay_count]"
    while {[$block findInst $name] ne "NULL"} { set name "clkdelay_[incr ::clock_delay_count]" }
    set buffer [odb::dbInst_create $block [master [lindex $steps $kind 0]] $name]
    set new_net [new_clock_net "${name}_net"]
    set net [$pin getNet]
    reconnect $pin $new_net
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $new_net
    move_inst $buffer $x $y
  }
  return $total
}

proc balance_clock_latency {clock drivers corner steps {target ""} {share 1.0}} {
  set arrival [sink_arrivals $clock $corner]

  # tree nodes, each with its children and the latest sink of each leaf
  set children [dict create]
  set latest [dict create]
  set order {}
  set queue $drivers
  while {[llength $queue]} {
    set node [lindex $queue 0]
    set queue [lrange $queue 1 end]
    lappend order $node
    dict set children $node {}
    set net [output_net $node]
    if {$net eq ""} { continue }
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} { continue }
      set inst [$iterm getInst]
      set name [string map {\\ {}} [$inst getName]]
      if {[is_sink $inst]} {
        if {[dict exists $arrival $name]} {
          set time [dict get $arrival $name]
          if {![dict exists $latest $node] || $time > [dict get $latest $node]} { dict set latest $node $time }
        }
        continue
      }
      dict lappend children $node $inst
      lappend queue $inst
    }
  }
  if {$target eq ""} {
    set target -1e9
    dict for {node time} $latest {
      if {$time > $target} {
        set target $time
        set latest_leaf $node
      }
    }
    puts [format "latency balance: latest leaf %s at %.1f %.1f um" [$latest_leaf getName] {*}[inst_center $latest_leaf]]
  }

  # delay that every leaf below a node lacks
  set lack [dict create]
  foreach node [lreverse $order] {
    set value [expr {[dict exists $latest $node] ? $target - [dict get $latest $node] : 1e9}]
    foreach child [dict get $children $node] { set value [expr {min($value, [dict get $lack $child])}] }
    dict set lack $node $value
  }

  # Nodes above the leaves never overshoot; in a round that inserts the
  # whole lack, a leaf may, by less than half the shortest step. A round
  # with a share below one inserts only that share of each lack, since the
  # steps' nominal delays run short of what a chain takes in place (on the
  # fifth attempt's placement, three full rounds ended 19 ps over target),
  # and a delay once inserted is not taken out again.
  set inserted 0
  set lifted [dict create]
  foreach driver $drivers { dict set lifted $driver 0.0 }
  foreach node $order {
    set missing [expr {$share * ([dict get $lack $node] - [dict get $lifted $node])}]
    set excess [expr {[llength [dict get $children $node]] || $share < 1.0 ? 0.0 : 0.45 * [lindex $steps 0 1]}]
    set delay 0.0
    if {$missing < 1e8} {
      set delay [insert_delay [clock_input $node] $missing $steps $excess]
      if {$delay > 0} { incr inserted }
    }
    foreach child [dict get $children $node] { dict set lifted $child [expr {[dict get $lifted $node] + $delay}] }
  }
  set latest_sink -1e9
  dict for {node time} $latest { set latest_sink [expr {max($latest_sink, $time)}] }
  set earliest_sink 1e9
  dict for {node time} $latest { set earliest_sink [expr {min($earliest_sink, $time)}] }
  puts [format "latency balance: target %.1f ps at %s, leaves' latest sinks %.1f to %.1f ps, delays at %d nodes" $target $corner $earliest_sink $latest_sink $inserted]
  return [list $target $inserted]
}

# Straight paths
# A node at the centre of its loads can lie off the way from its parent to
# its leaves. On the fifth attempt's placement the latest sinks' tree paths
# were 1.8 times their Manhattan distance from the roots, and the latest
# sink read 396 ps before balancing. Top-down from the driver, each node
# above the leaves moves a fraction of the way from its parent towards the
# centre of the leaves below it, so its far leaves lie on the way on. The
# fraction depends on the level (quadrant, region, cluster) and splits the
# distance between the nets of the levels. Trials on that placement, latest
# sink before balancing and worst clock-pin slew:
#   towards the nearest corner of the leaves' box, 0.3 at every level:
#     329.2 ps, but 205.7 ps of slew where one cluster node drove 100 um
#   towards the leaves' centre, 0.5 at every level: 314.5 ps, 69.7 ps
#   towards the leaves' centre, 0.4 / 0.4 / 0.6: 306.3 ps, 69.7 ps
#   towards the leaves' centre, 0.4 at every level: 306.2 ps, 98.6 ps
# The 69.7 ps is at a leaf's own sinks, which the fraction does not move.
# Those slews were estimated at the trunk's 23 ohm/um. The cluster nets
# extract at about 54, and at that value 0.6 left release 1.0's slice-0
# clock gates at 87.9 ps; cluster nodes now go all the way (0.4 / 0.4 / 1.0,
# with the tree stage's smaller clusters), as the tree stage records.
proc tree_children {node} {
  set children {}
  set net [output_net $node]
  if {$net eq ""} { return {} }
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} { continue }
    set inst [$iterm getInst]
    if {![is_sink $inst]} { lappend children $inst }
  }
  return $children
}

# Centre of the leaves below each node, and their count, by node name
proc leaf_centres {node centres_name} {
  upvar $centres_name centres
  set children [tree_children $node]
  if {![llength $children]} {
    lassign [inst_center $node] x y
    set centre [list $x $y 1]
  } else {
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach child $children {
      lassign [leaf_centres $child centres] x y leaves
      set sum_x [expr {$sum_x + $x * $leaves}]
      set sum_y [expr {$sum_y + $y * $leaves}]
      incr count $leaves
    }
    set centre [list [expr {$sum_x / $count}] [expr {$sum_y / $count}] $count]
  }
  dict set centres [$node getName] $centre
  return $centre
}

# fractions: one for each level below the driver, the last for all deeper
proc straighten_tree {driver fractions} {
  set centres [dict create]
  leaf_centres $driver centres
  set moved 0
  set queue [list [list $driver 0]]
  while {[llength $queue]} {
    lassign [lindex $queue 0] node depth
    set queue [lrange $queue 1 end]
    lassign [inst_center $node] px py
    set fraction [lindex $fractions [expr {min($depth, [llength $fractions] - 1)}]]
    foreach child [tree_children $node] {
      if {![llength [tree_children $child]]} { continue }
      lassign [dict get $centres [$child getName]] x y
      move_inst $child [expr {$px + $fraction * ($x - $px)}] [expr {$py + $fraction * ($y - $py)}]
      incr moved
      lappend queue [list $child [expr {$depth + 1}]]
    }
  }
  return $moved
}
