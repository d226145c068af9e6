include = "signoff/nakara_cir_eco.limits.toml"
design = "eco/nakara_cir_eco.design.json"

# Give the layout tools three times their stock time-outs on this 3.5 mm2 die
patience = 3

# The flow's work folder under build/, the variant of release 1.1's final database, and the
# ECO's variant
[vars]
work = "flow"
base = "eco"
variant = "flag"

# The patched copy's synthesis, and the ECO's database
[files]
synth = "build/eco/flow/results/ihp-sg13g2/nakara_cir/base/1_2_yosys.v"
odb = "build/$work/results/ihp-sg13g2/nakara_cir/$variant/6_final.odb"
gds = "build/$work/results/ihp-sg13g2/nakara_cir/$variant/6_final.gds"

# Release 1.1's routed database, of which the ECO moves nothing
[frozen]
start = "build/$work/results/ihp-sg13g2/nakara_cir/$base/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
  # the new register, an added sink of an ungated clock leaf
  "u_correlator.u_saturation.*",
]
reason = "the results-saturated register is a new sink of an ungated clock leaf"

# The ECO's own targets: nothing of release 1.1 moves, at most twice the cells that the
# patched copy's synthesis adds (575, build/eco/estimate.txt), and at most twice the nets
# that the ECO adds or changes the pins of (about 900 in run 26: 765 new, 141 tapped or
# rewired release 1.1 nets and the nets of its diodes), which leaves room for the nets that
# the router rips up beside them
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 1150

[[goal]]
figure = "nets_rerouted"
max = 1800

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# functional mode, timed first
[[mode]]
name = "func"
sdc = ["constraints/nakara_cir.sdc"]

# scan shift on the 25 MHz tester clock
[[mode]]
name = "shift"
sdc = ["constraints/nakara_cir.sdc"]

# scan ports in func, where the chains carry functional flop outputs; chain 8 is on ring_clk
[[timing.port]]
name = ["scan_in[8]", "scan_out[8]"]
modes = ["func"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 3.6]
output_ns = [0.0, 3.5]

# scan muxes and chain wiring come from the flow
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow replaces every flip-flop with its scan twin and stitches nine chains after placement; scan_in is unread and scan_out tied low in the RTL"

