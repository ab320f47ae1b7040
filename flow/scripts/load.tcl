# Shared start of every stage: slow-corner libraries, a stage's database and constraints

proc read_stage {stem {sdc_file ""}} {
  foreach lib $::env(SLOW_LIB_FILES) {
    read_liberty $lib
  }
  read_db $::env(FLOW_BUILD)/$stem.odb
  read_sdc [expr {$sdc_file eq "" ? $::env(SDC_FILE) : $sdc_file}]
  source $::env(PLATFORM_DIR)/setRC.tcl
  if {[info exists ::env(LAYER_RC_TCL)]} {
    source $::env(LAYER_RC_TCL)
  }
  set_dont_use $::env(DONT_USE_CELLS)
}
