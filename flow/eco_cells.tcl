# Cell and net records shared by the ECO sessions

proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return [lsort $pins]
}

# A threshold swap keeps the cell's layout and pins, so it counts as unchanged
# and its wires stay.
proc cell_places {block} {
  set places [dict create]
  foreach inst [$block getInsts] {
    regsub {_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] {} footprint
    dict set places [$inst getName] [list $footprint {*}[$inst getLocation] [$inst getOrient]]
  }
  return $places
}

proc clock_tree_cells {block} {
  set cells {}
  foreach inst [$block getInsts] {
    set output [$inst findITerm Y]
    if {$output ne "NULL" && [$output getNet] ne "NULL" && [[$output getNet] getSigType] eq "CLOCK"} {
      lappend cells $inst
    }
  }
  return $cells
}

# Legal rows for new and resized cells only
# Every cell that kept its master and place is locked around the legalizer,
# so its wires stay. Without that the first trial's legalizer moved enough
# neighbours to leave 9,808 nets for incremental routing.
proc legalize_changed {block places_before} {
  set locked {}
  dict for {name place} [cell_places $block] {
    if {![dict exists $places_before $name] || [dict get $places_before $name] ne $place} { continue }
    set inst [$block findInst $name]
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked { $inst setPlacementStatus PLACED }
  check_placement
}

# Shift hold repair on chain links and reset inputs
# A hold delay at the driver of a net that also feeds functional logic costs
# func setup, which a shift session does not time. On the seventh attempt one
# such 110 ps cell took the W FIFO head clock-gate enables from +43.4 to
# -76.4 ps. The SI and asynchronous reset pins below the margin on such a net
# therefore get a buffer of their own first, and every net that func times is
# held, so the repair delays only nets that feed SI or RESETN pins alone.
proc split_short_scan_nets {margin prefix} {
  set short_pins [dict create]
  foreach pin [concat [get_pins -of_objects [all_registers] -filter "lib_pin_name == SI"] \
                 [get_pins -of_objects [all_registers] -filter "lib_pin_name == RESETN"]] {
    if {[get_property $pin slack_min] < $margin} { dict lappend short_pins [get_full_name [get_nets -of_objects $pin]] $pin }
  }
  set isolated 0
  dict for {name pins} $short_pins {
    set net [get_nets $name]
    if {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]] == [llength $pins]} { continue }
    incr isolated
    insert_buffer -buffer_cell [get_lib_cells BUFx2_ASAP7_75t_R] -net $net -load_pins $pins \
      -buffer_name ${prefix}_$isolated -net_name ${prefix}_${isolated}_net
  }
  puts "nets split for the hold repair: $isolated"
}

proc hold_func_nets {block} {
  set held_nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} { continue }
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ni {SI RESETN}} {
        $net setDoNotTouch 1
        lappend held_nets $net
        break
      }
    }
  }
  puts "nets held for func: [llength $held_nets]"
  return $held_nets
}

# Clock edges through the clock gates in shift
# OpenSTA passes no clock edge through a clock gate whose SE is held at 1, so
# the constant moves from the scan_en port to the shift mux selects of the
# roots, as in the tree stage's hold repair.
proc shift_through_clock_gates {} {
  unset_case_analysis [get_ports scan_en]
  set_case_analysis 1 [get_pins -of_objects [get_cells u_clk_group*.u_shift_mux.u_mux] -filter "lib_pin_name == A2"]
  set_case_analysis 1 [get_pins -of_objects [get_cells u_clk_group*.u_shift_mux.u_select_inv] -filter "lib_pin_name == A"]
}

