# Low-load power of the top: the latency run's lookup phase, one lookup at a time on each lane
# after the clear and twelve inserts, from the first lookup offered to the end of the run, as a
# simulation of that run on the RTL places them.
#
# Each partition copy counts with the power of its own low-load run, which make power-lowload
# writes into the file that partition_power names. Left to itself, the top would count the
# partitions' whole sign-off runs, which measure the workload.
include = ["signoff/emt_top.limits.toml", "signoff/emt_top.toml", "$partition_power"]

[vars]
partition_power = "build/power/lowload/partition_power.toml"

[power]
workload = "test=latency"
from_ns = 2719.612
to_ns = 3581.514
