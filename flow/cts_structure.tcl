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

proc median {values} {
  set sorted [lsort -real $values]
  return [lindex $sorted [expr {[llength $sorted] / 2}]]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] eq "OUTPUT" && [$iterm getNet] ne "NULL"} { return [$iterm getNet] }
  }
  return ""
}

proc is_clock_gate {inst} { return [string match ICG* [[$inst getMaster] getName]] }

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
      set master [$inst getMaster]
      if {[$master isBlock] || ([$master isSequential] && ![is_clock_gate $inst])} {
        lappend sinks $iterm
        continue
      }
      set next [output_net $inst]
      if {$next ne ""} { lappend queue $next }
    }
  }
  return $sinks
}

proc sinks_median {sinks} {
  set xs {}
  set ys {}
  foreach iterm $sinks {
    lassign [inst_center [$iterm getInst]] x y
    lappend xs $x
    lappend ys $y
  }
  return [list [median $xs] [median $ys]]
}

# A BUFx16f on the output of a clock mux, which then drives only this buffer
proc add_clock_driver {root name} {
  set block [ord::get_db_block]
  set net [output_net $root]
  set driver [odb::dbInst_create $block [[ord::get_db] findMaster BUFx16f_ASAP7_75t_R] $name]
  set tree_net [odb::dbNet_create $block "${name}_net"]
  $tree_net setSigType CLOCK
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "INPUT"} {
      $iterm disconnect
      $iterm connect $tree_net
    }
  }
  [$driver findITerm A] connect $net
  [$driver findITerm Y] connect $tree_net
  lassign [inst_center $root] x y
  move_inst $driver $x $y
  return $driver
}

# Pins of the root and APB clock muxes that a port reaches through its
# port buffer and any repair buffers
proc clock_mux_pins {net} {
  set pins {}
  set queue [list $net]
  while {[llength $queue]} {
    set net [lindex $queue end]
    set queue [lrange $queue 0 end-1]
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} { continue }
      set inst [$iterm getInst]
      if {[regexp {^(u_clk_group\d+|u_apb_clock_mux)\.} [$inst getName]]} {
        lappend pins $iterm
      } elseif {[string match BUF* [[$inst getMaster] getName]] && [output_net $inst] ne ""} {
        lappend queue [output_net $inst]
      }
    }
  }
  return $pins
}

# Port buffer and group roots
# The core_clk port sits at the north edge, far from the sinks. Its buffer
# goes next to the port and drives one upper-metal wire down to the four
# roots, which sit together at the median of all their sinks, so that every
# group starts from the same point. Every cell of a root moves with it, the
# scan path included, so the shift delay lines keep their short wires.
# The root mux is an AO22x2, too weak for a tree, so a BUFx16f right at its
# output drives the group tree.
proc place_clock_roots {roots} {
  global clock_dbu
  set block [ord::get_db_block]
  set port [$block findBTerm core_clk]
  set port_net [$port getNet]
  set port_buffer ""
  foreach iterm [$port_net getITerms] {
    if {[$iterm getIoType] eq "INPUT"} { set port_buffer [$iterm getInst] }
  }
  if {$port_buffer eq ""} { error "core_clk has no port buffer" }
  $port_buffer swapMaster [[ord::get_db] findMaster BUFx16f_ASAP7_75t_R]
  set port_box [$port getBBox]
  set core [$block getCoreArea]
  set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2.0 / $clock_dbu}]
  move_inst $port_buffer $port_x [expr {[$core yMax] / $clock_dbu - 2.0}]

  set sinks {}
  foreach root $roots { lappend sinks {*}[clock_sinks [output_net $root]] }
  lassign [sinks_median $sinks] x y
  puts [format "clock roots at %.1f %.1f, median of %d sinks" $x $y [llength $sinks]]
  # Scan clock and mode selects
  # OpenSTA carries the slew of a mux input to the mux output even where case
  # analysis holds that input. The roots' scan clock, test_mode and scan_en
  # pins sit far from their ports (scan_en also reaches every scan flop, and
  # its slew at the roots was over 200 ns), so the functional clock read up
  # to 220 ps of slew. Each of these ports gets a BUFx16f of its own, fed from
  # the port and placed among the muxes it drives, one beside the roots and
  # one beside the APB clock mux.
  foreach port {scan_clk test_mode scan_en} {
    set port_net [[$block findBTerm $port] getNet]
    set loads [dict create]
    foreach iterm [clock_mux_pins $port_net] {
      set side [expr {[string match "u_clk_group*" [[$iterm getInst] getName]] ? "roots" : "apb"}]
      dict lappend loads $side $iterm
    }
    dict for {side pins} $loads {
      set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx16f_ASAP7_75t_R] ${port}_${side}_buffer]
      set net [odb::dbNet_create $block ${port}_${side}]
      foreach iterm $pins {
        set inst [$iterm getInst]
        # the delay cells are kept dont_touch against buffer removal
        set kept [$inst isDoNotTouch]
        $inst setDoNotTouch 0
        $iterm disconnect
        $iterm connect $net
        $inst setDoNotTouch $kept
      }
      [$buffer findITerm A] connect $port_net
      [$buffer findITerm Y] connect $net
      if {$side eq "roots"} {
        move_inst $buffer $x $y
      } else {
        lassign [inst_center [[lindex $pins 0] getInst]] apb_x apb_y
        move_inst $buffer $apb_x $apb_y
      }
    }
    foreach iterm [$port_net getITerms] {
      set inst [$iterm getInst]
      set net [output_net $inst]
      if {$net ne "" && [llength [$net getITerms]] == 1} {
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
      }
    }
  }

  set drivers {}
  foreach root $roots {
    regexp {^(u_clk_group\d+)\.} [$root getName] -> prefix
    foreach inst [$block getInsts] {
      if {[string match "$prefix.*" [$inst getName]]} { move_inst $inst $x $y }
    }
    set driver [add_clock_driver $root ${prefix}_driver]
    move_inst $driver $x $y
    lappend drivers $driver
  }
  return $drivers
}

