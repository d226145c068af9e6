# Bank clock branch and repair after the tree

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set lead $::env(CIR_SRAM_CLOCK_LEAD)
set report [open $::env(REPORTS_DIR)/cts_sram_clock.rpt w]

# Read the constraints again, now counting port delays from the built tree. The banks
# are off the tree here, and the mean counts registers alone in any case.
set ::clock_tree_built 1

# Drop the timing graph first. With a graph built, the SDC's set_load on the supply
# ports crashes OpenSTA (VertexInEdgeIterator).
sta::network_changed_non_sdc
read_sdc $::env(CIR_SDC_FILE)
set_propagated_clock [all_clocks]

# Leave scan_en and scan_mode out of setup repair. Both are constant in every sign-off
# mode, and the flow mode's 3.6 ns budget from the mean register can't be met at clock
# gates near the root or across to the ring flops.
set_false_path -setup -from [get_ports {scan_en scan_mode}]

# Buffer masters of the tree
set ::post_cts_buffers {}
foreach lib_cell [get_lib_cells -quiet {*/sg13g2_buf_* */sg13g2_dlygate*}] {
  lappend ::post_cts_buffers [get_property $lib_cell name]
}
set ::post_cts_buffers [lsort -unique $::post_cts_buffers]
if {![llength $::post_cts_buffers]} {
  error "post_cts: no buffer masters found in the libraries"
}

# Split every clock net that crosses a macro row. The tree builder puts branch points
# inside the center bar, and legalizing moves them to one edge, from which they drive
# sinks on the far side over a long detour (419 ps of clock-pin slew at the typical
# corner in run 06). A copy of the driver, fed from the driver's input, drives the far
# sinks from their own side. Where the input net has no room for another load under the
# fanout limit of 8, the copy hangs behind the driver instead.
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macro_boxes [$inst getBBox]
  }
}
proc crosses_macro {ax ay bx by} {
  foreach box $::post_cts_macro_boxes {
    if {[$box yMin] >= min($ay, $by) && [$box yMax] <= max($ay, $by)
        && [$box xMin] < max($ax, $bx) && [$box xMax] > min($ax, $bx)} {
      return 1
    }
  }
  return 0
}
set ::post_cts_macro_boxes $macro_boxes

# Bring back tree buffers that legalizing put across a bank from both their driver and their
# loads. The tree builder puts its delay chains on branch points inside the center bar, and
# legalizing sends each buffer of a chain to whichever edge of the bar is nearer, so that a
# chain can cross the bar at every link. The placement's estimate takes each crossing as a
# straight wire, but the router goes round the banks, about 2 mm for a 0.3 mm crossing, and
# in run 19 the chain in front of one fold bank's gate crossed four times and clocked its
# registers 0.8 ns late at the fast corner after global routing. A buffer whose driver and
# loads all lie on one side, away from it, moves to their center. Passes repeat until no
# buffer moves, since a move can leave its neighbours stranded in turn.
proc tree_buffer_links {inst} {
  set driver NULL
  set loads {}
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
      continue
    }
    if {[$term isInputSignal]} {
      foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
          set driver $other
        }
      }
    } elseif {[$term isOutputSignal]} {
      foreach other [$net getITerms] {
        if {$other ne $term} {
          lappend loads $other
        }
      }
    }
  }
  return [list $driver $loads]
}
# The tree stage has legalized the tree before this script: each buffer stands on the edge
# of the bar that the final placement gives it.
proc is_tree_buffer {inst} {
  return [expr {[lsearch -exact $::post_cts_buffers [[$inst getMaster] getName]] >= 0}]
}

