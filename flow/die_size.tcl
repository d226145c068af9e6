# Die size from the synthesized area

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Remove ABC's buffers before counting, so that the flow's own pass finds none
remove_buffers

# Count cells with the scan twin of every flop, and macros apart. Synthesis leaves one
# tie cell of each kind, which is counted as floorplan.tcl will split it.
set tie_cells [dict create {*}$::env(TIEHI_CELL_AND_PORT) {*}$::env(TIELO_CELL_AND_PORT)]
set cell_area 0.0
set scan_area 0.0
set macro_area 0.0
set cells 0
set flops 0
set ties 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    continue
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set copies 1
  if {[dict exists $tie_cells [$master getName]]} {
    set bank_loads 0
    set cell_loads 0
    set output [$inst findITerm [dict get $tie_cells [$master getName]]]
    foreach term [[$output getNet] getITerms] {
      if {![$term isInputSignal]} {
        continue
      } elseif {[[[$term getInst] getMaster] isBlock]} {
        incr bank_loads
      } else {
        incr cell_loads
      }
    }
    set copies [expr {max(1, $bank_loads + ($cell_loads + $::env(CIR_TIE_FANOUT) - 1) / $::env(CIR_TIE_FANOUT))}]
    set area [expr {$area * $copies}]
    incr ties $copies
  }
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^sg13g2_(df.*)$} [$master getName] -> flop]} {
    set twin [$db findMaster sg13g2_s$flop]
    if {$twin ne "NULL"} {
      set area [expr {double([$twin getWidth]) * [$twin getHeight] / $dbu / $dbu}]
      incr flops
    }
  }
  set scan_area [expr {$scan_area + $area}]
  incr cells $copies
}

# Solve for the die height at which the target fills the core outside the keep-out
set ratio $::env(CIR_ASPECT_RATIO)
lassign $::env(CIR_KEEPOUT) keepout_x keepout_y
lassign $::env(CIR_CORE_MARGIN) margin_x margin_y
set needed [expr {($scan_area + $macro_area) / $::env(CIR_UTILIZATION)}]
set low 100.0
set high 10000.0
while {$high - $low > 0.01} {
  set height [expr {($low + $high) / 2.0}]
  set width [expr {$ratio * $height}]
  set free [expr {($width - 2 * $margin_x) * ($height - 2 * $margin_y) \
    - ($keepout_x * $width - $margin_x) * ($keepout_y * $height - $margin_y)}]
  if {$free < $needed} {
    set low $height
  } else {
    set high $height
  }
}

# Find the site and row height
foreach lib [$db getLibs] {
  set found [$lib findSite $::env(PLACE_SITE)]
  if {$found ne "NULL"} {
    set site $found
  }
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]
# Round the core up to whole sites and rows, or keep the frozen outline where one is given
if {[info exists ::env(CIR_DIE_UM)] && $::env(CIR_DIE_UM) ne ""} {
  lassign $::env(CIR_DIE_UM) die_width die_height
  set core_width [expr {$die_width - 2 * $margin_x}]
  set core_height [expr {$die_height - 2 * $margin_y}]
  set sites [expr {$core_width / $site_width}]
  set rows [expr {$core_height / $row_height}]
  if {abs($sites - round($sites)) > 1e-6 || abs($rows - round($rows)) > 1e-6} {
    error "die_size: the outline $die_width x $die_height um leaves no whole number of sites and rows"
  }
  set free [expr {$core_width * $core_height \
    - ($keepout_x * $die_width - $margin_x) * ($keepout_y * $die_height - $margin_y)}]
  puts [format "die_size: frozen outline, %.1f%% of the core outside the keep-out is needed" \
    [expr {100.0 * ($scan_area + $macro_area) / $free}]]
} else {
  set core_width [expr {ceil(($ratio * $high - 2 * $margin_x) / $site_width) * $site_width}]
  set core_height [expr {ceil(($high - 2 * $margin_y) / $row_height) * $row_height}]
  set die_width [expr {$core_width + 2 * $margin_x}]
  set die_height [expr {$core_height + 2 * $margin_y}]
}

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin_x $margin_y \
  [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

puts [format "die_size: %d cells, %d flops, %.0f um2, %.0f um2 with scan flops, %.0f um2 of macros" \
  $cells $flops $cell_area $scan_area $macro_area]
puts [format "die_size: die %.2f x %.2f um, core %.2f x %.2f um" \
  $die_width $die_height $core_width $core_height]

# Write the synthesis count
set report [open $::env(REPORTS_DIR)/synth_area.rpt w]
puts $report "Synthesized nakara_cir, ABC buffers removed, tie cells split as placed"
puts $report [format "cells %d" $cells]
puts $report [format "flops %d" $flops]
puts $report [format "tie_cells %d" $ties]
puts $report [format "cell_area_um2 %.1f" $cell_area]
puts $report [format "scan_cell_area_um2 %.1f" $scan_area]
puts $report [format "macro_area_um2 %.1f" $macro_area]
puts $report [format "die_um %.2f %.2f" $die_width $die_height]
puts $report [format "core_um %.2f %.2f" $core_width $core_height]
close $report
