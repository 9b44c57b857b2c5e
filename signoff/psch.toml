include = "signoff/psch.base.toml"

# FUNCTIONAL WORKLOAD
[power]
from_ns = "power_start_ns"
to_ns = "power_end_ns"
