# Antenna repair of the ECO's routed wires
#
# A diode goes on fill beside each gate pin that check_antennas finds in violation, and the
# nets that gained a diode are routed again. The router's own repair would legalize its
# diodes with the detailed placer, which may move release 1.1 cells.

source $::env(SCRIPTS_DIR)/load.tcl
load_design eco_repaired.odb eco_start.sdc
source [file join [file dirname [info script]] eco_place.tcl]
set block [ord::get_db_block]
set ::eco_report [open $::env(REPORTS_DIR)/eco_insert.rpt a]

proc note {text} {
  puts "eco_antenna: $text"
  puts $::eco_report $text
}


set diode [[ord::get_db] findMaster sg13g2_antennanp]
set report $::env(REPORTS_DIR)/eco_antenna_check.txt
set diodes 0
collect_fills {sg13g2_fill_1 sg13g2_fill_2} eco_diode_fill_
for {set pass 1} {$pass <= $::env(CIR_ECO_ANTENNA_PASSES) + 1} {incr pass} {
  # List the violating pins
  file delete $report
  check_antennas -report_violating_nets -report_file $report
  set text [open $report]
  set violations {}
  set net ""
  set pin ""
  while {[gets $text line] >= 0} {
    if {[regexp {^Net: (\S+)} $line -> net]} {
      set pin ""
    } elseif {[regexp {^\s+Pin:\s+(\S+)/(\S+)\s} $line -> inst_name pin_name]} {
      set pin [list $net $inst_name $pin_name]
    } elseif {[string match *VIOLATED* $line]} {
      if {$pin eq ""} {
        error "eco_antenna: a violation outside a pin in $report: $line"
      }
      if {[lsearch -exact $violations $pin] < 0} {
        lappend violations $pin
      }
    }
  }
  close $text
  note "antennas, pass $pass: [llength $violations] pins in violation"
  if {[llength $violations] == 0 || $pass > $::env(CIR_ECO_ANTENNA_PASSES)} {
    break
  }

  # Put a diode beside each pin, and take the wires off its net
  global_route -start_incremental
  set nets {}
  foreach violation $violations {
    lassign $violation net_name inst_name pin_name
    set net [$block findNet $net_name]
    set inst [$block findInst $inst_name]
    if {$net eq "NULL" || $inst eq "NULL"} {
      error "eco_antenna: no net $net_name or instance $inst_name in the database"
    }
    set term [$inst findITerm $pin_name]
    if {$term eq "NULL"} {
      error "eco_antenna: $inst_name has no pin $pin_name"
    }
    lassign [$term getAvgXY] found x y
    if {!$found} {
      error "eco_antenna: $inst_name/$pin_name has no shape"
    }
    set cell [odb::dbInst_create $block $diode eco_flag_diode_$diodes]
    [$cell findITerm A] connect $net
    place_on_fill $cell [list $x $y]
    set new_list [open $::env(RESULTS_DIR)/eco_new_insts.txt a]
    puts $new_list [$cell getName]
    close $new_list
    incr diodes
    if {[lsearch -exact $nets $net] < 0} {
      lappend nets $net
    }
    note "diode eco_flag_diode_[expr {$diodes - 1}] on [string map {\\ {}} $net_name] at [string map {\\ {}} $inst_name]/$pin_name"
  }
  global_connect
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $::env(REPORTS_DIR)/eco_antenna_drc.rpt -verbose 1
}
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log
if {[check_antennas] > 0} {
  error "eco_antenna: antenna violations remain after $::env(CIR_ECO_ANTENNA_PASSES) passes"
}
if {![design_is_routed]} {
  error "eco_antenna: the design has unrouted nets"
}
note "antennas: $diodes diodes on [llength $::removed_fills] fill cells, $::added_fills fill cells added"
check_placement -verbose
close $::eco_report
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
