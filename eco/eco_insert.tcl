# Results-saturated flag and the frame-control and ring mends, inserted into release 1.1's
# routed database
#
# Every release 1.1 instance and net keeps its cell, size and place. The new cells go on
# sites that only fill cells held, next to their logic, and only the nets whose pins
# changed are routed. The stage writes its own scan chain report, with the new scan flop
# in the chain that passes nearest.

source $::env(SCRIPTS_DIR)/load.tcl
load_design eco_start.odb eco_start.sdc
source [file join $::env(CIR_FLOW_DIR) eco_summary.tcl]
source [file join [file dirname [info script]] eco_place.tcl]
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set ::eco_report [open $::env(REPORTS_DIR)/eco_insert.rpt w]
puts $::eco_report "# Results-saturated ECO on release 1.1's routed database, written by eco/eco_insert.tcl"

proc note {text} {
  puts "eco_insert: $text"
  puts $::eco_report $text
}

proc escaped {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc plain {name} {
  return [string map {\\ {}} $name]
}

proc find_net {name} {
  set net [$::block findNet [escaped $name]]
  if {$net eq "NULL"} {
    error "eco_insert: release 1.1 has no net $name"
  }
  return $net
}

proc find_inst {name} {
  set inst [$::block findInst [escaped $name]]
  if {$inst eq "NULL"} {
    error "eco_insert: release 1.1 has no instance $name"
  }
  return $inst
}

proc master {name} {
  set cell [$::db findMaster $name]
  if {$cell eq "NULL"} {
    error "eco_insert: the libraries have no cell $name"
  }
  return $cell
}

proc driver {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      return $term
    }
  }
  return NULL
}

proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc um {value} {
  return [format %.1f [expr {double($value) / $::dbu}]]
}

# Return a net and every net that buffers and delay cells of it drive, so that a tree's
# nearest branch can be tapped with the root's polarity
proc buffered_nets {root} {
  set nets [list $root]
  for {set index 0} {$index < [llength $nets]} {incr index} {
    foreach term [[lindex $nets $index] getITerms] {
      set inst [$term getInst]
      set kind [[$inst getMaster] getName]
      if {[$term isInputSignal] && ([string match sg13g2_buf_* $kind] || [string match sg13g2_dlygate* $kind])} {
        set out [[$inst findITerm X] getNet]
        if {$out ne "NULL" && [lsearch -exact $nets $out] < 0} {
          lappend nets $out
        }
      }
    }
  }
  return $nets
}

# Return the net of a tree whose driver lies nearest a point. A port's own net is left
# out, since every port drives a buffer only.
proc nearest_branch {root point} {
  set best ""
  set best_distance ""
  foreach net [buffered_nets $root] {
    set term [driver $net]
    if {[llength [$net getBTerms]] > 0 || $term eq "NULL" || [loads $net] >= $::max_fanout} {
      continue
    }
    set place [inst_center [$term getInst]]
    set gap [distance $place $point]
    if {$best eq "" || $gap < $best_distance} {
      set best $net
      set best_distance $gap
    }
  }
  if {$best eq ""} {
    error "eco_insert: no buffered branch of [$root getName]"
  }
  return $best
}

# Return the number of pins that a net drives
proc loads {net} {
  set count 0
  foreach term [$net getITerms] {
    if {[$term isInputSignal]} {
      incr count
    }
  }
  return $count
}

# Return whether a clock net reaches the clk port through buffers only
proc ungated_leaf {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [expr {[$bterm getName] eq "clk"}]
    }
    set term [driver $net]
    if {$term eq "NULL"} {
      return 0
    }
    set inst [$term getInst]
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      return 0
    }
    set net [[$inst findITerm A] getNet]
  }
  return 0
}

# Keep every net that the ECO taps within the Liberty's default fanout limit, which
# sign-off holds clock nets to as well
set max_fanout 8

# Record release 1.1
set base_insts [instances]
set base_pins [net_pins]
note "release 1.1: [dict size $base_insts] instances, [dict size $base_pins] nets"

global_route -start_incremental

# Read the cone
source $::env(CIR_ECO_CELLS)
set prefix $::env(CIR_ECO_INSTANCE)
set flop_name ""

