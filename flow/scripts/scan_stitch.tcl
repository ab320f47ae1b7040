# Scan chains stitched by placement, with lockup latches where a chain changes clock tree
source $::env(FLOW_SCRIPTS)/load.tcl
read_stage 3_1_global_place

set block [ord::get_db_block]
set db [ord::get_db]
set lockup_master [$db findMaster sg13g2_dllrq_1]
set tie_master [$db findMaster sg13g2_tiehi]
# The flow's port buffers are placed before the stitch, so a chain end gets one of its own
set port_buffer_master [$db findMaster sg13g2_buf_2]

proc center {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Bits of a port bus in index order
proc port_bits {name} {
  set bits {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[regexp "^${name}\\\[(\[0-9\]+)\\\]\$" [$bterm getName] -> index]} {
      lappend bits [list $index $bterm]
    }
  }
  lmap bit [lsort -integer -index 0 $bits] {lindex $bit 1}
}

# Root of a clock pin, through buffers and clock gates: a port or the test clock mux
proc clock_tree {iterm} {
  set net [$iterm getNet]
  while {1} {
    set driver ""
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver $pin
      }
    }
    if {$driver eq ""} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_(buf|clkbuf)_} $master]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[regexp {^sg13g2_s?lgcp_} $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^sg13g2_mux2_} $master]} {
      return [$inst getName]
    } else {
      error "clock of [[$iterm getInst] getName] passes through [$inst getName] ($master)"
    }
  }
}

