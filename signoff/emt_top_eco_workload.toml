# Workload power of release 1.2's top for the power breakdown, each partition copy counted at the
# power of its own workload run, as for the base (emt_top_workload.toml).
include = ["signoff/emt_top.limits.toml", "signoff/emt_top_eco.toml", "$partition_power"]

[vars]
partition_power = "build/eco/power/workload/partition_power.toml"
