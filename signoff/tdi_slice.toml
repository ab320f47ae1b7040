# Sign-off of the tdi_slice partition
include = ["signoff/tdi_slice.limits.toml", "signoff/tdi_slice.common.toml"]

# Power on the heavier workload, the two-pass MBIST over the march itself: 64.2 mW against
# 57.7 mW in the fullest imaging period (the first output line of the workload run)
[power]
workload = "test=tap,seed=10"
from_ns = "mbist_start_ns"
to_ns = "mbist_end_ns"

# The 115 MHz grade: release 1.2's energy per cycle on the march plus 5%, that is
# 55.88 mW x 115/105 x 1.05
[[goal]]
figure = "power_mw"
max = 64.3

[[goal]]
figure = "period_ns"
max = 8.695