# Rows of cells from one edge to the other, alternating in x (lsort is stable). The row count balances
# the wire along the rows against the steps between them.
proc serpentine {cells upward} {
  if {[llength $cells] == 0} {
    return {}
  }
  set xs [lmap cell $cells {lindex $cell 2}]
  set ys [lmap cell $cells {lindex $cell 3}]
  set width [expr {max(1, [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs])}]
  set height [expr {max(1, [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
  set bottom [tcl::mathfunc::min {*}$ys]
  set rows [expr {max(1, int(round(sqrt([llength $cells] * $height / (3.0 * $width)))))}]
  set keyed {}
  foreach cell $cells {
    set row [expr {min($rows - 1, int(($rows * ([lindex $cell 3] - $bottom)) / $height))}]
    if {!$upward} {
      set row [expr {$rows - 1 - $row}]
    }
    set x [lindex $cell 2]
    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] [lindex $cell 0]]
  }
  set keyed [lsort -integer -index 0 [lsort -integer -index 1 $keyed]]
  lmap cell $keyed {lindex $cell 2}
}

# One chain's cells of one tree: straight across the strip when the chain ends on the far
# side, else up one half and down the other, so that both ends lie on the ports' edge
proc order_strip {cells start end} {
  set ys [lmap cell $cells {lindex $cell 3}]
  set middle [expr {([tcl::mathfunc::max {*}$ys] + [tcl::mathfunc::min {*}$ys]) / 2}]
  set upward [expr {[lindex $start 1] < $middle}]
  if {($upward && [lindex $end 1] > $middle) || (!$upward && [lindex $end 1] < $middle)} {
    return [serpentine $cells $upward]
  }
  set cells [lsort -integer -index 2 $cells]
  set half [expr {[llength $cells] / 2}]
  set left [lrange $cells 0 [expr {$half - 1}]]
  set right [lrange $cells $half end]
  if {[lindex $start 0] > [lindex [lindex $right 0] 2]} {
    lassign [list $right $left] left right
  }
  concat [serpentine $left $upward] [serpentine $right [expr {!$upward}]]
}

# A synchronizer's first stage goes straight before the register it feeds, so that its
# output reaches only that register. Where that register lies in another chain, the first
# stage is at least kept off the end, which meets a lockup latch or a scan output.
proc keep_synchronizers {order} {
  foreach inst $order {
    if {![string match $::first_stage [$inst getName]]} {
      continue
    }
    set follower ""
    foreach pin [[[$inst findITerm Q] getNet] getITerms] {
      if {[[$pin getMTerm] getName] eq "D" && [lsearch -exact $order [$pin getInst]] >= 0} {
        set follower [$pin getInst]
      }
    }
    if {$follower ne ""} {
      set order [lsearch -all -inline -not -exact $order $inst]
      set order [linsert $order [lsearch -exact $order $follower] $inst]
    } elseif {$inst eq [lindex $order end]} {
      set order [linsert [lrange $order 0 end-1] end-1 $inst]
    }
  }
  return $order
}

# Lockup latch on the clock of the register before it, with its reset tied off
proc add_lockup {name source data location} {
  set block [ord::get_db_block]
  set latch [odb::dbInst_create $block $::lockup_master $name]
  set tie [odb::dbInst_create $block $::tie_master ${name}_tie]
  set tie_net [odb::dbNet_create $block ${name}_high]
  set output [odb::dbNet_create $block ${name}_q]
  [$tie findITerm L_HI] connect $tie_net
  [$latch findITerm RESET_B] connect $tie_net
  [$latch findITerm GATE_N] connect [[$source findITerm CLK] getNet]
  [$latch findITerm D] connect $data
  [$latch findITerm Q] connect $output
  lassign $location x y
  $latch setLocation $x $y
  $tie setLocation [expr {$x - 2000}] $y
  $latch setPlacementStatus PLACED
  $tie setPlacementStatus PLACED
  incr ::lockups
  return $output
}

proc output_net {inst} {
  set pin [$inst findITerm Q]
  if {[$pin getNet] eq "NULL"} {
    $pin connect [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan"]
  }
  $pin getNet
}

# Chain ends and the hardened partitions' segments
set scan_inputs [port_bits scan_in]
set scan_outputs [port_bits scan_out]
set chains [llength $scan_inputs]
if {$chains == 0 || [llength $scan_outputs] != $chains} {
  error "scan_in has $chains bits and scan_out [llength $scan_outputs]"
}

set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [$inst findITerm {scan_in[0]}] ne "NULL"} {
    lappend partitions [list [$inst getName] $inst]
  }
}
set partitions [lmap partition [lsort -dictionary -index 0 $partitions] {lindex $partition 1}]

set segment_length [lrepeat $chains 0]
if {[llength $partitions]} {
  set segments [expr {$chains / [llength $partitions]}]
  if {![info exists ::env(SCAN_PARTITION_CHAINS)] || $::env(SCAN_PARTITION_CHAINS) eq ""} {
    error "SCAN_PARTITION_CHAINS must name the partition's chain file"
  }
  set lengths {}
  set file [open $::env(SCAN_PARTITION_CHAINS)]
  while {[gets $file line] >= 0} {
    if {[regexp {^chain ([0-9]+) .* length ([0-9]+)$} $line -> index length]} {
      lappend lengths $length
    }
  }
  close $file
  if {[llength $lengths] != $segments} {
    error "$::env(SCAN_PARTITION_CHAINS) has [llength $lengths] chains, the top expects $segments per partition"
  }
  set segment_length [concat {*}[lrepeat [llength $partitions] $lengths]]
}

# Tied-off scan outputs and partition inputs are freed, and their tie cells removed
set freed {}
foreach bterm $scan_outputs {
  if {[$bterm getNet] ne "NULL"} {
    lappend freed [$bterm getNet]
    $bterm disconnect
  }
}
foreach partition $partitions {
  foreach pin [$partition getITerms] {
    if {[string match {scan_in\[*} [[$pin getMTerm] getName]] && [$pin getNet] ne "NULL"} {
      lappend freed [$pin getNet]
      $pin disconnect
    }
  }
}
foreach net [lsort -unique -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $freed] {
  set pins [$net getITerms]
  if {[llength $pins] == 1 && [llength [$net getBTerms]] == 0 && [[lindex $pins 0] isOutputSignal]} {
    set tie [[lindex $pins 0] getInst]
    puts "Removed tie [$tie getName]"
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $net
  }
}

# Scan cells and their clock trees. Synchronizer first stages are found by the wrappers' register name.
set first_stage {*_sync.stage1*}
set excluded [expr {[info exists ::env(SCAN_EXCLUDE)] ? $::env(SCAN_EXCLUDE) : ""}]
set cells {}
set tree_size [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master findMTerm SCD] eq "NULL"} {
    continue
  }
  if {$excluded ne "" && [string match $excluded [$inst getName]]} {
    error "[$inst getName] is a scan flop but is excluded from scan"
  }
  if {[[$inst findITerm SCE] getNet] eq "NULL"} {
    error "[$inst getName] has no scan enable"
  }
  set tree [clock_tree [$inst findITerm CLK]]
  lassign [center [$inst getBBox]] x y
  lappend cells [list $inst $x $x $y $tree]
  dict incr tree_size $tree
}
dict for {tree size} $tree_size {
  puts "Clock tree $tree: $size scan flops"
}

