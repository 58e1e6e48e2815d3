include = "signoff/evr_partition.toml"

[power]
workload = "test=idle_power"
from_ns = "idle_start_ns"
to_ns = "idle_end_ns"
