# Placement of new cells on fill

# Collect the fill cells by row, as the sites that new cells may take
proc collect_fills {masters prefix} {
  set ::rows [dict create]
  foreach row [$::block getRows] {
    lassign [$row getOrigin] x y
    dict set ::rows $y [$row getOrient]
  }
  set ::fills [dict create]
  foreach inst [$::block getInsts] {
    if {[lsearch -exact $masters [[$inst getMaster] getName]] < 0} {
      continue
    }
    lassign [$inst getLocation] x y
    dict lappend ::fills $y [list $x [[$inst getMaster] getWidth] $inst]
  }
  dict for {y items} $::fills {
    dict set ::fills $y [lsort -integer -index 0 $items]
  }
  set ::removed_fills {}
  set ::added_fills 0
  set ::fill_prefix $prefix
  set ::fill_one [[ord::get_db] findMaster sg13g2_fill_1]
}

# Return the run of adjacent fill cells from item first that covers at least width, or {}
proc fill_run {items first width} {
  set count [llength $items]
  lassign [lindex $items $first] start
  set end $start
  for {set last $first} {$last < $count} {incr last} {
    lassign [lindex $items $last] x fill_width
    if {$x != $end} {
      return {}
    }
    set end [expr {$x + $fill_width}]
    if {$end - $start >= $width} {
      return [list $first $last $start $end]
    }
  }
  return {}
}

# Place a cell on the run of fill cells nearest its point, removing those fill cells
proc place_on_fill {inst point} {
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  lassign $point target_x target_y
  set rows_by_gap {}
  foreach y [dict keys $::fills] {
    lappend rows_by_gap [list [expr {abs($y + $height / 2 - $target_y)}] $y]
  }
  set best ""
  foreach entry [lsort -integer -index 0 $rows_by_gap] {
    lassign $entry row_gap y
    if {$best ne "" && $row_gap >= $best_cost} {
      break
    }
    set items [dict get $::fills $y]
    set count [llength $items]

    # Search out from the fill cell nearest the point, both ways
    set low 0
    set high $count
    set left_x [expr {$target_x - $width / 2}]
    while {$low < $high} {
      set middle [expr {($low + $high) / 2}]
      if {[lindex $items $middle 0] < $left_x} {
        set low [expr {$middle + 1}]
      } else {
        set high $middle
      }
    }
    foreach step {1 -1} {
      set index [expr {$step > 0 ? $low : $low - 1}]
      while {$index >= 0 && $index < $count} {
        set start [lindex $items $index 0]
        set cost [expr {$row_gap + abs($start + $width / 2 - $target_x)}]
        if {$best ne "" && $cost >= $best_cost} {
          break
        }
        set run [fill_run $items $index $width]
        if {$run ne {}} {
          set best [list $y {*}$run]
          set best_cost $cost
          break
        }
        incr index $step
      }
    }
  }
  if {$best eq ""} {
    error "eco_insert: no run of fill cells takes [$inst getName]"
  }
  lassign $best y first last start end
  set items [dict get $::fills $y]
  foreach item [lrange $items $first $last] {
    lappend ::removed_fills [[lindex $item 2] getName]
    odb::dbInst_destroy [lindex $item 2]
  }
  set orient [dict get $::rows $y]
  $inst setOrient $orient
  $inst setLocation $start $y
  $inst setPlacementStatus PLACED

  # Fill the site that a two-site fill cell leaves beyond the new cell
  set refill {}
  set gap_start [expr {$start + $width}]
  if {$end > $gap_start} {
    set fill [odb::dbInst_create $::block $::fill_one $::fill_prefix[incr ::added_fills]]
    $fill setOrient $orient
    $fill setLocation $gap_start $y
    $fill setPlacementStatus PLACED
    set refill [list [list $gap_start [expr {$end - $gap_start}] $fill]]
  }
  dict set ::fills $y [lreplace $items $first $last {*}$refill]
  return $best_cost
}