# Guides over a net's pins
# Incremental global routing from a database read from disk rerouted every
# net or none. So a changed net gets guides over its pins' box, widened by
# two gcells, and its wire is removed. A clock net gets that box only on the
# clock layers and, below them, a box around each pin, so that its trunk
# stays on the layers of the first route: on the fifteenth attempt a
# quadrant net rerouted over the full box ran 82 of its 118 um on M2 and M3
# and delayed one branch by 45 ps at FF.
proc guide_over_pins {net} {
  global clock_layers
  set block [ord::get_db_block]
  set guide_layers {}
  foreach name {M1 M2 M3 M4 M5 M6 M7} { lappend guide_layers [[ord::get_db_tech] findLayer $name] }
  set margin [expr {round(2 * 15 * 0.036 * [$block getDbUnitsPerMicron])}]
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  $net clearGuides
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} { return 0 }
  set lowest_clock [lindex [split $clock_layers -] 0]
  set pin_boxes {}
  foreach term [concat [$net getITerms] [$net getBTerms]] { lappend pin_boxes [$term getBBox] }
  set pins_only [expr {[$net getSigType] eq "CLOCK"}]
  foreach layer $guide_layers above [concat [lrange $guide_layers 1 end] [lindex $guide_layers end]] {
    if {[$layer getName] eq $lowest_clock} { set pins_only 0 }
    foreach box [expr {$pins_only ? $pin_boxes : [list [$net getTermBBox]]}] {
      set guide [odb::dbGuide_create $net $layer $above [guide_rect $box $margin] 0]
      if {[$layer getName] eq "M1"} { $guide setIsConnectedToTerm 1 }
    }
  }
  return 1
}

proc guide_rect {box margin} {
  set die [[ord::get_db_block] getDieArea]
  set rect [odb::Rect]
  $rect init [expr {max([$box xMin] - $margin, [$die xMin])}] [expr {max([$box yMin] - $margin, [$die yMin])}] \
    [expr {min([$box xMax] + $margin, [$die xMax])}] [expr {min([$box yMax] + $margin, [$die yMax])}]
  return $rect
}

# Detailed route past pins without access
# Where the router finds no access point for a pin (DRT-1231, met when old
# wires are kept), that net gets a guide over its pins and routing starts
# again. The command is built as a list, because tee takes it unsubstituted.
proc route_detailed {drc_report} {
  set block [ord::get_db_block]
  set route_command [list detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1]
  set retries 0
  while {[catch {tee -variable route_log $route_command} message]} {
    if {![regexp {DRT-1231\] Pin (\S+) does not have access point} $route_log -> pin] || [incr retries] > 20} { error $message }
    # The database keeps the escaped brackets of bus-bit names, as the log does.
    set slash [string last / $pin]
    set inst_name [string range $pin 0 [expr {$slash - 1}]]
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} { set inst [$block findInst [string map {\\ {}} $inst_name]] }
    if {$inst eq "NULL"} { error "eco: no instance for $pin" }
    set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { error "eco: no net at $pin" }
    puts "eco: no access point at $pin, rerouting [[$iterm getNet] getName]"
    guide_over_pins [$iterm getNet]
  }
}

# Nets named in a router violation report
# Every line is read. A violation that names no net (a cell against a macro)
# is left to the routing check, since rerouting cannot reach it.
proc violating_nets {drc_report} {
  set nets [dict create]
  set channel [open $drc_report]
  foreach line [split [read $channel] "\n"] {
    if {[regexp {^violation type:} $line]} { continue }
    if {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
      # Split on blanks, not as a Tcl list, which would drop the backslashes
      # of escaped bus-bit names that the database keeps.
      set named 0
      foreach source [regexp -all -inline {\S+} $sources] {
        if {![regexp {^net:(.+)$} $source -> name]} { continue }
        incr named
        # The power grid's own shapes are not rerouted.
        set net [[ord::get_db_block] findNet $name]
        if {$net eq "NULL"} { error "eco: no net $name in $drc_report" }
        if {[$net getSigType] in {SIGNAL CLOCK}} { dict set nets $name 1 }
      }
      if {$named == 0} { puts "eco: violation with no net left as it is: $line" }
      continue
    }
    if {[regexp {^\s*bbox = |^\s*$} $line]} { continue }
    close $channel
    error "eco: line of $drc_report not read: $line"
  }
  close $channel
  return [dict keys $nets]
}
