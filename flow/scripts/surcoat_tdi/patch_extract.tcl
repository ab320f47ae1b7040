# Extracted parasitics of a routed top for the patch. Extraction rewrites the wires of its
# session, so it runs in a session of its own and leaves only the SPEF files.
source $::env(FLOW_SCRIPTS)/corners.tcl
source $::env(FLOW_SCRIPTS)/extracted.tcl
set ::clock_tree_built 1
read_stage_corners $::env(PATCH_SOURCE)
read_extracted $::env(PATCH_SOURCE) $::env(CORNERS)
report_corner_slack "Extracted $::env(PATCH_SOURCE)"
