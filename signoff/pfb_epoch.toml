include = ["signoff/pfb.limits.toml", "signoff/pfb_block.toml", "signoff/pfb_power.toml"]

# Epoch average: the cadence case from the second dump's first record to the
# cycle before the third dump, one code epoch of 147,312 cycles. The third
# dump's first record is taken at 2,001,927.142 ns on every build whose ports
# behave cycle for cycle as release 1.2's (run 020).
[power]
workload = "case=cadence,seed=10"
from_ns = "epoch_start_ns"
to_ns = 2001927

[[goal]]
figure = "power_mw"
max = 12