# Create the cone's cells and nets, with the copy's names under the instance
set new_insts {}
set port_bits [dict create]
foreach {bit direction net} $eco_port_nets {
  dict set port_bits $bit [list $direction $net]
}
proc cone_net {name} {
  set net [$::block findNet [escaped $name]]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block [escaped $name]]
  }
  return $net
}
set port_loads [dict create]
foreach cell $eco_cells {
  lassign $cell name cell_master pins

  # Make the register a scan flop, as the flow makes every register
  if {[regsub {^sg13g2_dfr} $cell_master sg13g2_sdfr scan_master]} {
    if {$flop_name ne ""} {
      error "eco_insert: the cone has more than one register"
    }
    set inst [odb::dbInst_create $block [master $scan_master] [escaped $prefix.$name]]
    set flop $inst
    set flop_name $prefix.$name
    note "register: $cell_master of the copy placed as its scan twin $scan_master"
  } else {
    set inst [odb::dbInst_create $block [master $cell_master] [escaped $prefix.$name]]
  }
  lappend new_insts $inst
  foreach {pin kind net} $pins {
    set term [$inst findITerm $pin]
    if {$term eq "NULL"} {
      error "eco_insert: $cell_master has no pin $pin"
    }
    if {$kind eq "net"} {
      $term connect [cone_net $prefix.$net]
    } else {
      dict lappend port_loads $net $term
    }
  }
}
if {$flop_name eq ""} {
  error "eco_insert: the cone has no register"
}
note "cone: [llength $new_insts] cells from the copy's synthesis, register $flop_name"

# Buffer each release 1.1 net that the cone reads beside its driver
set taps 0
set tap_buffer [master sg13g2_buf_2]
dict for {bit loads} $port_loads {
  lassign [dict get $port_bits $bit] direction net_name
  if {$direction ne "input"} {
    # the register's Q drives the output port bit inside the cone
    set out_net [cone_net $net_name]
    foreach term $loads {
      $term connect $out_net
    }
    dict unset port_loads $bit
    continue
  }
  if {![regexp {^u_correlator\.select_(sum_[iq]\[[0-9]+\]|shift\[[0-2]\]|write)$} $net_name]} {
    continue
  }
  set net [find_net $net_name]
  set source [driver $net]
  if {$source eq "NULL" || ![string match sg13g2_sdf* [[[$source getInst] getMaster] getName]]} {
    error "eco_insert: $net_name is not driven by a register"
  }

  # Tap a buffered branch where the register's own net is at the fanout limit
  if {[loads $net] >= $max_fanout} {
    set net [nearest_branch $net [inst_center [$source getInst]]]
    set source [driver $net]
    note "tap: [plain $net_name] at its fanout limit, tapped at branch [plain [$net getName]]"
  }
  set buffer [odb::dbInst_create $block $tap_buffer eco_tap_$taps]
  set tapped [odb::dbNet_create $block eco_tap_net_$taps]
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $tapped
  foreach term $loads {
    $term connect $tapped
  }
  lassign [inst_center [$source getInst]] x y
  $buffer setLocation $x $y
  lappend new_insts $buffer
  dict set tap_of $buffer [$source getInst]
  incr taps
  dict unset port_loads $bit
}
note "taps: $taps release 1.1 nets buffered beside their registers"

# Place the cone by pulling each cell to the mean of the pins on its nets, from the
# centre of the tapped registers. Taps stay at their drivers.
set sum_x 0
set sum_y 0
set count 0
dict for {buffer source} $tap_of {
  lassign [inst_center $source] x y
  set sum_x [expr {$sum_x + $x}]
  set sum_y [expr {$sum_y + $y}]
  incr count
}
set start_x [expr {$sum_x / $count}]
set start_y [expr {$sum_y / $count}]
set movable {}
foreach inst $new_insts {
  if {![dict exists $tap_of $inst]} {
    dict set place $inst [list $start_x $start_y]
    lappend movable $inst
  } else {
    dict set place $inst [inst_center $inst]
  }
}
proc pin_place {term} {
  set inst [$term getInst]
  if {[dict exists $::place $inst]} {
    return [dict get $::place $inst]
  }
  return [inst_center $inst]
}
proc pull_cells {movable passes} {
  for {set pass 0} {$pass < $passes} {incr pass} {
    foreach inst $movable {
      set weight_sum 0.0
      set x_sum 0.0
      set y_sum 0.0
      foreach term [$inst getITerms] {
        set net [$term getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
          continue
        }
        set others {}
        foreach other [$net getITerms] {
          if {[$other getInst] ne $inst} {
            lappend others $other
          }
        }

        # Leave out nets with many pins, such as the shift mask to all sixteen detects, which
        # would pull every detect away from its own registers
        if {[llength $others] == 0 || [llength $others] >= $::max_fanout} {
          continue
        }
        set weight [expr {1.0 / [llength $others]}]
        foreach other $others {
          lassign [pin_place $other] x y
          set x_sum [expr {$x_sum + $weight * $x}]
          set y_sum [expr {$y_sum + $weight * $y}]
          set weight_sum [expr {$weight_sum + $weight}]
        }
      }
      if {$weight_sum > 0} {
        dict set ::place $inst [list [expr {round($x_sum / $weight_sum)}] [expr {round($y_sum / $weight_sum)}]]
      }
    }
  }
}
pull_cells $movable 40
lassign [dict get $place $flop] flop_x flop_y
note "cone placed about the register at ([um $flop_x], [um $flop_y]) um"

