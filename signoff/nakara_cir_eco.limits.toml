# Nakara-CIR sign-off limits for the results-saturated ECO on release 1.1, from the
# specification: the same bars as the block itself

kind = "block"
kit = "ihp-sg13g2"

# ceiling: twice the planned 33,000 cells
cells = 66000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[timing]
# crossings between clk and ring_clk, and the asynchronous reset inputs
max_delay_ns = 7.0

# main clock, 142.6 MHz (998.4 MHz / 7)
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 7.011
uncertainty_ns = [0.05, 0.24]

# tester drives the main clock pin at 25 MHz in scan shift
[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# ring and scan clock, 25 MHz, asynchronous to clk
[[timing.clock]]
name = ["ring_clk"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# sample input (west) and delimiter (south)
[[timing.port]]
name = ["s_axis_*", "sfd_*"]
modes = ["func"]
input_ns = [0.0, 3.6]

# result port (lower east)
[[timing.port]]
name = ["res_*"]
modes = ["func"]
input_ns = [0.0, 3.2]
output_ns = [0.0, 3.5]

# every port in scan shift, on the 25 MHz tester clock
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]

# register ring (south)
[[timing.port]]
name = ["ring_*"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]

# drive and load at every port
[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_2"
load_ff = 20.0

# full 1,016-lag sweep inside the firmware's 100 us at 142.6 MHz
[[goal]]
figure = "bench_sweep_cycles"
max = 14262

# fold keeps up with the 998.4 MS/s sample stream
[[goal]]
figure = "bench_fold_msps"
min = 998.4

# outline fixed at RTL freeze: 2101.92 x 1682.10 um, from 46% utilization of the core less the keep-out
[[goal]]
figure = "die_area_um2"
max = 3535700

# power recovery after release 1.0: 74.2 mW at the bench workload, typical corner, of which
# 19 mW were in 1,687 clock tree buffers; at most 85% of that figure on the same workload
[[goal]]
figure = "power_mw"
max = 63.0
