include = "signoff/nakara_cir.limits.toml"
design = "design.json"

[files]
synth = "build/flow/results/ihp-sg13g2/nakara_cir/base/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/nakara_cir/base/6_final.odb"
gds = "build/flow/results/ihp-sg13g2/nakara_cir/base/6_final.gds"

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

# scan muxes and chain wiring come from the flow
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow replaces every flip-flop with its scan twin and stitches nine chains after placement; scan_in is unread and scan_out tied low in the RTL"
