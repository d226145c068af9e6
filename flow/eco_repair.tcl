# Repair on the routed database, with parasitics extracted from its wires
#
# The flow repairs slew, capacitance, setup and hold on estimated wires up to global
# routing. This stage repairs again with the parasitics that eco_extract.tcl extracted
# from the detailed routes, places only the new and resized cells, reroutes the nets whose
# pins changed or moved, and saves the database in the 'eco' variant, from which the flow
# fills and finishes. Extraction runs in a session of its own because it drops the
# router's patches, which the router would then have to make again on every net.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route.odb 5_1_grt.sdc
set block [ord::get_db_block]
set ::eco_report [open $::env(REPORTS_DIR)/5_2_eco.rpt a]
source [file join [file dirname [info script]] eco_summary.tcl]

# Estimate every net from the placement first, then read each corner's extracted wires over
# it. The repair then estimates the nets that it makes or changes, where it otherwise sees no
# wire at all (EST-0027) and drives long new wires with the smallest buffer.
set_propagated_clock [all_clocks]
estimate_parasitics -placement

foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/$::env(CIR_ECO_SPEF)_$corner.spef
}
summary "read back for repair"

# Nets within the stage's margins of a slew or capacitance limit on the extracted wires.
# report_check_types lists the pins nearest their limits, met or not, at every corner.
proc near_limit_nets {count} {
  # The body runs in with_output_to_variable's own scope: pass the count in the command
  with_output_to_variable text [list report_check_types -max_slew -max_capacitance -max_count $count]
  set nets {}
  set margin ""
  set listed 0
  foreach line [split $text "\n"] {
    if {[regexp -nocase {^\s*max slew} $line]} {
      set margin $::env(SLEW_MARGIN)
      continue
    }
    if {[regexp -nocase {^\s*max capacitance} $line]} {
      set margin $::env(CAP_MARGIN)
      continue
    }
    if {![regexp {^(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s+\((VIOLATED|MET)\)} $line -> name limit value]} {
      continue
    }
    if {$margin eq ""} {
      error "eco_repair: a check line before any section heading: $line"
    }
    incr listed
    if {$value <= $limit * (1.0 - $margin / 100.0)} {
      continue
    }
    set pin [get_pins -quiet $name]
    if {[llength $pin] != 1} {
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {[llength $net] == 1} {
      dict set nets [get_full_name $net] $net
    }
  }
  if {$listed == 0} {
    error "eco_repair: report_check_types listed no slew or capacitance pin"
  }
  return $nets
}
# Input pins within the stage's slew margin on the extracted wires
proc near_slew_loads {count} {
  with_output_to_variable text [list report_check_types -max_slew -max_count $count]
  set pins {}
  set listed 0
  foreach line [split $text "\n"] {
    if {![regexp {^(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s+\((VIOLATED|MET)\)} $line -> name limit value]} {
      continue
    }
    incr listed
    if {$value <= $limit * (1.0 - $::env(SLEW_MARGIN) / 100.0)} {
      continue
    }
    set pin [get_pins -quiet $name]
    if {[llength $pin] == 1 && [get_property $pin direction] eq "input"} {
      dict set pins [get_full_name $pin] $pin
    }
  }
  if {$listed == 0} {
    error "eco_repair: report_check_types listed no slew pin"
  }
  return $pins
}
set near [near_limit_nets 2000]
set far_loads [near_slew_loads 2000]
puts $::eco_report "[dict size $near] nets within the margins of a slew or capacitance limit on the extracted wires"

set before_pins [net_pins]
set before_insts [instances]

global_route -start_incremental

# Buffer at its driver every net that the extracted wires put within the margins of a slew
# or capacitance limit. repair_design would plan on Steiner trees from the placement: where
# the driver and its load lie on either side of the center bar it sees a straight 470 um
# wire that meets the limit, while the route goes round the bar (1.4 mm, 3 ns of slew from
# an xnor2_1 that has no larger size). A strong buffer beside the driver takes the route.
set round $::env(CIR_ECO_ROUND)
set buffered 0
dict for {name timing_net} $near {
  set net [sta::sta_to_db_net $timing_net]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]] > 0} {
    continue
  }
  set driver NULL
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      set driver $term
    }
  }
  # A driver as strong as the buffer gains nothing from it
  if {$driver eq "NULL" || [[[$driver getInst] getMaster] getName] in {sg13g2_buf_8 sg13g2_buf_16}} {
    continue
  }
  lassign [$driver getAvgXY] - x y
  insert_buffer -buffer_cell sg13g2_buf_8 -net $timing_net \
    -location [list [expr {double($x) / [$block getDbUnitsPerMicron]}] [expr {double($y) / [$block getDbUnitsPerMicron]}]] \
    -buffer_name eco_drive_${round}_$buffered -net_name eco_drive_net_${round}_$buffered
  puts $::eco_report "buffered $name at its driver [[$driver getInst] getName]"
  incr buffered
}
puts "eco_repair: $buffered nets buffered at their drivers"

