# Block abstract read against the kit's technology LEF
set views [expr {[info exists ::env(VIEWS_DIR)] ? $::env(VIEWS_DIR) : "build/views"}]
set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
set die $::env(VIEWS_DIE)
set lef $views/zouerat_pss.lef
set name [file tail $lef]
proc check {ok message} {
  global name
  puts "[expr {$ok ? "PASS" : "FAIL"}] $name: $message"
}

read_lef $flow_home/platforms/asap7/lef/asap7_tech_1x_201209.lef
set tech [[ord::get_db] getTech]
set dbu [$tech getDbUnitsPerMicron]
set failed [catch {read_lef $lef} message]
set master [[ord::get_db] findMaster zouerat_pss]
if {$failed || $master eq "NULL"} {
  check 0 "macro zouerat_pss not read: $message"
  exit 1
}

# Outline
set width [$master getWidth]
set height [$master getHeight]
lassign $die die_width die_height
check [expr {[$master getType] eq "BLOCK"}] "class [$master getType]"
check [expr {$width == round($die_width * $dbu) && $height == round($die_height * $dbu)}] \
  [format "outline %.3f x %.3f um, die %.3f x %.3f um" \
    [expr {double($width) / $dbu}] [expr {double($height) / $dbu}] $die_width $die_height]

# Signal pins
set signals 0
set stray {}
set layers [dict create]
set supplies [dict create]
foreach mterm [$master getMTerms] {
  set pin [$mterm getName]
  if {[$mterm getSigType] in {POWER GROUND}} {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        dict lappend supplies $pin [[$box getTechLayer] getName]
      }
    }
    continue
  }
  incr signals
  set shapes 0
  set on_edge 0
  set routing 1
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      incr shapes
      set layer [$box getTechLayer]
      if {$layer eq "NULL" || [$layer getType] ne "ROUTING" || [$layer getRoutingLevel] > 7} {
        set routing 0
      } else {
        dict incr layers [$layer getName]
      }
      if {[$box xMin] == 0 || [$box yMin] == 0 || [$box xMax] == $width || [$box yMax] == $height} {
        set on_edge 1
      }
    }
  }
  if {!$shapes || !$on_edge || !$routing} { lappend stray $pin }
}
set spread [join [lmap {layer count} [lsort -stride 2 $layers] {list $layer $count}] ", "]
if {[llength $stray]} { puts "NOTE $name: pins off the edge or off M1 to M7: [lrange $stray 0 19]" }
check [expr {$signals > 0 && [llength $stray] == 0}] \
  "$signals signal pins, [expr {$signals - [llength $stray]}] on the edge and on M1 to M7 ($spread)"

# Obstructions
# Each routing layer up to M7 must be blocked over the whole outline, because
# the block routes its own signals there.
set obstructions [dict create]
foreach box [$master getObstructions] {
  set layer [$box getTechLayer]
  if {$layer ne "NULL"} { dict lappend obstructions [$layer getName] $box }
}
set open {}
for {set level 1} {$level <= 7} {incr level} {
  set layer [[$tech findRoutingLayer $level] getName]
  set rest [odb::newSetFromRect 0 0 $width $height]
  if {[dict exists $obstructions $layer]} {
    foreach box [dict get $obstructions $layer] {
      set rest [odb::subtractSet $rest [odb::newSetFromRect [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
    }
  }
  set area 0.0
  foreach rect [odb::getRectangles $rest] { set area [expr {$area + double([$rect area]) / $dbu / $dbu}] }
  if {$area > 0} { lappend open [format "%s %.3f um2" $layer $area] }
}
check [expr {[llength $open] == 0}] \
  [expr {[llength $open] ? "obstructions leave open [join $open {, }]" : "obstructions cover the outline on M1 to M7"}]

# Supply pins
foreach {pin use} {VDD POWER VSS GROUND} {
  set mterm [$master findMTerm $pin]
  if {$mterm eq "NULL"} {
    check 0 "no $pin pin"
    continue
  }
  set top [expr {[dict exists $supplies $pin] ? [llength [lsearch -all [dict get $supplies $pin] M9]] : 0}]
  check [expr {[$mterm getSigType] eq $use && $top > 0}] "$pin is [$mterm getSigType] with $top shapes on M9"
}
