# Power over the reset, ring load and idle before the frame of the bench workload
# The edges were read from an RTL simulation of the workload run, which the locked bench fixes
include = "signoff/nakara_cir.toml"
name = "nakara_cir_idle"

[power]
from_ns = 0.0
to_ns = 12049.404
