# Floorplan and scan check

set passed 0
set failed 0

# Record one check's verdict
proc verdict {name problems} {
  global passed failed
  if {[llength $problems] == 0} {
    incr passed
    puts "check_floorplan: PASS $name"
  } else {
    incr failed
    puts "check_floorplan: FAIL $name"
    foreach problem [lrange $problems 0 19] {
      puts "  $problem"
    }
    if {[llength $problems] > 20} {
      puts "  and [expr {[llength $problems] - 20}] more"
    }
  }
}

# Convert database units to microns
proc um {value} {
  return [expr {double($value) / $::dbu}]
}

# Check the inputs
set needed [list $::env(FLOW_CONFIG) $::env(CIR_PIN_ORDER) $::env(CIR_SDC_FILE) \
  $::env(FLOORPLAN_ODB) $::env(PLACED_ODB) $::env(SYNTH_REPORT) $::env(CLEARANCE_REPORT)]
set missing {}
foreach file $needed {
  if {![file exists $file]} {
    lappend missing "missing $file"
  }
}
verdict "inputs" $missing
if {[llength $missing]} {
  puts "check_floorplan: $passed passed, $failed failed"
  exit 1
}

# Targets from the customer's requirements
set utilization_target 46.0
set utilization_margin 1.5
set keepout_width_share 0.22
set keepout_height_share 0.28
set aspect_target 1.25
set halo 20.0
set signal_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
set supply_layers {Metal1 Metal5 TopMetal1}

# Cell rails straddle the row edges, so a row whose top edge meets the keep-out reaches
# into it by half a rail
set rail_width 0.44

# Find the keep-out from the outline rule, rounded out to the nearest site and row
proc keepout_rule {block} {
  set die [$block getDieArea]
  set core [$block getCoreArea]
  set site [[lindex [$block getRows] 0] getSite]
  set left [expr {[$die xMax] - round($::keepout_width_share * [$die dx])}]
  set bottom [expr {[$die yMax] - round($::keepout_height_share * [$die dy])}]
  set left [expr {[$core xMin] + (($left - [$core xMin]) / [$site getWidth]) * [$site getWidth]}]
  set bottom [expr {[$core yMin] + (($bottom - [$core yMin]) / [$site getHeight]) * [$site getHeight]}]
  return [list $left $bottom [$die xMax] [$die yMax]]
}

# Test whether two boxes overlap by more than an edge
proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

# Return an odb box as a list
proc corners {box} {
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Utilization at the floorplan, from a database of its own
puts "check_floorplan: reading [file tail $::env(FLOORPLAN_ODB)]"
set floorplan [odb::dbDatabase_create]
odb::read_db $floorplan $::env(FLOORPLAN_ODB)
set block [[$floorplan getChip] getBlock]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
lassign [keepout_rule $block] keepout_left keepout_bottom
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set free [expr {[um [$core dx]] * [um [$core dy]] - [um [expr {[$core xMax] - $keepout_left}]] * [um [expr {[$core yMax] - $keepout_bottom}]]}]
set utilization [expr {100.0 * $area / $free}]
set aspect [expr {double([$die dx]) / [$die dy]}]
puts [format "check_floorplan: die %.2f x %.2f um, aspect %.3f, utilization %.1f%% outside the keep-out" \
  [um [$die dx]] [um [$die dy]] $aspect $utilization]
set problems {}
if {abs($utilization - $utilization_target) > $utilization_margin} {
  lappend problems [format "utilization %.1f%%, target %.1f%% within %.1f" $utilization $utilization_target $utilization_margin]
}
if {abs($aspect - $aspect_target) > 0.01} {
  lappend problems [format "die aspect %.3f, target %.2f" $aspect $aspect_target]
}
verdict "utilization" $problems

# Placed design
puts "check_floorplan: reading [file tail $::env(PLACED_ODB)]"
read_db $::env(PLACED_ODB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set keepout [keepout_rule $block]
lassign $keepout keepout_left keepout_bottom keepout_right keepout_top
puts [format "check_floorplan: keep-out from (%.2f, %.2f), %.2f x %.2f um" [um $keepout_left] [um $keepout_bottom] \
  [um [expr {$keepout_right - $keepout_left}]] [um [expr {$keepout_top - $keepout_bottom}]]]

# Keep-out: blockages, and nothing placed, rowed or wired inside
set problems {}
set covered 0
foreach blockage [$block getBlockages] {
  lassign [corners [$blockage getBBox]] x0 y0 x1 y1
  if {![$blockage isSoft] && $x0 <= $keepout_left && $y0 <= $keepout_bottom && $x1 >= $keepout_right && $y1 >= $keepout_top} {
    set covered 1
  }
}
if {!$covered} {
  lappend problems "no hard placement blockage covers the keep-out"
}
foreach layer $signal_layers {
  set covered 0
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] ne $layer} {
      continue
    }
    lassign [corners $box] x0 y0 x1 y1
    if {$x0 <= $keepout_left && $y0 <= $keepout_bottom && $x1 >= $keepout_right && $y1 >= $keepout_top} {
      set covered 1
    }
  }
  if {!$covered} {
    lappend problems "no routing blockage on $layer covers the keep-out"
  }
}
set rail_reach [expr {round($rail_width * $dbu / 2)}]
set below [list $keepout_left [expr {$keepout_bottom - $rail_reach}] $keepout_right $keepout_top]
foreach inst [$block getInsts] {
  if {[overlaps [corners [$inst getBBox]] $below]} {
    lappend problems "instance [$inst getName] lies in the keep-out or its rail reaches into it"
  }
}
foreach row [$block getRows] {
  if {[overlaps [corners [$row getBBox]] $below]} {
    lappend problems "row [$row getName] or its rail reaches into the keep-out"
  }
}
foreach net [$block getNets] {
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {[overlaps [corners $box] $keepout]} {
        lappend problems "supply shape of [$net getName] in the keep-out at ([um [$box xMin]], [um [$box yMin]])"
      }
    }
  }
}
verdict "keep-out" $problems

