# Power over the read-back of the results and the idle tail of the bench workload
# The edges were read from an RTL simulation of the workload run, which the locked bench fixes
include = "signoff/nakara_cir.toml"
name = "nakara_cir_readback"

[power]
from_ns = 86415.081
to_ns = 87491.269
