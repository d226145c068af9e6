# Repair stage helpers

# Write the slack and the electrical violations at every corner, and return whether all
# of them are met
proc summary {label} {
  set lines {}
  set met 1
  foreach corner $::env(CORNERS) {
    set setup [sta::worst_slack -max -corner $corner]
    set hold [sta::worst_slack -min -corner $corner]
    lappend lines [format "%s, %s: setup WNS %.3f ns, TNS %.3f ns, hold WNS %.3f ns" $label $corner \
      $setup [sta::total_negative_slack -max -corner $corner] $hold]
    if {$setup < 0 || $hold < 0} {
      set met 0
    }
  }

  # The fanout count is left out: sta::max_fanout_violation_count crashed OpenROAD here
  set slew [sta::max_slew_violation_count]
  set capacitance [sta::max_capacitance_violation_count]
  lappend lines [format "%s: %d slew and %d capacitance violations" $label $slew $capacitance]
  if {$slew > 0 || $capacitance > 0} {
    set met 0
  }
  foreach line $lines {
    puts "eco: $line"
    puts $::eco_report $line
  }
  return $met
}

# Return each net's pins, with their cell's master, place and orientation, so that the
# nets whose pins changed can be found
proc net_pins {} {
  set pins [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set items {}
    foreach term [$net getITerms] {
      set inst [$term getInst]
      lappend items [list [$inst getName] [[$term getMTerm] getName] [[$inst getMaster] getName] \
        {*}[$inst getLocation] [$inst getOrient]]
    }
    foreach bterm [$net getBTerms] {
      lappend items [list [$bterm getName]]
    }
    dict set pins [$net getName] [lsort $items]
  }
  return $pins
}

# Return every instance's master by name
proc instances {} {
  set insts [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set insts [$inst getName] [[$inst getMaster] getName]
  }
  return $insts
}
