# Scan chain stitching

set ::scan_block [ord::get_db_block]
set ::scan_dbu [$::scan_block getDbUnitsPerMicron]
set ::scan_core [$::scan_block getCoreArea]
set block $::scan_block

# Trace a clock pin back through buffers and clock gates to its port, and note the flops
# behind a gate
set ::scan_gated [dict create]
proc clock_root {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver [$term getInst]
      }
    }
    if {$driver eq ""} {
      break
    }
    set master [[$driver getMaster] getName]
    if {[string match *lgcp* $master]} {
      dict set ::scan_gated [$iterm getInst] 1
      set net [[$driver findITerm CLK] getNet]
    } elseif {[string match sg13g2_buf* $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      error "scan_chains: the clock of [[$iterm getInst] getName] passes $master [$driver getName]"
    }
  }
  return ""
}

# Return the flop whose D pin loads the given flop's Q
proc follower {inst} {
  foreach term [[[$inst findITerm Q] getNet] getITerms] {
    if {[[$term getMTerm] getName] eq "D"} {
      return [$term getInst]
    }
  }
  error "scan_chains: synchronizer stage [$inst getName] drives no flop"
}

# Collect the scan flops by clock
set domains [dict create clk {} ring_clk {}]
set firsts {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    continue
  }
  set root [clock_root [$inst findITerm CLK]]
  if {![dict exists $domains $root]} {
    error "scan_chains: [$inst getName] is clocked from '$root'"
  }
  dict lappend domains $root $inst
  if {[regexp {sync\.meta(\\?\[\d+\\?\])?\$} [$inst getName]]} {
    lappend firsts $inst
  }
}
dict for {clock insts} $domains {
  puts "scan_chains: [llength $insts] scan flops on $clock"
}

# Keep each synchronizer's first stage right ahead of its second, so that no chain ends
# on a first stage and the first stage's output gains no load.
set ::scan_pairs [dict create]
foreach first $firsts {
  dict set ::scan_pairs [follower $first] $first
}
puts "scan_chains: [llength $firsts] synchronizer first stages"

# Group flops into units, each one flop or a synchronizer's two stages in order
proc units {insts} {
  set firsts [dict values $::scan_pairs]
  set result {}
  foreach inst $insts {
    if {$inst in $firsts} {
      continue
    }
    if {[dict exists $::scan_pairs $inst]} {
      lappend result [list [dict get $::scan_pairs $inst] $inst]
    } else {
      lappend result [list $inst]
    }
  }
  return $result
}

# Find the macro bar across the middle of the core: the banks that touch neither the
# core's south nor its north edge. Chains cross it as seldom as they can.
set bar_low ""
set bar_high ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $::env(CIR_SRAM)} {
    continue
  }
  set box [$inst getBBox]
  if {[$box yMin] > [$::scan_core yMin] && [$box yMax] < [$::scan_core yMax]} {
    if {$bar_low eq "" || [$box yMin] < $bar_low} {
      set bar_low [$box yMin]
    }
    if {$bar_high eq "" || [$box yMax] > $bar_high} {
      set bar_high [$box yMax]
    }
  }
}
if {$bar_low eq ""} {
  error "scan_chains: no bank stands in the middle of the core"
}
set ::scan_bar_middle [expr {($bar_low + $bar_high) / 2}]
puts [format "scan_chains: macro bar from y %.2f to %.2f um" \
  [expr {double($bar_low) / $::scan_dbu}] [expr {double($bar_high) / $::scan_dbu}]]

# Order flops in columns of about 40 um, each column in the opposite direction to the one
# before, starting upwards. With 'odd' the count of columns is odd, so that the order ends
# at the top of its span; 'westward' starts in the east.
proc serpentine {insts parity direction} {
  if {[llength $insts] == 0} {
    return {}
  }
  set xs {}
  foreach inst $insts {
    lappend xs [lindex [$inst getLocation] 0]
  }
  set xs [lsort -integer $xs]
  set west [lindex $xs 0]
  set span [expr {[lindex $xs end] - $west + 1}]
  set columns [expr {max(1, round(double($span) / $::scan_dbu / 40.0))}]
  if {$parity eq "odd" && $columns % 2 == 0} {
    incr columns
  }
  set bins [dict create]
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set column [expr {min($columns - 1, int(double($x - $west) * $columns / $span))}]
    if {$direction eq "westward"} {
      set column [expr {$columns - 1 - $column}]
    }
    dict lappend bins $column [list $inst $y]
  }
  set order {}
  set upward 1
  for {set column 0} {$column < $columns} {incr column} {
    if {![dict exists $bins $column]} {
      continue
    }
    set sort [expr {$upward ? "-increasing" : "-decreasing"}]
    foreach item [lsort -integer $sort -index 1 [dict get $bins $column]] {
      lappend order [lindex $item 0]
    }
    set upward [expr {!$upward}]
  }
  return $order
}