# The tree builder's delay buffers (delaybuf_*) come in chains of buffers that each drive the
# next. Their only purpose is delay, so a chain that crosses a bank anywhere between its
# driver and its last buffer is stacked on its driver, the branch point that it delays,
# from which its last buffer reaches the loads directly. Passes run from the root down
# until no chain moves, since a chain moved onto its driver can leave the chain below it
# crossing in turn. Wire repeaters (clkbuf_*) are left where they are.
proc is_delay_buffer {inst} {
  return [expr {[string match delaybuf_* [$inst getName]] && [is_tree_buffer $inst]}]
}
set chains 0
set chained 0
for {set pass 1} {$pass <= 20} {incr pass} {
  set moved_now 0
  foreach inst [$block getInsts] {
    if {![is_delay_buffer $inst]} {
      continue
    }
    lassign [tree_buffer_links $inst] driver loads
    if {$driver eq "NULL"} {
      continue
    }
    set source [$driver getInst]
    if {[is_delay_buffer $source]} {
      lassign [tree_buffer_links $source] - source_loads
      if {[llength $source_loads] == 1} {
        continue
      }
    }
    set chain [list $inst]
    while {[llength $loads] == 1 && [is_delay_buffer [[lindex $loads 0] getInst]]
           && [lsearch -exact $chain [[lindex $loads 0] getInst]] < 0} {
      set next [[lindex $loads 0] getInst]
      lappend chain $next
      lassign [tree_buffer_links $next] - loads
    }
    lassign [$driver getAvgXY] - dx dy
    set points [list [list $dx $dy]]
    foreach link $chain {
      lassign [$link getLocation] x y
      lappend points [list $x $y]
    }
    set crossings 0
    for {set i 1} {$i < [llength $points]} {incr i} {
      incr crossings [crosses_macro {*}[lindex $points [expr {$i - 1}]] {*}[lindex $points $i]]
    }
    if {!$crossings} {
      continue
    }
    lassign [$source getLocation] x y
    foreach link $chain {
      $link setLocation $x $y
      $link setPlacementStatus PLACED
    }
    incr moved_now
    incr chained [llength $chain]
    puts [format "post_cts: %d delay buffers from %s crossed the banks %d times, stacked on %s" \
      [llength $chain] [$inst getName] $crossings [$source getName]]
  }
  incr chains $moved_now
  if {!$moved_now} {
    break
  }
}
puts "post_cts: $chains delay chains of $chained buffers stacked on their drivers"

set moved 0
for {set pass 1} {$pass <= 20} {incr pass} {
  set moved_now 0
  foreach inst [$block getInsts] {
    if {[lsearch -exact $::post_cts_buffers [[$inst getMaster] getName]] < 0} {
      continue
    }
    lassign [tree_buffer_links $inst] driver loads
    if {$driver eq "NULL" || ![llength $loads]} {
      continue
    }
    lassign [$inst getLocation] bx by
    set points {}
    foreach term [concat [list $driver] $loads] {
      lassign [$term getAvgXY] - x y
      lappend points [list $x $y]
    }
    set across 1
    foreach point $points {
      if {![crosses_macro $bx $by {*}$point]} {
        set across 0
        break
      }
    }
    if {!$across} {
      continue
    }
    set one_side 1
    foreach a $points {
      foreach b $points {
        if {[crosses_macro {*}$a {*}$b]} {
          set one_side 0
        }
      }
    }
    if {!$one_side} {
      continue
    }
    set sx 0
    set sy 0
    foreach point $points {
      incr sx [lindex $point 0]
      incr sy [lindex $point 1]
    }
    set sx [expr {$sx / [llength $points]}]
    set sy [expr {$sy / [llength $points]}]

    # A center inside a bank would let legalizing pick either edge again: take the point
    # nearest to it instead
    foreach box $::post_cts_macro_boxes {
      if {$sx > [$box xMin] && $sx < [$box xMax] && $sy > [$box yMin] && $sy < [$box yMax]} {
        set best {}
        foreach point $points {
          set distance [expr {abs([lindex $point 0] - $sx) + abs([lindex $point 1] - $sy)}]
          if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance {*}$point]
          }
        }
        lassign $best - sx sy
        break
      }
    }
    $inst setLocation $sx $sy
    $inst setPlacementStatus PLACED
    incr moved_now
  }
  incr moved $moved_now
  if {!$moved_now} {
    break
  }
}
puts "post_cts: $moved tree buffers moved back beside their driver and loads in $pass passes"

