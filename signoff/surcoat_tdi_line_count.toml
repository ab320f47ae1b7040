# Sign-off of the release 1.2 top: LINE_COUNT and the second IDCODE version, made as an ECO
# on the routed release 1.1 top
include = ["signoff/surcoat_tdi.limits.toml", "signoff/surcoat_tdi_line_count.common.toml"]

[vars]
partition_report = ""

# Power on the two-pass MBIST of all 19 SRAMs over the march, as for release 1.1
[power]
workload = "test=tap,seed=10"
from_ns = "mbist_start_ns"
to_ns = "mbist_end_ns"

# ECO targets: no frozen cell moves, a bound on new cells and rerouted nets, and release 1.1's
# power goal
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 500

# 3% of release 1.1's 23,040 signal nets (run 100)
[[goal]]
figure = "nets_rerouted"
max = 691

[[goal]]
figure = "power_mw"
max = 274.0
