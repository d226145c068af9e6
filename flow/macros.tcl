# SRAM bank placement

source [file join [file dirname [info script]] keepout.tcl]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]

# Find the banks and order them by the index in their names
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $::env(CIR_SRAM)} {
    continue
  }
  if {![regexp {(\d+)} [$inst getName] -> index]} {
    error "macros: no bank index in [$inst getName]"
  }
  dict set banks $index $inst
}
if {[lsort -integer [dict keys $banks]] ne {0 1 2 3 4 5 6 7}} {
  error "macros: expected banks 0 to 7, found [lsort -integer [dict keys $banks]]"
}
set master [[dict get $banks 0] getMaster]
set width [$master getWidth]
set height [$master getHeight]

# Round a coordinate down to the site or row grid of the core
proc snap {value origin step} {
  return [expr {$origin + (($value - $origin) / $step) * $step}]
}

# Place the rows. A macro's pins are on its bottom edge in R0, so R0 faces them south and
# MX faces them north.
set center_x [expr {([$die xMin] + [$die xMax]) / 2}]
set center_y [snap [expr {([$die yMin] + [$die yMax]) / 2}] [$core yMin] $row_height]
set gap [expr {round($::env(CIR_CENTER_GAP) * $dbu)}]
set bar_west [snap [expr {$center_x - $gap / 2 - $width}] [$core xMin] $site_width]
set bar_east [expr {[snap [expr {$center_x + $gap / 2}] [$core xMin] $site_width] + $site_width}]
set north [expr {[$core yMax] - $height}]

# Leave a space between the bar's two rows, whose upper edges face each other. Each bank's
# N-well reaches its upper edge and its Metal2 comes within 0.03 um of it, so two banks
# back to back break the kit's NW.b (0.62 um) and M2.b (0.21 um). The space is a whole
# number of rows.
set bar_space [expr {int(ceil($::env(CIR_BANK_SPACE) * $dbu / double($row_height))) * $row_height}]
set upper [expr {$center_y + $bar_space}]
set places [list \
  0 [list [$core xMin] [$core yMin] MX] \
  1 [list [expr {[$core xMin] + $width}] [$core yMin] MX] \
  2 [list $bar_west [expr {$center_y - $height}] R0] \
  3 [list $bar_east [expr {$center_y - $height}] R0] \
  4 [list $bar_west $upper MX] \
  5 [list $bar_east $upper MX] \
  6 [list [$core xMin] $north R0] \
  7 [list [expr {[$core xMin] + $width}] $north R0]]
dict for {index place} $places {
  lassign $place x y orientation
  set inst [dict get $banks $index]
  place_macro -macro_name [$inst getName] -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "macros: bank %d %s at (%.2f, %.2f) to (%.2f, %.2f)" $index $orientation \
    [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
    [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
}

# Measure the north row's clearance to the keep-out
set keepout [keepout_box $block]
set north_east [[dict get $banks 7] getBBox]
set clearance [expr {double([$keepout xMin] - [$north_east xMax]) / $dbu}]
puts [format "macros: north row clears the keep-out by %.2f um" $clearance]
set report [open $::env(REPORTS_DIR)/macro_clearance.rpt w]
puts $report [format "north_row_east_um %.2f" [expr {double([$north_east xMax]) / $dbu}]]
puts $report [format "keepout_west_um %.2f" [expr {double([$keepout xMin]) / $dbu}]]
puts $report [format "clearance_um %.2f" $clearance]
close $report
if {$clearance < $::env(CIR_MACRO_HALO)} {
  error [format "macros: north row clears the keep-out by %.2f um, less than the %s um halo" \
    $clearance $::env(CIR_MACRO_HALO)]
}
