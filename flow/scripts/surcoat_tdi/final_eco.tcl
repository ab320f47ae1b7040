# Last ECO on the patched top: extraction in a session of its own, then the repairs on its SPEF
# files in a fresh session of the routed database, as in each round of the patch
set ::env(PATCH_SOURCE) $::env(FLOW_PREVIOUS)
set ::env(PATCH_TARGET) 5_5_final_eco
foreach script {patch_extract final_eco_repair} {
  exec [info nameofexecutable] -no_init -no_splash -exit -threads [sta::thread_count] \
    $::env(FLOW_SCRIPTS)/surcoat_tdi/$script.tcl >@ stdout 2>@ stderr
}