set split_nets 0
set split_sinks 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver NULL
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      set driver $term
    }
  }
  if {$driver eq "NULL" || [lsearch -exact $::post_cts_buffers [[[$driver getInst] getMaster] getName]] < 0} {
    continue
  }
  lassign [$driver getAvgXY] - dx dy
  set far {}
  foreach term [$net getITerms] {
    if {$term eq $driver} {
      continue
    }
    lassign [$term getAvgXY] - sx sy
    foreach box $macro_boxes {
      if {[$box yMin] >= min($dy, $sy) && [$box yMax] <= max($dy, $sy)
          && [$box xMin] < max($dx, $sx) && [$box xMax] > min($dx, $sx)} {
        lappend far $term
        break
      }
    }
  }
  if {![llength $far]} {
    continue
  }
  set source [$driver getInst]

  # With every load across, the driver itself moves over to them
  if {[llength $far] == [llength [$net getITerms]] - 1} {
    set x 0
    set y 0
    foreach term $far {
      lassign [$term getAvgXY] - sx sy
      incr x $sx
      incr y $sy
    }
    $source setLocation [expr {$x / [llength $far]}] [expr {$y / [llength $far]}]
    $source setPlacementStatus PLACED
    incr split_nets
    incr split_sinks [llength $far]
    puts [format "post_cts: moved %s over to its %d loads" [$source getName] [llength $far]]
    continue
  }
  set input NULL
  foreach term [$source getITerms] {
    if {[$term isInputSignal]} {
      set input [$term getNet]
    }
  }
  set loads 0
  foreach term [$input getITerms] {
    incr loads [$term isInputSignal]
  }
  set feed [expr {$loads < 8 ? $input : $net}]
  set copy [odb::dbInst_create $block [$source getMaster] "[$source getName]_far"]
  set far_net [odb::dbNet_create $block "[$net getName]_far"]
  $far_net setSigType CLOCK
  foreach term [$copy getITerms] {
    if {[$term isInputSignal]} {
      $term connect $feed
    } elseif {[$term isOutputSignal]} {
      $term connect $far_net
    }
  }
  [$copy findITerm VDD] connect [$block findNet VDD]
  [$copy findITerm VSS] connect [$block findNet VSS]
  set x 0
  set y 0
  foreach term $far {
    lassign [$term getAvgXY] - sx sy
    incr x $sx
    incr y $sy
    $term disconnect
    $term connect $far_net
  }
  $copy setLocation [expr {$x / [llength $far]}] [expr {$y / [llength $far]}]
  $copy setPlacementStatus PLACED
  incr split_nets
  incr split_sinks [llength $far]
  puts [format "post_cts: split %s, %d far sinks, copy fed from %s" [$net getName] [llength $far] \
    [expr {$feed eq $input ? "the driver's input" : "the driver"}]]
}
puts "post_cts: $split_nets clock nets split across the macro rows, $split_sinks sinks moved"


# Mean latency of a list of clock pins at the slow corner, in ns
proc mean_latency {pins} {
  sta::worst_slack_cmd max
  set sum 0.0
  foreach pin $pins {
    set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    set sum [expr {$sum + [dict get $times clk slow]}]
  }
  return [sta::time_sta_ui [expr {$sum / [llength $pins]}]]
}

# Create a clock buffer at a place and drive a new net from it. The net takes its own
# name, because Verilog readers refuse a net and an instance of one name.
proc branch_buffer {master name x y} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set net [odb::dbNet_create $block "${name}_net"]
  $net setSigType CLOCK
  [$inst findITerm X] connect $net
  [$inst findITerm VDD] connect [$block findNet VDD]
  [$inst findITerm VSS] connect [$block findNet VSS]
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
  return $inst
}

