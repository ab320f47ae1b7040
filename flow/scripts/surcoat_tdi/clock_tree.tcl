# Clock trees of the top, sourced by the clock tree stage in place of the builder's own root
#
# Each clock gets a trunk along the strip that we place ourselves: a binary tree whose branches
# are mirror images, so every tap sees the same wire and the same buffers. The core clock has two
# such trunks from one root, one to the four partition clock pins and one to eight taps over the
# top's logic. The builder then works only below the taps and below each clock gate, and every
# gated or ungated branch is delayed at its root until its registers' mean arrival matches the
# latest branch. The partitions' registers are aligned with the top's by a delay line at the
# start of the top's trunk, allowing for the partition's own insertion delay from its views.

set block [ord::get_db_block]
source $::env(FLOW_SCRIPTS)/clock_balance.tcl
source $::env(FLOW_SCRIPTS)/clock_sizing.tcl

# Trunk cells and spacing: a buf_8 every 400 um keeps the trunk's slew near that of the leaves
set ::trunk_buffer sg13g2_buf_8
set ::node_buffer sg13g2_buf_16
set ::segment 400.0

proc micron {value} {
  return [expr {round($value * $::dbu)}]
}

proc location {inst} {
  lassign [$inst getLocation] x y
  return [list [expr {double($x) / $::dbu}] [expr {double($y) / $::dbu}]]
}

proc centroid {insts} {
  set sum_x 0.0
  set sum_y 0.0
  foreach inst $insts {
    lassign [location $inst] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set count [llength $insts]
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

# A buffer at a point, driven by a net, with a new clock net on its output
proc clock_buffer {name master x y input} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setOrient R0
  $inst setLocation [micron $x] [micron $y]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  # A net named as its driver would read in SPEF as that cell's pins
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$inst findITerm X] connect $net
  return $net
}

# Repeaters every segment length on the straight run from one point to another
proc clock_run {name from to input} {
  lassign $from x0 y0
  lassign $to x1 y1
  set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  set pieces [expr {max(1, int(ceil($length / $::segment)))}]
  set net $input
  for {set piece 1} {$piece < $pieces} {incr piece} {
    set fraction [expr {double($piece) / $pieces}]
    set net [clock_buffer ${name}_$piece $::trunk_buffer \
      [expr {$x0 + $fraction * ($x1 - $x0)}] [expr {$y0 + $fraction * ($y1 - $y0)}] $net]
  }
  return $net
}

# A mirrored binary trunk over [low, high] at height y; returns {x net} of each tap
proc clock_trunk {name low high y levels input} {
  set centre [expr {($low + $high) / 2.0}]
  set net [clock_buffer ${name} $::node_buffer $centre $y $input]
  if {$levels == 0} {
    return [list [list $centre $net]]
  }
  set taps {}
  foreach {side child_low child_high} [list l $low $centre r $centre $high] {
    set child [expr {($child_low + $child_high) / 2.0}]
    set run [clock_run ${name}${side}_run [list $centre $y] [list $child $y] $net]
    lappend taps {*}[clock_trunk ${name}${side} $child_low $child_high $y [expr {$levels - 1}] $run]
  }
  return $taps
}

