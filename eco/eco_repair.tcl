# Drive repair of the ECO's new nets on their extracted wires
#
# The new cells sit where fill left room, often tens of microns from their logic, so some of
# their nets run long from small drivers. Each new net within the slew or capacitance margins
# on its extracted wires, or with over 0.5 ns of slew, gets a strong buffer beside its driver,
# on fill, and the nets whose pins changed are routed again. Release 1.1's nets are left as
# they are.

source $::env(SCRIPTS_DIR)/load.tcl
load_design eco_routed.odb eco_start.sdc
source [file join $::env(CIR_FLOW_DIR) eco_summary.tcl]
source [file join [file dirname [info script]] eco_place.tcl]
set block [ord::get_db_block]
set ::eco_report [open $::env(REPORTS_DIR)/eco_insert.rpt a]

proc note {text} {
  puts "eco_repair: $text"
  puts $::eco_report $text
}

# Read the new nets, and time with the extracted wires
set new_nets [dict create]
set list [open $::env(RESULTS_DIR)/eco_new_nets.txt]
while {[gets $list name] >= 0} {
  dict set new_nets $name 1
}
close $list
set_propagated_clock [all_clocks]
estimate_parasitics -placement
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/$::env(CIR_ECO_SPEF)_$corner.spef
}
summary "extracted, before the drive repair"

# List the new nets whose pins come within the margins of a slew or capacitance limit
with_output_to_variable text {report_check_types -max_slew -max_capacitance -max_count 5000}
set weak {}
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
  set timing_net [get_nets -of_objects $pin]
  set net [sta::sta_to_db_net $timing_net]
  if {$net ne "NULL" && [dict exists $new_nets [$net getName]] && ![dict exists $weak $net]} {
    dict set weak $net $timing_net
  }
}
if {$listed == 0} {
  error "eco_repair: report_check_types listed no slew or capacitance pin"
}
note "drive repair: [dict size $weak] new nets within the slew or capacitance margins"

# Add each new net whose slowest pin sees more than 0.5 ns of slew. Such a net runs long
# from a one-times driver, well inside the limits, and cost the flag's path through the
# shift mask over a nanosecond at the slow corner.
set slow_slew 0.5
set slow 0
dict for {name unused} $new_nets {
  set timing_net [get_nets -quiet $name]
  if {[llength $timing_net] != 1} {
    error "eco_repair: the timer has no net $name"
  }
  set worst 0.0
  foreach pin [get_pins -quiet -of_objects $timing_net] {
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  set net [sta::sta_to_db_net $timing_net]
  if {$worst > $slow_slew && ![dict exists $weak $net]} {
    dict set weak $net $timing_net
    incr slow
    note "drive repair: [string map {\\ {}} $name] reaches [format %.3f $worst] ns of slew"
  }
}
note "drive repair: $slow more new nets over $slow_slew ns of slew"

# Buffer each at its driver
set before_pins [net_pins]
global_route -start_incremental
collect_fills {sg13g2_fill_1 sg13g2_fill_2} eco_drive_fill_
set count 0
set new_list [open $::env(RESULTS_DIR)/eco_new_insts.txt a]
dict for {net timing_net} $weak {
  set source NULL
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      set source $term
    }
  }
  if {$source eq "NULL"} {
    error "eco_repair: new net [$net getName] has no driver"
  }
  lassign [$source getAvgXY] found x y
  set dbu [$block getDbUnitsPerMicron]
  insert_buffer -buffer_cell sg13g2_buf_8 -net $timing_net \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name eco_flag_drive_$count -net_name eco_flag_drive_net_$count

  # Find the buffer on the net, since insert_buffer adds a number to its name
  set buffer NULL
  foreach term [$net getITerms] {
    if {[string match eco_flag_drive_${count}* [[$term getInst] getName]]} {
      set buffer [$term getInst]
    }
  }
  if {$buffer eq "NULL"} {
    error "eco_repair: insert_buffer left no buffer on [$net getName]"
  }
  place_on_fill $buffer [list $x $y]
  puts $new_list [$buffer getName]
  note "drive repair: [$buffer getName] beside [string map {\\ {}} [[$source getInst] getName]] on [string map {\\ {}} [$net getName]]"
  incr count
}
close $new_list
global_connect
check_placement -verbose

# Route again the nets whose pins changed
set after_pins [net_pins]
set rerouted 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net isSpecial] || ([dict exists $before_pins $name] && [dict get $before_pins $name] eq [dict get $after_pins $name])} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
note "drive repair: $count buffers, $::added_fills fill cells added, $rerouted nets routed again"
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/eco_repair_drc.rpt -verbose 1
if {![design_is_routed]} {
  error "eco_repair: the design has unrouted nets"
}
close $::eco_report
orfs_write_db $::env(RESULTS_DIR)/eco_repaired.odb
