include = ["signoff/cwe_top.limits.toml", "signoff/cwe_top.bumps.toml", "signoff/cwe_top.common.toml"]
name = "cwe_top-shift"

# shift: every chain shifting random fill, every SRAM idle
[power]
mode = "shift"
workload = "test=shift"
from_ns = "shift_from_ns"
to_ns = "shift_to_ns"

# the slice counts with the power of its own shift run
[[macro]]
name = "cwe_slice"
lef = "build/slice/views/cwe_slice.lef"
gds = "build/slice/results/asap7/cwe_slice/base/6_final.gds"
lib = { slow = "build/slice/views/cwe_slice_slow.lib", typical = "build/slice/views/cwe_slice_typ.lib", fast = "build/slice/views/cwe_slice_fast.lib" }
report = "build/signoff/cwe_slice-shift/report.json"
