# Clock buffers sized to their loads. The builder uses one size on every branch, so a buffer that
# drives four registers is as large as one that drives a whole branch. Each leaf (a buffer that
# drives no buffer) takes the smallest size whose load, wire and pins, stays within
# CLOCK_LEAF_LOAD fF per unit of drive strength: 16 fF holds the clock-pin slew near 75 ps at
# the typical corner and 115 ps at the slow one. Branch buffers keep their size, since the
# builder balanced the tree with them.
proc size_clock_buffers {pattern} {
  set block [ord::get_db_block]
  set per_drive [expr {$::env(CLOCK_LEAF_LOAD) * 1e-15}]
  set scene [lindex [sta::scenes] 0]
  set changed [dict create]
  foreach inst [$block getInsts] {
    if {![string match $pattern [$inst getName]] || ![regexp {^sg13g2_buf_\d+$} [[$inst getMaster] getName]]} {
      continue
    }
    set net [[$inst findITerm X] getNet]
    set leaf 1
    foreach term [$net getITerms] {
      if {[$term isInputSignal] && [string match sg13g2_buf_* [[[$term getInst] getMaster] getName]]} {
        set leaf 0
      }
    }
    if {!$leaf} {
      continue
    }
    set load [sta::Net_capacitance [get_nets [$net getName]] $scene max]
    set size 16
    foreach candidate {2 4 8 16} {
      if {$load <= $candidate * $per_drive} {
        set size $candidate
        break
      }
    }
    set old [[$inst getMaster] getName]
    if {$old ne "sg13g2_buf_$size"} {
      $inst swapMaster [[ord::get_db] findMaster sg13g2_buf_$size]
      dict incr changed "$old to sg13g2_buf_$size"
    }
  }
  dict for {change count} $changed {
    puts "Clock leaves resized, $change: $count"
  }
  estimate_parasitics -placement
}
