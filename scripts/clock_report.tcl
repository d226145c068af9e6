# Clock arrival at port registers and SRAMs

set passed 0
set failed 0

# Record one check's verdict
proc verdict {name problems} {
  global passed failed
  if {[llength $problems] == 0} {
    incr passed
    puts "clock_report: PASS $name"
  } else {
    incr failed
    puts "clock_report: FAIL $name"
    foreach problem [lrange $problems 0 9] {
      puts "  $problem"
    }
    if {[llength $problems] > 10} {
      puts "  and [expr {[llength $problems] - 10}] more"
    }
  }
}

# Stop with a failing verdict
proc give_up {reason} {
  puts "clock_report: $reason"
  puts "clock_report: $::passed passed, [expr {$::failed + 1}] failed"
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
puts "clock_report: reading [file tail $::env(DESIGN_ODB)]"
read_db $::env(DESIGN_ODB)
set ::SIGNOFF_MODE func
set ::clock_tree_built 1
if {$estimate} {
  read_sdc $::env(CIR_SDC_FILE)
  puts "clock_report: parasitics estimated from the placement"
  source [file join [file dirname [info script]] .. flow set_rc.tcl]
  estimate_parasitics -placement
} else {
  # Read the constraints before the parasitics. Once the SPEF is read, a change to the
  # network (sta::network_changed_non_sdc, which the SDC's set_load needed after a timing
  # graph was built) drops every annotation, and the nets are timed without wires.
  read_sdc $::env(CIR_SDC_FILE)
  foreach corner $corners {
    puts "clock_report: reading [file tail $::env([string toupper $corner]_SPEF)]"
    read_spef -corner $corner $::env([string toupper $corner]_SPEF)
  }

  # Stop where the SPEF leaves a loaded net out
  source [file join [file dirname [info script]] annotation.tcl]
  set missing [unannotated_loaded_drivers]
  if {[llength $missing] > 0} {
    give_up "[llength $missing] loaded nets have no parasitics, first [lindex $missing 0]"
  }
}
set_propagated_clock [all_clocks]

# A clock tree must exist, or every arrival reads zero
set buffers 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match clkbuf* [$inst getName]]} {
    incr buffers
  }
}
if {$buffers == 0} {
  give_up "no clock tree buffers in [file tail $::env(DESIGN_ODB)]"
}
puts "clock_report: $buffers clock tree buffers"

# Return {corner {clock arrival}} for the rising edge at a clock pin, midway between the
# early and the late arrival, in ns after the clock's edge at its source
proc rise_arrival {pin} {
  set vertex [lindex [$pin vertices] 0]
  set found {}
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock (?:prop|ideal)\)} [$path tag] -> corner clock]} {
        continue
      }
      set time [expr {([$path arrival] - [[sta::find_clock $clock] time rise]) * 1e9}]
      dict lappend found [list $corner $clock] $time
    }
    $paths finish
  }
  set result {}
  dict for {key times} $found {
    dict set result {*}$key [expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2.0}]
  }
  return $result
}

# Return the clock pin of a register instance, or nothing for a clock gate, which is no
# sink of the tree
proc clock_pin {cell} {
  if {[string match *lgcp* [get_property $cell ref_name]]} {
    return ""
  }
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin is_register_clock]} {
      return $pin
    }
  }
  return ""
}

# Find the registers on port paths, from the timed paths of every data port
set clock_ports [get_ports {clk rst_n ring_clk ring_rst_n}]
set inputs {}
foreach port [all_inputs] {
  if {[lsearch -exact $clock_ports $port] < 0} {
    lappend inputs $port
  }
}
set port_pins {}
foreach end [find_timing_paths -from $inputs -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
  set endpoint [get_property $end endpoint]
  if {[$endpoint is_top_level_port]} {
    continue
  }
  set pin [clock_pin [get_cells -of_objects $endpoint]]
  if {$pin ne ""} {
    dict set port_pins [get_full_name $pin] $pin
  }
}
foreach end [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
  set start [get_property $end startpoint]
  if {[$start is_top_level_port]} {
    continue
  }
  set pin [clock_pin [get_cells -of_objects $start]]
  if {$pin ne ""} {
    dict set port_pins [get_full_name $pin] $pin
  }
}
puts "clock_report: [dict size $port_pins] registers on port paths"
if {[dict size $port_pins] == 0} {
  give_up "no register on a port path"
}

# Find the SRAM clock pins
set sram_pins {}
foreach pin [get_pins -of_objects [get_cells -filter "ref_name == $::env(CIR_SRAM)" *] -filter "name =~ *_CLK"] {
  if {![string match *BIST* [get_name $pin]]} {
    dict set sram_pins [get_full_name $pin] $pin
  }
}
if {[dict size $sram_pins] != 16} {
  give_up "found [dict size $sram_pins] SRAM clock pins, not 16"
}

