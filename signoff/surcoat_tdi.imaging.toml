# Imaging power of the top, surcoat_tdi
include = ["signoff/surcoat_tdi.limits.toml", "signoff/surcoat_tdi.common.toml"]

# Each partition copy counts with the partition's imaging power. That run must also judge the
# partition's GDS (lvs), since a run counts for the top only where it read that GDS.
[vars]
partition_report = "build/signoff/tdi_slice.imaging/report.json"

# The first output line is the fullest imaging period of the workload run
[power]
workload = "test=workload,seed=1"
from_ns = "first_line_from_ns"
to_ns = "first_line_to_ns"