# Clock the register from the nearest ungated leaf, and reset it from the nearest branch of
# the reset tree
set best ""
foreach inst [$block getInsts] {
  if {[dict exists $place $inst] || ![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    continue
  }
  set clock [[$inst findITerm CLK] getNet]
  if {$clock eq "NULL"} {
    continue
  }
  set gap [distance [inst_center $inst] [list $flop_x $flop_y]]
  if {$best eq "" || $gap < $best_gap} {
    if {[loads $clock] < $max_fanout && [ungated_leaf $clock]} {
      set best $inst
      set best_gap $gap
    }
  }
}
if {$best eq ""} {
  error "eco_insert: no register on an ungated leaf"
}
set leaf [[$best findITerm CLK] getNet]
[$flop findITerm CLK] connect $leaf
note "clock: leaf [plain [$leaf getName]] of [plain [$best getName]], [um $best_gap] um from the cone's register point"

# Put the register beside that sink, so that the leaf gains no long wire, and pull the
# cone again with the register there
set flop_point [inst_center $best]
dict set place $flop $flop_point
set movable [lsearch -all -inline -not -exact $movable $flop]
pull_cells $movable 40
lassign $flop_point flop_x flop_y

# Connect the remaining inputs to the nearest branch of their trees
dict unset port_loads clk
dict for {bit loads} $port_loads {
  lassign [dict get $port_bits $bit] direction net_name
  set root [find_net $net_name]
  set net [nearest_branch $root [list $flop_x $flop_y]]
  foreach term $loads {
    $term connect $net
  }
  note "input $bit: [plain $net_name] at branch [plain [$net getName]]"
}
[$flop findITerm SCE] connect [nearest_branch [find_net scan_en] [list $flop_x $flop_y]]
note "scan enable: branch [plain [[[$flop findITerm SCE] getNet] getName]]"

# Add the status term to the input of res_data[164]'s register. Its release 1.1 driver
# stays, and the new gate ORs in status_stage[3] && !memory_stage[3] && res_done && flag,
# which equals the patched multiplexer because the bit is 0 in release 1.1.
set output [find_inst {u_result_port.res_data[164]$_DFF_PN0_}]
set output_place [inst_center $output]
set old_input [[$output findITerm D] getNet]
set status_stage [nearest_branch [[[find_inst {u_result_port.status_stage[3]$_DFF_PN0_}] findITerm Q] getNet] $output_place]
set memory_stage [nearest_branch [[[find_inst {u_result_port.memory_stage[3]$_DFF_PN0_}] findITerm Q] getNet] $output_place]
set done [nearest_branch [[[find_inst {u_control.res_done$_DFF_PN0_}] findITerm Q] getNet] $output_place]
set flag [[$flop findITerm Q] getNet]

set status_read [odb::dbInst_create $block [master sg13g2_nor2b_1] eco_status_read]
set status_read_net [odb::dbNet_create $block eco_status_read_net]
[$status_read findITerm A] connect $memory_stage
[$status_read findITerm B_N] connect $status_stage
[$status_read findITerm Y] connect $status_read_net
set status_flag [odb::dbInst_create $block [master sg13g2_and2_1] eco_status_flag]
set status_flag_net [odb::dbNet_create $block eco_status_flag_net]
[$status_flag findITerm A] connect $done
[$status_flag findITerm B] connect $flag
[$status_flag findITerm X] connect $status_flag_net
set status_or [odb::dbInst_create $block [master sg13g2_a21o_1] eco_status_bit]
set status_net [odb::dbNet_create $block eco_status_bit_net]
[$status_or findITerm A1] connect $status_read_net
[$status_or findITerm A2] connect $status_flag_net
[$status_or findITerm B1] connect $old_input
[$status_or findITerm X] connect $status_net
[$output findITerm D] disconnect
[$output findITerm D] connect $status_net
foreach inst [list $status_read $status_flag $status_or] {
  lappend new_insts $inst
  dict set place $inst $output_place
}
note "status bit: release 1.1 driver [plain [[[driver $old_input] getInst] getName]] kept, new gates at\
  ([um [lindex $output_place 0]], [um [lindex $output_place 1]]) um; branches [plain [$status_stage getName]],\
  [plain [$memory_stage getName]], [plain [$done getName]]"

# Mend the frame control and the ring
source [file join [file dirname [info script]] eco_mend.tcl]

# Stitch the register into the chain link that it lengthens least
set chains {}
set chain_file [open $::env(CIR_BASE_CHAINS)]
set chain -1
set header_lines {}
while {[gets $chain_file line] >= 0} {
  if {[regexp {^chain (\d+) (\S+) (\S+) (\S+) (\d+)$} $line -> chain clock scan_in scan_out length]} {
    dict set chains $chain [list $clock $scan_in $scan_out {}]
  } elseif {[regexp {^\s+(\d+) (\S+)$} $line -> position name]} {
    if {$chain < 0} {
      error "eco_insert: a chain flop before any chain line: $line"
    }
    set entry [dict get $chains $chain]
    lset entry 3 [concat [lindex $entry 3] [list $name]]
    dict set chains $chain $entry
  } elseif {$chain < 0 && [string match "#*" $line]} {
    lappend header_lines $line
  } elseif {[string trim $line] ne ""} {
    error "eco_insert: unread line in the chain report: $line"
  }
}
close $chain_file
if {[dict size $chains] == 0} {
  error "eco_insert: no chain in $::env(CIR_BASE_CHAINS)"
}
set best ""
dict for {chain entry} $chains {
  set flops [lindex $entry 3]
  if {[lindex $entry 0] ne "clk"} {
    continue
  }
  set previous ""
  foreach name $flops {
    set inst [find_inst $name]
    set here [inst_center $inst]
    if {$previous ne ""} {
      set detour [expr {[distance $previous_place [list $flop_x $flop_y]] + [distance [list $flop_x $flop_y] $here] \
        - [distance $previous_place $here]}]
      if {$best eq "" || $detour < $best_detour} {
        set best [list $chain $previous_name $name]
        set best_detour $detour
      }
    }
    set previous $inst
    set previous_name $name
    set previous_place $here
  }
}
lassign $best chain before_name after_name
set after [find_inst $after_name]
set link [[$after findITerm SCD] getNet]
if {[lsearch -exact [buffered_nets [[[find_inst $before_name] findITerm Q] getNet]] $link] < 0} {
  error "eco_insert: $after_name's scan input does not come from $before_name"
}
[$after findITerm SCD] disconnect
[$flop findITerm SCD] connect $link
[$after findITerm SCD] connect $flag
note "scan: chain $chain, between [plain $before_name] and [plain $after_name], [um $best_detour] um longer"

# Write the chain report with the new flop
set report [open $::env(CIR_ECO_CHAINS) w]
puts $report "# Scan chains of nakara_cir with the results-saturated ECO, written by eco/eco_insert.tcl"
puts $report "# from release 1.1's report, with the new scan flop in the chain that passes nearest."
foreach line [lrange $header_lines 1 end] {
  puts $report $line
}
dict for {index entry} $chains {
  lassign $entry clock scan_in scan_out flops
  if {$index == $chain} {
    set at [lsearch -exact $flops $before_name]
    set flops [linsert $flops [expr {$at + 1}] [plain $flop_name]]
  }
  puts $report ""
  puts $report [format "chain %d %s %s %s %d" $index $clock $scan_in $scan_out [llength $flops]]
  set position 0
  foreach name $flops {
    puts $report [format "%5d %s" $position $name]
    incr position
  }
}
close $report

# Set the new cells at their points, keep release 1.1 as it is, and repair slew,
# capacitance and fanout on the new nets at those points
foreach inst $new_insts {
  lassign [dict get $place $inst] x y
  set master_cell [$inst getMaster]
  $inst setLocation [expr {$x - [$master_cell getWidth] / 2}] [expr {$y - [$master_cell getHeight] / 2}]
  $inst setPlacementStatus PLACED
}
set fill_masters {sg13g2_fill_1 sg13g2_fill_2}
set touch_kept {}
foreach inst [$block getInsts] {
  if {[dict exists $base_insts [$inst getName]] && [lsearch -exact $fill_masters [[$inst getMaster] getName]] < 0
      && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend touch_kept $inst
  }
}
foreach net [$block getNets] {
  if {[dict exists $base_pins [$net getName]] && ![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend touch_kept $net
  }
}
global_connect
estimate_parasitics -placement
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN) -verbose
set repaired {}
foreach inst [$block getInsts] {
  if {![dict exists $base_insts [$inst getName]] && [lsearch -exact $new_insts $inst] < 0} {
    lappend repaired $inst
    dict set place $inst [inst_center $inst]
  }
}
note "repair_design: [llength $repaired] buffers added on the new nets"

# Collect the fill cells by row, as the sites that the new cells may take
collect_fills $fill_masters eco_fill_
note "fill: [dict size $fills] rows with fill cells"

# Place the taps at their registers, then the status gates, then the rest from the register out
set moved_total 0
set legalized [dict create]
proc legalize {insts} {
  foreach inst $insts {
    if {[dict exists $::legalized $inst]} {
      continue
    }
    set ::moved_total [expr {$::moved_total + [place_on_fill $inst [dict get $::place $inst]]}]
    dict set ::legalized $inst 1
  }
}
legalize [dict keys $tap_of]
legalize [list $status_read $status_flag $status_or]
legalize $mend_insts
set by_distance {}
foreach inst [concat $movable $repaired] {
  lappend by_distance [list [distance [dict get $place $inst] [list $flop_x $flop_y]] $inst]
}
legalize [concat [list $flop] [lmap item [lsort -integer -index 0 $by_distance] {lindex $item 1}]]
global_connect
note "placed [dict size $legalized] new cells on [llength $removed_fills] fill cells,\
  [um [expr {$moved_total / [dict size $legalized]}]] um from their points on average"

# Repair the new nets again on the legalized places. Every placed cell is kept as it is, so
# the repair can only buffer, and its buffers go on fill beside the points it chose.
foreach pass {1 2} {
  foreach inst [dict keys $legalized] {
    if {![$inst isDoNotTouch]} {
      $inst setDoNotTouch 1
      lappend touch_kept $inst
    }
  }
  estimate_parasitics -placement
  repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN) -verbose
  set buffers {}
  foreach inst [$block getInsts] {
    if {![dict exists $base_insts [$inst getName]] && ![dict exists $legalized $inst]
        && [lsearch -exact $fill_masters [[$inst getMaster] getName]] < 0} {
      lappend buffers $inst
      dict set place $inst [inst_center $inst]
    }
  }
  legalize $buffers
  global_connect
  note "repair_design on the placed cells, pass $pass: [llength $buffers] buffers added"
}