# Clock gates
# Placement left many gates far from their registers (the gate of a W FIFO
# entry sat 40 um west of its 128 flops). Each gate goes to the median of its
# sinks, so that its own tree starts in the middle of them. The median keeps
# a few far registers of a gate from pulling it away.
proc place_clock_gates {} {
  set gates {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![is_clock_gate $inst]} { continue }
    lassign [sinks_median [clock_sinks [output_net $inst]]] x y
    move_inst $inst $x $y
    lappend gates $inst
  }
  return $gates
}

# Group trees
# The tree builder grows a binary H-tree, which takes eight levels for the
# 3,600 registers of group 1, and its latest registers came out near 700 ps
# at SS. Each group is built here instead, from its sinks upwards, with
# a fanout of up to 8 per level on upper metal:
#   root mux, BUFx16f driver, top buffers, then either
#   clock gate, gate driver, leaf buffers (gated registers) or
#   mid buffer, leaf buffers (free registers and macros).
# The gated side has one stage more, and the balance step pads the free side.
# Sinks are split by recursive bisection at the median of the longer side
# until a cluster is small enough in count and in half perimeter, so each
# cluster is compact and of nearly equal size. Without the size bound the
# scattered free registers of group 0 gave leaf nets of 85 fF.
proc pin_location {iterm} {
  global clock_dbu
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $clock_dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $clock_dbu}]]
}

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

# A buffer at the centre of a cluster of load pins. Items are {x y iterm};
# the result is the item of the new buffer's input.
proc drive_cluster {cluster cell prefix} {
  set block [ord::get_db_block]
  set x 0.0
  set y 0.0
  foreach item $cluster {
    set x [expr {$x + [lindex $item 0]}]
    set y [expr {$y + [lindex $item 1]}]
  }
  set x [expr {$x / [llength $cluster]}]
  set y [expr {$y / [llength $cluster]}]
  set name "${prefix}_[incr ::clock_buffer_count]"
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $cell] $name]
  set net [odb::dbNet_create $block "${name}_net"]
  $net setSigType CLOCK
  foreach item $cluster {
    set iterm [lindex $item 2]
    if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
    $iterm connect $net
  }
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

proc build_group_tree {driver leaf_size leaf_span fanout span} {
  set tree_net [output_net $driver]
  set gate_items {}
  set free_items {}
  foreach item [load_items $tree_net] {
    set inst [[lindex $item 2] getInst]
    if {[is_clock_gate $inst]} {
      lappend gate_items $item
    } else {
      lappend free_items $item
    }
  }

  # gated registers: leaf buffers, and a driver beside the gate for more than one
  foreach item $gate_items {
    set gate [[lindex $item 2] getInst]
    set gate_net [output_net $gate]
    set leaves [drive_clusters [load_items $gate_net] $leaf_size $leaf_span BUFx12_ASAP7_75t_R clkleaf]
    if {[llength $leaves] > 1} {
      lassign [inst_center $gate] x y
      set leaves [list [drive_cluster [lmap leaf $leaves {list $x $y [lindex $leaf 2]}] BUFx16f_ASAP7_75t_R clkgate]]
    }
    [lindex $leaves 0 2] connect $gate_net
  }

  # free registers and macros: leaf and mid buffers
  set mids {}
  if {[llength $free_items]} {
    set leaves [drive_clusters $free_items $leaf_size $leaf_span BUFx12_ASAP7_75t_R clkleaf]
    set mids [drive_clusters $leaves $fanout $span BUFx16f_ASAP7_75t_R clkmid]
  }

  # top buffers on the driver, taking the clock gates and the mid buffers
  set tops [drive_clusters [concat $gate_items $mids] $fanout $span BUFx16f_ASAP7_75t_R clktop]
  foreach top $tops { [lindex $top 2] connect $tree_net }
  puts [format "%s: %d clock gates, %d free sinks, %d mid and %d top buffers" [$driver getName] [llength $gate_items] [llength $free_items] [llength $mids] [llength $tops]]
}

