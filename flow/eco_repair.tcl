# Repair on the routed database, with parasitics extracted from its wires
#
# The flow repairs slew, capacitance, setup and hold on estimated wires up to global
# routing. This stage extracts the detailed routes, repairs again on them, places only the
# new and resized cells, reroutes the nets whose pins changed or moved, and saves the
# database in the 'eco' variant, from which the flow fills and finishes.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route.odb 5_1_grt.sdc
set block [ord::get_db_block]
set rounds $::env(CIR_ECO_ROUNDS)
set report [open $::env(REPORTS_DIR)/5_2_eco.rpt w]

# Extract the routed wires and time with them at every corner
proc extract {name} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/$name.spef
  read_spef $::env(RESULTS_DIR)/$name.spef
}

# Write the figures that decide the round
proc summary {label} {
  set lines {}
  foreach corner $::env(CORNERS) {
    lappend lines [format "%s %s setup WNS %.3f ns, TNS %.3f ns, hold WNS %.3f ns" $label $corner \
      [sta::worst_slack -max -corner $corner] [sta::total_negative_slack -max -corner $corner] \
      [sta::worst_slack -min -corner $corner]]
  }
  # The fanout count is left out: sta::max_fanout_violation_count crashed OpenROAD here
  lappend lines [format "%s slew violations %d, capacitance violations %d" $label \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
  foreach line $lines {
    puts "eco_repair: $line"
    puts $::eco_report $line
  }
}
set ::eco_report $report

# Record each net's pins, with their cell's master and place, so that the nets whose
# pins changed can be rerouted
proc net_pins {} {
  set pins [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set items {}
    foreach term [$net getITerms] {
      set inst [$term getInst]
      lappend items [list [$inst getName] [[$term getMTerm] getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    foreach bterm [$net getBTerms] {
      lappend items [list [$bterm getName]]
    }
    dict set pins [$net getName] [lsort $items]
  }
  return $pins
}

# Instances as they stand, by name and master
proc instances {} {
  set insts [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set insts [$inst getName] [[$inst getMaster] getName]
  }
  return $insts
}

set_propagated_clock [all_clocks]
for {set round 1} {$round <= $rounds} {incr round} {
  extract 5_2_eco_round$round
  summary "round $round before"

  set before_pins [net_pins]
  set before_insts [instances]

  global_route -start_incremental
  repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN) -verbose
  repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 100 -verbose
  repair_timing -hold -hold_margin $::env(CIR_ECO_HOLD_MARGIN) -verbose

  # Place only what the repair added or resized: every other cell stays where it is
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before_insts $name] && [dict get $before_insts $name] eq [[$inst getMaster] getName] \
        && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  # Take the wires off every net whose pins changed or moved, and route them again
  set changed 0
  set after_pins [net_pins]
  foreach net [$block getNets] {
    set name [$net getName]
    if {[$net isSpecial] || ([dict exists $before_pins $name] && [dict get $before_pins $name] eq [dict get $after_pins $name])} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr changed
  }

  # Take the wires off every net on a bank pin or a port too. Read back from the database,
  # their off-grid pin jogs stop the router (DRT-1010, non-orthogonal wire).
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} {
      continue
    }
    set edge [expr {[llength [$net getBTerms]] > 0}]
    foreach term [$net getITerms] {
      if {[[[$term getInst] getMaster] isBlock]} {
        set edge 1
      }
    }
    if {$edge} {
      odb::dbWire_destroy [$net getWire]
      incr changed
    }
  }
  set added [expr {[llength [$block getInsts]] - [dict size $before_insts]}]
  puts $report "round $round: $added cells added, $changed nets rerouted"
  puts "eco_repair: round $round, $added cells added, $changed nets rerouted"
  global_route -end_incremental
  detailed_route -output_drc $::env(REPORTS_DIR)/5_2_eco_drc.rpt -verbose 1

  # Repair antennas on the new wires
  for {set pass 0} {$pass < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT) && [repair_antennas]} {incr pass} {
    detailed_route -output_drc $::env(REPORTS_DIR)/5_2_eco_drc.rpt -verbose 1
  }
}
extract 5_2_eco_final
summary "after $rounds rounds"
close $report

check_antennas -report_file $::env(REPORTS_DIR)/drt_antennas.log
if {![design_is_routed]} {
  error "eco_repair: the design has unrouted nets"
}
orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