# Find the clock pins of every register, whose mean arrival the port budgets count from
set register_pins {}
foreach cell [all_registers -cells] {
  set pin [clock_pin $cell]
  if {$pin ne ""} {
    dict set register_pins [get_full_name $pin] $pin
  }
}
puts "clock_report: [dict size $register_pins] registers"

# Collect arrivals by group, clock and corner
set arrivals {}
foreach {group pins} [list "registers" $register_pins "port registers" $port_pins "SRAM clock pins" $sram_pins] {
  dict for {name pin} $pins {
    dict for {corner clocks} [rise_arrival $pin] {
      dict for {clock time} $clocks {
        dict lappend arrivals [list $group $clock $corner] [list $name $time]
      }
    }
  }
}

# Return the mean of the times in a list of name and time pairs
proc mean_time {items} {
  set times [lmap item $items {lindex $item 1}]
  return [expr {[tcl::mathfunc::double [::tcl::mathop::+ {*}$times]] / [llength $times]}]
}

# Judge each group against its bar. On a block with macros, port registers must lie within
# 3% of the period or 500 ps, whichever is larger, of the mean arrival of all the clock's
# registers, which the port budgets count from. The SRAM clock pins are held to the same
# bar around their own mean.
set lines {}
lappend lines [format "%-16s %-9s %-5s %6s %8s %8s %8s %8s %8s %8s" group clock corner pins mean min max spread reference bar]
foreach group {"port registers" "SRAM clock pins"} {
  foreach clock {clk ring_clk} {
    foreach corner $corners {
      set key [list $group $clock $corner]
      if {![dict exists $arrivals $key]} {
        if {$group eq "port registers" || $clock eq "clk"} {
          verdict "$group on $clock at $corner" [list "no arrival found"]
        }
        continue
      }
      set items [dict get $arrivals $key]
      set times [lmap item $items {lindex $item 1}]
      set mean [mean_time $items]
      set reference $mean
      if {$group eq "port registers"} {
        set reference [mean_time [dict get $arrivals [list registers $clock $corner]]]
      }
      set low [tcl::mathfunc::min {*}$times]
      set high [tcl::mathfunc::max {*}$times]
      set period [get_property [get_clocks $clock] period]
      set bar [expr {max(0.03 * $period, 0.500)}]
      set problems {}
      set worst 0.0
      foreach item [lsort -real -index 1 -decreasing $items] {
        lassign $item name time
        set worst [expr {max($worst, abs($time - $reference))}]
        if {abs($time - $reference) > $bar} {
          lappend problems [format "%s arrives at %.3f ns, %+.3f ns from the reference" $name $time [expr {$time - $reference}]]
        }
      }
      lappend lines [format "%-16s %-9s %-5s %6d %8.3f %8.3f %8.3f %8.3f %8.3f %8.3f" $group $clock $corner [llength $times] \
        $mean $low $high [expr {$high - $low}] $reference $bar]
      puts [format "clock_report: %s on %s at %s: %d pins, mean %.3f ns, %.3f to %.3f ns, at most %.3f ns from %.3f ns" \
        $group $clock $corner [llength $times] $mean $low $high $worst $reference]
      verdict "$group on $clock at $corner within [format %.3f $bar] ns of [format %.3f $reference] ns" $problems
    }
  }
}

# Show how far the SRAM clock leads the mean register
foreach corner $corners {
  set registers [list registers clk $corner]
  set macros [list "SRAM clock pins" clk $corner]
  if {[dict exists $arrivals $registers] && [dict exists $arrivals $macros]} {
    set register_times [lmap item [dict get $arrivals $registers] {lindex $item 1}]
    set macro_times [lmap item [dict get $arrivals $macros] {lindex $item 1}]
    set lead [expr {[::tcl::mathop::+ {*}$register_times] / [llength $register_times] - \
      [::tcl::mathop::+ {*}$macro_times] / [llength $macro_times]}]
    lappend lines [format "SRAM clock leads the mean register by %.3f ns at %s" $lead $corner]
    puts [format "clock_report: SRAM clock leads the mean register by %.3f ns at %s" $lead $corner]
  }
}

# Write the table
if {[info exists ::env(CLOCK_REPORT)]} {
  set output [open $::env(CLOCK_REPORT) w]
  puts $output "Clock arrival of nakara_cir, [file tail $::env(DESIGN_ODB)], func mode, [expr {$estimate ? "estimated" : "extracted"}] parasitics, in ns"
  puts $output ""
  puts $output [join $lines \n]
  close $output
}

puts "clock_report: $passed passed, $failed failed"
exit [expr {$failed > 0}]
