# Functional ECO on the routed top: the cones that eco/cones.py found, placed beside the logic
# that they join, clocked and stitched like their neighbours, and routed on their own nets
source $::env(FLOW_SCRIPTS)/corners.tcl
set ::clock_tree_built 1
read_stage_corners $::env(ECO_SOURCE)
source $::env(ECO_CONES)

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reports $::env(FLOW_BUILD)/reports
file mkdir $reports

remove_fillers
global_connect
global_route -start_incremental

set touched [dict create]
proc touch {net} {
  global touched
  if {$net ne "NULL"} {
    dict set touched [$net getName] $net
  }
}

proc find_net {name} {
  global block
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
  }
  return $net
}

proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc driver_center {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [inst_center [$iterm getInst]]
    }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  return ""
}

proc driver_master {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[[$iterm getInst] getMaster] getName]
    }
  }
  return ""
}

# Of the routed nets that carry a signal, the one whose driver is nearest to a place, or with
# no place the first that no delay cell drives, where the signal starts
proc nearest_net {candidates place} {
  global block
  set best ""
  set best_distance 0
  foreach name $candidates {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "routed net $name not found"
    }
    set center [driver_center $net]
    if {$center eq ""} continue
    if {$place eq ""} {
      if {![string match sg13g2_dlygate* [driver_master $net]]} {
        return $net
      }
      continue
    }
    set gap [distance $center $place]
    if {$best eq "" || $gap < $best_distance} {
      set best $net
      set best_distance $gap
    }
  }
  if {$best eq ""} {
    error "no routed net drives any of $candidates"
  }
  return $best
}

# New cells
set new_cells {}
set pending {}
foreach gate $eco_gates {
  lassign $gate name master original pins
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  lappend new_cells $inst
  foreach pin $pins {
    lappend pending [list $inst {*}$pin]
  }
}
set new_registers {}
foreach register $eco_registers {
  lassign $register name master pins
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  lappend new_cells $inst
  lappend new_registers $inst
  foreach pin $pins {
    lappend pending [list $inst {*}$pin]
  }
}
puts "ECO: [llength $new_cells] cells, [llength $new_registers] of them registers"

# Nets between new cells first, so that each new cell can be placed by what it joins
foreach item $pending {
  lassign $item inst pin target
  if {[lindex $target 0] eq "net"} {
    set net [find_net [lindex $target 1]]
    [$inst findITerm $pin] connect $net
    touch $net
  }
}

# Changed registers take their new inputs, and the old input nets are kept for the sweep
set old_nets {}
set changed_pins {}
foreach item $eco_changed {
  lassign $item name pin target
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "changed register $name not found"
  }
  set iterm [$inst findITerm $pin]
  lappend old_nets [$iterm getNet]
  touch [$iterm getNet]
  $iterm disconnect
  lappend changed_pins [list $iterm $target]
  if {[lindex $target 0] eq "net"} {
    set net [find_net [lindex $target 1]]
    $iterm connect $net
    touch $net
  }
}

# Places: each new register starts at the mean place of its unit's registers, and each copied
# gate at the median place of the cells that it joins (below). Placed at the mean of their
# inputs alone, the gates that join the four partitions' idle flags sat halfway along the
# strip, with 0.3 pF on a nand3b_1 (3.9 ns).
proc known_place {inst} {
  global place
  if {[info exists place($inst)]} {
    return $place($inst)
  }
  if {[$inst getPlacementStatus] in {PLACED LOCKED FIRM COVER}} {
    return [inst_center $inst]
  }
  return ""
}

proc mean_place {places} {
  set sum_x 0
  set sum_y 0
  foreach point $places {
    set sum_x [expr {$sum_x + [lindex $point 0]}]
    set sum_y [expr {$sum_y + [lindex $point 1]}]
  }
  return [list [expr {$sum_x / [llength $places]}] [expr {$sum_y / [llength $places]}]]
}

set unit_places [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst findITerm CLK] ne "NULL" && [string first . $name] > 0 && [lsearch -exact $new_cells $inst] < 0} {
    dict lappend unit_places [lindex [split $name .] 0] [inst_center $inst]
  }
}
foreach inst $new_registers {
  set unit [lindex [split [$inst getName] .] 0]
  if {![dict exists $unit_places $unit]} {
    error "no placed register of $unit for [$inst getName]"
  }
  set place($inst) [mean_place [dict get $unit_places $unit]]
}

