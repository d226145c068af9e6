# Power over the fold of 16 symbols of the bench workload
# The edges were read from an RTL simulation of the workload run, which the locked bench fixes
include = "signoff/nakara_cir.toml"
name = "nakara_cir_fold"

[power]
from_ns = 12049.404
to_ns = 28342.968