# Order a stripe's flops so that the chain crosses the macro bar once on the way up: the
# half south of the bar's middle west to east, ending at the bar, then the northern half
# east to west, starting at the bar. The chain starts and ends at the south edge, where
# the scan pins are, so its last hop runs back south and gets a buffer like every long hop.
proc band_order {insts} {
  set south {}
  set north {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    if {$y < $::scan_bar_middle} {
      lappend south $inst
    } else {
      lappend north $inst
    }
  }
  return [units [concat [serpentine $south odd eastward] [serpentine $north any westward]]]
}

# Cut the main clock's flops into eight stripes of equal count from west to east
set by_x {}
foreach unit [units [dict get $domains clk]] {
  lappend by_x [list $unit [lindex [[lindex $unit end] getLocation] 0]]
}
set main_flops [llength [dict get $domains clk]]
set stripes {}
set stripe {}
set count 0
foreach item [lsort -integer -index 1 $by_x] {
  set unit [lindex $item 0]
  lappend stripe {*}$unit
  incr count [llength $unit]
  if {[llength $stripes] < 7 && $count >= ([llength $stripes] + 1) * $main_flops / 8.0} {
    lappend stripes $stripe
    set stripe {}
  }
}
lappend stripes $stripe

# Move the outermost ungated flops outside any synchronizer to the two ends of a chain.
# The end flops are on port paths through scan_in and scan_out in every mode, and the
# tree's gated branches arrive up to 0.6 ns away from the mean port register there.
proc ungated_ends {flops} {
  set paired [concat [dict keys $::scan_pairs] [dict values $::scan_pairs]]
  set free {}
  for {set index 0} {$index < [llength $flops]} {incr index} {
    set flop [lindex $flops $index]
    if {![dict exists $::scan_gated $flop] && $flop ni $paired} {
      lappend free $index
    }
  }
  if {[llength $free] < 2} {
    puts "scan_chains: fewer than two ungated flops in a chain, its ends stay as ordered"
    return $flops
  }
  set head [lindex $flops [lindex $free 0]]
  set tail [lindex $flops [lindex $free end]]
  set flops [lreplace $flops [lindex $free end] [lindex $free end]]
  set flops [lreplace $flops [lindex $free 0] [lindex $free 0]]
  return [concat [list $head] $flops [list $tail]]
}

# Return whether a flop may end a chain: ungated and outside any synchronizer
proc free_end {flop} {
  return [expr {![dict exists $::scan_gated $flop] && ![dict exists $::scan_pairs $flop] \
    && $flop ni [dict values $::scan_pairs]}]
}

# Order each stripe by bands with ungated flops at the ends, and put every ring_clk flop
# on chain 8
set chains {}
foreach stripe $stripes {
  set flops {}
  foreach unit [band_order $stripe] {
    lappend flops {*}$unit
  }
  lappend chains [ungated_ends $flops]
}

# The western stripes hold almost no ungated flops. Give each gated end the nearest
# ungated flop from inside another chain.
for {set chain 0} {$chain < 8} {incr chain} {
  foreach side {0 end} {
    set end [lindex $chains $chain $side]
    if {[free_end $end]} {
      continue
    }
    lassign [$end getLocation] x y
    set best {}
    for {set donor 0} {$donor < 8} {incr donor} {
      set flops [lindex $chains $donor]
      for {set index 1} {$index < [llength $flops] - 1} {incr index} {
        set flop [lindex $flops $index]
        if {![free_end $flop]} {
          continue
        }
        lassign [$flop getLocation] fx fy
        set distance [expr {abs($fx - $x) + abs($fy - $y)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
          set best [list $distance $donor $index $flop]
        }
      }
    }
    if {$best eq ""} {
      puts "scan_chains: no ungated flop left for an end of chain $chain"
      continue
    }
    lassign $best distance donor index flop
    lset chains $donor [lreplace [lindex $chains $donor] $index $index]
    if {$side eq "end"} {
      lset chains $chain [concat [lindex $chains $chain] [list $flop]]
    } else {
      lset chains $chain [concat [list $flop] [lindex $chains $chain]]
    }
    puts [format "scan_chains: chain %d takes %s from chain %d for its %s flop, %.0f um away" $chain \
      [string map {\\ {}} [$flop getName]] $donor [expr {$side eq "end" ? "last" : "first"}] \
      [expr {double($distance) / $::scan_dbu}]]
  }
}
set flops {}
foreach unit [band_order [dict get $domains ring_clk]] {
  lappend flops {*}$unit
}
lappend chains $flops

# Find the port buffers that the flow uses
set input_buffer [[[lindex [[[$block findBTerm sfd_sync] getNet] getITerms] 0] getInst] getMaster]
foreach term [[[$block findBTerm res_valid] getNet] getITerms] {
  if {[$term isOutputSignal]} {
    set output_buffer [[$term getInst] getMaster]
  }
}

# Place a port buffer just inside the core, beside its pin
proc place_at_pin {inst bterm} {
  set core $::scan_core
  set master [$inst getMaster]
  lassign [$bterm getFirstPinLocation] found x y
  if {!$found} {
    error "scan_chains: [$bterm getName] has no pin"
  }
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$master getHeight])}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm VDD] connect [$::scan_block findNet VDD]
  [$inst findITerm VSS] connect [$::scan_block findNet VSS]
}

