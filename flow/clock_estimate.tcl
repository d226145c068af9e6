# Clock tree estimate at the typical corner

# Read the typical corner alone, with the platform's wire parasitics at nominal
set typ_libs [list $::env(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  [string map {slow_1p08V_125C typ_1p20V_25C} [lindex $::env(SLOW_LIB_FILES) 1]]]
define_corners typ
foreach lib $typ_libs {
  read_liberty -corner typ $lib
}
read_db $::env(STAGE_ODB)
set ::env(CORNERS) typ
set ::env(CIR_RC_SCALE) {typ {1 1}}
source $::env(FLOW_DIR)/set_rc.tcl

set ::clock_tree_built 1
read_sdc $::env(CIR_SDC_FILE)
set_propagated_clock [all_clocks]
set_case_analysis 0 [get_ports {scan_en scan_mode}]
estimate_parasitics -placement

set block [ord::get_db_block]
set report [open $::env(CLOCK_REPORT) w]

# Take the workload's activity of every pin outside the clock tree
namespace eval ::so {}
source $::env(ACTIVITY_TCL)
proc tree_cell {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]
    || [string match sg13g2_dlygate* $master]}]
}

# Find each clock tree cell's root, the port or gate output above its buffers
proc tree_root {net} {
  while 1 {
    set driver NULL
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver $term
      }
    }
    if {$driver eq "NULL"} {
      return [list port [[lindex [$net getBTerms] 0] getName]]
    }
    set inst [$driver getInst]
    if {![tree_cell $inst]} {
      return [list pin "[$inst getName].[[$driver getMTerm] getName]"]
    }
    foreach term [$inst getITerms] {
      if {[$term isInputSignal]} {
        set net [$term getNet]
      }
    }
  }
}

set tree_cells {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  foreach term [$net getITerms] {
    if {[$term isOutputSignal] && [tree_cell [$term getInst]]} {
      lappend tree_cells [list [$term getInst] [tree_root $net]]
    }
  }
}

set by_size {}
set missing 0
foreach entry $tree_cells {
  lassign $entry inst root
  lassign $root kind name
  set name [string map {\\ {}} $name]
  if {$kind eq "port"} {
    set activity [list [expr {2.0 / [get_property [get_clocks $name] period] * 1e9}] 0.5]
  } elseif {[info exists ::so::activity($name)]} {
    set activity $::so::activity($name)
  } else {
    incr missing
    puts $report "no activity for root $name"
    continue
  }
  foreach term [$inst getITerms] {
    if {[$term isInputSignal] || [$term isOutputSignal]} {
      set pin [get_pins -quiet "[$inst getName]/[[$term getMTerm] getName]"]
      if {[llength $pin]} {
        sta::set_power_pin_activity $pin {*}$activity
      }
    }
  }
  dict incr by_size [[$inst getMaster] getName]
  lappend roots($name) $inst
}

# Report the tree and its power
puts $report "clock tree cells [llength $tree_cells], roots without activity $missing"
foreach {master count} $by_size {
  puts $report [format "  %-20s %5d" $master $count]
}
close $report
report_power -corner typ >> $::env(CLOCK_REPORT)
set report [open $::env(CLOCK_REPORT) a]

# Sum the tree cells under each root
set rows {}
foreach name [array names roots] {
  set total 0.0
  set sizes {}
  foreach inst $roots($name) {
    set sta_inst [sta::find_instance [$inst getName]]
    set total [expr {$total + [lindex [sta::instance_power $sta_inst [sta::cmd_scene]] 3]}]
    dict incr sizes [string map {sg13g2_buf_ {} sg13g2_ {}} [[$inst getMaster] getName]]
  }
  lappend rows [list $name [llength $roots($name)] $total $sizes]
}
foreach row [lsort -real -decreasing -index 2 $rows] {
  lassign $row name count total sizes
  puts $report [format "  %-52s %5d %7.3f mW  %s" $name $count [expr {$total * 1e3}] $sizes]
}
set slews {}
foreach pin [get_pins -hierarchical */CLK] {
  lappend slews [list [get_full_name $pin] [get_property $pin slew_max]]
}
set slews [lsort -real -decreasing -index 1 $slews]
puts $report [format "worst register clock-pin slew %.1f ps" [expr {[lindex $slews 0 1] * 1000}]]
foreach entry [lrange $slews 0 4] {
  lassign $entry name slew
  set driver [get_pins -of_objects [get_nets -of_objects [get_pins $name]] -filter "direction == output"]
  puts $report [format "  %-60s %.1f ps from %s" $name [expr {$slew * 1000}] [get_full_name $driver]]
}
close $report