# Pins: side, layer and order from the pin order
set problems {}
set listed {}
set config [open $::env(CIR_PIN_ORDER)]
while {[gets $config line] >= 0} {
  if {[regexp {^\s*(#|$)} $line]} {
    continue
  }
  if {![regexp {^\s*(west|east|south|north)\s+(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(.+)$} $line -> edge layer from to list]} {
    lappend problems "unread pin order line '$line'"
    continue
  }
  set previous -1
  foreach item $list {
    set ports {}
    if {[regexp {^(\w+)\[(\d+):(\d+)\]$} $item -> bus first last]} {
      set step [expr {$last >= $first ? 1 : -1}]
      for {set bit $first} {$bit != $last + $step} {incr bit $step} {
        lappend ports "$bus\[$bit\]"
      }
    } else {
      lappend ports $item
    }
    foreach port $ports {
      lappend listed $port
      set term [$block findBTerm $port]
      if {$term eq "NULL"} {
        lappend problems "$port is in the pin order but not in the design"
        continue
      }
      set pins [$term getBPins]
      if {[llength $pins] != 1 || [llength [[lindex $pins 0] getBoxes]] != 1} {
        lappend problems "$port has no single pin shape"
        continue
      }
      set box [lindex [[lindex $pins 0] getBoxes] 0]
      set shape [[$box getTechLayer] getName]
      lassign [corners $box] x0 y0 x1 y1
      switch $edge {
        west {set on_edge [expr {$x0 == [$die xMin]}]; set along [expr {($y0 + $y1) / 2}]; set length [$die dy]}
        east {set on_edge [expr {$x1 == [$die xMax]}]; set along [expr {($y0 + $y1) / 2}]; set length [$die dy]}
        south {set on_edge [expr {$y0 == [$die yMin]}]; set along [expr {($x0 + $x1) / 2}]; set length [$die dx]}
        north {set on_edge [expr {$y1 == [$die yMax]}]; set along [expr {($x0 + $x1) / 2}]; set length [$die dx]}
      }
      if {!$on_edge} {
        lappend problems "$port is not on the $edge edge"
      }
      if {$shape ne $layer} {
        lappend problems "$port is on $shape, not $layer"
      }
      set share [expr {double($along) / $length}]
      if {$share < $from - 0.005 || $share > $to + 0.005} {
        lappend problems [format "%s lies at %.3f of the %s edge, outside %s to %s" $port $share $edge $from $to]
      }
      if {$along <= $previous} {
        lappend problems "$port is out of order on the $edge edge"
      }
      set previous $along
    }
  }
}
close $config
foreach term [$block getBTerms] {
  if {[[$term getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  if {[$term getName] ni $listed} {
    lappend problems "[$term getName] is missing from the pin order"
  }
}
verdict "pins" $problems

# Macros: rows, orientation, abutment and halos
set problems {}
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(CIR_SRAM) && [regexp {(\d+)} [$inst getName] -> index]} {
    dict set banks $index $inst
  }
}
if {[lsort -integer [dict keys $banks]] ne {0 1 2 3 4 5 6 7}} {
  lappend problems "expected banks 0 to 7, found [lsort -integer [dict keys $banks]]"
} else {
  # Find which side of a placed bank carries its signal pins
  proc pin_side {inst} {
    set box [$inst getBBox]
    set sides {}
    foreach term [$inst getITerms] {
      if {[[$term getMTerm] getSigType] in {POWER GROUND}} {
        continue
      }
      lassign [$term getAvgXY] found x y
      if {!$found} {
        continue
      }
      set distances [list [expr {$y - [$box yMin]}] south [expr {[$box yMax] - $y}] north \
        [expr {$x - [$box xMin]}] west [expr {[$box xMax] - $x}] east]
      set nearest [lindex [lsort -real -stride 2 -index 0 $distances] 1]
      dict incr sides $nearest
    }
    return $sides
  }
  set expected {0 north 1 north 2 south 3 south 4 north 5 north 6 south 7 south}
  dict for {index inst} $banks {
    set sides [pin_side $inst]
    if {[dict size $sides] != 1 || [lindex [dict keys $sides] 0] ne [dict get $expected $index]} {
      lappend problems "bank $index ([$inst getOrient]) has its pins toward $sides, not [dict get $expected $index]"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend problems "bank $index is not fixed"
    }
  }
  set box [dict map {index inst} $banks {corners [$inst getBBox]}]
  lassign [dict get $box 6] x0 y0 x1 y1
  if {$x0 != [$core xMin] || $y1 != [$core yMax]} {
    lappend problems "bank 6 is not flush with the north and west core edges"
  }
  lassign [dict get $box 7] u0 v0 u1 v1
  if {$u0 != $x1 || $v1 != [$core yMax]} {
    lappend problems "bank 7 does not abut bank 6 on the north edge"
  }
  lassign [dict get $box 0] x0 y0 x1 y1
  if {$x0 != [$core xMin] || $y0 != [$core yMin]} {
    lappend problems "bank 0 is not flush with the south and west core edges"
  }
  lassign [dict get $box 1] u0 v0 u1 v1
  if {$u0 != $x1 || $v0 != [$core yMin]} {
    lappend problems "bank 1 does not abut bank 0 on the south edge"
  }
  set middle [expr {([$die yMin] + [$die yMax]) / 2.0}]
  foreach {lower upper} {2 4 3 5} {
    lassign [dict get $box $lower] x0 y0 x1 y1
    lassign [dict get $box $upper] u0 v0 u1 v1
    # The upper edges face each other across a whole number of rows, at least the kit's
    # N-well space of 0.62 um, since each bank's N-well reaches its upper edge
    set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
    set space [expr {$v0 - $y1}]
    if {$x0 != $u0 || $space < round(0.62 * $dbu) || $space % $row_height != 0} {
      lappend problems [format "banks %d and %d are %.2f um apart, not a whole number of rows of at least 0.62 um" \
        $lower $upper [um $space]]
    }
    if {abs($y1 - $middle) > 2 * [[[lindex [$block getRows] 0] getSite] getHeight]} {
      lappend problems [format "banks %d and %d meet at %.2f um, not at mid-height %.2f um" $lower $upper [um $y1] [um $middle]]
    }
  }
  set gap_west [lindex [dict get $box 2] 2]
  set gap_east [lindex [dict get $box 3] 0]
  set center [expr {([$die xMin] + [$die xMax]) / 2.0}]
  if {$gap_west >= $center || $gap_east <= $center || [um [expr {$gap_east - $gap_west}]] < 180.0} {
    lappend problems [format "center gap from %.2f to %.2f um does not span the die's center at %.2f um" \
      [um $gap_west] [um $gap_east] [um $center]]
  }
  set keys [dict keys $box]
  foreach first $keys {
    foreach second $keys {
      if {$first < $second && [overlaps [dict get $box $first] [dict get $box $second]]} {
        lappend problems "banks $first and $second overlap"
      }
    }
  }
  set reach [expr {round($halo * $dbu) - 1}]
  dict for {index corners} $box {
    lassign $corners x0 y0 x1 y1
    set halo_box [list [expr {$x0 - $reach}] [expr {$y0 - $reach}] [expr {$x1 + $reach}] [expr {$y1 + $reach}]]
    foreach row [$block getRows] {
      if {[overlaps [corners [$row getBBox]] $halo_box]} {
        lappend problems "row [$row getName] lies within $halo um of bank $index"
      }
    }
  }
}
verdict "macros" $problems

# Clearance between the north row and the keep-out
set problems {}
if {[dict exists $banks 7]} {
  set clearance [um [expr {$keepout_left - [[[dict get $banks 7] getBBox] xMax]}]]
  puts [format "check_floorplan: north row clears the keep-out by %.2f um" $clearance]
  if {$clearance < $halo} {
    lappend problems [format "north row clears the keep-out by %.2f um, less than %.0f um" $clearance $halo]
  }
  set report [open $::env(CLEARANCE_REPORT)]
  set recorded [regexp -line -inline {^clearance_um (\S+)} [read $report]]
  close $report
  if {[llength $recorded] != 2 || abs([lindex $recorded 1] - $clearance) > 0.01} {
    lappend problems "the clearance report disagrees with the placed banks"
  }
} else {
  lappend problems "no bank 7"
}
verdict "clearance" $problems

# Scan: every flop is a scan flop
set problems {}
set scan 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[string match sg13g2_sdf* $name]} {
    incr scan
  } elseif {[string match sg13g2_df* $name]} {
    lappend problems "[$inst getName] is a $name, not a scan flop"
  }
}
puts "check_floorplan: $scan scan flops"
if {$scan == 0} {
  lappend problems "no scan flops"
}
verdict "scan flops" $problems

# Routing layers in the flow's settings and at the pins
set problems {}
if {$::env(MAX_ROUTING_LAYER) ne [lindex $signal_layers end]} {
  lappend problems "MAX_ROUTING_LAYER is $::env(MAX_ROUTING_LAYER), not [lindex $signal_layers end]"
}
if {$::env(MIN_ROUTING_LAYER) ni $signal_layers} {
  lappend problems "MIN_ROUTING_LAYER is $::env(MIN_ROUTING_LAYER), outside $signal_layers"
}
foreach term [$block getBTerms] {
  if {[[$term getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  foreach pin [$term getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getName] ni $signal_layers} {
        lappend problems "pin [$term getName] is on [[$box getTechLayer] getName]"
      }
    }
  }
}
verdict "routing layers" $problems

# Supply: straps on Metal1, Metal5 and TopMetal1, pins on TopMetal1, nothing on TopMetal2
set problems {}
foreach name {VDD VSS} {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    lappend problems "no supply net $name"
    continue
  }
  set layers {}
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia]} {
        dict incr layers [[$box getTechLayer] getName]
      }
    }
  }
  foreach layer [dict keys $layers] {
    if {$layer ni $supply_layers} {
      lappend problems "$name has straps on $layer"
    }
  }
  foreach layer $supply_layers {
    if {![dict exists $layers $layer]} {
      lappend problems "$name has no straps on $layer"
    }
  }
  set pin_layers {}
  foreach term [$net getBTerms] {
    foreach pin [$term getBPins] {
      foreach box [$pin getBoxes] {
        dict incr pin_layers [[$box getTechLayer] getName]
      }
    }
  }
  if {[dict keys $pin_layers] ne {TopMetal1}} {
    lappend problems "$name has pins on [dict keys $pin_layers], not TopMetal1 alone"
  }
}
foreach obstruction [$block getObstructions] {
  if {[[[$obstruction getBBox] getTechLayer] getName] eq "TopMetal2"} {
    lappend problems "an obstruction lies on TopMetal2"
  }
}
verdict "supply layers" $problems

puts "check_floorplan: $passed passed, $failed failed"
exit [expr {$failed > 0}]
