# Clock buffers sized to their loads. The builder uses one size on every branch, so a buffer that
# drives four registers is as large as one that drives a whole branch. A buffer takes the
# smallest size whose load, wire and pins, stays within the given fF per unit of drive strength:
# 16 fF holds a leaf's clock-pin slew near 75 ps at the typical corner and 115 ps at the slow
# one. With leaves_only, branch buffers keep their size, since the builder balanced the tree
# with them. Needs the procedures of clock_balance.tcl.
proc size_clock_buffers {pattern load_ff leaves_only} {
  set block [ord::get_db_block]
  set per_drive [expr {$load_ff * 1e-15}]
  set scene [lindex [sta::scenes] 0]
  set changed [dict create]

  # Deepest first, so that each buffer sees its loads at their new size
  set buffers {}
  foreach inst [$block getInsts] {
    if {[string match $pattern [$inst getName]] && [regexp {^sg13g2_buf_\d+$} [[$inst getMaster] getName]]} {
      set depth 0
      set up $inst
      while {[set driver [clock_driver $up]] ne "" && [is_buffer $driver]} {
        set up $driver
        incr depth
      }
      lappend buffers [list $inst $depth]
    }
  }
  foreach entry [lsort -integer -decreasing -index 1 $buffers] {
    set inst [lindex $entry 0]
    set net [[$inst findITerm X] getNet]
    set leaf 1
    foreach term [$net getITerms] {
      if {[$term isInputSignal] && [string match sg13g2_buf_* [[[$term getInst] getMaster] getName]]} {
        set leaf 0
      }
    }
    if {$leaves_only && !$leaf} {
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
    puts "Clock buffers $pattern resized, $change: $count"
  }
  estimate_parasitics -placement
}
