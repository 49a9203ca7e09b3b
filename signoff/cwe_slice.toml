include = ["signoff/cwe_slice.limits.toml", "signoff/cwe_slice.common.toml"]

# functional peak: every slice busy back to back, half the recon bits toggling
[power]
mode = "func"
workload = "test=workload"
from_ns = "busy_from_ns"
to_ns = "busy_to_ns"
