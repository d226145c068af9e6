# Keep-out, pins and scan flops

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]

# Find the keep-out corner, rounded out to whole sites and rows
lassign $::env(CIR_KEEPOUT) keepout_x keepout_y
set die_width [expr {[$die xMax] - [$die xMin]}]
set die_height [expr {[$die yMax] - [$die yMin]}]
set keepout_left [expr {[$die xMax] - round($keepout_x * $die_width)}]
set keepout_left [expr {[$core xMin] + (($keepout_left - [$core xMin]) / $site_width) * $site_width}]
set keepout_bottom [expr {[$die yMax] - round($keepout_y * $die_height)}]
set keepout_bottom [expr {[$core yMin] + (($keepout_bottom - [$core yMin]) / $row_height) * $row_height}]
set keepout_right [$die xMax]
set keepout_top [$die yMax]
puts [format "floorplan: keep-out from (%.2f, %.2f) to the north-east corner, %.2f x %.2f um" \
  [expr {double($keepout_left) / $dbu}] [expr {double($keepout_bottom) / $dbu}] \
  [expr {double($keepout_right - $keepout_left) / $dbu}] [expr {double($keepout_top - $keepout_bottom) / $dbu}]]

# Block placement in the keep-out
odb::dbBlockage_create $block $keepout_left $keepout_bottom $keepout_right $keepout_top

# Block routing in the keep-out. TopMetal1 is blocked too, so that the supply straps also
# stop at the fuse bank.
foreach name {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1} {
  odb::dbObstruction_create $block [$tech findLayer $name] \
    $keepout_left $keepout_bottom $keepout_right $keepout_top
}

# Place the pins in the committed order
set edges {}
set config [open $::env(CIR_PIN_ORDER)]
while {[gets $config line] >= 0} {
  if {[regexp {^\s*(#|$)} $line]} {
    continue
  }
  if {![regexp {^\s*(west|east|south|north)\s+(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(.+)$} $line -> edge layer from to list]} {
    error "floorplan: cannot read pin order line '$line'"
  }
  set ports {}
  foreach item $list {
    if {[regexp {^(\w+)\[(\d+):(\d+)\]$} $item -> bus first last]} {
      set step [expr {$last >= $first ? 1 : -1}]
      for {set bit $first} {$bit != $last + $step} {incr bit $step} {
        lappend ports "$bus\[$bit\]"
      }
    } else {
      lappend ports $item
    }
  }
  set count [llength $ports]
  if {$edge in {west east}} {
    set start [expr {[$die yMin] + $from * $die_height}]
    set span [expr {($to - $from) * $die_height}]
    set size {0.8 0.2}
  } else {
    set start [expr {[$die xMin] + $from * $die_width}]
    set span [expr {($to - $from) * $die_width}]
    set size {0.2 0.8}
  }
  set pitch [[$tech findLayer $layer] getPitch]
  set inset [expr {[tcl::mathfunc::max {*}$size] / 2.0}]
  set index 0
  foreach port $ports {
    if {[$block findBTerm $port] eq "NULL"} {
      error "floorplan: pin order names $port, which the design lacks"
    }
    set along [expr {$count > 1 ? $start + $span * $index / ($count - 1) : $start + $span / 2}]
    set along [expr {round($along / $pitch) * $pitch / double($dbu)}]
    switch $edge {
      west {set location [list [expr {double([$die xMin]) / $dbu + $inset}] $along]}
      east {set location [list [expr {double([$die xMax]) / $dbu - $inset}] $along]}
      south {set location [list $along [expr {double([$die yMin]) / $dbu + $inset}]]}
      north {set location [list $along [expr {double([$die yMax]) / $dbu - $inset}]]}
    }
    place_pin -pin_name $port -layer $layer -location $location -pin_size $size -force_to_die_boundary
    incr index
  }
  dict incr edges $edge $count
}
close $config

# Check that every port has a place
set unplaced {}
foreach term [$block getBTerms] {
  if {[$term getFirstPinPlacementStatus] eq "NONE"} {
    lappend unplaced [$term getName]
  }
}
if {[llength $unplaced]} {
  error "floorplan: ports missing from the pin order: $unplaced"
}
dict for {edge count} $edges {
  puts "floorplan: $count pins on the $edge edge"
}

# Share each tie cell among up to CIR_TIE_FANOUT cell loads, taken in name order so that
# the bits of one register share one. One tie cell for every load, as the flow's own pass
# makes them, costs 7% of the cell area here, because every flop without a reset ties its
# reset pin high. Every bank pin keeps a tie cell of its own, because a shared one misses
# the banks' 0.38 ns transition limit.
set db [ord::get_db]
set ties 0
foreach {cell port} [concat $::env(TIEHI_CELL_AND_PORT) $::env(TIELO_CELL_AND_PORT)] {
  set master [$db findMaster $cell]
  foreach inst [$block getInsts] {
    if {[$inst getMaster] ne $master} {
      continue
    }
    set groups {}
    set loads {}
    foreach term [[[$inst findITerm $port] getNet] getITerms] {
      if {![$term isInputSignal]} {
        continue
      }
      if {[[[$term getInst] getMaster] isBlock]} {
        lappend groups [list $term]
      } else {
        lappend loads [list [[$term getInst] getName] $term]
      }
    }
    set loads [lsort -index 0 $loads]
    for {set first 0} {$first < [llength $loads]} {incr first $::env(CIR_TIE_FANOUT)} {
      set group {}
      foreach load [lrange $loads $first [expr {$first + $::env(CIR_TIE_FANOUT) - 1}]] {
        lappend group [lindex $load 1]
      }
      lappend groups $group
    }
    # Name each new net apart from its cell, because Verilog readers refuse a net and an
    # instance of one name
    foreach group [lrange $groups 1 end] {
      set name "[$inst getName]_share$ties"
      set copy [odb::dbInst_create $block $master $name]
      set net [odb::dbNet_create $block "${name}_net"]
      [$copy findITerm $port] connect $net
      foreach term $group {
        $term disconnect
        $term connect $net
      }
      incr ties
    }
    incr ties
  }
}
puts "floorplan: $ties tie cells"

# Swap every flop for its scan twin. This must come before the power grid, because
# scan_replace crashes on IHP once the grid is built.
scan_replace

# Tie every scan enable to scan_en, and hold each scan input on the flop's own output
# until the chains are stitched, so that no pin floats.
set scan_enable [[$block findBTerm scan_en] getNet]
set scan 0
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    continue
  }
  [$inst findITerm SCE] connect $scan_enable
  [$inst findITerm SCD] connect [[$inst findITerm Q] getNet]
  incr scan
}
puts "floorplan: $scan scan flops"