# Each copied gate then goes to the median place of every cell that it joins, its loads and the
# drivers of its inputs, which makes its wires shortest. A gate that joins signals from far
# partitions so stays beside them, as its counterpart in the routed top did, and only its
# output crosses the strip; placed at the mean of its loads, it drew each input across instead
# (run 113: three wires of up to 3 mm from partitions 2 and 3, one beside a frozen net on the
# top's worst path).
proc median {values} {
  set sorted [lsort -integer $values]
  return [lindex $sorted [expr {([llength $sorted] - 1) / 2}]]
}
set reused_inputs [dict create]
foreach item $pending {
  lassign $item inst pin target
  if {[lindex $target 0] eq "reuse"} {
    dict lappend reused_inputs $inst [lindex $target 1]
  }
}
foreach round {1 2 3 4 5 6 7 8 9 10 11 12} {
  foreach inst $new_cells {
    if {[lsearch -exact $new_registers $inst] >= 0} continue
    set centers {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] eq "NULL"} continue
      foreach other [[$iterm getNet] getITerms] {
        if {[$other getInst] eq $inst} continue
        # the loads of its output and the drivers of its inputs
        if {[$iterm isOutputSignal] || [$other isOutputSignal]} {
          set center [known_place [$other getInst]]
          if {$center ne ""} {
            lappend centers $center
          }
        }
      }
    }
    set here [expr {[info exists place($inst)] ? $place($inst) : ([llength $centers] > 0 ? [mean_place $centers] : "")}]
    if {[dict exists $reused_inputs $inst]} {
      foreach candidates [dict get $reused_inputs $inst] {
        set center [driver_center [nearest_net $candidates $here]]
        if {$center ne ""} {
          lappend centers $center
        }
      }
    }
    if {[llength $centers] > 0} {
      set place($inst) [list [median [lmap point $centers {lindex $point 0}]] [median [lmap point $centers {lindex $point 1}]]]
    }
  }
}
foreach inst $new_cells {
  if {![info exists place($inst)]} {
    error "no place found for [$inst getName]"
  }
}

# Reused signals. The loads of one signal take the nearest routed copy that has room for all of
# them under the fanout limit, or else a buffer of their own behind the nearest copy with room
# for one more load. Constants come from a tie cell of their own.
proc load_count {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}


set buffers 0
proc buffer_loads {net loads {at ""}} {
  global block db new_cells place buffers
  set chunks {}
  set sorted [lsort -integer -index 2 [lmap load $loads {list {*}$load [lindex [lindex $load 1] 0]}]]
  set size $::env(ECO_MAX_FANOUT)
  for {set first 0} {$first < [llength $sorted]} {incr first $size} {
    set chunk [lrange $sorted $first [expr {$first + $size - 1}]]
    # A buffer beside a far driver carries the long wire, so it is the stronger one
    set master [expr {$at eq "" ? "sg13g2_buf_2" : "sg13g2_buf_4"}]
    set buffer [odb::dbInst_create $block [$db findMaster $master] eco_fanout_[incr buffers]]
    set driven [odb::dbNet_create $block eco_fanout_${buffers}_net]
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $driven
    foreach load $chunk {
      [lindex $load 0] connect $driven
    }
    set place($buffer) [expr {$at eq "" ? [mean_place [lmap load $chunk {lindex $load 1}]] : $at}]
    lappend new_cells $buffer
    touch $driven
  }
  touch $net
}

