# Clock latency trim on extracted parasitics
# The tree stage balances the latency on placement estimates, with every
# clock net at 23 ohm/um. Nets that fan out along the die's edges extract
# much slower: on the tenth attempt the region net clkregion_88_net, which
# drives four cluster nodes along the west edge's port registers from 40 um
# away, was estimated at 16.8 fF of wire and 20.4 ps to its far cluster, and
# extracted at 27.3 fF and 51.0 ps. The tree stage had read its latest sink
# at 347.1 ps; extracted, the latest sink read 374.1 ps against the 350 ps
# that the specification allows, and its path carried 42 ps of delay cells
# that the balance had put there against the estimate (20 ps ahead of its
# clock gate, 22 ps at group 0's root).
# Here delay cells come out again where a sink is later than the cap, on the
# routed database's extracted parasitics, each time the lowest cell on the
# late sink's path whose removal leaves every sink below it no earlier than
# the earliest sink of the clock. Skew therefore does not grow, and no sink
# that is not late moves. Needs the procedures of flow/cts_structure.tcl.

# Tree of one clock from the given roots: parent and children by node name
proc clock_tree_nodes {roots parents_name children_name} {
  upvar $parents_name parents $children_name children
  set parents [dict create]
  set children [dict create]
  set order {}
  set queue $roots
  while {[llength $queue]} {
    set node [lindex $queue 0]
    set queue [lrange $queue 1 end]
    lappend order $node
    dict set children [$node getName] {}
    set net [output_net $node]
    if {$net eq ""} { continue }
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} { continue }
      set inst [$iterm getInst]
      if {[is_sink $inst]} {
        dict lappend children [$node getName] $inst
        continue
      }
      dict set parents [$inst getName] $node
      dict lappend children [$node getName] $inst
      lappend queue $inst
    }
  }
  return $order
}

# A buffer taken out of a clock net: its loads move to its input net. The
# result is {input net, output net, load pins as {instance pin master}}.
proc remove_clock_buffer {inst} {
  set in_net [[$inst findITerm A] getNet]
  set out_net [output_net $inst]
  set loads {}
  foreach iterm [$out_net getITerms] {
    set load [$iterm getInst]
    if {$load eq $inst} { continue }
    lappend loads [list [$load getName] [[$iterm getMTerm] getName] [[$load getMaster] getName]]
    reconnect $iterm $in_net
  }
  set result [list [$in_net getName] [$out_net getName] $loads]
  $inst setDoNotTouch 0
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $out_net
  return $result
}

# SPEF escapes the dot and the brackets in a name.
proc spef_name {name} {
  return [string map {. \\. [ \\[ ] \\]} [string map {\\ {}} $name]]
}

