# Nakara-CIR constraints

source /opt/signoff/sdc.tcl

# Select the mode
set mode func
if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)] && $::env(SIGNOFF_MODE) ne ""} {
  set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {func shift flow}} {
  error "nakara_cir.sdc: unknown mode '$mode'"
}

# Stop on any pattern that matches no port
proc ports_matching {patterns} {
  set found {}
  foreach pattern $patterns {
    set ports [get_ports -quiet $pattern]
    if {[llength $ports] == 0} {
      error "nakara_cir.sdc: no port matches '$pattern'"
    }
    lappend found {*}$ports
  }
  return $found
}

# Main clock, at the tester's rate in shift
if {$mode ne "shift"} {
  create_clock -name clk -period 7.011 [ports_matching clk]
  set_clock_uncertainty -setup 0.24 [get_clocks clk]
} else {
  create_clock -name clk -period 40.0 [ports_matching clk]
  set_clock_uncertainty -setup 1.2 [get_clocks clk]
}
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# Ring and scan clock
create_clock -name ring_clk -period 40.0 [ports_matching ring_clk]
set_clock_uncertainty -setup 1.2 [get_clocks ring_clk]
set_clock_uncertainty -hold 0.05 [get_clocks ring_clk]

# Test pins. The flow's own mode leaves them free, so that scan_en gets a buffer tree and
# the scan paths get hold repair.
if {$mode eq "func"} {
  # Hold scan_en low in func. This also stops every flop's scan input and every clock
  # gate's test enable.
  set_case_analysis 0 [ports_matching scan_en]
  # Hold scan_mode low in func, so that the reset synchronizers are in the path
  set_case_analysis 0 [ports_matching scan_mode]
} elseif {$mode eq "shift"} {
  # Hold scan_en high in shift, so that every flop takes its scan input
  set_case_analysis 1 [ports_matching scan_en]
  # Hold scan_mode high in shift, as the tester does. The reset synchronizers are then
  # bypassed, and rst_n and ring_rst_n reach the flops directly.
  set_case_analysis 1 [ports_matching scan_mode]
}

# Drive and load every port
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.020 [ports_matching *]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Count port delays from the mean clock arrival
set main_clock [at_mean_arrival clk]
set ring_clock [at_mean_arrival ring_clk]

# Chains 0 to 7 shift on clk, chain 8 on ring_clk
set main_scan_in [ports_matching {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set main_scan_out [ports_matching {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set ring_scan_in [ports_matching {scan_in[8]}]
set ring_scan_out [ports_matching {scan_out[8]}]

# Main clock ports in func and in the flow
if {$mode ne "shift"} {
  set stream_inputs [ports_matching {s_axis_tdata[*] s_axis_tvalid sfd_sync sfd_found sfd_offset[*]}]
  set_input_delay {*}$main_clock -max 3.6 $stream_inputs
  set_input_delay {*}$main_clock -min 0.0 $stream_inputs

  set result_inputs [ports_matching {res_rd res_addr[*]}]
  set_input_delay {*}$main_clock -max 3.2 $result_inputs
  set_input_delay {*}$main_clock -min 0.0 $result_inputs

  set result_outputs [ports_matching {res_data[*] res_valid res_done}]
  set_output_delay {*}$main_clock -max 3.5 $result_outputs
  set_output_delay {*}$main_clock -min 0.0 $result_outputs

  # Scan ports only move on the tester. They get the delimiter's and the result port's
  # budgets, so that no endpoint is left open in func.
  set_input_delay {*}$main_clock -max 3.6 $main_scan_in
  set_input_delay {*}$main_clock -min 0.0 $main_scan_in
  set_output_delay {*}$main_clock -max 3.5 $main_scan_out
  set_output_delay {*}$main_clock -min 0.0 $main_scan_out
}

# Test pins in the flow, at the sample input's budget
if {$mode eq "flow"} {
  set test_inputs [ports_matching {scan_en scan_mode}]
  set_input_delay {*}$main_clock -max 3.6 $test_inputs
  set_input_delay {*}$main_clock -min 0.0 $test_inputs
}

# Main clock ports in shift
if {$mode eq "shift"} {
  set main_inputs [ports_matching {s_axis_tdata[*] s_axis_tvalid sfd_sync sfd_found sfd_offset[*] res_rd res_addr[*]}]
  lappend main_inputs {*}$main_scan_in
  set_input_delay {*}$main_clock -max 16.0 $main_inputs
  set_input_delay {*}$main_clock -min 0.0 $main_inputs

  set main_outputs [ports_matching {res_data[*] res_valid res_done}]
  lappend main_outputs {*}$main_scan_out
  set_output_delay {*}$main_clock -max 16.0 $main_outputs
  set_output_delay {*}$main_clock -min 0.0 $main_outputs
}

# Register ring and its scan chain
set ring_inputs [ports_matching {ring_in ring_shift ring_load}]
lappend ring_inputs {*}$ring_scan_in
set_input_delay {*}$ring_clock -max 16.0 $ring_inputs
set_input_delay {*}$ring_clock -min 0.0 $ring_inputs

set ring_outputs [ports_matching ring_out]
lappend ring_outputs {*}$ring_scan_out
set_output_delay {*}$ring_clock -max 16.0 $ring_outputs
set_output_delay {*}$ring_clock -min 0.0 $ring_outputs

# Crossings between clk and ring_clk. The ring request and acknowledge pass two-flop
# synchronizers, and the hold register is read only after the synchronized request, so
# each path is bounded to 7.0 ns instead of being timed between the two clocks.
set_max_delay 7.0 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
# Bound the crossings from ring_clk to clk alike
set_max_delay 7.0 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]

# Drop the hold check from clk to ring_clk, because the clocks are asynchronous
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
# Drop the hold check from ring_clk to clk alike
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

# Reset pins. The zero input delay only names each pin's domain for check_setup.
set reset_inputs [ports_matching {rst_n ring_rst_n}]
set_input_delay -clock clk 0.0 [ports_matching rst_n]
set_input_delay -clock ring_clk 0.0 [ports_matching ring_rst_n]

# Bound each reset pin to 7.0 ns instead of timing it against a clock. The resets assert
# asynchronously and are released through cir_reset_sync.
set_max_delay 7.0 -ignore_clock_latency -from $reset_inputs
# Drop the hold check from the reset pins, which have no hold relation to either clock
set_false_path -hold -from $reset_inputs