# Buffers of a trunk left without a load, from a tap net up
proc prune_trunk {name} {
  set net [[ord::get_db_block] findNet $name]
  while {$net ne "NULL" && [llength [load_terms $net]] == 0} {
    set driver [lindex [lmap term [$net getITerms] {expr {[$term isOutputSignal] ? $term : [continue]}}] 0]
    if {$driver eq ""} {
      break
    }
    set inst [$driver getInst]
    set up [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $up
  }
}

proc nearest_tap {taps x} {
  set best ""
  set distance Inf
  foreach tap $taps {
    set gap [expr {abs([lindex $tap 0] - $x)}]
    if {$gap < $distance} {
      set distance $gap
      set best [lindex $tap 1]
    }
  }
  return $best
}

# Strip height of the top's logic: above the SRAMs, below the partitions
set sram_top 0
set partition_bottom Inf
set partitions {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set box [$inst getBBox]
  if {$master eq $::env(SRAM)} {
    set sram_top [expr {max($sram_top, [$box yMax] / double($::dbu))}]
  } elseif {$master eq $::env(PARTITION)} {
    set partition_bottom [expr {min($partition_bottom, [$box yMin] / double($::dbu))}]
    lappend partitions $inst
  }
}
set core [$block getCoreArea]
set core_low [expr {[$core xMin] / double($::dbu)}]
set core_high [expr {[$core xMax] / double($::dbu)}]
# The trunks run 60 um below the partitions, near their clock pins and among the top's registers
set trunk_y [expr {$partition_bottom - 60.0}]
puts [format "Clock trunks at y %.1f um, SRAMs end at %.1f um, partitions start at %.1f um" $trunk_y $sram_top $partition_bottom]

# Lockup latches sit where their chain leaves for a partition, often far from the gate whose
# branch clocks them. Each takes the ungated clock of its own region instead, which is the same
# clock in shift, where the gates are held open, and reaches it at the same mean arrival.
set clock_net [$block findNet clk]
foreach inst [$block getInsts] {
  set latch_clock [$inst findITerm GATE_N]
  if {![string match scan_lockup* [$inst getName]] || $latch_clock eq "NULL"} {
    continue
  }
  set driver [lindex [lmap term [[$latch_clock getNet] getITerms] {expr {[$term isOutputSignal] ? [$term getInst] : [continue]}}] 0]
  if {$driver ne "" && [string match $::gate_pattern [[$driver getMaster] getName]]} {
    puts "[$inst getName]: clock taken from [[$latch_clock getNet] getName] to clk"
    $latch_clock disconnect
    $latch_clock connect $clock_net
  }
}

# Clock gates at the centre of their registers
set gates {}
foreach inst [$block getInsts] {
  if {[string match $::gate_pattern [[$inst getMaster] getName]]} {
    set sinks [lmap term [load_terms [[$inst findITerm GCLK] getNet]] {$term getInst}]
    if {[llength $sinks]} {
      lassign [centroid $sinks] x y
      $inst setLocation [micron $x] [micron $y]
      lappend gates $inst
    }
  }
}
puts "[llength $gates] clock gates placed at the centre of their registers"

# Core clock: root beside the port, the partition trunk to the four clock pins, and a delay line
# then the top's trunk to eight taps
set sinks [load_terms $clock_net]
set port [lindex [$clock_net getBTerms] 0]
set port_box [$port getBBox]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2.0 / $::dbu}]
set port_y [expr {([$port_box yMin] + [$port_box yMax]) / 2.0 / $::dbu}]
set root_net [odb::dbNet_create $block clock_root]
$root_net setSigType CLOCK
foreach term $sinks {
  $term disconnect
}
set root [clock_buffer clock_root_buffer $::node_buffer $port_x [expr {$sram_top + 5}] $clock_net]
set partition_feed [clock_run clock_partition_feed [list $port_x $sram_top] [list $port_x $trunk_y] $root]
set partition_taps [clock_trunk clock_partition $core_low $core_high $trunk_y 2 $partition_feed]
clock_buffer clock_top_line $::node_buffer $port_x [expr {$sram_top + 10}] $root
set ::top_feed_root [$block findInst clock_top_line]
set top_feed [clock_run clock_top_feed [list $port_x $sram_top] [list $port_x $trunk_y] [$block findNet clock_top_line_net]]
set top_taps [clock_trunk clock_top $core_low $core_high $trunk_y 3 $top_feed]

# Partition clock pins on the nearest tap of their trunk
set ::partition_pins {}
foreach term $sinks {
  set inst [$term getInst]
  if {[[$inst getMaster] getName] eq $::env(PARTITION)} {
    set pin_x [expr {([[$inst getBBox] xMin] + [[$inst getBBox] xMax]) / 2.0 / $::dbu}]
    $term connect [nearest_tap $partition_taps $pin_x]
    lappend ::partition_pins $term
  }
}

# Each region's SRAM clocks and clock gates on its tap, and its ungated registers behind one
# buffer at their centre. The test clock mux goes with the registers, since the ring domain's
# own stage later moves its clk input up that branch to the core registers' mean arrival.
set free {}
foreach term $sinks {
  set inst [$term getInst]
  set master [[$inst getMaster] getName]
  if {$master eq $::env(PARTITION)} {
    continue
  }
  lassign [location $inst] x y
  set tap [nearest_tap $top_taps $x]
  if {$master eq $::env(SRAM) || [string match $::gate_pattern $master]} {
    $term connect $tap
  } else {
    dict lappend free $tap $term
  }
}
set ::branch_roots $gates
set region 0
foreach tap [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [dict keys $free]] {
  set terms [dict get $free $tap]
  lassign [centroid [lmap term $terms {$term getInst}]] x y
  set net [clock_buffer clock_free_$region $::node_buffer $x $y $tap]
  foreach term $terms {
    $term connect $net
  }
  lappend ::branch_roots [$block findInst clock_free_$region]
  incr region
}
set top_tap_names [lmap tap $top_taps {[lindex $tap 1] getName}]
foreach name [concat $top_tap_names [lmap tap $partition_taps {[lindex $tap 1] getName}]] {
  prune_trunk $name
}