# Find the banks and the place in front of their clock pins
set leaves {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $::env(CIR_SRAM)} {
    continue
  }
  set x 0
  set y 0
  foreach name {A_CLK B_CLK} {
    set box [[$inst findITerm $name] getBBox]
    incr x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set x [expr {$x / 2}]
  set y [expr {$y / 2}]
  set body [$inst getBBox]
  set outward [expr {$y > ([$body yMin] + [$body yMax]) / 2 ? 1 : -1}]
  lappend leaves [list $inst $x [expr {$y + $outward * 25 * $dbu}]]
}

# Pair the banks that face the same band, nearest first
set center_x [expr {([$die xMin] + [$die xMax]) / 2}]
set center_y [expr {([$die yMin] + [$die yMax]) / 2}]
set pairs {}
foreach band {north south} {
  set free {}
  foreach leaf $leaves {
    if {([lindex $leaf 2] > $center_y) == ($band eq "north")} {
      lappend free $leaf
    }
  }
  while {[llength $free] > 1} {
    set best {}
    for {set i 0} {$i < [llength $free]} {incr i} {
      for {set j [expr {$i + 1}]} {$j < [llength $free]} {incr j} {
        lassign [lindex $free $i] - xi yi
        lassign [lindex $free $j] - xj yj
        set distance [expr {abs($xi - $xj) + abs($yi - $yj)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
          set best [list $distance $i $j]
        }
      }
    }
    lassign $best - i j
    lappend pairs [list [lindex $free $i] [lindex $free $j]]
    set free [lreplace [lreplace $free $j $j] $i $i]
  }
  foreach leaf $free {
    lappend pairs [list $leaf]
  }
}

# Build the branch: one buffer at the die center, one for each pair of banks, and one
# in front of each bank driving its two clock pins
set root [branch_buffer sg13g2_buf_16 sram_clock_root $center_x $center_y]
[$root findITerm A] connect [[$block findBTerm clk] getNet]
set root_net [[$root findITerm X] getNet]
set index 0
foreach pair $pairs {
  set x 0
  set y 0
  foreach leaf $pair {
    incr x [lindex $leaf 1]
    incr y [lindex $leaf 2]
  }
  set middle [branch_buffer sg13g2_buf_8 sram_clock_pair$index [expr {$x / [llength $pair]}] [expr {$y / [llength $pair]}]]
  [$middle findITerm A] connect $root_net
  foreach leaf $pair {
    lassign $leaf bank x y
    set name [string map {\\ {} [ _ ] _ . _} [$bank getName]]
    set buffer [branch_buffer sg13g2_buf_4 sram_clock_$name $x $y]
    [$buffer findITerm A] connect [[$middle findITerm X] getNet]
    foreach pin {A_CLK B_CLK} {
      set term [$bank findITerm $pin]
      $term disconnect
      $term connect [[$buffer findITerm X] getNet]
    }
  }
  incr index
}
set detached [$block findNet sram_clock]
if {$detached ne "NULL" && [llength [$detached getITerms]] == 0} {
  odb::dbNet_destroy $detached
}
puts "post_cts: bank clock branch with [llength $pairs] pair buffers"

# Measure the lead over the mean register
detailed_placement
estimate_parasitics -placement
set bank_pins {}
foreach pin [get_pins -of_objects [get_cells -filter "ref_name == $::env(CIR_SRAM)" *]] {
  if {[get_property $pin lib_pin_name] in {A_CLK B_CLK}} {
    lappend bank_pins $pin
  }
}
set registers [mean_clock_arrival clk slow]
set banks [mean_latency $bank_pins]
set measured [expr {$registers - $banks}]
puts $report [format "registers %.3f ns, banks %.3f ns, lead %.3f ns, from the clk port" $registers $banks $measured]
puts [format "post_cts: registers %.3f ns, banks %.3f ns, lead %.3f ns from the clk port" $registers $banks $measured]

# Move the branch deeper into the tree when the lead exceeds the target. Only nets that
# are reached through buffers alone qualify, since a gated net would stop the banks. The
# search follows the tree's clock and delay buffers, whatever their instance names.
set excess [expr {$measured - $lead}]
if {$excess > 0.05} {
  set best {}
  set start [sta::time_sta_ui [dict get [::clock_arrival::at_vertex [lindex [[get_pins sram_clock_root/A] vertices] 0] rise 1] clk slow]]
  set nets [list [[$block findBTerm clk] getNet]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach term [$net getITerms] {
      set inst [$term getInst]
      if {![$term isInputSignal] || [string match sram_clock_* [$inst getName]]
          || [lsearch -exact $::post_cts_buffers [[$inst getMaster] getName]] < 0} {
        continue
      }
      set output NULL
      foreach other [$inst getITerms] {
        if {[$other isOutputSignal]} {
          set output [$other getNet]
        }
      }
      if {$output eq "NULL"} {
        continue
      }
      lappend nets $output
      set loads [expr {[llength [$output getITerms]] - 1}]
      if {$loads >= 8} {
        continue
      }
      set pin [get_pins -of_objects [get_nets [$output getName]] -filter "direction == output"]
      set arrival [sta::time_sta_ui [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1] clk slow]]
      lassign [$inst getLocation] x y
      set distance [expr {double(abs($x - $center_x) + abs($y - $center_y)) / $dbu}]
      set cost [expr {abs($arrival - $start - $excess) + 0.0002 * $distance}]
      if {$best eq "" || $cost < [lindex $best 0]} {
        set best [list $cost $output $arrival $distance]
      }
    }
  }
  if {$best ne ""} {
    lassign $best - tap arrival distance
    set input [$root findITerm A]
    $input disconnect
    $input connect $tap
    estimate_parasitics -placement
    set registers [mean_clock_arrival clk slow]
    set banks [mean_latency $bank_pins]
    set measured [expr {$registers - $banks}]
    puts $report [format "tap %s at %.3f ns, %.0f um from the center" [$tap getName] $arrival $distance]
    puts $report [format "registers %.3f ns, banks %.3f ns, lead %.3f ns, target %.3f ns" $registers $banks $measured $lead]
    puts [format "post_cts: tap %s, registers %.3f ns, banks %.3f ns, lead %.3f ns" [$tap getName] $registers $banks $measured]
  }
}

