# Imaging power of the tdi_slice partition
include = ["signoff/tdi_slice.limits.toml", "signoff/tdi_slice.common.toml"]

# The first output line is the fullest imaging period of the workload run, with 29 of the 32 rows,
# all four drains and the output running at once
[power]
workload = "test=workload,seed=1"
from_ns = "first_line_from_ns"
to_ns = "first_line_to_ns"
