# One round of the patch: repairs on the extracted routed top, and routing of the nets that
# they touched only. PATCH_SOURCE is the routed database and its SPEF, PATCH_TARGET the result.
# The router reads back the wires of its own database, so this session loads the routed level
# afresh and takes the parasitics from the SPEF files
source $::env(FLOW_SCRIPTS)/corners.tcl
set ::clock_tree_built 1
set source $::env(PATCH_SOURCE)
read_stage_corners $source
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(FLOW_BUILD)/${source}_$corner.spef
}
report_corner_slack "Routed, before the patch"
report_check_types -max_slew -max_capacitance -max_fanout -violators

set block [ord::get_db_block]
set reports $::env(FLOW_BUILD)/reports

# The ECO's cells get their supplies only in the final stage, so they are connected first
global_connect

# Place, master and nets of every cell, to find what the repairs touched
array set before {}
foreach inst [$block getInsts] {
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    lappend nets [expr {$net eq "NULL" ? "" : [$net getName]}]
  }
  set before([$inst getName]) [list [[$inst getMaster] getName] [$inst getLocation] $nets]
}

global_route -start_incremental

# Clock nets. A buffer of the tree that drives more than the fanout limit, or whose far sinks
# see more slew than their limits, gets a twin of the same size beside the far group of its
# sinks, driven from its own input. The limits are 150 ps at the typical corner on register
# clock pins, which the slow corner reads about 1.2 times higher, and the SRAMs' 0.38 ns at
# the fast corner on their clock pins, each with a margin.
set max_fanout 8
set register_clock_slew 0.17
set macro_clock_slew 0.34

proc sink_slew_over {iterm} {
  global register_clock_slew macro_clock_slew
  set inst [$iterm getInst]
  set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
  if {[[$inst getMaster] isBlock]} {
    return [expr {[get_property $pin slew_min_rise] > $macro_clock_slew}]
  }
  if {![get_property $pin is_register_clock]} {
    return 0
  }
  return [expr {[get_property $pin slew_max_rise] > $register_clock_slew}]
}

