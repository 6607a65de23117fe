include = ["signoff/pfb.limits.toml", "signoff/pfb_block.toml", "signoff/pfb_power.toml"]

# Busy power: the workload case's measured epoch, from the dump to the last
# result, which also feeds the IR check
[power]
workload = "case=workload,seed=1"
from_ns = "epoch_start_ns"
to_ns = "epoch_end_ns"

[[goal]]
figure = "power_mw"
max = 92
