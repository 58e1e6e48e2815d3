include = ["signoff/evr_top_eco.toml", "$partition_power"]

[vars]
partition_power = "build/idle_power/partition_power.toml"

[power]
workload = "test=idle_power"
from_ns = "idle_start_ns"
to_ns = "idle_end_ns"