proc iterm_center {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set clock_nets {}

# Lockup latches. Each takes the clock of the last register of its top segment, and the tree
# reached scan_lockup_23 only over 1.5 ns of wire buffers (run 34), which left its half-cycle
# path into the partition 0.17 ns short. A lockup latch whose clock arrives over 0.5 ns later
# than that of the nearest lockup latch on the same clock takes that latch's clock net, and
# the buffers that then drive nothing are removed.
proc clock_names {pin} {
  return [lsort [lmap clock [get_property $pin clocks] { get_full_name $clock }]]
}

proc remove_dead_buffers {net} {
  global clock_nets
  while 1 {
    set driver ""
    set diodes {}
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {[[[$iterm getInst] getMaster] getName] eq $::env(ANTENNA_DIODE)} {
        lappend diodes [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads > 0 || $driver eq "" || [[$driver getInst] findITerm A] eq "NULL"} {
      break
    }
    set buffer [$driver getInst]
    set input [[$buffer findITerm A] getNet]
    puts "Patch: [$buffer getName] drives nothing and is removed, with [llength $diodes] antenna diodes"
    foreach diode $diodes {
      odb::dbInst_destroy $diode
    }
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
    set net $input
  }
  lappend clock_nets $net
}

# Chain heads near the core clock's mean arrival (port_clocks.tcl), in the rounds that
# PATCH_PORT_CLOCKS allows; the rounds after them repair the moved links on their extracted wires
if {$::env(PATCH_PORT_CLOCKS)} {
  source $::env(FLOW_SCRIPTS)/surcoat_tdi/port_clocks.tcl
}

set latches {}
foreach inst [$block getInsts] {
  if {[string match scan_lockup_* [$inst getName]] && [$inst findITerm GATE_N] ne "NULL"} {
    lappend latches $inst
  }
}
foreach latch $latches {
  set pin [get_pins [$latch getName]/GATE_N]
  lassign [$latch getLocation] x y
  set nearest ""
  set distance 0
  foreach other $latches {
    if {$other eq $latch || [clock_names $pin] ne [clock_names [get_pins [$other getName]/GATE_N]]} continue
    lassign [$other getLocation] other_x other_y
    set other_distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
    if {$nearest eq "" || $other_distance < $distance} {
      set nearest $other
      set distance $other_distance
    }
  }
  if {$nearest eq ""} continue
  set late [expr {[get_property $pin arrival_max_fall] - [get_property [get_pins [$nearest getName]/GATE_N] arrival_max_fall]}]
  if {$late > 0.5} {
    set gate [$latch findITerm GATE_N]
    set old [$gate getNet]
    set new [[$nearest findITerm GATE_N] getNet]
    $gate disconnect
    $gate connect $new
    lappend clock_nets $new
    puts [format "Patch: %s takes the clock of %s, %.3f ns earlier" [$latch getName] [$nearest getName] $late]
    remove_dead_buffers $old
  }
}

set twins 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver ""
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[[[$iterm getInst] getMaster] getName] ne $::env(ANTENNA_DIODE)} {
      lappend sinks $iterm
    }
  }
  if {$driver eq "" || [llength $sinks] < 2} continue
  set buffer [$driver getInst]
  if {![string match *buf* [[$buffer getMaster] getName]] || [$buffer findITerm A] eq "NULL"} continue
  set over 0
  foreach sink $sinks {
    if {[sink_slew_over $sink]} {
      set over 1
    }
  }
  if {[llength $sinks] <= $max_fanout && !$over} continue

  # Split the sinks at the widest gap along the longer side of their spread, and give the twin
  # the group farther from the buffer
  set xs {}
  set ys {}
  foreach sink $sinks {
    lassign [iterm_center $sink] x y
    lappend xs $x
    lappend ys $y
  }
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set ordered [lsort -integer -index 1 [lmap sink $sinks { list $sink [lindex [iterm_center $sink] $axis] }]]
  set cut 1
  set widest -1
  set count [llength $ordered]
  for {set i 1} {$i < $count} {incr i} {
    set gap [expr {[lindex $ordered $i 1] - [lindex $ordered [expr {$i - 1}] 1]}]
    set balanced [expr {$count <= $max_fanout || ($i <= $max_fanout && $count - $i <= $max_fanout)}]
    if {$balanced && $gap > $widest} {
      set widest $gap
      set cut $i
    }
  }
  set low [lrange $ordered 0 [expr {$cut - 1}]]
  set high [lrange $ordered $cut end]
  set here [lindex [iterm_center $driver] $axis]
  set low_distance [expr {abs([lindex $low [expr {[llength $low] / 2}] 1] - $here)}]
  set high_distance [expr {abs([lindex $high [expr {[llength $high] / 2}] 1] - $here)}]
  set moved [expr {$low_distance > $high_distance ? $low : $high}]

  set sum_x 0
  set sum_y 0
  foreach entry $moved {
    lassign [iterm_center [lindex $entry 0]] x y
    incr sum_x $x
    incr sum_y $y
  }
  set index 0
  while {[$block findInst clkpatch_$index] ne "NULL"} {
    incr index
  }
  set name clkpatch_$index
  set twin [odb::dbInst_create $block [$buffer getMaster] $name]
  set twin_net [odb::dbNet_create $block ${name}_[$net getName]]
  $twin_net setSigType CLOCK
  [$twin findITerm A] connect [[$buffer findITerm A] getNet]
  [$twin findITerm X] connect $twin_net
  foreach entry $moved {
    set sink [lindex $entry 0]
    $sink disconnect
    $sink connect $twin_net
  }
  $twin setLocation [expr {$sum_x / [llength $moved]}] [expr {$sum_y / [llength $moved]}]
  $twin setPlacementStatus PLACED
  lappend clock_nets $net $twin_net
  puts "Patch: $name beside [llength $moved] of [llength $sinks] sinks of [$net getName]"
  incr twins
}
global_connect

# Slew and load. Taking the antenna diodes off their nets would drop those nets' extracted
# wires, so they stay on, and the fanout limit is lifted meanwhile because the resizer counts
# them as loads and sign-off does not. With the limit in place, the partition's ECO once put
# 26 slow fanout buffers into a select net.
# The repairs' new nets time as ideal until they are routed, so the two smallest buffers are
# left out (round 1 of run 42 put buf_1 cells onto 0.6 pF), and so are the delay cells, which
# the resizer otherwise takes as the next buffers (run 43 put two in series into a select net,
# 2.5 ns). The hold repair gets the delay cells back.
set_dont_use {sg13g2_buf_1 sg13g2_buf_2 sg13g2_dlygate*}
set_max_fanout 1000 [current_design]
repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_CAP_MARGIN)
set_max_fanout 8 [current_design]