# Registers of the smaller trees sort at their tree's centre, so that they stay together
set main_tree [lindex [lsort -stride 2 -index 1 -integer -decreasing $tree_size] 0]
set centre [dict create]
foreach cell $cells {
  dict lappend centre [lindex $cell 4] [lindex $cell 2]
}
set cells [lmap cell $cells {
  set tree [lindex $cell 4]
  if {$tree ne $main_tree} {
    set xs [dict get $centre $tree]
    lset cell 1 [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  }
  set cell
}]
set cells [lsort -integer -index 1 $cells]

# Scan flops per chain: the joined chains come out equal within one register
set total [expr {[llength $cells] + [tcl::mathop::+ {*}$segment_length]}]
set share {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set joined [expr {$total / $chains + ($chain < $total % $chains)}]
  set top_length [expr {$joined - [lindex $segment_length $chain]}]
  if {$top_length < 1} {
    error "chain $chain gets no scan flop of its own"
  }
  lappend share $top_length
}

# Chain groups in x order, one per partition or one for the whole block. A group's chains
# take strips of the group in the order of their scan inputs.
set per_group [expr {[llength $partitions] ? $segments : $chains}]
set lockups 0
set first 0
for {set group 0} {$group < $chains} {incr group $per_group} {
  set members {}
  for {set chain $group} {$chain < $group + $per_group} {incr chain} {
    lappend members [list $chain [lindex [center [[lindex $scan_inputs $chain] getBBox]] 0]]
  }
  foreach chain [lmap member [lsort -integer -index 1 $members] {lindex $member 0}] {
    set strip [lrange $cells $first [expr {$first + [lindex $share $chain] - 1}]]
    incr first [lindex $share $chain]

    set start [center [[lindex $scan_inputs $chain] getBBox]]
    if {[llength $partitions]} {
      set partition [lindex $partitions [expr {$chain / $segments}]]
      set segment [expr {$chain % $segments}]
      set entry [$partition findITerm "scan_in\[$segment\]"]
      set end [center [$entry getBBox]]
    } else {
      set end [center [[lindex $scan_outputs $chain] getBBox]]
    }

    # The main tree first, then the others, each ending in a lockup latch
    set subgroups [dict create]
    foreach cell $strip {
      dict lappend subgroups [lindex $cell 4] $cell
    }
    set trees [lsort -command {apply {{a b} {
      expr {[llength [dict get $::subgroups $b]] - [llength [dict get $::subgroups $a]]}
    }}} [dict keys $subgroups]]

    set data [[lindex $scan_inputs $chain] getNet]
    if {$data eq "NULL"} {
      set data [odb::dbNet_create $block [[lindex $scan_inputs $chain] getName]]
      [lindex $scan_inputs $chain] connect $data
    }
    set source ""
    set latch_index 0
    foreach tree $trees {
      set order [keep_synchronizers [order_strip [dict get $subgroups $tree] $start $end]]
      if {$source ne ""} {
        set data [add_lockup scan_lockup_${chain}_[incr latch_index] $source $data [center [$source getBBox]]]
      }
      foreach inst $order {
        set pin [$inst findITerm SCD]
        if {[$pin getNet] ne "NULL"} {
          $pin disconnect
        }
        $pin connect $data
        set data [output_net $inst]
        set source $inst
      }
    }

    # Chain end: the partition's segment behind a lockup latch, or the scan output
    if {[llength $partitions]} {
      lassign $end x y
      set data [add_lockup scan_lockup_$chain $source $data [list $x [expr {$y - 8000}]]]
      $entry connect $data
      set exit [odb::dbNet_create $block [[lindex $scan_outputs $chain] getName]]
      if {$exit eq "NULL"} {
        error "net [[lindex $scan_outputs $chain] getName] is still in use"
      }
      [$partition findITerm "scan_out\[$segment\]"] connect $exit
      [lindex $scan_outputs $chain] connect $exit
    } else {
      # Chain end to the scan output through a port buffer beside the pin
      set port [lindex $scan_outputs $chain]
      set buffer [odb::dbInst_create $block $::port_buffer_master scan_out_buffer_$chain]
      [$buffer findITerm A] connect $data
      set exit [odb::dbNet_create $block "scan_out_port_$chain"]
      [$buffer findITerm X] connect $exit
      $port connect $exit
      lassign [center [$port getBBox]] x y
      set core [$block getCoreArea]
      set x [expr {min(max($x, [$core xMin]), [$core xMax] - 2000)}]
      set y [expr {min(max($y, [$core yMin]), [$core yMax] - 4000)}]
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
    }
    puts [format "Chain %2d: %4d scan flops, %4d joined, %d lockup latches" \
      $chain [lindex $share $chain] [expr {[lindex $share $chain] + [lindex $segment_length $chain]}] \
      [expr {$latch_index + ([llength $partitions] > 0)}]]
  }
}
puts "Lockup latches: $lockups"

# Supplies of the new cells, then repair of the new nets
global_connect
estimate_parasitics -placement
repair_design -match_cell_footprint
report_design_area

write_db $::env(FLOW_BUILD)/3_2_scan_stitch.odb
