# Plain constraints for comparing the block's timing model with its flat timing
# (scripts/model_check.tcl). Clocks start at their ports with no latency, inputs change and
# outputs are sampled at the clock edge, and there is no driving cell, derate or
# uncertainty, so that each port path's slack is the period less the model's arc (or plus
# it, for hold) on both sides alike. The block's own constraints are for sign-off, not this.

create_clock -name clk -period 7.011 [get_ports clk]
create_clock -name ring_clk -period 40.0 [get_ports ring_clk]
set_propagated_clock [all_clocks]
set_clock_groups -asynchronous -group clk -group ring_clk
set_case_analysis 0 [get_ports {scan_en scan_mode}]
set_input_delay -clock clk 0.0 [get_ports {s_axis_tdata[*] s_axis_tvalid sfd_sync sfd_found sfd_offset[*] res_rd res_addr[*]}]
set_input_delay -clock ring_clk 0.0 [get_ports {ring_in ring_shift ring_load}]
set_output_delay -clock clk 0.0 [get_ports {res_data[*] res_valid res_done}]
set_output_delay -clock ring_clk 0.0 [get_ports ring_out]
set_load 0.020 [all_outputs]
