# Power over the drain and the wait for sfd_found of the bench workload
# The edges were read from an RTL simulation of the workload run, which the locked bench fixes
include = "signoff/nakara_cir.toml"
name = "nakara_cir_drain"

[power]
from_ns = 28342.968
to_ns = 28847.760
