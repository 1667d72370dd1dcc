# Low-load power of the bank partition: the latency run's lookup phase, one lookup at a
# time on each lane after the clear and twelve inserts. The window runs from the first lookup
# offered to the end of the run, as a simulation of that run on the RTL places them.
include = ["signoff/emt_bank.limits.toml", "signoff/emt_bank.toml"]

[power]
workload = "test=latency"
from_ns = 2719.612
to_ns = 3581.514