set groups [dict create]
set ties 0
foreach item $pending {
  lassign $item inst pin target
  set kind [lindex $target 0]
  if {$kind eq "reuse"} {
    dict lappend groups [lindex $target 1] [list [$inst findITerm $pin] $place($inst)]
  } elseif {$kind eq "constant"} {
    set master [expr {[lindex $target 1] ? "sg13g2_tiehi" : "sg13g2_tielo"}]
    set tie [odb::dbInst_create $block [$db findMaster $master] eco_tie_[incr ties]]
    set net [odb::dbNet_create $block eco_tie_[set ties]_net]
    [$tie findITerm [expr {[lindex $target 1] ? "L_HI" : "L_LO"}]] connect $net
    [$inst findITerm $pin] connect $net
    set place($tie) $place($inst)
    lappend new_cells $tie
    touch $net
  }
}
foreach item $changed_pins {
  lassign $item iterm target
  set kind [lindex $target 0]
  if {$kind eq "reuse"} {
    dict lappend groups [lindex $target 1] [list $iterm [inst_center [$iterm getInst]]]
  } elseif {$kind eq "constant"} {
    error "a constant input of a changed register is not handled"
  }
}
set max_fanout $::env(ECO_MAX_FANOUT)
dict for {candidates loads} $groups {
  set center [mean_place [lmap load $loads {lindex $load 1}]]
  set direct ""
  set spare ""
  foreach name $candidates {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "routed net $name not found"
    }
    set driver [driver_center $net]
    if {$driver eq ""} continue
    set gap [distance $driver $center]
    set free [expr {$max_fanout - [load_count $net]}]
    if {$free >= [llength $loads] && ($direct eq "" || $gap < [lindex $direct 1])} {
      set direct [list $net $gap]
    }
    if {$free >= 1 && ($spare eq "" || $gap < [lindex $spare 1])} {
      set spare [list $net $gap]
    }
  }
  if {$spare eq ""} {
    # Every copy is full, so the buffer also takes the nearest of the copy's own loads
    set net [nearest_net $candidates $center]
    set own {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] ne $::env(ANTENNA_DIODE)} {
        lappend own [list $iterm [inst_center [$iterm getInst]] [distance [inst_center [$iterm getInst]] $center]]
      }
    }
    set moved [lrange [lsort -integer -index 2 $own] 0 [expr {[load_count $net] - $max_fanout}]]
    foreach load $moved {
      [lindex $load 0] disconnect
      puts "ECO: [[[lindex $load 0] getInst] getName] moves behind a buffer on the full net [$net getName]"
    }
    buffer_loads $net [concat $loads [lmap load $moved {lrange $load 0 1}]]
    continue
  }
  # A direct connection where it costs no more than 100 um of extra wire and the copy's driver
  # is near. A far driver gets a buffer beside it, so that the routed net only gains a stub
  # and the long wire to the new loads hangs on a cell that the repair may size.
  if {$direct ne "" && [lindex $direct 1] <= [lindex $spare 1] + 100 * $dbu
      && [lindex $direct 1] <= $::env(ECO_NEAR) * $dbu} {
    set net [lindex $direct 0]
    foreach load $loads {
      [lindex $load 0] connect $net
    }
    touch $net
  } elseif {[lindex $spare 1] > $::env(ECO_NEAR) * $dbu} {
    buffer_loads [lindex $spare 0] $loads [driver_center [lindex $spare 0]]
  } else {
    buffer_loads [lindex $spare 0] $loads
  }
}
puts "ECO: $ties tie cells, $buffers buffers for reused signals"

# Clock and scan. Each new register hangs on the clock leaf of the nearest register of its own
# unit whose leaf drives fewer than ECO_MAX_FANOUT pins, takes that register's scan enable, and
# goes into the chain just ahead of it. A chain takes at most ECO_CHAIN_SHARE new registers, so
# that the chains stay within 2% of each other. The scan enable comes from the nearest scan
# enable net of the unit's registers with room for one more load.

set chain_of [dict create]
set chain ""
set chain_file [open $::env(ECO_CHAINS)]
while {[gets $chain_file line] >= 0} {
  if {[regexp {^chain (\d+) } $line -> chain]} continue
  if {[regexp {^  scan (\S+)$} $line -> name] && $chain ne ""} {
    dict set chain_of $name $chain
  }
}
close $chain_file
set share [dict create]
set chain_share $::env(ECO_CHAIN_SHARE)

