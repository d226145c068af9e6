# Routed path groups

set passed 0
set failed 0

# Record one check's verdict
proc verdict {name problems} {
  global passed failed
  if {[llength $problems] == 0} {
    incr passed
    puts "final_report: PASS $name"
  } else {
    incr failed
    puts "final_report: FAIL $name"
    foreach problem $problems {
      puts "  $problem"
    }
  }
}

# Stop with a failing verdict
proc give_up {reason} {
  puts "final_report: $reason"
  puts "final_report: $::passed passed, [expr {$::failed + 1}] failed"
  exit 1
}

# Check the inputs. Parasitics come from the views' SPEF files, or are estimated from the
# placement when PARASITICS is set to estimate, which only serves a post-CTS database.
foreach name {CORNERS DESIGN_ODB CIR_SDC_FILE CIR_SRAM PLATFORM_DIR} {
  if {![info exists ::env($name)]} {
    give_up "$name is not set"
  }
}
set corners $::env(CORNERS)
if {$corners ne {slow fast}} {
  give_up "expected the corners slow and fast, found '$corners'"
}
set estimate [expr {[info exists ::env(PARASITICS)] && $::env(PARASITICS) eq "estimate"}]
set needed [list $::env(DESIGN_ODB) $::env(CIR_SDC_FILE)]
foreach corner $corners {
  lappend needed {*}$::env([string toupper $corner]_LIB_FILES)
  if {!$estimate} {
    lappend needed $::env([string toupper $corner]_SPEF)
  }
}
foreach file $needed {
  if {![file exists $file]} {
    give_up "missing $file"
  }
}

# Load both corners, the database, the parasitics and the func constraints
define_corners {*}$corners
foreach corner $corners {
  foreach library $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $library
  }
}
puts "final_report: reading [file tail $::env(DESIGN_ODB)]"
read_db $::env(DESIGN_ODB)
set tree 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match clkbuf* [$inst getName]]} {
    incr tree
  }
}
if {!$tree} {
  puts "final_report: no clock tree, so clocks stay ideal"
}
set ::SIGNOFF_MODE func
set ::clock_tree_built [expr {$tree > 0}]
if {$estimate} {
  read_sdc $::env(CIR_SDC_FILE)
  puts "final_report: parasitics estimated from the placement"
  source [file join [file dirname [info script]] .. flow set_rc.tcl]
  estimate_parasitics -placement
} else {
  # Read the constraints before the parasitics. Once the SPEF is read, a change to the
  # network (sta::network_changed_non_sdc, which the SDC's set_load needed after a timing
  # graph was built) drops every annotation, and the nets are timed without wires.
  read_sdc $::env(CIR_SDC_FILE)
  foreach corner $corners {
    puts "final_report: reading [file tail $::env([string toupper $corner]_SPEF)]"
    read_spef -corner $corner $::env([string toupper $corner]_SPEF)
  }

  # Stop where the SPEF leaves a loaded net out
  source [file join [file dirname [info script]] annotation.tcl]
  set missing [unannotated_loaded_drivers]
  if {[llength $missing] > 0} {
    give_up "[llength $missing] loaded nets have no parasitics, first [lindex $missing 0]"
  }
}
if {$tree} {
  set_propagated_clock [all_clocks]
}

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
    give_up "no register matches $patterns"
  }
  return $found
}

# Group the paths as the placed report does
set banks [get_cells -filter "ref_name == $::env(CIR_SRAM)" *]
if {[llength $banks] != 8} {
  give_up "found [llength $banks] banks, not 8"
}
set unpermute_inputs [registers_matching {g_bank*read_word* lane_source* rotation* fold_data*}]
group_path -name sram_to_unpermute -from $banks
group_path -name unpermute_to_port -from $unpermute_inputs -to [registers_matching {u_result_port*}]
group_path -name fold -to [registers_matching {u_fold_path*}]
group_path -name correlator -to [registers_matching {u_correlator*}]

# Report each group's worst setup and hold slack at each corner
set groups {sram_to_unpermute unpermute_to_port fold correlator}
set table {}
foreach group $groups {
  foreach corner $corners {
    set problems {}
    foreach {check side} {setup max hold min} {
      set path [find_timing_paths -path_group $group -path_delay $side -scenes $corner -sort_by_slack -group_path_count 1]
      if {[llength $path] == 0} {
        lappend problems "no $check path"
        dict set table $group $corner $check "none"
        continue
      }
      set slack [get_property $path slack]
      dict set table $group $corner $check [format %.3f $slack]
      puts [format "final_report: %-18s %-5s %-5s %7.3f ns  %s -> %s" $group $corner $check $slack \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
      if {$slack < 0.0} {
        lappend problems [format "%s slack %.3f ns" $check $slack]
      }
    }
    verdict "$group at $corner" $problems
  }
}

# Write the table and the worst paths
if {[info exists ::env(FINAL_REPORT)]} {
  set output [open $::env(FINAL_REPORT) w]
  puts $output "Path groups of nakara_cir, [file tail $::env(DESIGN_ODB)], func mode, [expr {$estimate ? "estimated" : "extracted"}] parasitics, [expr {$tree ? "propagated" : "ideal"}] clocks, slack in ns"
  puts $output ""
  puts $output [format "%-18s %9s %9s %9s %9s" group "setup slow" "hold slow" "setup fast" "hold fast"]
  foreach group $groups {
    puts $output [format "%-18s %9s %9s %9s %9s" $group [dict get $table $group slow setup] [dict get $table $group slow hold] \
      [dict get $table $group fast setup] [dict get $table $group fast hold]]
  }
  close $output
  set paths [file rootname $::env(FINAL_REPORT)]_paths.rpt
  report_checks -path_delay max -scenes slow -group_path_count 1 -format full_clock_expanded \
    -fields {fanout cap slew input_pins} -digits 3 > $paths
  report_checks -path_delay min -scenes fast -group_path_count 1 -format full_clock_expanded \
    -fields {fanout cap slew input_pins} -digits 3 >> $paths
}

puts "final_report: $passed passed, $failed failed"
exit [expr {$failed > 0}]
