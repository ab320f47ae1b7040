# Imaging power of the release 1.2 top
include = ["signoff/surcoat_tdi.limits.toml", "signoff/surcoat_tdi_line_count.common.toml"]

# Each partition copy counts with the imaging power of release 1.1's partition run. That run also
# judged the partition's GDS (lvs), since a run counts for the top only where it read that GDS.
[vars]
partition_report = "build/signoff/tdi_slice.imaging/report.json"

# The first output line is the fullest imaging period of the workload run
[power]
workload = "test=workload,seed=1"
from_ns = "first_line_from_ns"
to_ns = "first_line_to_ns"