# Record the latency of every bank clock pin
foreach pin $bank_pins {
  puts $report [format "%-44s %.3f ns" [get_full_name $pin] [mean_latency [list $pin]]]
}
close $report

# Delay the leaves that clock port registers early. Sign-off holds the registers on port
# paths within 0.5 ns of the mean register at every corner, and the sample input registers,
# which sit beside the fold path's gate, come out of the tree about 0.45 ns early (run 18).
# Each tree buffer that clocks such a register gets buffers in front of it, one a round,
# until its port registers are within CIR_PORT_EARLY of the mean at the slow corner.
proc clock_arrival_ns {pin} {
  return [sta::time_sta_ui [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1] clk slow]]
}

set port_cells {}
set data_inputs {}
foreach port [all_inputs] {
  if {[get_name $port] ni {clk rst_n ring_clk ring_rst_n scan_en scan_mode}} {
    lappend data_inputs $port
  }
}
foreach end [find_timing_paths -from $data_inputs -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
  set pin [get_property $end endpoint]
  if {![$pin is_top_level_port]} {
    set cell [get_cells -of_objects $pin]
    dict set port_cells [get_full_name $cell] $cell
  }
}
foreach end [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
  set pin [get_property $end startpoint]
  if {![$pin is_top_level_port]} {
    set cell [get_cells -of_objects $pin]
    dict set port_cells [get_full_name $cell] $cell
  }
}
set port_clock_pins {}
foreach cell [dict values $port_cells] {
  if {[string match *lgcp* [get_property $cell ref_name]]} {
    continue
  }
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin is_register_clock]
        && [dict exists [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1] clk slow]} {
      lappend port_clock_pins $pin
    }
  }
}
set delayed 0
for {set round 1} {$round <= 6} {incr round} {
  estimate_parasitics -placement
  set floor [expr {[mean_clock_arrival clk slow] - $::env(CIR_PORT_EARLY)}]
  set early {}
  foreach pin $port_clock_pins {
    if {[clock_arrival_ns $pin] < $floor} {
      set driver [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]]
      if {[get_property $driver ref_name] in $::post_cts_buffers} {
        dict set early [get_full_name $driver] $driver
      }
    }
  }
  if {![dict size $early]} {
    break
  }
  foreach driver [dict values $early] {
    set leaf [sta::sta_to_db_inst $driver]
    set input [$leaf findITerm A]
    lassign [$leaf getLocation] x y
    set buffer [branch_buffer sg13g2_buf_2 "port_delay_${delayed}" $x $y]
    [$buffer findITerm A] connect [$input getNet]
    $input disconnect
    $input connect [[$buffer findITerm X] getNet]
    incr delayed
  }
  puts [format "post_cts: round %d, %d leaves of port registers clocked before %.3f ns, one buffer each" \
    $round [dict size $early] $floor]
}
puts "post_cts: $delayed buffers in front of port register leaves"

