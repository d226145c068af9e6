# Placed timing and utilization

source [file join [file dirname [info script]] keepout.tcl]

# Load both corners, the placed database and the project's SDC
define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
  foreach library $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $library
  }
}
read_db $::env(PLACED_ODB)
read_sdc $::env(CIR_SDC_FILE)
source [file join [file dirname [info script]] set_rc.tcl]
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set output $::env(FLOW_REPORT)
set summary [open $output w]
puts $summary "Placed nakara_cir, slow corner, [file tail $::env(PLACED_ODB)]"
puts $summary ""

# Collect the registers whose names match any of the patterns
proc registers_matching {patterns} {
  set found {}
  foreach cell [all_registers -cells] {
    set name [get_full_name $cell]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend found $cell
        break
      }
    }
  }
  if {[llength $found] == 0} {
    error "report_placed: no register matches $patterns"
  }
  return $found
}

# Group the paths that the requirements name
set banks [get_cells -filter "ref_name == $::env(CIR_SRAM)" *]
set unpermute_inputs [registers_matching {g_bank*read_word* lane_source* rotation* fold_data*}]
group_path -name sram_to_unpermute -from $banks
group_path -name unpermute_to_port -from $unpermute_inputs -to [registers_matching {u_result_port*}]
group_path -name fold -to [registers_matching {u_fold_path*}]
group_path -name correlator -to [registers_matching {u_correlator*}]

# Report slack
set worst [sta::time_sta_ui [sta::worst_slack_cmd max]]
set total [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts $summary [format "%-22s %9.3f ns" "setup WNS" $worst]
puts $summary [format "%-22s %9.3f ns" "setup TNS" $total]
puts $summary [format "%-22s %9.3f ns" "hold WNS (ideal clocks)" $hold]
foreach group {sram_to_unpermute unpermute_to_port fold correlator} {
  set path [find_timing_paths -path_group $group -sort_by_slack -group_path_count 1]
  if {[llength $path] == 0} {
    puts $summary [format "%-22s %9s" $group "no path"]
    continue
  }
  puts $summary [format "%-22s %9.3f ns  %s -> %s" $group [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

# Count utilization over the core outside the keep-out, and over the whole core
set core [$block getCoreArea]
set keepout [keepout_box $block]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set cut_area [expr {double([$core xMax] - [$keepout xMin]) * ([$core yMax] - [$keepout yMin]) / $dbu / $dbu}]
puts $summary ""
puts $summary [format "%-22s %9.0f um2" "cell area" $cell_area]
puts $summary [format "%-22s %9.0f um2" "macro area" $macro_area]
puts $summary [format "%-22s %9.1f %%" "outside the keep-out" [expr {100.0 * ($cell_area + $macro_area) / ($core_area - $cut_area)}]]
puts $summary [format "%-22s %9.1f %%" "whole core" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
close $summary

# Write the worst path of every group
set paths [file rootname $output]_paths.rpt
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded \
  -fields {fanout cap slew input_pins} -digits 3 > $paths
puts [exec cat $output]

# Draw the placement
set ::placed_picture $::env(FLOW_PICTURE)
gui::show {
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Layers/Metal2" visible true
  gui::set_display_controls "Layers/Metal3" visible true
  gui::set_display_controls "Layers/TopMetal1" visible true
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Nets/*" visible true
  gui::set_display_controls "Misc/Instances/Blockages" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  save_image -width 1600 $::placed_picture
} false