# A copy of the routed SPEF for the trimmed tree
# Each delay cell sits at the node it drives, so in the extracted network of
# its input net the cell's input pin stands where its load's pin now is. That
# pin is renamed to the load's, and the sections of the removed cells' output
# nets are dropped. Every rename and every dropped net must be found. A
# coupling capacitor of any net to a dropped net or to a removed cell's pin
# becomes a capacitor to ground: the timer drops the whole parasitic network
# of a net that names an unknown node (a region net then read no wire delay).
proc spef_trimmed {in out changed dropped renames} {
  if {![llength $dropped]} {
    file copy -force $in $out
    return
  }
  set changed_names {}
  foreach net $changed { lappend changed_names [spef_name $net] }
  set dropped_names {}
  foreach net $dropped { lappend dropped_names [spef_name $net] }
  set wanted [dict create]
  foreach net [concat $changed_names $dropped_names] { dict set wanted $net 1 }
  dict for {old new} $renames {
    dict set wanted [spef_name [lindex [split $old /] 0]] 1
    dict set wanted [spef_name [lindex $new 0]] 1
  }
  set refs [dict create]
  set source [open $in]
  set copy [open $out w]
  set section ""
  set name ""
  set ready 0
  set map {}
  set gone [dict create]
  set caps 0
  set grounded 0
  set done [dict create]
  while {[gets $source line] >= 0} {
    if {$section eq "drop"} {
      if {$line eq "*END"} { set section "" }
      continue
    }
    if {[regexp {^\*D_NET (\S+) } $line -> ref]} {
      if {!$ready} {
        # The name map is complete: references of the dropped nets, of the
        # removed cells and of the renamed pins
        foreach net $dropped_names {
          if {![dict exists $refs $net]} { error "spef_trimmed: net $net not in the name map of $in" }
          dict set gone [dict get $refs $net] 1
        }
        dict for {old new} $renames {
          lassign [split $old /] old_inst old_pin
          lassign $new new_inst new_pin new_master old_master
          set found {}
          foreach inst [list $old_inst $new_inst] {
            set key [spef_name $inst]
            if {![dict exists $refs $key]} { error "spef_trimmed: instance $inst not in the name map of $in" }
            lappend found [dict get $refs $key]
          }
          dict set gone [lindex $found 0] 1
          set old_ref "[lindex $found 0]:$old_pin"
          set new_ref "[lindex $found 1]:$new_pin"
          lappend map "$old_ref I *D $old_master" "$new_ref I *D $new_master" $old_ref $new_ref
        }
        set ready 1
      }
      set name [expr {[dict exists $refs $ref] ? [dict get $refs $ref] : ""}]
      if {$name in $dropped_names} {
        set section drop
        dict set done $name 1
        continue
      }
      set section [expr {$name in $changed_names ? "edit" : ""}]
      if {$section eq "edit"} { dict set done $name 1 }
    } elseif {!$ready && [regexp {^(\*\d+) (\S+)$} $line -> ref map_name] && [dict exists $wanted $map_name]} {
      dict set refs $ref $map_name
      dict set refs $map_name $ref
    }
    if {$section eq "edit"} {
      set edited [string map $map $line]
      if {$edited ne $line} { dict set done "pin of $name" 1 }
      set line $edited
    }
    if {$line eq "*CAP"} {
      set caps 1
    } elseif {[string index $line 0] eq "*"} {
      set caps 0
      if {$line eq "*END"} { set section "" }
    } elseif {$caps && [llength $line] == 4} {
      lassign $line index first second value
      if {[dict exists $gone [lindex [split $second :] 0]]} {
        set line "$index $first $value"
        incr grounded
      } elseif {[dict exists $gone [lindex [split $first :] 0]]} {
        set line "$index $second $value"
        incr grounded
      }
    }
    puts $copy $line
  }
  close $source
  close $copy
  foreach net [concat $changed_names $dropped_names] {
    if {![dict exists $done $net]} { error "spef_trimmed: net $net not found in $in" }
  }
  foreach net $changed_names {
    if {![dict exists $done "pin of $net"]} { error "spef_trimmed: no removed pin renamed in net $net" }
  }
  puts "spef_trimmed: [llength $changed_names] nets edited, [llength $dropped_names] dropped, $grounded coupling capacitors to them grounded"
}

# Delay cells taken out of the tree, and what spef_trimmed needs to follow:
# {input nets changed, output nets dropped, removed pin to the pin in its place}
proc remove_delay_cells {removed} {
  set loads [dict create]
  set masters [dict create]
  set changed {}
  set dropped {}
  foreach name $removed {
    set inst [[ord::get_db_block] findInst $name]
    dict set masters $name [[$inst getMaster] getName]
    lassign [remove_clock_buffer $inst] in_net out_net load_pins
    if {[llength $load_pins] != 1} { error "clock trim: delay cell $name drove [llength $load_pins] pins" }
    dict set loads $name [lindex $load_pins 0]
    lappend changed $in_net
    lappend dropped $out_net
  }
  set nets {}
  foreach name [lsort -unique $changed] {
    if {[[ord::get_db_block] findNet $name] ne "NULL"} { lappend nets $name }
  }
  set renames [dict create]
  foreach name $removed {
    set load [dict get $loads $name]
    while {[dict exists $loads [lindex $load 0]]} { set load [dict get $loads [lindex $load 0]] }
    dict set renames $name/A [list {*}$load [dict get $masters $name]]
  }
  return [list $nets $dropped $renames]
}

