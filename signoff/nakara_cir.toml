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
