# The top after its supply ECO at the 127.5 MHz grade, for power alone. Each partition counts with
# its own power run at the same period, which the make target writes into the build folder.
include = ["signoff/evr_top_eco.toml", "$partition_power"]

[vars]
partition_power = "build/grade_127m5/partition_power.toml"