proc trim_clock_delays {clock roots corner cap floor} {
  set arrival [sink_arrivals $clock $corner]
  set order [clock_tree_nodes $roots parents children]

  # Latest and earliest sink of each leaf, the leaves below every node
  set leaf_high [dict create]
  set leaf_low [dict create]
  set below [dict create]
  foreach node [lreverse $order] {
    set name [$node getName]
    set leaves {}
    foreach child [dict get $children $name] {
      set child_name [$child getName]
      if {[is_sink $child]} {
        set key [string map {\\ {}} $child_name]
        if {![dict exists $arrival $key]} { continue }
        set time [dict get $arrival $key]
        if {![dict exists $leaf_high $name] || $time > [dict get $leaf_high $name]} { dict set leaf_high $name $time }
        if {![dict exists $leaf_low $name] || $time < [dict get $leaf_low $name]} { dict set leaf_low $name $time }
      } elseif {[dict exists $below $child_name]} {
        lappend leaves {*}[dict get $below $child_name]
      }
    }
    if {[dict exists $leaf_high $name]} { lappend leaves $name }
    dict set below $name $leaves
  }
  set top -1e9
  set bottom 1e9
  dict for {leaf time} $leaf_high { set top [expr {max($top, $time)}] }
  dict for {leaf time} $leaf_low { set bottom [expr {min($bottom, $time)}] }
  if {$floor eq ""} { set floor $bottom }
  puts [format "clock trim: %s sinks %.1f to %.1f ps at %s, cap %.1f ps, floor %.1f ps" $clock $bottom $top $corner $cap $floor]

  # Late leaves, latest first
  set late {}
  dict for {leaf time} $leaf_high { if {$time > $cap} { lappend late [list $leaf $time] } }
  set late [lsort -real -decreasing -index 1 $late]
  set lowered [dict create]
  dict for {leaf time} $leaf_high { dict set lowered $leaf 0.0 }
  set removed {}
  set short 0
  foreach item $late {
    lassign $item leaf time
    set node [[ord::get_db_block] findInst $leaf]
    while {[dict get $leaf_high $leaf] - [dict get $lowered $leaf] > $cap && [dict exists $parents [$node getName]]} {
      set node [dict get $parents [$node getName]]
      set name [$node getName]
      if {![string match clkdelay_* $name] || $name in $removed} { continue }
      set delay [expr {[pin_arrival $name/Y $clock $corner] - [pin_arrival $name/A $clock $corner]}]
      set lowest 1e9
      foreach other [dict get $below $name] {
        set lowest [expr {min($lowest, [dict get $leaf_low $other] - [dict get $lowered $other])}]
      }
      if {$lowest - $delay < $floor} { continue }
      lappend removed $name
      foreach other [dict get $below $name] { dict set lowered $other [expr {[dict get $lowered $other] + $delay}] }
    }
    if {[dict get $leaf_high $leaf] - [dict get $lowered $leaf] > $cap} { incr short }
  }
  set top -1e9
  dict for {leaf time} $leaf_high { set top [expr {max($top, $time - [dict get $lowered $leaf])}] }
  lassign [remove_delay_cells $removed] nets dropped renames
  puts [format "clock trim: %d late leaves, %d delay cells removed, latest sink %.1f ps as timed before the removal, %d leaves still over the cap, %d nets changed" \
    [llength $late] [llength $removed] $top $short [llength $nets]]
  return [list $nets $dropped $renames $floor]
}

