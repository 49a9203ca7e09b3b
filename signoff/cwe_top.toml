include = ["signoff/cwe_top.limits.toml", "signoff/cwe_top.bumps.toml", "signoff/cwe_top.common.toml"]
name = "cwe_top"

# functional peak: every slice busy back to back, half the recon bits toggling
[power]
mode = "func"
workload = "test=workload"
from_ns = "busy_from_ns"
to_ns = "busy_to_ns"
