include = ["signoff/cwe_slice.limits.toml", "signoff/cwe_slice.common.toml"]
name = "cwe_slice-shift"

# shift: every chain shifting random fill, every SRAM idle
[power]
mode = "shift"
workload = "test=shift +period_ns=4"
from_ns = "shift_from_ns"
to_ns = "shift_to_ns"
