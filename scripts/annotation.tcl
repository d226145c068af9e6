# Parasitic annotation of loaded nets

# Return the drivers of loaded nets that the SPEF left without parasitics, which the timer
# would then time without wires. Drivers with no load (dummy clock loads, unused outputs)
# are left out. A driver that can't be found counts as unannotated.
proc unannotated_loaded_drivers {} {
  with_output_to_variable text {report_parasitic_annotation -report_unannotated}
  if {![regexp {Found (\d+) unannotated drivers} $text -> total]} {
    return [list "no annotation summary"]
  }
  set missing {}
  set listed 0
  foreach line [split $text "\n"] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} {
      continue
    }
    incr listed
    set pin [get_pins -quiet $name]
    if {[llength $pin] == 1} {
      set net [get_nets -quiet -of_objects $pin]
    } elseif {[llength [get_ports -quiet $name]] == 1} {
      set net [get_nets -quiet $name]
    } else {
      lappend missing $name
      continue
    }
    if {[llength $net] != 1 || $net eq "NULL"} {
      continue
    }
    set loads [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
    incr loads [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]
    if {$loads > 0} {
      lappend missing $name
    }
  }
  if {$listed < $total} {
    lappend missing "[expr {$total - $listed}] drivers counted but not listed"
  }
  return $missing
}