# A load that stays within the slew margin on a net that a strong buffer already drives is
# at the far end of a long wire: a bank input whose net also reaches the bank on the other
# side of the bar goes round the bar's end (net20839 of run 29 read 0.64 ns at a bank's
# address pin, against its 0.60 ns limit, from an sg13g2_buf_8). A buffer beside the load
# takes that load alone, so the long wire ends at the buffer's input instead.
set split 0
dict for {name pin} $far_loads {
  set term [sta::sta_to_db_pin $pin]
  if {$term eq "NULL"} {
    continue
  }
  set net [$term getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]] > 0} {
    continue
  }
  set driver NULL
  foreach other [$net getITerms] {
    if {[$other isOutputSignal]} {
      set driver $other
    }
  }
  # A net buffered at its driver in this round is judged again on the next extraction
  if {$driver eq "NULL" || [[[$driver getInst] getMaster] getName] ni {sg13g2_buf_8 sg13g2_buf_16} \
      || [string match "eco_drive_${round}_*" [[$driver getInst] getName]]} {
    continue
  }
  lassign [$term getAvgXY] - x y
  insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets -of_objects $pin] -load_pins [list $pin] \
    -location [list [expr {double($x) / [$block getDbUnitsPerMicron]}] [expr {double($y) / [$block getDbUnitsPerMicron]}]] \
    -buffer_name eco_load_${round}_$split -net_name eco_load_net_${round}_$split
  puts $::eco_report "buffered $name beside the load, on [$net getName] from [[$driver getInst] getName]"
  incr split
}
puts "eco_repair: $split loads buffered beside themselves"

# Repair timing, and place only what the repair added or resized: every other cell stays
# where it is. repair_design is not run here: it plans on the placement's Steiner trees, and
# in an earlier round its fanout and slew buffers (sg13g2_buf_1 for 250 fF) cost 0.7 ns once
# routed. Legalizing moves new cells off the places where they were timed, so time and repair
# once more after the first placement.
proc place_new_cells {block before_insts} {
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
}
foreach pass {1 2} {
  repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 100 -verbose
  repair_timing -hold -hold_margin $::env(CIR_ECO_HOLD_MARGIN) -verbose
  place_new_cells $block $before_insts
  summary "placed, pass $pass"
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

# Where CIR_ECO_REROUTE is 'edges', take the wires off every net on a bank pin or a port too
# (an earlier round stopped the router on their off-grid pin jogs read back from the
# database, DRT-1010). Routing those 3,000 nets again moves the result by tens of
# picoseconds, so by default only the nets whose pins changed or moved are routed again.
if {$::env(CIR_ECO_REROUTE) eq "edges"} {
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
} elseif {$::env(CIR_ECO_REROUTE) ne "changed"} {
  error "eco_repair: CIR_ECO_REROUTE is '$::env(CIR_ECO_REROUTE)', not 'changed' or 'edges'"
}
set added [expr {[llength [$block getInsts]] - [dict size $before_insts]}]
puts $::eco_report "$added cells added, $changed nets rerouted"
puts "eco_repair: $added cells added, $changed nets rerouted"
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/5_2_eco_drc.rpt -verbose 1

# Repair antennas on the new wires, routing again only while the check finds any
for {set pass 0} {$pass < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT) && [check_antennas] > 0} {incr pass} {
  repair_antennas
  detailed_route -output_drc $::env(REPORTS_DIR)/5_2_eco_drc.rpt -verbose 1
}
close $::eco_report

check_antennas -report_file $::env(REPORTS_DIR)/drt_antennas.log
if {![design_is_routed]} {
  error "eco_repair: the design has unrouted nets"
}
orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