# Buffers of the trees below the given roots, clock gates walked through
proc clock_tree_buffers {roots} {
  set buffers {}
  set queue {}
  foreach root $roots { lappend queue [output_net $root] }
  while {[llength $queue]} {
    set net [lindex $queue end]
    set queue [lrange $queue 0 end-1]
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} { continue }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock] || ([$master isSequential] && ![is_clock_gate $inst])} { continue }
      if {[string match BUF* [$master getName]]} { lappend buffers $inst }
      set next [output_net $inst]
      if {$next ne ""} { lappend queue $next }
    }
  }
  return $buffers
}

# Latency balance
# The gated side of a group has a stage more than the free side, and wire
# lengths differ from cluster to cluster. Every node of the tree (root mux,
# tree buffer, clock gate, macro)
# gets the delay that lifts the latest sink below it to the latest sink below
# its parent. A root mux is lifted to the latest sink of all roots, so the
# four groups end together. The delay is a chain of small buffers in front of
# the node's clock input, which on a root mux is the core_clk input, so the
# scan path and the shift spacing stay as they are.
proc clock_input {inst} {
  set master [$inst getMaster]
  if {[regexp {_mode_mux\.u_mux$} [$inst getName]]} { return [$inst findITerm B1] }
  if {[is_clock_gate $inst]} { return [$inst findITerm CLK] }
  if {[$master isBlock]} { return [$inst findITerm clk] }
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] eq "INPUT" && ![$iterm isSpecial]} { return $iterm }
  }
}

proc insert_delay {pin cells cell} {
  global clock_dbu
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $cell]
  lassign [inst_center [$pin getInst]] x y
  for {set index 0} {$index < $cells} {incr index} {
    set net [$pin getNet]
    set name "clkdelay_[incr ::clock_delay_count]"
    while {[$block findInst $name] ne "NULL"} { set name "clkdelay_[incr ::clock_delay_count]" }
    set buffer [odb::dbInst_create $block $master $name]
    set new_net [odb::dbNet_create $block "${name}_net"]
    $new_net setSigType CLOCK
    $pin disconnect
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $new_net
    $pin connect $new_net
    move_inst $buffer $x $y
  }
}

proc balance_clock_latency {clock roots corner step first cell} {
  # late rising arrival of every sink at the corner, in ps
  sta::redirect_string_begin
  report_worst_slack -max
  sta::redirect_string_end
  set arrival [dict create]
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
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

  # tree nodes in walk order, each with its parent and the latest sink below
  set parent [dict create]
  set latest [dict create]
  set order {}
  set queue $roots
  foreach root $roots { dict set parent $root "" }
  while {[llength $queue]} {
    set node [lindex $queue 0]
    set queue [lrange $queue 1 end]
    lappend order $node
    dict set latest $node -1e9
    set net [output_net $node]
    if {$net eq ""} { continue }
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} { continue }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isSequential] && ![is_clock_gate $inst]} {
        set name [string map {\\ {}} [$inst getName]]
        if {[dict exists $arrival $name]} {
          dict set latest $node [expr {max([dict get $latest $node], [dict get $arrival $name])}]
        }
        continue
      }
      dict set parent $inst $node
      if {[$master isBlock]} {
        lappend order $inst
        set name [string map {\\ {}} [$inst getName]]
        dict set latest $inst [expr {[dict exists $arrival $name] ? [dict get $arrival $name] : -1e9}]
      } else {
        lappend queue $inst
      }
    }
  }
  foreach node [lreverse $order] {
    set up [dict get $parent $node]
    if {$up ne ""} { dict set latest $up [expr {max([dict get $latest $up], [dict get $latest $node])}] }
  }
  set target -1e9
  foreach root $roots { set target [expr {max($target, [dict get $latest $root])}] }

  # delay chains
  set inserted 0
  foreach node $order {
    if {[dict get $latest $node] < 0} { continue }
    set up [dict get $parent $node]
    set reach [expr {$up eq "" ? $target : [dict get $latest $up]}]
    set cells [expr {int(($reach - [dict get $latest $node] - $first + $step) / $step + 0.3)}]
    if {$cells > 0} {
      insert_delay [clock_input $node] $cells $cell
      incr inserted $cells
    }
  }
  puts [format "latency balance: latest sink %.1f ps at %s, %d delay cells" $target $corner $inserted]
  return [list $target $inserted]
}
