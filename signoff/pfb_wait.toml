include = ["signoff/pfb.limits.toml", "signoff/pfb_block.toml", "signoff/pfb_power.toml"]

# The wait: the cadence case from the second dump's last result beat to the
# cycle before the third dump (run 020). Reported, with no limit.
[power]
workload = "case=cadence,seed=10"
from_ns = "epoch_end_ns"
to_ns = 2001927
