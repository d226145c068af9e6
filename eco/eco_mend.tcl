# Frame-control and ring mends on release 1.1's netlist

proc mend_sequential {inst} {
  set master [$inst getMaster]
  set kind [$master getName]
  return [expr {[$master isBlock] || [string match sg13g2_sdf* $kind] || [string match sg13g2_dfr* $kind]
    || [string match sg13g2_dll* $kind] || [string match sg13g2_*lgcp* $kind]}]
}

proc mend_buffer {inst} {
  set kind [[$inst getMaster] getName]
  return [expr {[string match sg13g2_buf_* $kind] || [string match sg13g2_dlygate* $kind]}]
}

proc mend_inverter {inst} {
  return [string match sg13g2_inv_* [[$inst getMaster] getName]]
}

proc mend_output {inst} {
  foreach term [$inst getITerms] {
    if {[$term isOutputSignal]} {
      return [$term getNet]
    }
  }
  return NULL
}

# Return the logic pins that a net reaches through buffers and inverters, each with its
# polarity, and the buffers and inverters on the way
proc mend_loads {root} {
  set pins {}
  set queue [list [list $root 1]]
  while {[llength $queue] > 0} {
    set queue [lassign $queue entry]
    lassign $entry net polarity
    foreach term [$net getITerms] {
      if {![$term isInputSignal]} {
        continue
      }
      set inst [$term getInst]
      if {[mend_buffer $inst]} {
        lappend queue [list [mend_output $inst] $polarity]
      } elseif {[mend_inverter $inst]} {
        lappend queue [list [mend_output $inst] [expr {1 - $polarity}]]
      } else {
        lappend pins [list $term $polarity]
      }
    }
  }
  return $pins
}

# Return the registers that an instance's outputs reach through logic, or "overflow"
proc mend_cone {start limit} {
  set ends [dict create]
  set seen [dict create $start 1]
  set queue [list $start]
  while {[llength $queue] > 0} {
    set queue [lassign $queue inst]
    foreach term [$inst getITerms] {
      if {![$term isOutputSignal] || [$term getNet] eq "NULL"} {
        continue
      }
      set net [$term getNet]
      if {[llength [$net getBTerms]] > 0} {
        dict set ends port 1
      }
      foreach load [$net getITerms] {
        if {![$load isInputSignal]} {
          continue
        }
        set next [$load getInst]
        if {[mend_sequential $next]} {
          dict set ends [$next getName] 1
        } elseif {![dict exists $seen $next]} {
          dict set seen $next 1
          if {[dict size $seen] > $limit} {
            return overflow
          }
          lappend queue $next
        }
      }
    }
  }
  return [dict keys $ends]
}

proc mend_find_register {pattern} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[string match $pattern [$inst getName]] && [mend_sequential $inst]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "eco_mend: [llength $found] registers match $pattern"
  }
  return [lindex $found 0]
}

