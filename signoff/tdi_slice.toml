# Sign-off of the tdi_slice partition
include = ["signoff/tdi_slice.limits.toml", "signoff/tdi_slice.common.toml"]

# Power on the heavier workload, the two-pass MBIST over the march itself: 64.2 mW against
# 57.7 mW in the fullest imaging period (the first output line of the workload run)
[power]
workload = "test=tap,seed=10"
from_ns = "mbist_start_ns"
to_ns = "mbist_end_ns"

# Power on the march at most 10% under release 1.0 (64.69 mW)
[[goal]]
figure = "power_mw"
max = 58.2