foreach inst $new_registers {
  set name [$inst getName]
  set unit [lindex [split $name .] 0]
  set best ""
  set best_distance 0
  foreach other [$block getInsts] {
    set other_name [string map {\\[ [ \\] ]} [$other getName]]
    if {![string match "$unit.*" $other_name] || ![dict exists $chain_of $other_name]} continue
    if {[lsearch -exact $new_registers $other] >= 0} continue
    set chain [dict get $chain_of $other_name]
    if {[dict exists $share $chain] && [dict get $share $chain] >= $chain_share} continue
    if {[$other findITerm SCD] eq "NULL" || [[$other findITerm CLK] getNet] eq "NULL"} continue
    if {[load_count [[$other findITerm CLK] getNet]] >= $::env(ECO_MAX_FANOUT)} continue
    set gap [distance [inst_center $other] $place($inst)]
    if {$best eq "" || $gap < $best_distance} {
      set best $other
      set best_distance $gap
    }
  }
  if {$best eq ""} {
    error "no scan register of $unit for $name"
  }
  set chain [dict get $chain_of [string map {\\[ [ \\] ]} [$best getName]]]
  dict incr share $chain
  set clock [[$best findITerm CLK] getNet]
  [$inst findITerm CLK] connect $clock
  touch $clock
  set enable ""
  foreach other [$block getInsts] {
    if {![string match "$unit.*" [$other getName]] || [$other findITerm SCE] eq "NULL"} continue
    set net [[$other findITerm SCE] getNet]
    if {$net eq "NULL" || [load_count $net] >= $max_fanout} continue
    set gap [distance [driver_center $net] $place($inst)]
    if {$enable eq "" || $gap < [lindex $enable 1]} {
      set enable [list $net $gap]
    }
  }
  if {$enable eq ""} {
    error "no scan enable net of $unit has room for $name"
  }
  set enable [lindex $enable 0]
  [$inst findITerm SCE] connect $enable
  touch $enable
  set scan_iterm [$best findITerm SCD]
  set scan_net [$scan_iterm getNet]
  $scan_iterm disconnect
  [$inst findITerm SCD] connect $scan_net
  $scan_iterm connect [[$inst findITerm Q] getNet]
  touch $scan_net
  touch [[$inst findITerm Q] getNet]
  set place($inst) [inst_center $best]
  puts "ECO: $name on [$clock getName], in chain $chain ahead of [$best getName]"
}

# New nets over the fanout limit, from the new netlist's unbuffered cones, drive their loads
# through buffers in groups
set split 0
foreach net [$block getNets] {
  if {![string match eco_* [$net getName]] || [load_count $net] <= $max_fanout} continue
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set load_inst [$iterm getInst]
      set load_place [expr {[info exists place($load_inst)] ? $place($load_inst) : [inst_center $load_inst]}]
      lappend loads [list $iterm $load_place]
      $iterm disconnect
    }
  }
  buffer_loads $net $loads
  incr split
}
puts "ECO: $split new nets split under the fanout limit, $buffers buffers in all"

# Dead gates: the old input cones of the changed registers, as far as nothing else reads them
set removed {}
set sweep $old_nets
while {[llength $sweep] > 0} {
  set net [lindex $sweep 0]
  set sweep [lrange $sweep 1 end]
  if {[$block findNet [$net getName]] eq "NULL"} continue
  set driver ""
  set loads 0
  set diodes {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {[[[$iterm getInst] getMaster] getName] eq $::env(ANTENNA_DIODE)} {
      lappend diodes [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads > 0 || [llength [$net getBTerms]] > 0 || $driver eq ""} continue
  set master [$driver getMaster]
  if {[$master isBlock] || ![regexp {^sg13g2_(nand|nor|and|or|xor|xnor|inv|buf|a2|a21|a22|o2|o21|mux|dlygate)} [$master getName]]} continue
  foreach iterm [$driver getITerms] {
    set input [$iterm getNet]
    if {$input ne "NULL" && [$iterm isInputSignal] && [$input getSigType] eq "SIGNAL"} {
      lappend sweep $input
      touch $input
    }
  }
  lappend removed [$driver getName]
  foreach diode $diodes {
    lappend removed [$diode getName]
    odb::dbInst_destroy $diode
  }
  dict unset touched [$net getName]
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
}
puts "ECO: [llength $removed] dead cells removed"
set removed_file [open $reports/eco_removed.txt w]
puts $removed_file [join [lsort $removed] \n]
close $removed_file

# New cells go to legal sites beside their places, and every other cell stays where it is
foreach inst $new_cells {
  lassign $place($inst) x y
  set master [$inst getMaster]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
}
global_connect
set kept {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $new_cells $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend kept $inst
  }
}
detailed_placement
foreach inst $kept {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Repair of the ECO's own cells and nets on placement parasitics, with every frozen cell and
# every net that the ECO left alone held. The routed top's own nets keep their wires, and the
# repair after extraction sees what routing gives.
set frozen_cells {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $new_cells $inst] < 0} {
    $inst setDoNotTouch 1
    lappend frozen_cells $inst
  }
}
set held_nets {}
foreach net [$block getNets] {
  if {![dict exists $touched [$net getName]]} {
    $net setDoNotTouch 1
    lappend held_nets $net
  }
}
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 2 -fields {fanout cap slew} -digits 3
report_checks -path_delay min -group_path_count 2 -fields {fanout cap slew} -digits 3

