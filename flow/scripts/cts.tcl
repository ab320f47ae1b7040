# Clock tree from the level's clock pin, then setup and hold repair at both corners on the built tree
source $::env(FLOW_SCRIPTS)/corners.tcl
read_stage_corners 3_3_detail_place

# Inverters on the clock are copied to their registers, so that the builder sees no inverted branch
repair_clock_inverters

# Leaf clusters and buffer spacing keep every clock net within IHP's fanout of 8. The builder's
# own choice is a buf_16 everywhere, so the branches get buf_8 and the leaves buf_4, and no dummy
# loads are hung on the tree to balance it.
clock_tree_synthesis -sink_clustering_enable \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -distance_between_buffers $::env(CTS_BUF_DISTANCE) \
  -buf_list $::env(CLOCK_BUFFERS) -root_buf $::env(CLOCK_BRANCH_BUFFER) -tree_buf $::env(CLOCK_BRANCH_BUFFER) \
  -sink_clustering_buffer $::env(CLOCK_LEAF_BUFFER) -dont_use_dummy_load \
  -repair_clock_nets

# The builder balances the SRAMs with the clock gates on one macro tree and pads them with delay
# buffers, which clocks an SRAM after the registers that capture its DOUT. Every net that holds
# SRAM clock pins (A_CLK, A_BIST_CLK) hands them up the tree, past the balancing delay buffers
# and past buffers that serve SRAMs alone, and the buffers left without a load are removed. The
# SRAMs are then clocked early, which also gives their address and data inputs hold margin.
set block [ord::get_db_block]
set sram_nets {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(SRAM)} {
    foreach pin {A_CLK A_BIST_CLK} {
      lappend sram_nets [[$inst findITerm $pin] getNet]
    }
  }
}
foreach sram_net [lsort -unique -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $sram_nets] {
  set old_name [$sram_net getName]
  set clock_pins {}
  foreach pin [$sram_net getITerms] {
    if {[[[$pin getInst] getMaster] getName] eq $::env(SRAM)} {
      lappend clock_pins $pin
    }
  }

  # Walk up while the net's driver is a delay buffer, or a buffer that serves SRAMs alone
  set net $sram_net
  set from ""
  while {1} {
    set driver ""
    set alone 1
    foreach pin [$net getITerms] {
      set inst [$pin getInst]
      if {[$pin isOutputSignal]} {
        set driver $inst
      } elseif {$inst ne $from && [[$inst getMaster] getName] ne $::env(SRAM) && ![string match clkload* [$inst getName]]} {
        set alone 0
      }
    }
    if {$driver eq "" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
      break
    }
    if {![string match delaybuf_* [$driver getName]] && !$alone} {
      break
    }
    set from $driver
    set net [[$driver findITerm A] getNet]
  }
  if {$net eq $sram_net} {
    continue
  }
  foreach pin $clock_pins {
    $pin disconnect
    $pin connect $net
  }

  # Buffers whose loads are gone, from the SRAMs' old net up
  set old $sram_net
  set removed 0
  while {$old ne $net} {
    set driver ""
    set loads 0
    foreach pin [$old getITerms] {
      if {[$pin isOutputSignal]} {
        set driver [$pin getInst]
      } elseif {![string match clkload* [[$pin getInst] getName]]} {
        incr loads
      }
    }
    if {$loads || $driver eq ""} {
      break
    }
    foreach pin [$old getITerms] {
      if {[string match clkload* [[$pin getInst] getName]]} {
        odb::dbInst_destroy [$pin getInst]
      }
    }
    set up [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $old
    incr removed
    set old $up
  }
  set names [lsort -unique [lmap pin $clock_pins {[$pin getInst] getName}]]
  puts "[join $names {, }]: clock pins moved from $old_name to [$net getName], $removed buffers removed"
}

# Leaf buffers sized to their registers, then each tree's leaves and each gate's branch aligned
source $::env(FLOW_SCRIPTS)/clock_sizing.tcl
source $::env(FLOW_SCRIPTS)/clock_balance.tcl
buffer_sram_clocks $::env(SRAM) $::env(CLOCK_BRANCH_BUFFER)
estimate_parasitics -placement
split_clock_fanout $::env(CTS_CLUSTER_SIZE)
split_branch_registers clkbuf_*
size_clock_buffers clkbuf_* $::env(CLOCK_LEAF_LOAD) 1
set branch_roots [balance_leaves $::env(CLOCK_LEAF_TOLERANCE)]
foreach inst [$block getInsts] {
  if {[string match $::gate_pattern [[$inst getMaster] getName]]} {
    lappend branch_roots $inst
  }
}
balance clock_branch $branch_roots

set_placement_padding -global -left 1 -right 1
detailed_placement

# Propagated clocks, and the port budgets again from the built tree's mean arrival
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement

# A level's own changes to the built tree (CTS_LEVEL_TCL), ahead of the reports and repair
if {[info exists ::env(CTS_LEVEL_TCL)] && $::env(CTS_LEVEL_TCL) ne ""} {
  source $::env(CTS_LEVEL_TCL)
  estimate_parasitics -placement
}

# The tree as built, insertion delay and skew at each corner
foreach corner $::env(CORNERS) {
  report_clock_latency -scenes $corner
}
report_clock_skew -setup -scenes slow
report_clock_skew -hold -scenes fast
report_corner_slack "Tree built"

# Each SRAM's clock against the registers that capture its DOUT
foreach sram [get_cells -hierarchical -filter "ref_name == $::env(SRAM)"] {
  set name [get_full_name $sram]
  set captures {}
  foreach pin [get_pins -of_objects [get_nets -of_objects [get_pins $name/A_DOUT*]] -filter "direction == input"] {
    set clock [get_pins -quiet [get_full_name [get_cells -of_objects $pin]]/CLK]
    if {[llength $clock]} {
      lappend captures [get_property $clock arrival_max_rise]
    }
  }
  set macro [get_property [get_pins $name/A_CLK] arrival_max_rise]
  puts [format "%s: A_CLK at %.3f ns, DOUT capture registers at %.3f to %.3f ns" $name $macro \
    [tcl::mathfunc::min {*}$captures] [tcl::mathfunc::max {*}$captures]]
}

# Setup and hold at both corners
repair_timing -setup_margin $::env(SETUP_SLACK_MARGIN) -hold_margin $::env(HOLD_SLACK_MARGIN) \
  -repair_tns $::env(TNS_END_PERCENT) -match_cell_footprint -verbose
detailed_placement
set_placement_padding -global -left 0 -right 0
check_placement -verbose

estimate_parasitics -placement
report_clock_skew -setup -scenes slow
report_clock_skew -hold -scenes fast
report_corner_slack "Repaired"
report_checks -path_delay max -group_path_count 3 -digits 3
report_checks -path_delay min -group_path_count 3 -digits 3
report_design_area

write_db $::env(FLOW_BUILD)/4_cts.odb
