# Start of the stages after placement: every corner of CORNERS with its own libraries
proc read_stage_corners {stem} {
  define_corners {*}$::env(CORNERS)
  foreach corner $::env(CORNERS) {
    foreach lib $::env([string toupper $corner]_LIB_FILES) {
      read_liberty -corner $corner $lib
    }
  }
  read_db $::env(FLOW_BUILD)/$stem.odb
  read_sdc $::env(SDC_FILE)
  source $::env(PLATFORM_DIR)/setRC.tcl
  if {[info exists ::env(LAYER_RC_TCL)]} {
    source $::env(LAYER_RC_TCL)
  }
  set_dont_use $::env(DONT_USE_CELLS)
}

# Worst setup and hold slack of each corner, and the totals
proc report_corner_slack {title} {
  foreach name $::env(CORNERS) {
    set scene [sta::find_scene $name]
    foreach {side label} {max setup min hold} {
      set worst [sta::time_sta_ui [sta::worst_slack_scene $scene $side]]
      set total [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]
      puts [format "%s: %s %s worst %.3f ns, total negative %.3f ns" $title $name $label $worst $total]
    }
  }
}