# Take delay buffers out above port registers that the tree clocks late. The tree builder
# pads a shallow gated tree with delay buffers in front of its gate, and overshoots on the
# result port's gates. Each round removes the delay buffer nearest to every such register,
# until its port registers are within CIR_PORT_LATE of the mean at the slow corner.
proc nearest_delay_buffer {pin} {
  set net [[sta::sta_to_db_pin $pin] getNet]
  while {$net ne "NULL"} {
    set driver NULL
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver [$term getInst]
      }
    }
    if {$driver eq "NULL"} {
      return NULL
    }
    if {[string match delaybuf_* [$driver getName]]} {
      return $driver
    }
    set input [$driver findITerm A]
    if {$input eq "NULL"} {
      set input [$driver findITerm CLK]
    }
    if {$input eq "NULL"} {
      return NULL
    }
    set net [$input getNet]
  }
  return NULL
}

set bypassed 0
for {set round 1} {$round <= 6} {incr round} {
  estimate_parasitics -placement
  set ceiling [expr {[mean_clock_arrival clk slow] + $::env(CIR_PORT_LATE)}]
  set late {}
  foreach pin $port_clock_pins {
    if {[clock_arrival_ns $pin] > $ceiling} {
      set delay [nearest_delay_buffer $pin]
      if {$delay ne "NULL"} {
        dict set late [$delay getName] $delay
      }
    }
  }
  if {![dict size $late]} {
    break
  }
  foreach delay [dict values $late] {
    set input [[$delay findITerm A] getNet]
    set output [[$delay findITerm X] getNet]
    foreach term [$output getITerms] {
      if {[$term isInputSignal]} {
        $term disconnect
        $term connect $input
      }
    }
    odb::dbInst_destroy $delay
    odb::dbNet_destroy $output
    incr bypassed

    # Upsize the buffer above, which now drives the removed buffer's loads as well
    foreach term [$input getITerms] {
      if {[$term isOutputSignal]} {
        set above [$term getInst]
        set master [[$above getMaster] getName]
        set sizes {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_4 sg13g2_buf_8
          sg13g2_buf_8 sg13g2_buf_16}
        if {[dict exists $sizes $master]} {
          $above swapMaster [[ord::get_db] findMaster [dict get $sizes $master]]
        }
      }
    }
  }
  puts [format "post_cts: round %d, %d delay buffers taken out above port registers clocked after %.3f ns" \
    $round [dict size $late] $ceiling]
}
puts "post_cts: $bypassed delay buffers taken out above port registers"

estimate_parasitics -placement
puts "post_cts: before repair"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3

# Antenna diodes at the banks' inputs and at the gates that their outputs drive, ahead of the
# repair, which then sees their load
source [file join [file dirname [info script]] sram_diodes.tcl]
sram_diodes_insert $block
estimate_parasitics -placement

# Repair setup and hold on the tree
repair_timing_helper
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement
puts "post_cts: after repair"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
