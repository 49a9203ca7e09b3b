include = ["signoff/cwe_top.limits.toml", "signoff/cwe_top.bumps.toml", "signoff/cwe_top.common.toml"]
name = "cwe_top-shift"

# shift: every chain shifting random fill, every SRAM idle
[power]
mode = "shift"
workload = "test=shift"
from_ns = "shift_from_ns"
to_ns = "shift_to_ns"
