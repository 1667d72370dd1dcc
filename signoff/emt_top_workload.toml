# Workload power of the top for the power breakdown. The top's own configuration, with each
# partition copy counted at the power of its own workload run, which make power-workload writes
# into the file that partition_power names. A run of the sign-off power check alone records no
# layout, so the top cannot find such a run by itself.
include = ["signoff/emt_top.limits.toml", "signoff/emt_top.toml", "$partition_power"]

[vars]
partition_power = "build/power/workload/partition_power.toml"