# Launch clock advance (useful skew) on extracted parasitics
# Where a register starts paths that miss the setup margin, delay cells on
# its clock path come out, so that it launches earlier. The paths into every
# register and clock gate below a removed cell then have that much less time,
# so a removal is taken only where all of them keep the margin. No register
# goes below the floor at SS, and a register on a port path stays within the
# port window (less a guard) of the mean of the port registers, at SS and at
# FF. Of the delay cells on the register's path,
# the set is taken whose advance first reaches what the worst path needs, or
# else the largest that fits. Hold on the paths out of the moved registers is
# left to the hold repairs that follow. Needs flow/cts_structure.tcl.
proc advance_launch_clocks {clock roots margin floor window guard} {
  set block [ord::get_db_block]
  set order [clock_tree_nodes $roots parents children]
  set corners {SS FF}
  foreach corner $corners { set arrival($corner) [sink_arrivals $clock $corner] }

  # Registers and clock gates below every node, and each register's leaf
  set below [dict create]
  set leaf_of [dict create]
  foreach node [lreverse $order] {
    set name [$node getName]
    set items {}
    foreach child [dict get $children $name] {
      set child_name [$child getName]
      if {[is_sink $child]} {
        lappend items $child_name
        dict set leaf_of $child_name $name
      } else {
        if {[is_clock_gate $child]} { lappend items $child_name }
        lappend items {*}[dict get $below $child_name]
      }
    }
    dict set below $name $items
  }
  set top -1e9
  dict for {name node} $leaf_of {
    set key [string map {\\ {}} $name]
    if {[dict exists $arrival(SS) $key]} { set top [expr {max($top, [dict get $arrival(SS) $key])}] }
  }

  # Registers on port paths, and the mean of their clock arrivals
  set port_regs [dict create]
  foreach cell [concat [get_fanout -from [all_inputs -no_clocks] -endpoints_only -flat -only_cells] \
                       [get_fanin -to [all_outputs] -startpoints_only -flat -only_cells]] {
    dict set port_regs [get_full_name $cell] 1
  }
  foreach corner $corners {
    set sum 0.0
    set count 0
    foreach key [dict keys $port_regs] {
      if {![dict exists $arrival($corner) $key]} { continue }
      set sum [expr {$sum + [dict get $arrival($corner) $key]}]
      incr count
    }
    if {$count == 0} { error "launch advance: no port register with a $clock arrival at $corner" }
    set mean($corner) [expr {$sum / $count}]
  }
  puts [format "launch advance: %s sinks up to %.1f ps at SS, floor %.1f ps; %d port registers, mean %.1f ps at SS and %.1f ps at FF" \
    $clock $top $floor [dict size $port_regs] $mean(SS) $mean(FF)]

  # Startpoints of the paths under the margin, with the advance each needs
  set need [dict create]
  foreach path [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 -slack_max $margin] {
    set start [get_property $path startpoint]
    if {[get_property $start is_port]} { continue }
    set inst [sta::sta_to_db_inst [$start instance]]
    set name [$inst getName]
    if {![dict exists $leaf_of $name]} { continue }
    set short [expr {$margin - [get_property $path slack]}]
    if {![dict exists $need $name] || $short > [dict get $need $name]} { dict set need $name $short }
  }

  set removed {}
  set lowered [dict create]
  set delays [dict create]
  set slacks [dict create]
  set moved 0
  foreach {start short} [lsort -real -decreasing -stride 2 -index 1 $need] {
    set done [expr {[dict exists $lowered $start] ? [dict get $lowered $start] : 0.0}]
    if {$done >= $short} { continue }
    # Delay cells on the path that no removal has taken yet
    set cells {}
    set node [$block findInst [dict get $leaf_of $start]]
    while 1 {
      set name [$node getName]
      if {[string match clkdelay_* $name] && $name ni $removed && [llength [dict get $below $name]] <= 2000} { lappend cells $name }
      if {![dict exists $parents $name]} { break }
      set node [dict get $parents $name]
    }
    foreach name $cells {
      if {[dict exists $delays $name]} { continue }
      foreach corner $corners {
        dict set delays $name $corner [expr {[pin_arrival $name/Y $clock $corner] - [pin_arrival $name/A $clock $corner]}]
      }
      foreach sink [dict get $below $name] {
        if {[dict exists $slacks $sink]} { continue }
        set worst 1e9
        set cell [get_cells $sink]
        if {[llength $cell] != 1} { error "launch advance: [llength $cell] cells named $sink" }
        foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
          set iterm [sta::sta_to_db_pin $pin]
          if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] in {CLOCK POWER GROUND}} { continue }
          set slack [get_property $pin slack_max]
          if {[string is double -strict $slack] && abs($slack) < 1e6} { set worst [expr {min($worst, $slack)}] }
        }
        dict set slacks $sink $worst
      }
    }
    # Every set of them, the advance it gives the start and whether it fits
    set best ""
    set count [llength $cells]
    for {set mask 1} {$mask < (1 << $count)} {incr mask} {
      set chosen {}
      for {set bit 0} {$bit < $count} {incr bit} { if {$mask & (1 << $bit)} { lappend chosen [lindex $cells $bit] } }
      set advance [dict create]
      foreach name $chosen {
        foreach sink [dict get $below $name] {
          foreach corner $corners {
            dict set advance $sink $corner [expr {([dict exists $advance $sink $corner] ? [dict get $advance $sink $corner] : 0.0) + [dict get $delays $name $corner]}]
          }
        }
      }
      set fits 1
      dict for {sink steps} $advance {
        set key [string map {\\ {}} $sink]
        set before [expr {[dict exists $lowered $sink] ? [dict get $lowered $sink] : 0.0}]
        if {[dict get $slacks $sink] - [dict get $steps SS] < $margin} { set fits 0; break }
        if {![dict exists $leaf_of $sink]} { continue }
        if {[dict exists $arrival(SS) $key] && [dict get $arrival(SS) $key] - $before - [dict get $steps SS] < $floor} { set fits 0; break }
        if {[dict exists $port_regs $key]} {
          foreach corner $corners {
            set time [expr {[dict get $arrival($corner) $key] - $before - [dict get $steps $corner]}]
            if {abs($time - $mean($corner)) > $window - $guard} { set fits 0; break }
          }
          if {!$fits} { break }
        }
      }
      if {!$fits} { continue }
      set gain [expr {$done + [dict get $advance $start SS]}]
      if {$best eq ""} {
        set best [list $gain $chosen $advance]
      } else {
        set old [lindex $best 0]
        if {($old < $short && $gain > $old) || ($gain >= $short && $gain < $old)} { set best [list $gain $chosen $advance] }
      }
    }
    if {$best eq ""} {
      puts [format "launch advance: %s needs %.1f ps, no delay cell on its path fits" $start $short]
      continue
    }
    lassign $best gain chosen advance
    lappend removed {*}$chosen
    dict for {sink steps} $advance {
      dict set lowered $sink [expr {([dict exists $lowered $sink] ? [dict get $lowered $sink] : 0.0) + [dict get $steps SS]}]
    }
    incr moved [dict size $advance]
    puts [format "launch advance: %s needs %.1f ps, %.1f ps at SS and %.1f ps at FF from %s" $start $short $gain \
      [dict get $advance $start FF] [join $chosen {, }]]
  }
  lassign [remove_delay_cells $removed] nets dropped renames
  puts [format "launch advance: %d startpoints under %.1f ps, %d delay cells removed, %d sinks and gates moved, %d nets changed" \
    [dict size $need] $margin [llength $removed] $moved [llength $nets]]
  return [list $nets $dropped $renames]
}

