# Timing model against the block: one session, one corner, one side
#
# MODEL_SIDE=flat times the final database with the corner's SPEF; MODEL_SIDE=model times
# the corner's Liberty model of the block in a wrapper with the block's ports. Both read
# the same plain constraints (scripts/model_check.sdc: clocks at their ports, zero input
# and output delays, no driving cell, no derate, no uncertainty), so that the slack of each
# port path differs only by what the model gets wrong. One corner a session: with several
# corners loaded, a model's fast view can get the slow corner's delays.
#
# Writes MODEL_OUT: one line per path, "<path> <check> <slack ns>".

set side $::env(MODEL_SIDE)
set corner $::env(MODEL_CORNER)
set views $::env(VIEWS_DIR)
set design nakara_cir

# The port paths that the integration notes compare, with the clock each is timed against
set paths {
  res_addr     {res_addr[*]}      input
  res_rd       {res_rd}           input
  s_axis_tdata {s_axis_tdata[*]}  input
  sfd_sync     {sfd_sync}         input
  ring_in      {ring_in}          input
  res_data     {res_data[*]}      output
  res_valid    {res_valid}        output
}

switch $side {
  flat {
    foreach library $::env([string toupper $corner]_LIB_FILES) {
      read_liberty $library
    }
    read_db $::env(FINAL_ODB)
    source [file join [file dirname [info script]] model_check.sdc]
    # Parasitics after the constraints: a network change after read_spef drops them
    read_spef $views/${design}_$corner.spef
    source [file join [file dirname [info script]] annotation.tcl]
    set missing [unannotated_loaded_drivers]
    if {[llength $missing] > 0} {
      error "model_check: [llength $missing] loaded nets have no parasitics, first [lindex $missing 0]"
    }
  }
  model {
    # OpenROAD links a netlist against LEF masters: the technology and the block's abstract
    read_lef $::env(TECH_LEF)
    read_lef $views/$design.lef
    read_liberty $views/${design}_$corner.lib
    # A wrapper with the block's ports, each joined to the model's pin of the same name,
    # written from the port declarations of the delivered netlist
    set netlist [open $views/$design.v]
    set inside 0
    set lines {}
    set names {}
    while {[gets $netlist line] >= 0} {
      if {[regexp "^module $design\\M" $line]} {
        set inside 1
      } elseif {$inside && [regexp {^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?([^\s;]+)\s*;} $line -> direction range name]} {
        lappend lines "  $direction $range$name;"
        lappend names $name
      } elseif {$inside && [regexp {^\s*(wire|endmodule)\M} $line]} {
        break
      }
    }
    close $netlist
    set connections {}
    foreach name $names {
      lappend connections ".$name\($name\)"
    }
    if {[llength $names] == 0} {
      error "model_check: no port declarations of module $design read from $views/$design.v"
    }
    set wrapper [file join [file dirname $::env(MODEL_OUT)] ${design}_model_wrapper_$corner.v]
    set file [open $wrapper w]
    puts $file "// Written by scripts/model_check.tcl from the port declarations of $design.v"
    puts $file "module ${design}_wrapper ([join $names {, }]);"
    puts $file [join $lines "\n"]
    puts $file "  $design u_block ([join $connections {, }]);"
    puts $file "endmodule"
    close $file
    read_verilog $wrapper
    link_design ${design}_wrapper
    source [file join [file dirname [info script]] model_check.sdc]
  }
  default {
    error "model_check: MODEL_SIDE is '$side', not 'flat' or 'model'"
  }
}

set out [open $::env(MODEL_OUT) w]
foreach {label pattern direction} $paths {
  set ports [get_ports $pattern]
  if {[llength $ports] == 0} {
    error "model_check: no port matches $pattern"
  }
  foreach {check delay} {setup max hold min} {
    if {$direction eq "input"} {
      set found [find_timing_paths -from $ports -path_delay $delay -group_path_count 1]
    } else {
      set found [find_timing_paths -to $ports -path_delay $delay -group_path_count 1]
    }
    if {[llength $found] == 0} {
      error "model_check: no $check path for $label at $corner ($side)"
    }
    set slack [get_property [lindex $found 0] slack]
    if {![string is double -strict $slack]} {
      error "model_check: $label $check has no slack at $corner ($side): '$slack'"
    }
    puts $out [format "%s %s %.4f" $label $check $slack]
  }
}
close $out
puts "model_check: $side $corner written to $::env(MODEL_OUT)"
