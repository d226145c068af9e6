# Power over the sweep of 1,016 lags of the bench workload
# The edges were read from an RTL simulation of the workload run, which the locked bench fixes
include = "signoff/nakara_cir.toml"
name = "nakara_cir_sweep"

[power]
from_ns = 28847.760
to_ns = 86415.081