# Manhattan distance in um between two locations
proc hop_length {from to} {
  return [expr {double(abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])) / $::scan_dbu}]
}

# Insert a hop buffer on the given net at the given location, and return its output net.
# It is not set dont_touch: hold repair then fails to buffer the nets that it loads
# (RSZ-3009).
set ::scan_hop_limit $::env(CIR_SCAN_HOP)
set ::scan_hop_master [[ord::get_db] findMaster sg13g2_buf_2]
set ::scan_hops 0
proc hop_buffer {net location chain} {
  set name "scan_hop_buffer${chain}_$::scan_hops"
  set buffer [odb::dbInst_create $::scan_block $::scan_hop_master $name]
  set hop_net [odb::dbNet_create $::scan_block "${name}_net"]
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $hop_net
  [$buffer findITerm VDD] connect [$::scan_block findNet VDD]
  [$buffer findITerm VSS] connect [$::scan_block findNet VSS]
  $buffer setLocation {*}$location
  $buffer setPlacementStatus PLACED
  incr ::scan_hops
  return $hop_net
}

# Stitch each chain from a buffer at scan_in to a buffer at scan_out. The scan_out ports
# leave the tie cell that held them low in the RTL, and their old net keeps its other
# loads under a name of its own.
set report [open $::env(REPORTS_DIR)/scan_chains.rpt w]
puts $report "# Scan chains of nakara_cir, written by flow/scan_chains.tcl after global placement"
puts $report "# Each chain line gives its index, clock, scan input, scan output and length. The flops"
puts $report "# follow one a line, from the one whose SCD is driven by scan_in to the one that drives scan_out."
set total 0.0
for {set chain 0} {$chain < 9} {incr chain} {
  set flops [lindex $chains $chain]
  set clock [expr {$chain < 8 ? "clk" : "ring_clk"}]

  # Buffer scan_in
  set in_port [$block findBTerm "scan_in\[$chain\]"]
  set in_buffer [odb::dbInst_create $block $input_buffer "scan_in_buffer$chain"]
  [$in_buffer findITerm A] connect [$in_port getNet]
  set previous [odb::dbNet_create $block "scan_in_buffered$chain"]
  [$in_buffer findITerm X] connect $previous
  place_at_pin $in_buffer $in_port

  # Chain the flops. A hop longer than CIR_SCAN_HOP starts with a buffer beside the flop
  # that drives it, so that its wire does not load that flop's functional net.
  set length 0.0
  set last [$in_buffer getLocation]
  set from_flop 0
  foreach flop $flops {
    set here [$flop getLocation]
    if {$from_flop && [hop_length $last $here] > $::scan_hop_limit} {
      set previous [hop_buffer $previous $last $chain]
    }
    set scan_input [$flop findITerm SCD]
    $scan_input disconnect
    $scan_input connect $previous
    set previous [[$flop findITerm Q] getNet]
    set length [expr {$length + [hop_length $last $here]}]
    set last $here
    set from_flop 1
  }

  # Buffer scan_out
  set out_port [$block findBTerm "scan_out\[$chain\]"]
  set tie_net [$out_port getNet]
  if {[$tie_net getName] eq [$out_port getName]} {
    $tie_net rename "scan_out_tie$chain"
  }
  $out_port disconnect
  set out_net [odb::dbNet_create $block [$out_port getName]]
  $out_port connect $out_net
  set out_buffer [odb::dbInst_create $block $output_buffer "scan_out_buffer$chain"]
  place_at_pin $out_buffer $out_port
  set here [$out_buffer getLocation]
  if {[hop_length $last $here] > $::scan_hop_limit} {
    set previous [hop_buffer $previous $last $chain]
  }
  [$out_buffer findITerm A] connect $previous
  [$out_buffer findITerm X] connect $out_net
  set length [expr {$length + [hop_length $last $here]}]

  # Write the chain
  puts $report ""
  puts $report [format "chain %d %s scan_in\[%d\] scan_out\[%d\] %d" $chain $clock $chain $chain [llength $flops]]
  set position 0
  foreach flop $flops {
    puts $report [format "%5d %s" $position [string map {\\ {}} [$flop getName]]]
    incr position
  }
  puts [format "scan_chains: chain %d on %s, %d flops, %.0f um" $chain $clock [llength $flops] $length]
  set total [expr {$total + $length}]
}
close $report
puts [format "scan_chains: %.0f um of chain wire, as Manhattan distance between cells" $total]
puts [format "scan_chains: %d hop buffers on hops over %s um" $::scan_hops $::scan_hop_limit]

# Check that every scan flop left its own output
set open 0
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]] && \
      [[$inst findITerm SCD] getNet] eq [[$inst findITerm Q] getNet]} {
    incr open
  }
}
if {$open} {
  error "scan_chains: $open scan flops are in no chain"
}