# A repair that meets a held cell stops with an error, and the next repair still runs
proc eco_repair {args} {
  if {[catch {{*}$args} message]} {
    puts "ECO: [lindex $args 0] stopped: $message"
  }
}
set_dont_use {sg13g2_buf_1 sg13g2_dlygate*}
eco_repair repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_CAP_MARGIN)
eco_repair repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -verbose
unset_dont_use sg13g2_dlygate*
eco_repair repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose
set_case_analysis 1 [get_ports test_mode]
eco_repair repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose
set_case_analysis 0 [get_ports test_mode]

# Hold misses that the repair leaves at the inputs of held registers get a delay cell in front
# of the pin, as the repair itself can't buffer before a held load
set holds 0
foreach test_mode {0 1 0 1} {
  set_case_analysis $test_mode [get_ports test_mode]
  set misses {}
  foreach path_end [find_timing_paths -path_delay min -group_path_count 100 -endpoint_path_count 1 -slack_max 0] {
    lappend misses [get_full_name [get_property $path_end endpoint]]
  }
  foreach name [lsort -unique $misses] {
    set pin [get_pins $name]
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    $inst setDoNotTouch 0
    insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins $pin -buffer_name eco_hold_[incr holds] \
      -net_name eco_hold_${holds}_net
    $inst setDoNotTouch 1
    puts "ECO: delay cell before $name"
  }
}
set_case_analysis 0 [get_ports test_mode]
report_checks -path_delay min -group_path_count 2 -fields {fanout cap slew} -digits 3
foreach inst $frozen_cells {
  $inst setDoNotTouch 0
}
foreach net $held_nets {
  $net setDoNotTouch 0
}

# Repair cells go to legal sites too
set frozen_set [dict create]
foreach inst $frozen_cells {
  dict set frozen_set $inst 1
}
set kept {}
foreach inst [$block getInsts] {
  if {[dict exists $frozen_set $inst]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend kept $inst
    }
  } elseif {[lsearch -exact $new_cells $inst] < 0} {
    lappend new_cells $inst
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
        touch [$iterm getNet]
      }
    }
  }
}
foreach inst $new_cells {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
      touch [$iterm getNet]
    }
  }
}
detailed_placement
foreach inst $kept {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
report_corner_slack "ECO placed and repaired, placement parasitics"

set added_file [open $reports/eco_added.txt w]
foreach inst $new_cells {
  lassign [$inst getLocation] x y
  puts $added_file [format "%s %s %.2f %.2f" [$inst getName] [[$inst getMaster] getName] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
close $added_file

# Only the nets that the ECO touched are routed again
dict for {name net} $touched {
  if {[$block findNet $name] ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "ECO: [dict size $touched] nets routed again"
set routed_file [open $reports/eco_rerouted.txt w]
puts $routed_file [join [lsort [dict keys $touched]] \n]
close $routed_file
global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt

set route_args [list -output_drc $reports/eco_route_drc.rpt -drc_report_iter_step 5 -verbose 1]
detailed_route {*}$route_args
for {set round 0} {$round < 3} {incr round} {
  set violations [check_antennas -report_file $reports/eco_antennas.rpt]
  puts "ECO: antenna round $round, $violations nets over the limit"
  if {$violations == 0} {
    break
  }
  repair_antennas $::env(ANTENNA_DIODE) -iterations 1 -ratio_margin 20
  detailed_route {*}$route_args
}

write_db $::env(FLOW_BUILD)/$::env(ECO_TARGET).odb
