# Scan chain stitching

set ::scan_block [ord::get_db_block]
set ::scan_dbu [$::scan_block getDbUnitsPerMicron]
set ::scan_core [$::scan_block getCoreArea]
set block $::scan_block

# Trace a clock pin back through buffers and clock gates to its port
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

# Order flops in a U, up the western half of their span and down the eastern half, in
# columns of about 40 um. A chain then starts and ends at the south edge, where the scan
# pins are.
proc u_order {insts} {
  set xs {}
  foreach inst $insts {
    lappend xs [lindex [$inst getLocation] 0]
  }
  set xs [lsort -integer $xs]
  set west [lindex $xs 0]
  set span [expr {[lindex $xs end] - $west + 1}]
  set columns [expr {2 * max(1, round(double($span) / $::scan_dbu / 80.0))}]
  set bins [dict create]
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set column [expr {min($columns - 1, int(double($x - $west) * $columns / $span))}]
    dict lappend bins $column [list $inst $y]
  }
  set order {}
  for {set column 0} {$column < $columns} {incr column} {
    if {![dict exists $bins $column]} {
      continue
    }
    set direction [expr {$column % 2 == 0 ? "-increasing" : "-decreasing"}]
    foreach item [lsort -integer $direction -index 1 [dict get $bins $column]] {
      lappend order [lindex $item 0]
    }
  }
  return [units $order]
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

# Order each stripe in its own U, and put every ring_clk flop on chain 8
lappend stripes [dict get $domains ring_clk]
set chains {}
foreach stripe $stripes {
  set flops {}
  foreach unit [u_order $stripe] {
    lappend flops {*}$unit
  }
  lappend chains $flops
}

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
  lassign [$bterm getFirstPinLocation] x y
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$master getHeight])}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm VDD] connect [$::scan_block findNet VDD]
  [$inst findITerm VSS] connect [$::scan_block findNet VSS]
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

  # Chain the flops
  set length 0.0
  set last [$in_buffer getLocation]
  foreach flop $flops {
    set scan_input [$flop findITerm SCD]
    $scan_input disconnect
    $scan_input connect $previous
    set previous [[$flop findITerm Q] getNet]
    set here [$flop getLocation]
    set length [expr {$length + double(abs([lindex $here 0] - [lindex $last 0]) + abs([lindex $here 1] - [lindex $last 1])) / $::scan_dbu}]
    set last $here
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
  [$out_buffer findITerm A] connect $previous
  [$out_buffer findITerm X] connect $out_net
  place_at_pin $out_buffer $out_port
  set here [$out_buffer getLocation]
  set length [expr {$length + double(abs([lindex $here 0] - [lindex $last 0]) + abs([lindex $here 1] - [lindex $last 1])) / $::scan_dbu}]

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