# Test clock: one trunk over its registers, fed from the port on the west edge
set tck_net [$block findNet tap_tck]
set tck_sinks [load_terms $tck_net]
set xs [lmap term $tck_sinks {lindex [location [$term getInst]] 0}]
set tck_low [tcl::mathfunc::min {*}$xs]
set tck_high [tcl::mathfunc::max {*}$xs]
set tck_box [[lindex [$tck_net getBTerms] 0] getBBox]
set tck_y [expr {$trunk_y - 40.0}]
foreach term $tck_sinks {
  $term disconnect
}
set tck_feed [clock_run test_clock_feed [list [expr {[$tck_box xMax] / double($::dbu)}] $tck_y] \
  [list [expr {($tck_low + $tck_high) / 2.0}] $tck_y] $tck_net]
set tck_taps [clock_trunk test_clock $tck_low $tck_high $tck_y 2 $tck_feed]
foreach term $tck_sinks {
  $term connect [nearest_tap $tck_taps [lindex [location [$term getInst]] 0]]
}
set tck_tap_names [lmap tap $tck_taps {[lindex $tap 1] getName}]
foreach name $tck_tap_names {
  prune_trunk $name
}
set ::test_roots {}
foreach name $tck_tap_names {
  set inst [$block findInst [string range $name 0 end-4]]
  if {$inst ne "NULL"} {
    lappend ::test_roots $inst
  }
}

# The builder below the taps: each tap, each ungated branch, each gate, and the ring clock
set build_nets {}
foreach name [concat $top_tap_names $tck_tap_names] {
  if {[$block findNet $name] ne "NULL"} {
    lappend build_nets $name
  }
}
foreach inst $::branch_roots {
  lappend build_nets [[[output_term $inst] getNet] getName]
}
lappend build_nets ring_clk_root
set build_nets [lsort -unique $build_nets]
puts "Builder below the taps, on [llength $build_nets] nets"
# The builder splits the list at spaces, so the escaped names go in as plain text
clock_tree_synthesis -clk_nets [join $build_nets " "] \
  -sink_clustering_enable \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -distance_between_buffers $::env(CTS_BUF_DISTANCE) \
  -buf_list $::env(CLOCK_BUFFERS) -root_buf $::env(CLOCK_BRANCH_BUFFER) -tree_buf $::env(CLOCK_BRANCH_BUFFER) \
  -sink_clustering_buffer $::env(CLOCK_LEAF_BUFFER) -dont_use_dummy_load \
  -repair_clock_nets

# The builder's leaves sized to their registers and aligned within each tree, ahead of the
# balance of the branches
estimate_parasitics -placement
split_clock_fanout $::env(CTS_CLUSTER_SIZE)
split_branch_registers clkbuf_*
size_clock_buffers clkbuf_* $::env(CLOCK_LEAF_LOAD) 1
balance_leaves $::env(CLOCK_LEAF_TOLERANCE)

# Each region's node buffer drives the root of one of the builder's trees only, so it is sized
# for that load. The trunks keep their buf_8 runs and buf_16 nodes.
size_clock_buffers clock_free_* $::env(CLOCK_NODE_LOAD) 0

# Branch balance at the slow corner with placement parasitics. Each early branch gets more
# buffers ahead of its root each round, until its registers' mean arrival is within one pad step
# of the latest branch.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
# Branches end within 0.1 ns of each other, and none overtakes the latest
set ::pad_step 0.1
balance clock_branch $::branch_roots
balance test_clock_branch $::test_roots

# The partitions' registers against the top's: the partition's insertion delay comes from its
# slow view, and whichever side is early gets buffers at the start of its trunk
set view [open $::env(PARTITION_VIEWS)/$::env(PARTITION)_slow.lib]
set text [read $view]
close $view
if {![regexp {max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)} $text -> insertion]} {
  error "no clock insertion delay in the partition's slow view"
}
set top_sinks [concat {*}[lmap root $::branch_roots {branch_sinks $root}]]
set partition_feed_inst [$block findInst clock_partition]
for {set round 1} {$round <= $::pad_rounds} {incr round} {
  estimate_parasitics -placement
  set top_mean [mean_arrival $top_sinks]
  set partition_mean [expr {[mean_arrival [lmap term $::partition_pins {get_pins [[$term getInst] getName]/[[$term getMTerm] getName]}]] + $insertion}]
  set gap [expr {$partition_mean - $top_mean}]
  puts [format "Partition registers %.3f ns (pins and %.3f ns inside), top registers %.3f ns" $partition_mean $insertion $top_mean]
  if {$gap > $::pad_step} {
    pad_before $::top_feed_root clock_top_pad_$round
  } elseif {$gap < -$::pad_step} {
    pad_before $partition_feed_inst clock_partition_pad_$round
  } else {
    break
  }
}