# Roots of the four clock groups
proc group_clock_roots {block} {
  set roots {}
  foreach inst [$block getInsts] {
    if {[regexp {^u_clk_group\d+\.u_mode_mux\.u_mux$} [$inst getName]]} { lappend roots $inst }
  }
  if {[llength $roots] != 4} { error "clock roots: found [llength $roots] group roots, expected 4" }
  return $roots
}

# Early branches on the rerouted database
# A tree node whose sinks all sit under the floor, the latest sink less the
# skew target plus a guard, gets delay cells at its clock input, as many of
# the shortest step as the earliest of them needs. A node is left as it is
# where the raise would take one of its sinks past the latest less the guard,
# cost a path out of a sink its setup margin at this corner, or move a
# register on a port path, and its children are tried instead. Hold on the
# paths into the raised sinks is left to the hold repairs that follow.
# Needs flow/cts_structure.tcl.
proc raise_early_clocks {clock roots corner skew guard margin steps} {
  set order [clock_tree_nodes $roots parents children]
  set arrival [sink_arrivals $clock $corner]
  set latest [tcl::mathfunc::max {*}[dict values $arrival]]
  set floor [expr {$latest - $skew + $guard}]
  set step [lindex $steps 0 1]

  # Sinks below every node
  set below [dict create]
  foreach node [lreverse $order] {
    set items {}
    foreach child [dict get $children [$node getName]] {
      if {[is_sink $child]} {
        if {[dict exists $arrival [string map {\\ {}} [$child getName]]]} { lappend items [$child getName] }
      } else {
        lappend items {*}[dict get $below [$child getName]]
      }
    }
    dict set below [$node getName] $items
  }

  set port_regs [dict create]
  foreach cell [concat [get_fanout -from [all_inputs -no_clocks] -endpoints_only -flat -only_cells] \
                       [get_fanin -to [all_outputs] -startpoints_only -flat -only_cells]] {
    dict set port_regs [get_full_name $cell] 1
  }

  # Highest nodes whose sinks are all early and can take the raise
  set raised [dict create]
  set cells 0
  set left {}
  foreach node $order {
    set name [$node getName]
    if {![dict exists $parents $name]} { continue }
    set ancestor [dict get $parents $name]
    set covered 0
    while 1 {
      if {[dict exists $raised [$ancestor getName]]} { set covered 1; break }
      if {![dict exists $parents [$ancestor getName]]} { break }
      set ancestor [dict get $parents [$ancestor getName]]
    }
    if {$covered} { continue }
    set sinks [dict get $below $name]
    if {![llength $sinks]} { continue }
    set times {}
    set port 0
    foreach sink $sinks {
      set key [string map {\\ {}} $sink]
      lappend times [dict get $arrival $key]
      if {[dict exists $port_regs $key]} { set port 1 }
    }
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    if {$high >= $floor} { continue }
    set count [expr {int(ceil(($floor - $low) / $step))}]
    set delay [expr {$count * $step}]
    set worst 1e9
    foreach sink $sinks {
      foreach pin [get_pins -of_objects [get_cells $sink] -filter "direction == output"] {
        set slack [get_property $pin slack_max]
        if {[string is double -strict $slack] && abs($slack) < 1e6} { set worst [expr {min($worst, $slack)}] }
      }
    }
    if {$port || $high + $delay > $latest - $guard || $delay > $worst - $margin} {
      lappend left [format "%s, %d sinks %.1f to %.1f ps, setup %.1f ps%s" $name [llength $sinks] $low $high $worst \
        [expr {$port ? ", port registers" : ""}]]
      continue
    }
    insert_delay [clock_input $node] $delay $steps 0
    dict set raised $name 1
    incr cells $count
    puts [format "clock raise: %s, %d sinks %.1f to %.1f ps, %d cells" $name [llength $sinks] $low $high $count]
  }
  puts [format "clock raise: %s sinks %.1f to %.1f ps at %s, floor %.1f ps; %d nodes raised with %d cells, %d left" \
    $clock [tcl::mathfunc::min {*}[dict values $arrival]] $latest $corner $floor [dict size $raised] $cells [llength $left]]
  foreach line [lrange $left 0 19] { puts "clock raise: left $line" }
}
