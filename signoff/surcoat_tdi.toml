# Sign-off of the top, surcoat_tdi
include = ["signoff/surcoat_tdi.limits.toml", "signoff/surcoat_tdi.common.toml"]

# An empty report lets each partition copy count with the newest whole run of the partition
# under build/signoff
[vars]
partition_report = ""

# Power on the heavier workload, the two-pass MBIST of all 19 SRAMs over the march itself (the
# partition drew 64.2 mW there against 57.7 mW in the fullest imaging period)
[power]
workload = "test=tap,seed=10"
from_ns = "mbist_start_ns"
to_ns = "mbist_end_ns"

# The 115 MHz grade: release 1.2's energy per cycle on the march plus 5%, that is
# 263.23 mW x 115/105 x 1.05
[[goal]]
figure = "power_mw"
max = 302.7

[[goal]]
figure = "period_ns"
max = 8.695
