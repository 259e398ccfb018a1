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
