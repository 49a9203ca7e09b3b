include = ["signoff/cwe_top.limits.toml", "signoff/cwe_top.bumps.toml", "signoff/cwe_top.common.toml"]
name = "cwe_top"

# functional peak: every slice busy back to back, half the recon bits toggling
[power]
mode = "func"
workload = "test=workload"
from_ns = "busy_from_ns"
to_ns = "busy_to_ns"

# the slice counts with the power of its own functional run
[[macro]]
name = "cwe_slice"
lef = "build/slice/views/cwe_slice.lef"
gds = "build/slice/results/asap7/cwe_slice/base/6_final.gds"
lib = { slow = "build/slice/views/cwe_slice_slow.lib", typical = "build/slice/views/cwe_slice_typ.lib", fast = "build/slice/views/cwe_slice_fast.lib" }
report = "build/signoff/cwe_slice/report.json"