# Drivers still over their slew or load limits. The resizer sizes its repairs on its own wire
# estimate, and a few long top nets carry several times that once routed (band3_word[12] has
# 0.73 pF on 0.8 mm), so their drivers are strengthened here: a buffer becomes a buf_16, and any
# other cell, or a partition's output pin, gets a buf_16 beside it that takes over its loads.
sta::redirect_string_begin
report_check_types -max_slew -max_capacitance -violators
set violations [sta::redirect_string_end]
set strong [[ord::get_db] findMaster sg13g2_buf_16]
set strengthened {}
foreach line [split $violations "\n"] {
  if {![string match *VIOLATED* $line]} continue
  set name [lindex [split [string trim $line]] 0]
  set slash [string last / $name]
  if {$slash < 0} continue
  set inst [$block findInst [string map {\[ \\[ \] \\]} [string range $name 0 [expr {$slash - 1}]]]]
  if {$inst eq "NULL"} {
    puts "Patch: no cell for $name"
    continue
  }
  set iterm [$inst findITerm [string range $name [expr {$slash + 1}] end]]
  if {$iterm eq "NULL"} {
    puts "Patch: no pin for $name"
    continue
  }
  set net [$iterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      set driver_pin $iterm
    }
  }
  if {$driver eq "" || [string match *tie* [[$driver getMaster] getName]] || [dict exists $strengthened [$net getName]]} continue
  dict set strengthened [$net getName] 1
  set master [[$driver getMaster] getName]
  set place [$driver getLocation]
  if {[[$driver getMaster] isBlock]} {
    set box [$driver_pin getBBox]
    set place [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  } elseif {[string match sg13g2_buf_* $master]} {
    if {$master ne "sg13g2_buf_16"} {
      $driver swapMaster $strong
      puts "Patch: [$driver getName] from $master to sg13g2_buf_16 for $name"
    }
    continue
  }
  set index 0
  while {[$block findInst patch_drive_$index] ne "NULL"} {
    incr index
  }
  set buffer [odb::dbInst_create $block $strong patch_drive_$index]
  set driven [odb::dbNet_create $block patch_drive_${index}_net]
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      $iterm disconnect
      $iterm connect $driven
    }
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $driven
  $buffer setLocation {*}$place
  $buffer setPlacementStatus PLACED
  puts "Patch: patch_drive_$index beside [$driver getName] ($master) for $name"
}
global_connect
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -verbose
unset_dont_use sg13g2_dlygate*
repair_timing -hold -hold_margin 0.05 -verbose

# Hold in scan shift and capture. With test_mode at 1 the ring node runs on clk through the
# test clock mux, and the core's handshake into its synchronizers becomes a path within clk
# that the flow's functional constraints hold false.
set_case_analysis 1 [get_ports test_mode]
repair_timing -hold -hold_margin 0.05 -verbose
set_case_analysis 0 [get_ports test_mode]
report_corner_slack "Repaired on the extracted wires"

# Only new and changed cells move
set kept {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[info exists before($name)] && [lindex $before($name) 0] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend kept $inst
  }
}
set_placement_padding -global -left 1 -right 1
detailed_placement
set_placement_padding -global -left 0 -right 0
foreach inst $kept {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Nets on a new, resized, moved or reconnected cell lose their wires and are routed again
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    lappend nets [expr {$net eq "NULL" ? "" : [$net getName]}]
  }
  if {[info exists before($name)] && $before($name) eq [list [[$inst getMaster] getName] [$inst getLocation] $nets]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net $clock_nets {
  if {[$net getSigType] in {SIGNAL CLOCK}} {
    dict set touched [$net getName] $net
  }
}
foreach name [array names before] {
  if {[$block findInst $name] eq "NULL"} {
    puts "Patch: $name removed"
  }
}
puts "Patch: $twins clock buffers added, [dict size $touched] nets routed again"
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -congestion_report_file $reports/$::env(PATCH_TARGET)_congestion.rpt

set route_args [list -output_drc $reports/$::env(PATCH_TARGET)_route_drc.rpt -drc_report_iter_step 5 -verbose 1]
detailed_route {*}$route_args
for {set round 0} {$round < 3} {incr round} {
  set violations [check_antennas -report_file $reports/$::env(PATCH_TARGET)_antennas.rpt]
  puts "Patch: antenna round $round, $violations nets over the limit"
  if {$violations == 0} {
    break
  }
  repair_antennas $::env(ANTENNA_DIODE) -iterations 1 -ratio_margin 20
  detailed_route {*}$route_args
}

write_db $::env(FLOW_BUILD)/$::env(PATCH_TARGET).odb