# IR drop fed where the chip's TopMetal2 straps, one VDD and one VSS every 180 um, are assumed
# to cross the TopMetal1 straps. None lies in the fuse-bank keep-out.
[power]
sources.VDD = [
  # TopMetal2 VDD strap at y = 90 um
  ["TopMetal1", 61.0, 90.0], ["TopMetal1", 136.6, 90.0], ["TopMetal1", 212.2, 90.0], ["TopMetal1", 287.8, 90.0], ["TopMetal1", 363.4, 90.0],
  ["TopMetal1", 439.0, 90.0], ["TopMetal1", 514.6, 90.0], ["TopMetal1", 590.2, 90.0], ["TopMetal1", 665.8, 90.0], ["TopMetal1", 741.4, 90.0],
  ["TopMetal1", 817.0, 90.0], ["TopMetal1", 892.6, 90.0], ["TopMetal1", 968.2, 90.0], ["TopMetal1", 1043.8, 90.0], ["TopMetal1", 1119.4, 90.0],
  ["TopMetal1", 1195.0, 90.0], ["TopMetal1", 1270.6, 90.0], ["TopMetal1", 1346.2, 90.0], ["TopMetal1", 1421.8, 90.0], ["TopMetal1", 1497.4, 90.0],
  ["TopMetal1", 1573.0, 90.0], ["TopMetal1", 1648.6, 90.0], ["TopMetal1", 1724.2, 90.0], ["TopMetal1", 1799.8, 90.0], ["TopMetal1", 1875.4, 90.0],
  ["TopMetal1", 1951.0, 90.0], ["TopMetal1", 2026.6, 90.0],
  # TopMetal2 VDD strap at y = 270 um
  ["TopMetal1", 61.0, 270.0], ["TopMetal1", 136.6, 270.0], ["TopMetal1", 212.2, 270.0], ["TopMetal1", 287.8, 270.0], ["TopMetal1", 363.4, 270.0],
  ["TopMetal1", 439.0, 270.0], ["TopMetal1", 514.6, 270.0], ["TopMetal1", 590.2, 270.0], ["TopMetal1", 665.8, 270.0], ["TopMetal1", 741.4, 270.0],
  ["TopMetal1", 817.0, 270.0], ["TopMetal1", 892.6, 270.0], ["TopMetal1", 968.2, 270.0], ["TopMetal1", 1043.8, 270.0], ["TopMetal1", 1119.4, 270.0],
  ["TopMetal1", 1195.0, 270.0], ["TopMetal1", 1270.6, 270.0], ["TopMetal1", 1346.2, 270.0], ["TopMetal1", 1421.8, 270.0], ["TopMetal1", 1497.4, 270.0],
  ["TopMetal1", 1573.0, 270.0], ["TopMetal1", 1648.6, 270.0], ["TopMetal1", 1724.2, 270.0], ["TopMetal1", 1799.8, 270.0], ["TopMetal1", 1875.4, 270.0],
  ["TopMetal1", 1951.0, 270.0], ["TopMetal1", 2026.6, 270.0],
  # TopMetal2 VDD strap at y = 450 um
  ["TopMetal1", 61.0, 450.0], ["TopMetal1", 136.6, 450.0], ["TopMetal1", 212.2, 450.0], ["TopMetal1", 287.8, 450.0], ["TopMetal1", 363.4, 450.0],
  ["TopMetal1", 439.0, 450.0], ["TopMetal1", 514.6, 450.0], ["TopMetal1", 590.2, 450.0], ["TopMetal1", 665.8, 450.0], ["TopMetal1", 741.4, 450.0],
  ["TopMetal1", 817.0, 450.0], ["TopMetal1", 892.6, 450.0], ["TopMetal1", 968.2, 450.0], ["TopMetal1", 1043.8, 450.0], ["TopMetal1", 1119.4, 450.0],
  ["TopMetal1", 1195.0, 450.0], ["TopMetal1", 1270.6, 450.0], ["TopMetal1", 1346.2, 450.0], ["TopMetal1", 1421.8, 450.0], ["TopMetal1", 1497.4, 450.0],
  ["TopMetal1", 1573.0, 450.0], ["TopMetal1", 1648.6, 450.0], ["TopMetal1", 1724.2, 450.0], ["TopMetal1", 1799.8, 450.0], ["TopMetal1", 1875.4, 450.0],
  ["TopMetal1", 1951.0, 450.0], ["TopMetal1", 2026.6, 450.0],
  # TopMetal2 VDD strap at y = 630 um
  ["TopMetal1", 61.0, 630.0], ["TopMetal1", 136.6, 630.0], ["TopMetal1", 212.2, 630.0], ["TopMetal1", 287.8, 630.0], ["TopMetal1", 363.4, 630.0],
  ["TopMetal1", 439.0, 630.0], ["TopMetal1", 514.6, 630.0], ["TopMetal1", 590.2, 630.0], ["TopMetal1", 665.8, 630.0], ["TopMetal1", 741.4, 630.0],
  ["TopMetal1", 817.0, 630.0], ["TopMetal1", 892.6, 630.0], ["TopMetal1", 968.2, 630.0], ["TopMetal1", 1043.8, 630.0], ["TopMetal1", 1119.4, 630.0],
  ["TopMetal1", 1195.0, 630.0], ["TopMetal1", 1270.6, 630.0], ["TopMetal1", 1346.2, 630.0], ["TopMetal1", 1421.8, 630.0], ["TopMetal1", 1497.4, 630.0],
  ["TopMetal1", 1573.0, 630.0], ["TopMetal1", 1648.6, 630.0], ["TopMetal1", 1724.2, 630.0], ["TopMetal1", 1799.8, 630.0], ["TopMetal1", 1875.4, 630.0],
  ["TopMetal1", 1951.0, 630.0], ["TopMetal1", 2026.6, 630.0],
  # TopMetal2 VDD strap at y = 810 um
  ["TopMetal1", 61.0, 810.0], ["TopMetal1", 136.6, 810.0], ["TopMetal1", 212.2, 810.0], ["TopMetal1", 287.8, 810.0], ["TopMetal1", 363.4, 810.0],
  ["TopMetal1", 439.0, 810.0], ["TopMetal1", 514.6, 810.0], ["TopMetal1", 590.2, 810.0], ["TopMetal1", 665.8, 810.0], ["TopMetal1", 741.4, 810.0],
  ["TopMetal1", 817.0, 810.0], ["TopMetal1", 892.6, 810.0], ["TopMetal1", 968.2, 810.0], ["TopMetal1", 1043.8, 810.0], ["TopMetal1", 1119.4, 810.0],
  ["TopMetal1", 1195.0, 810.0], ["TopMetal1", 1270.6, 810.0], ["TopMetal1", 1346.2, 810.0], ["TopMetal1", 1421.8, 810.0], ["TopMetal1", 1497.4, 810.0],
  ["TopMetal1", 1573.0, 810.0], ["TopMetal1", 1648.6, 810.0], ["TopMetal1", 1724.2, 810.0], ["TopMetal1", 1799.8, 810.0], ["TopMetal1", 1875.4, 810.0],
  ["TopMetal1", 1951.0, 810.0], ["TopMetal1", 2026.6, 810.0],
  # TopMetal2 VDD strap at y = 990 um
  ["TopMetal1", 61.0, 990.0], ["TopMetal1", 136.6, 990.0], ["TopMetal1", 212.2, 990.0], ["TopMetal1", 287.8, 990.0], ["TopMetal1", 363.4, 990.0],
  ["TopMetal1", 439.0, 990.0], ["TopMetal1", 514.6, 990.0], ["TopMetal1", 590.2, 990.0], ["TopMetal1", 665.8, 990.0], ["TopMetal1", 741.4, 990.0],
  ["TopMetal1", 817.0, 990.0], ["TopMetal1", 892.6, 990.0], ["TopMetal1", 968.2, 990.0], ["TopMetal1", 1043.8, 990.0], ["TopMetal1", 1119.4, 990.0],
  ["TopMetal1", 1195.0, 990.0], ["TopMetal1", 1270.6, 990.0], ["TopMetal1", 1346.2, 990.0], ["TopMetal1", 1421.8, 990.0], ["TopMetal1", 1497.4, 990.0],
  ["TopMetal1", 1573.0, 990.0], ["TopMetal1", 1648.6, 990.0], ["TopMetal1", 1724.2, 990.0], ["TopMetal1", 1799.8, 990.0], ["TopMetal1", 1875.4, 990.0],
  ["TopMetal1", 1951.0, 990.0], ["TopMetal1", 2026.6, 990.0],
  # TopMetal2 VDD strap at y = 1170 um
  ["TopMetal1", 61.0, 1170.0], ["TopMetal1", 136.6, 1170.0], ["TopMetal1", 212.2, 1170.0], ["TopMetal1", 287.8, 1170.0], ["TopMetal1", 363.4, 1170.0],
  ["TopMetal1", 439.0, 1170.0], ["TopMetal1", 514.6, 1170.0], ["TopMetal1", 590.2, 1170.0], ["TopMetal1", 665.8, 1170.0], ["TopMetal1", 741.4, 1170.0],
  ["TopMetal1", 817.0, 1170.0], ["TopMetal1", 892.6, 1170.0], ["TopMetal1", 968.2, 1170.0], ["TopMetal1", 1043.8, 1170.0], ["TopMetal1", 1119.4, 1170.0],
  ["TopMetal1", 1195.0, 1170.0], ["TopMetal1", 1270.6, 1170.0], ["TopMetal1", 1346.2, 1170.0], ["TopMetal1", 1421.8, 1170.0], ["TopMetal1", 1497.4, 1170.0],
  ["TopMetal1", 1573.0, 1170.0], ["TopMetal1", 1648.6, 1170.0], ["TopMetal1", 1724.2, 1170.0], ["TopMetal1", 1799.8, 1170.0], ["TopMetal1", 1875.4, 1170.0],
  ["TopMetal1", 1951.0, 1170.0], ["TopMetal1", 2026.6, 1170.0],
  # TopMetal2 VDD strap at y = 1350 um
  ["TopMetal1", 61.0, 1350.0], ["TopMetal1", 136.6, 1350.0], ["TopMetal1", 212.2, 1350.0], ["TopMetal1", 287.8, 1350.0], ["TopMetal1", 363.4, 1350.0],
  ["TopMetal1", 439.0, 1350.0], ["TopMetal1", 514.6, 1350.0], ["TopMetal1", 590.2, 1350.0], ["TopMetal1", 665.8, 1350.0], ["TopMetal1", 741.4, 1350.0],
  ["TopMetal1", 817.0, 1350.0], ["TopMetal1", 892.6, 1350.0], ["TopMetal1", 968.2, 1350.0], ["TopMetal1", 1043.8, 1350.0], ["TopMetal1", 1119.4, 1350.0],
  ["TopMetal1", 1195.0, 1350.0], ["TopMetal1", 1270.6, 1350.0], ["TopMetal1", 1346.2, 1350.0], ["TopMetal1", 1421.8, 1350.0], ["TopMetal1", 1497.4, 1350.0],
  ["TopMetal1", 1573.0, 1350.0],
  # TopMetal2 VDD strap at y = 1530 um
  ["TopMetal1", 61.0, 1530.0], ["TopMetal1", 136.6, 1530.0], ["TopMetal1", 212.2, 1530.0], ["TopMetal1", 287.8, 1530.0], ["TopMetal1", 363.4, 1530.0],
  ["TopMetal1", 439.0, 1530.0], ["TopMetal1", 514.6, 1530.0], ["TopMetal1", 590.2, 1530.0], ["TopMetal1", 665.8, 1530.0], ["TopMetal1", 741.4, 1530.0],
  ["TopMetal1", 817.0, 1530.0], ["TopMetal1", 892.6, 1530.0], ["TopMetal1", 968.2, 1530.0], ["TopMetal1", 1043.8, 1530.0], ["TopMetal1", 1119.4, 1530.0],
  ["TopMetal1", 1195.0, 1530.0], ["TopMetal1", 1270.6, 1530.0], ["TopMetal1", 1346.2, 1530.0], ["TopMetal1", 1421.8, 1530.0], ["TopMetal1", 1497.4, 1530.0],
  ["TopMetal1", 1573.0, 1530.0],
]
sources.VSS = [
  # TopMetal2 VSS strap at y = 180 um
  ["TopMetal1", 23.2, 180.0], ["TopMetal1", 98.8, 180.0], ["TopMetal1", 174.4, 180.0], ["TopMetal1", 250.0, 180.0], ["TopMetal1", 325.6, 180.0],
  ["TopMetal1", 401.2, 180.0], ["TopMetal1", 476.8, 180.0], ["TopMetal1", 552.4, 180.0], ["TopMetal1", 628.0, 180.0], ["TopMetal1", 703.6, 180.0],
  ["TopMetal1", 779.2, 180.0], ["TopMetal1", 854.8, 180.0], ["TopMetal1", 930.4, 180.0], ["TopMetal1", 1006.0, 180.0], ["TopMetal1", 1081.6, 180.0],
  ["TopMetal1", 1157.2, 180.0], ["TopMetal1", 1232.8, 180.0], ["TopMetal1", 1308.4, 180.0], ["TopMetal1", 1384.0, 180.0], ["TopMetal1", 1459.6, 180.0],
  ["TopMetal1", 1535.2, 180.0], ["TopMetal1", 1610.8, 180.0], ["TopMetal1", 1686.4, 180.0], ["TopMetal1", 1762.0, 180.0], ["TopMetal1", 1837.6, 180.0],
  ["TopMetal1", 1913.2, 180.0], ["TopMetal1", 1988.8, 180.0], ["TopMetal1", 2064.4, 180.0],
  # TopMetal2 VSS strap at y = 360 um
  ["TopMetal1", 23.2, 360.0], ["TopMetal1", 98.8, 360.0], ["TopMetal1", 174.4, 360.0], ["TopMetal1", 250.0, 360.0], ["TopMetal1", 325.6, 360.0],
  ["TopMetal1", 401.2, 360.0], ["TopMetal1", 476.8, 360.0], ["TopMetal1", 552.4, 360.0], ["TopMetal1", 628.0, 360.0], ["TopMetal1", 703.6, 360.0],
  ["TopMetal1", 779.2, 360.0], ["TopMetal1", 854.8, 360.0], ["TopMetal1", 930.4, 360.0], ["TopMetal1", 1006.0, 360.0], ["TopMetal1", 1081.6, 360.0],
  ["TopMetal1", 1157.2, 360.0], ["TopMetal1", 1232.8, 360.0], ["TopMetal1", 1308.4, 360.0], ["TopMetal1", 1384.0, 360.0], ["TopMetal1", 1459.6, 360.0],
  ["TopMetal1", 1535.2, 360.0], ["TopMetal1", 1610.8, 360.0], ["TopMetal1", 1686.4, 360.0], ["TopMetal1", 1762.0, 360.0], ["TopMetal1", 1837.6, 360.0],
  ["TopMetal1", 1913.2, 360.0], ["TopMetal1", 1988.8, 360.0], ["TopMetal1", 2064.4, 360.0],
  # TopMetal2 VSS strap at y = 540 um
  ["TopMetal1", 23.2, 540.0], ["TopMetal1", 98.8, 540.0], ["TopMetal1", 174.4, 540.0], ["TopMetal1", 250.0, 540.0], ["TopMetal1", 325.6, 540.0],
  ["TopMetal1", 401.2, 540.0], ["TopMetal1", 476.8, 540.0], ["TopMetal1", 552.4, 540.0], ["TopMetal1", 628.0, 540.0], ["TopMetal1", 703.6, 540.0],
  ["TopMetal1", 779.2, 540.0], ["TopMetal1", 854.8, 540.0], ["TopMetal1", 930.4, 540.0], ["TopMetal1", 1006.0, 540.0], ["TopMetal1", 1081.6, 540.0],
  ["TopMetal1", 1157.2, 540.0], ["TopMetal1", 1232.8, 540.0], ["TopMetal1", 1308.4, 540.0], ["TopMetal1", 1384.0, 540.0], ["TopMetal1", 1459.6, 540.0],
  ["TopMetal1", 1535.2, 540.0], ["TopMetal1", 1610.8, 540.0], ["TopMetal1", 1686.4, 540.0], ["TopMetal1", 1762.0, 540.0], ["TopMetal1", 1837.6, 540.0],
  ["TopMetal1", 1913.2, 540.0], ["TopMetal1", 1988.8, 540.0], ["TopMetal1", 2064.4, 540.0],
  # TopMetal2 VSS strap at y = 720 um
  ["TopMetal1", 23.2, 720.0], ["TopMetal1", 98.8, 720.0], ["TopMetal1", 174.4, 720.0], ["TopMetal1", 250.0, 720.0], ["TopMetal1", 325.6, 720.0],
  ["TopMetal1", 401.2, 720.0], ["TopMetal1", 476.8, 720.0], ["TopMetal1", 552.4, 720.0], ["TopMetal1", 628.0, 720.0], ["TopMetal1", 703.6, 720.0],
  ["TopMetal1", 779.2, 720.0], ["TopMetal1", 854.8, 720.0], ["TopMetal1", 930.4, 720.0], ["TopMetal1", 1006.0, 720.0], ["TopMetal1", 1081.6, 720.0],
  ["TopMetal1", 1157.2, 720.0], ["TopMetal1", 1232.8, 720.0], ["TopMetal1", 1308.4, 720.0], ["TopMetal1", 1384.0, 720.0], ["TopMetal1", 1459.6, 720.0],
  ["TopMetal1", 1535.2, 720.0], ["TopMetal1", 1610.8, 720.0], ["TopMetal1", 1686.4, 720.0], ["TopMetal1", 1762.0, 720.0], ["TopMetal1", 1837.6, 720.0],
  ["TopMetal1", 1913.2, 720.0], ["TopMetal1", 1988.8, 720.0], ["TopMetal1", 2064.4, 720.0],
  # TopMetal2 VSS strap at y = 900 um
  ["TopMetal1", 23.2, 900.0], ["TopMetal1", 98.8, 900.0], ["TopMetal1", 174.4, 900.0], ["TopMetal1", 250.0, 900.0], ["TopMetal1", 325.6, 900.0],
  ["TopMetal1", 401.2, 900.0], ["TopMetal1", 476.8, 900.0], ["TopMetal1", 552.4, 900.0], ["TopMetal1", 628.0, 900.0], ["TopMetal1", 703.6, 900.0],
  ["TopMetal1", 779.2, 900.0], ["TopMetal1", 854.8, 900.0], ["TopMetal1", 930.4, 900.0], ["TopMetal1", 1006.0, 900.0], ["TopMetal1", 1081.6, 900.0],
  ["TopMetal1", 1157.2, 900.0], ["TopMetal1", 1232.8, 900.0], ["TopMetal1", 1308.4, 900.0], ["TopMetal1", 1384.0, 900.0], ["TopMetal1", 1459.6, 900.0],
  ["TopMetal1", 1535.2, 900.0], ["TopMetal1", 1610.8, 900.0], ["TopMetal1", 1686.4, 900.0], ["TopMetal1", 1762.0, 900.0], ["TopMetal1", 1837.6, 900.0],
  ["TopMetal1", 1913.2, 900.0], ["TopMetal1", 1988.8, 900.0], ["TopMetal1", 2064.4, 900.0],
  # TopMetal2 VSS strap at y = 1080 um
  ["TopMetal1", 23.2, 1080.0], ["TopMetal1", 98.8, 1080.0], ["TopMetal1", 174.4, 1080.0], ["TopMetal1", 250.0, 1080.0], ["TopMetal1", 325.6, 1080.0],
  ["TopMetal1", 401.2, 1080.0], ["TopMetal1", 476.8, 1080.0], ["TopMetal1", 552.4, 1080.0], ["TopMetal1", 628.0, 1080.0], ["TopMetal1", 703.6, 1080.0],
  ["TopMetal1", 779.2, 1080.0], ["TopMetal1", 854.8, 1080.0], ["TopMetal1", 930.4, 1080.0], ["TopMetal1", 1006.0, 1080.0], ["TopMetal1", 1081.6, 1080.0],
  ["TopMetal1", 1157.2, 1080.0], ["TopMetal1", 1232.8, 1080.0], ["TopMetal1", 1308.4, 1080.0], ["TopMetal1", 1384.0, 1080.0], ["TopMetal1", 1459.6, 1080.0],
  ["TopMetal1", 1535.2, 1080.0], ["TopMetal1", 1610.8, 1080.0], ["TopMetal1", 1686.4, 1080.0], ["TopMetal1", 1762.0, 1080.0], ["TopMetal1", 1837.6, 1080.0],
  ["TopMetal1", 1913.2, 1080.0], ["TopMetal1", 1988.8, 1080.0], ["TopMetal1", 2064.4, 1080.0],
  # TopMetal2 VSS strap at y = 1260 um
  ["TopMetal1", 23.2, 1260.0], ["TopMetal1", 98.8, 1260.0], ["TopMetal1", 174.4, 1260.0], ["TopMetal1", 250.0, 1260.0], ["TopMetal1", 325.6, 1260.0],
  ["TopMetal1", 401.2, 1260.0], ["TopMetal1", 476.8, 1260.0], ["TopMetal1", 552.4, 1260.0], ["TopMetal1", 628.0, 1260.0], ["TopMetal1", 703.6, 1260.0],
  ["TopMetal1", 779.2, 1260.0], ["TopMetal1", 854.8, 1260.0], ["TopMetal1", 930.4, 1260.0], ["TopMetal1", 1006.0, 1260.0], ["TopMetal1", 1081.6, 1260.0],
  ["TopMetal1", 1157.2, 1260.0], ["TopMetal1", 1232.8, 1260.0], ["TopMetal1", 1308.4, 1260.0], ["TopMetal1", 1384.0, 1260.0], ["TopMetal1", 1459.6, 1260.0],
  ["TopMetal1", 1535.2, 1260.0], ["TopMetal1", 1610.8, 1260.0],
  # TopMetal2 VSS strap at y = 1440 um
  ["TopMetal1", 23.2, 1440.0], ["TopMetal1", 98.8, 1440.0], ["TopMetal1", 174.4, 1440.0], ["TopMetal1", 250.0, 1440.0], ["TopMetal1", 325.6, 1440.0],
  ["TopMetal1", 401.2, 1440.0], ["TopMetal1", 476.8, 1440.0], ["TopMetal1", 552.4, 1440.0], ["TopMetal1", 628.0, 1440.0], ["TopMetal1", 703.6, 1440.0],
  ["TopMetal1", 779.2, 1440.0], ["TopMetal1", 854.8, 1440.0], ["TopMetal1", 930.4, 1440.0], ["TopMetal1", 1006.0, 1440.0], ["TopMetal1", 1081.6, 1440.0],
  ["TopMetal1", 1157.2, 1440.0], ["TopMetal1", 1232.8, 1440.0], ["TopMetal1", 1308.4, 1440.0], ["TopMetal1", 1384.0, 1440.0], ["TopMetal1", 1459.6, 1440.0],
  ["TopMetal1", 1535.2, 1440.0], ["TopMetal1", 1610.8, 1440.0],
  # TopMetal2 VSS strap at y = 1620 um
  ["TopMetal1", 23.2, 1620.0], ["TopMetal1", 98.8, 1620.0], ["TopMetal1", 174.4, 1620.0], ["TopMetal1", 250.0, 1620.0], ["TopMetal1", 325.6, 1620.0],
  ["TopMetal1", 401.2, 1620.0], ["TopMetal1", 476.8, 1620.0], ["TopMetal1", 552.4, 1620.0], ["TopMetal1", 628.0, 1620.0], ["TopMetal1", 703.6, 1620.0],
  ["TopMetal1", 779.2, 1620.0], ["TopMetal1", 854.8, 1620.0], ["TopMetal1", 930.4, 1620.0], ["TopMetal1", 1006.0, 1620.0], ["TopMetal1", 1081.6, 1620.0],
  ["TopMetal1", 1157.2, 1620.0], ["TopMetal1", 1232.8, 1620.0], ["TopMetal1", 1308.4, 1620.0], ["TopMetal1", 1384.0, 1620.0], ["TopMetal1", 1459.6, 1620.0],
  ["TopMetal1", 1535.2, 1620.0], ["TopMetal1", 1610.8, 1620.0],
]

# ring handshake levels, each through a two-flop cir_sync
[[crossing]]
scheme = "synchroniser"
from = ["u_config.acknowledge", "u_config.need", "u_ring.load_refused", "u_ring.request"]
reason = "the four-phase request and acknowledge, the clk side's refetch request and the sticky load-refused flag are levels that change once per transfer"

# the hold register, copied only after the synchronized request
[[crossing]]
scheme = "qualified"
from = ["u_ring.hold"]
to = ["u_config.active"]
reason = "the hold register never changes while a request is pending, and the clk side copies it only once the request has passed u_config.u_request_sync"

# asynchronous assertion, release through cir_reset_sync
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_sync.meta", "u_reset_sync.release_n"]
modes = ["func"]
reason = "rst_n is an outside pin; its release is synchronized to clk"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_ring_reset_sync.meta", "u_ring_reset_sync.release_n"]
modes = ["func"]
reason = "ring_rst_n is an outside pin; its release is synchronized to ring_clk"

# Leave the kit's extra DRC rules out, as a release of this size does
[decks]
extra_rules = false