# Check that release 1.1 is in place
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $base_insts $name] && [dict get $base_insts $name] ne [[$inst getMaster] getName]} {
    error "eco_insert: release 1.1 cell $name changed its master"
  }
}
check_placement -verbose

# Take the wires off every release 1.1 net whose pins changed, and route them and the new nets
set after_pins [net_pins]
set rerouted 0
set new_nets 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  if {![dict exists $base_pins $name]} {
    incr new_nets
    incr rerouted
    continue
  }
  if {[dict get $base_pins $name] eq [dict get $after_pins $name]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
  puts $::eco_report "rerouted release 1.1 net [plain $name]"
}
set new_list [open $::env(RESULTS_DIR)/eco_new_nets.txt w]
foreach net [$block getNets] {
  if {![$net isSpecial] && ![dict exists $base_pins [$net getName]]} {
    puts $new_list [$net getName]
  }
}
close $new_list
set new_list [open $::env(RESULTS_DIR)/eco_new_insts.txt w]
foreach inst [$block getInsts] {
  if {![dict exists $base_insts [$inst getName]] && [lsearch -exact $fill_masters [[$inst getMaster] getName]] < 0} {
    puts $new_list [$inst getName]
  }
}
close $new_list
set added_cells [expr {[llength [$block getInsts]] - [dict size $base_insts] + [llength $removed_fills] - $added_fills}]
note "cells: $added_cells added, [llength $removed_fills] fill cells removed and $added_fills added;\
  nets: $new_nets new, [expr {$rerouted - $new_nets}] of release 1.1 rerouted"
foreach object $touch_kept {
  $object setDoNotTouch 0
}
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/eco_insert_drc.rpt -verbose 1
close $::eco_report
orfs_write_db $::env(RESULTS_DIR)/eco_routed.odb
