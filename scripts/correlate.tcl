# Flow against sign-off parasitics

# Time the final database at the slow corner with sign-off's SPEF, take its 20 worst
# setup endpoints, then time the same endpoints with the flow's SPEF. A path whose delay
# differs by more than 5% is flagged, and the script fails on it.
foreach name {DESIGN_ODB CIR_SDC_FILE SLOW_LIB_FILES FLOW_SPEF SIGNOFF_SPEF CORRELATE_REPORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "correlate: $name is not set"
    exit 1
  }
}
foreach file [list $::env(DESIGN_ODB) $::env(CIR_SDC_FILE) $::env(FLOW_SPEF) $::env(SIGNOFF_SPEF) {*}$::env(SLOW_LIB_FILES)] {
  if {![file exists $file]} {
    puts "correlate: missing $file"
    exit 1
  }
}

# Load the slow corner twice, once for each SPEF, and the func constraints. The SDC goes
# first: a network change after read_spef would drop the annotation.
define_corners signoff flow
foreach corner {signoff flow} {
  foreach library $::env(SLOW_LIB_FILES) {
    read_liberty -corner $corner $library
  }
}
read_db $::env(DESIGN_ODB)
set ::SIGNOFF_MODE func
set ::clock_tree_built 1
read_sdc $::env(CIR_SDC_FILE)
read_spef -corner signoff $::env(SIGNOFF_SPEF)
read_spef -corner flow $::env(FLOW_SPEF)
set_propagated_clock [all_clocks]

# Stop where either SPEF leaves a loaded net out
source [file join [file dirname [info script]] annotation.tcl]
set missing [unannotated_loaded_drivers]
if {[llength $missing] > 0} {
  puts "correlate: [llength $missing] loaded nets have no parasitics, first [lindex $missing 0]"
  exit 1
}

# Data arrival at a path's endpoint
proc arrival {path} {
  return [get_property [lindex [get_property $path points] end] arrival]
}

# Collect the worst setup endpoints of a corner with their slack and data arrival
proc endpoints {corner count} {
  set found {}
  foreach path [find_timing_paths -path_delay max -scenes $corner -group_path_count $count -endpoint_path_count 1 -sort_by_slack] {
    lappend found [list [get_full_name [get_property $path endpoint]] [get_property $path slack] [arrival $path]]
  }
  return [lrange [lsort -real -index 1 $found] 0 [expr {$count - 1}]]
}
set signoff [endpoints signoff 20]
if {[llength $signoff] == 0} {
  puts "correlate: no setup path found"
  exit 1
}

set report [open $::env(CORRELATE_REPORT) w]
puts $report "Slow corner, func mode, [file tail $::env(DESIGN_ODB)]; slack and data arrival in ns"
puts $report [format "%-64s %9s %9s %9s %7s" endpoint "sign-off" "flow" "arrival" "diff %"]
set flagged 0
foreach row $signoff {
  lassign $row end slack arrival
  set to [get_pins -quiet $end]
  if {[llength $to] == 0} {
    set to [get_ports $end]
  }
  set path [find_timing_paths -path_delay max -scenes flow -to $to -sort_by_slack]
  set flow_slack [get_property $path slack]
  set flow_arrival [arrival $path]
  set percent [expr {100.0 * abs($flow_arrival - $arrival) / max($arrival, 1e-3)}]
  set mark [expr {$percent > 5.0 ? " over 5%" : ""}]
  incr flagged [expr {$percent > 5.0}]
  puts $report [format "%-64s %9.3f %9.3f %9.3f %7.2f%s" $end $slack $flow_slack $arrival $percent $mark]
}
close $report
puts "correlate: [llength $signoff] endpoints compared, $flagged over 5%"
exit [expr {$flagged > 0}]
