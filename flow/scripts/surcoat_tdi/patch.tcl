# Last repairs on the extracted routed top, and routing of the nets that they touched only.
# The top's ECO routes the whole level again after its repairs, and a few long nets, clock
# nets and test-mode hold paths come out of that routing over their limits. Each round
# extracts the routed level and repairs it on those wires. Each later round repairs the nets
# that the round before made, which it could time only as ideal: in run 44 the first round
# touched 2,191 nets and came back at -1.228 ns, the second 834 nets and -0.382 ns, and the
# third 29 nets and -0.192 ns. A fourth round touched 24 nets and came back at -0.210 ns, so
# the stage stops at three.
set source 5_3_eco
foreach target {5_4_patch_1 5_4_patch_2 5_4_patch} {
  set ::env(PATCH_SOURCE) $source
  set ::env(PATCH_TARGET) $target
  # Chain heads move in the first two rounds only, so that a later round repairs their links
  set ::env(PATCH_PORT_CLOCKS) [expr {$target ne "5_4_patch"}]
  foreach script {patch_extract patch_round} {
    exec [info nameofexecutable] -no_init -no_splash -exit -threads [sta::thread_count] \
      $::env(FLOW_SCRIPTS)/surcoat_tdi/$script.tcl >@ stdout 2>@ stderr
  }
  set source $target
}