proc mend_centre {terms} {
  set sum_x 0
  set sum_y 0
  foreach term $terms {
    lassign [inst_center [$term getInst]] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  return [list [expr {$sum_x / [llength $terms]}] [expr {$sum_y / [llength $terms]}]]
}

# Add a two-input gate at a point, driving a new net
proc mend_gate {name cell first second point} {
  set inst [odb::dbInst_create $::block [master $cell] $name]
  set net [odb::dbNet_create $::block ${name}_net]
  [$inst findITerm A] connect $first
  [$inst findITerm B] connect $second
  foreach term [$inst getITerms] {
    if {[$term isOutputSignal]} {
      $term connect $net
    }
  }
  dict set ::place $inst $point
  lappend ::mend_insts $inst
  return $net
}

set mend_insts {}

# Start the sweep on sfd_found itself. Besides its own input and the stop rule in
# u_fold_path, found_recorded feeds only the state logic, whose loads read
# found_recorded || sfd_found instead. A load that reaches both stops the stage.
set found [mend_find_register {u_control.found_recorded*}]
set found_net [[$found findITerm Q] getNet]
set targets {}
foreach entry [mend_loads $found_net] {
  lassign $entry term polarity
  set inst [$term getInst]
  if {[mend_sequential $inst]} {
    note "found_recorded: [plain [$inst getName]]/[[$term getMTerm] getName] is a register pin, kept"
    continue
  }
  set ends [mend_cone $inst 400]
  if {$ends eq "overflow"} {
    note "found_recorded: [plain [$inst getName]] reaches a cone of over 400 cells, kept"
    continue
  }
  set kept_ends [lsearch -all -inline -regexp $ends {^(u_control\.found_recorded|u_fold_path\.|port$)}]
  set state_ends [lsearch -all -inline -regexp $ends {^u_control\.(state|sweep_start)}]
  if {[llength $kept_ends] == 0 && [llength $state_ends] > 0} {
    lappend targets [list $term $polarity]
    note "found_recorded: [plain [$inst getName]]/[[$term getMTerm] getName] polarity $polarity moved, reaches [lmap end $ends {plain $end}]"
  } elseif {[llength $kept_ends] == [llength $ends]} {
    note "found_recorded: [plain [$inst getName]]/[[$term getMTerm] getName] kept, reaches [lmap end $ends {plain $end}]"
  } else {
    error "eco_mend: [plain [$inst getName]] reaches both the record or the stop rule and [lmap end $ends {plain $end}]"
  }
}
if {[llength $targets] == 0} {
  error "eco_mend: no load of found_recorded reaches the state register"
}

# Drive sfd_found's branch with a strong buffer beside its one-times input buffer, which
# otherwise also drives the long wire to the new gates inside the port's 3.6 ns budget
set strobe [nearest_branch [find_net sfd_found] [mend_centre [lmap entry $targets {lindex $entry 0}]]]
set weak_driver [driver $strobe]
set boost [odb::dbInst_create $block [master sg13g2_buf_8] eco_found_strobe]
set boosted [odb::dbNet_create $block eco_found_strobe_net]
set moved 0
foreach term [$strobe getITerms] {
  if {[$term isInputSignal]} {
    $term disconnect
    $term connect $boosted
    incr moved
  }
}
[$boost findITerm A] connect $strobe
[$boost findITerm X] connect $boosted
dict set place $boost [inst_center [$weak_driver getInst]]
lappend mend_insts $boost
note "found_now: sfd_found's branch [plain [$strobe getName]] of [plain [[$weak_driver getInst] getName]] drives\
  eco_found_strobe, which takes its $moved loads"

foreach polarity {1 0} {
  set terms {}
  foreach entry $targets {
    if {[lindex $entry 1] == $polarity} {
      lappend terms [lindex $entry 0]
    }
  }
  if {[llength $terms] == 0} {
    continue
  }
  set point [mend_centre $terms]
  set record [nearest_branch $found_net $point]
  if {$polarity} {
    set now [mend_gate eco_found_now sg13g2_or2_1 $record $boosted $point]
  } else {
    set now [mend_gate eco_found_now_n sg13g2_nor2_1 $record $boosted $point]
  }
  foreach term $terms {
    $term disconnect
    $term connect $now
  }
  note "found_now: [llength $terms] pins of polarity $polarity on [plain [$now getName]], inputs\
    [plain [$record getName]] and [plain [$boosted getName]], at ([um [lindex $point 0]], [um [lindex $point 1]]) um"
}

# Qualify ring_load with the ring's synchronized reset ahead of every load, so that the hold
# register's gate stays shut while the ring is in reset
set load_port [find_net ring_load]
set load_net ""
foreach term [$load_port getITerms] {
  if {[$term isInputSignal]} {
    if {$load_net ne "" || ![mend_buffer [$term getInst]]} {
      error "eco_mend: ring_load does not drive one input buffer"
    }
    set load_net [mend_output [$term getInst]]
  }
}
set terms {}
foreach term [$load_net getITerms] {
  if {[$term isInputSignal]} {
    lappend terms $term
  }
}
foreach term $terms {
  foreach end [mend_cone [$term getInst] 400] {
    if {![string match u_ring.* $end]} {
      error "eco_mend: ring_load reaches [plain $end] outside the ring"
    }
  }
}
set point [mend_centre $terms]
set reset [nearest_branch [find_net ring_rst_sync_n] $point]
set seen [mend_gate eco_load_seen sg13g2_and2_1 $load_net $reset $point]
foreach term $terms {
  $term disconnect
  $term connect $seen
}
note "load_seen: [llength $terms] loads of [plain [$load_net getName]] on [plain [$seen getName]], reset branch\
  [plain [$reset getName]], at ([um [lindex $point 0]], [um [lindex $point 1]]) um"
foreach inst $mend_insts {
  lappend new_insts $inst
}
