# Views of a level: Liberty for one corner, and the LEF with the slow one. A session holds one
# corner only, since with several the fast view takes the slow clock-to-output.
set corner $::env(VIEW_CORNER)
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(FLOW_BUILD)/$::env(VIEW_STAGE).odb

# The flow's constraints keep the test pins free, so the model has the scan arcs too. Views of
# the routed partition carry its clock tree, whose insertion delay the top's tree allows for.
set ::timing_views 1
set ::clock_tree_built $::env(VIEW_ROUTED)
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
if {[info exists ::env(LAYER_RC_TCL)]} {
  source $::env(LAYER_RC_TCL)
}
if {$::env(VIEW_ROUTED)} {
  source $::env(FLOW_SCRIPTS)/extracted.tcl
  read_extracted $::env(VIEW_STAGE)_view $corner
} else {
  estimate_parasitics -placement
}

# The model must not carry the clock's source latency
set_clock_latency -source 0 [all_clocks]
set views $::env(VIEW_DIR)
file mkdir $views
set name $::env(DESIGN_NAME)
write_timing_model -library_name ${name}_$corner $views/${name}_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/$name.lef
}
