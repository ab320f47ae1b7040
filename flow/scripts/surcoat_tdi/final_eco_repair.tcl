# Last ECO on the patched top, timed on the extracted wires of PATCH_SOURCE
source $::env(FLOW_SCRIPTS)/corners.tcl
set ::clock_tree_built 1
set source $::env(PATCH_SOURCE)
read_stage_corners $source
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(FLOW_BUILD)/${source}_$corner.spef
}
report_corner_slack "Routed, before the last ECO"
global_connect
global_route -start_incremental

set block [ord::get_db_block]
set reports $::env(FLOW_BUILD)/reports
set touched {}

# Delay cells off setup-failing paths. The patch's hold repairs put delay cells on nets that
# later rounds moved and routed again, and in run 45 the worst setup path ran through one
# (hold7741, 0.67 ns at the slow corner) whose hold path had 0.54 ns to spare without it. A delay
# cell on a failing path comes off when the hold slack through it, less its delay at the fast
# corner, keeps the hold margin both with test_mode at 0 and at 1.
proc hold_slack_through {pin} {
  set slack [get_property $pin slack_min]
  set_case_analysis 1 [get_ports test_mode]
  set slack [expr {min($slack, [get_property $pin slack_min])}]
  set_case_analysis 0 [get_ports test_mode]
  return $slack
}

# The paths are read in full first, since a path found before a change is not valid after it
set candidates {}
foreach path_end [find_timing_paths -path_delay max -group_path_count 100 -endpoint_path_count 1 -slack_max 0] {
  set endpoint [get_full_name [get_property $path_end endpoint]]
  set slack [get_property $path_end slack]
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    if {[get_property $pin is_port]} continue
    set cell [get_cells -of_objects $pin]
    if {[string match sg13g2_dlygate* [get_property $cell ref_name]]} {
      lappend candidates [list [get_full_name $cell] $endpoint $slack]
    }
  }
}

set margin $::env(ECO_HOLD_MARGIN)
set removed 0
set seen {}
foreach candidate $candidates {
  lassign $candidate name endpoint slack
  if {[dict exists $seen $name]} continue
  dict set seen $name 1
  set input [get_pins $name/A]
  set output [get_pins $name/X]
  set delay [expr {min([get_property $output arrival_min_rise] - [get_property $input arrival_min_rise],
                       [get_property $output arrival_min_fall] - [get_property $input arrival_min_fall])}]
  set spare [hold_slack_through $output]
  if {$spare - $delay < $margin} {
    puts [format "Last ECO: %s kept on the path to %s (%.3f ns), hold %.3f ns less %.3f ns" \
      $name $endpoint $slack $spare $delay]
    continue
  }
  set inst [$block findInst $name]
  set in_net [[$inst findITerm A] getNet]
  set out_net [[$inst findITerm X] getNet]
  foreach iterm [$out_net getITerms] {
    if {[$iterm getInst] ne $inst} {
      $iterm disconnect
      $iterm connect $in_net
    }
  }
  foreach bterm [$out_net getBTerms] {
    $bterm disconnect
    $bterm connect $in_net
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $out_net
  dict set touched [$in_net getName] $in_net
  incr removed
  puts [format "Last ECO: %s removed from the path to %s (%.3f ns), hold %.3f ns less %.3f ns" \
    $name $endpoint $slack $spare $delay]
}
puts "Last ECO: $removed delay cells removed"

# Loads over 95% of their slew limit on the extracted wires go behind a buffer at their centre.
# In run 90 the reset of the TAP's data register reached 2.63 ns at the slow corner against
# sign-off's 2.51 ns, at 15 pins of one net.
set cell_slew_limit 2.507
set_max_transition [expr {0.95 * $cell_slew_limit}] [current_design]
sta::redirect_string_begin
report_check_types -max_slew -violators
set slew_report [sta::redirect_string_end]
set_max_transition 10 [current_design]
set slow_loads [dict create]
foreach line [split $slew_report \n] {
  if {[regexp {^(\S+)\s+\S+\s+\S+\s+\S+ \(VIOLATED\)} $line -> name]} {
    set pin [get_pins $name]
    if {[get_property $pin direction] eq "input"} {
      dict lappend slow_loads [get_full_name [get_nets -of_objects $pin]] $pin
    }
  }
}
set slew_buffers 0
dict for {net_name pins} $slow_loads {
  set sum_x 0.0
  set sum_y 0.0
  foreach pin $pins {
    lassign [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getLocation] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set dbu [$block getDbUnitsPerMicron]
  set first [lindex $pins 0]
  set slow_net [[[sta::sta_to_db_inst [get_cells -of_objects $first]] findITerm [get_property $first lib_pin_name]] getNet]
  set name slew_buffer_[incr slew_buffers]
  # The resizer adds a number to the names it is given
  set buffer [sta::sta_to_db_inst [insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $pins \
    -location [list [expr {$sum_x / [llength $pins] / $dbu}] [expr {$sum_y / [llength $pins] / $dbu}]] \
    -buffer_name $name -net_name ${name}_net]]
  foreach net [list $slow_net [[$buffer findITerm X] getNet]] {
    dict set touched [$net getName] $net
  }
  puts "Last ECO: [$buffer getName] before [llength $pins] loads of $net_name"
}
puts "Last ECO: $slew_buffers slew buffers"

# Register clock pins over 95% of the clock report's 150 ps go behind a leaf buffer at their
# centre. The tree builder can leave a leaf buffer 400 um from its four registers, where the
# intake's entry registers line the ADC edge, and run 152 read 157.9 ps there at the slow corner.
set clock_slew_limit [expr {0.95 * 0.150}]
set slow_clock_pins [dict create]
foreach pin [all_registers -clock_pins] {
  set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
  if {$slew > $clock_slew_limit && ![[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock]} {
    dict lappend slow_clock_pins [get_full_name [get_nets -of_objects $pin]] $pin
    puts [format "Last ECO: clock slew %.1f ps at %s" [expr {1000.0 * $slew}] [get_full_name $pin]]
  }
}
set clock_buffers 0
dict for {net_name pins} $slow_clock_pins {
  set sum_x 0.0
  set sum_y 0.0
  foreach pin $pins {
    lassign [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getLocation] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set dbu [$block getDbUnitsPerMicron]
  set first [lindex $pins 0]
  set leaf_net [[[sta::sta_to_db_inst [get_cells -of_objects $first]] findITerm [get_property $first lib_pin_name]] getNet]
  set name slew_buffer_clock_[incr clock_buffers]
  set buffer [sta::sta_to_db_inst [insert_buffer -buffer_cell $::env(CLOCK_LEAF_BUFFER) -load_pins $pins \
    -location [list [expr {$sum_x / [llength $pins] / $dbu}] [expr {$sum_y / [llength $pins] / $dbu}]] \
    -buffer_name $name -net_name ${name}_net]]
  set buffer_net [[$buffer findITerm X] getNet]
  $buffer_net setSigType CLOCK
  foreach net [list $leaf_net $buffer_net] {
    dict set touched [$net getName] $net
  }
  puts "Last ECO: [$buffer getName] before [llength $pins] clock pins of $net_name"
}
puts "Last ECO: $clock_buffers clock leaf buffers"

# Buffers at the input ports that drive logic. The stitch joins a chain's first scan register
# straight to its scan input, and only a hold cell, where the chain needed one, stood between.
set input_master [[ord::get_db] findMaster sg13g2_buf_4]
set core [$block getCoreArea]
set input_buffered 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL"} continue
  set net [$bterm getNet]
  if {$net eq "NULL"} continue
  set loads {}
  set bare 0
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$master getName] eq $::env(ANTENNA_DIODE)} continue
    lappend loads $iterm
    if {![regexp {^sg13g2_(buf|dlygate)} [$master getName]]} {
      set bare 1
    }
  }
  if {!$bare} continue
  set index 0
  while {[$block findInst port_buffer_$index] ne "NULL"} {
    incr index
  }
  set buffer [odb::dbInst_create $block $input_master port_buffer_$index]
  set drive [odb::dbNet_create $block port_buffer_${index}_out]
  foreach iterm [$net getITerms] {
    $iterm disconnect
    $iterm connect $drive
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $drive
  set box [$bterm getBBox]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - 4000)}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - 4000)}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  dict set touched [$net getName] $net
  dict set touched [$drive getName] $drive
  incr input_buffered
  puts "Last ECO: port_buffer_$index at [$bterm getName]"
}
puts "Last ECO: $input_buffered input ports buffered"

# Buffers at the output ports that a partition pin drives. The stitch joins the last segment of
# a chain straight to its scan output, and the ports must see a buffer, not a partition's pin.
set port_master [[ord::get_db] findMaster sg13g2_buf_4]
set core [$block getCoreArea]
set buffered 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT"} continue
  set net [$bterm getNet]
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq "" || ![[[$driver getInst] getMaster] isBlock]} continue
  set index 0
  while {[$block findInst port_buffer_$index] ne "NULL"} {
    incr index
  }
  set buffer [odb::dbInst_create $block $port_master port_buffer_$index]
  set drive [odb::dbNet_create $block port_buffer_${index}_in]
  $driver disconnect
  $driver connect $drive
  [$buffer findITerm A] connect $drive
  [$buffer findITerm X] connect $net
  set box [$bterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - 4000)}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - 4000)}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  dict set touched [$net getName] $net
  dict set touched [$drive getName] $drive
  incr buffered
  puts "Last ECO: port_buffer_$index at [$bterm getName], driven by [[$driver getInst] getName]/[[$driver getMTerm] getName]"
}
puts "Last ECO: $buffered output ports buffered"
global_connect

# New cells go to legal sites, and every other cell stays where it is
set kept {}
foreach inst [$block getInsts] {
  if {![regexp {^(port|slew)_buffer_} [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend kept $inst
  }
}
detailed_placement
foreach inst $kept {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Touched nets lose their wires and are routed again
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "Last ECO: [dict size $touched] nets routed again"
global_route -end_incremental -congestion_report_file $reports/$::env(PATCH_TARGET)_congestion.rpt

set route_args [list -output_drc $reports/$::env(PATCH_TARGET)_route_drc.rpt -drc_report_iter_step 5 -verbose 1]
detailed_route {*}$route_args
for {set round 0} {$round < 3} {incr round} {
  set violations [check_antennas -report_file $reports/$::env(PATCH_TARGET)_antennas.rpt]
  puts "Last ECO: antenna round $round, $violations nets over the limit"
  if {$violations == 0} {
    break
  }
  repair_antennas $::env(ANTENNA_DIODE) -iterations 1 -ratio_margin 20
  detailed_route {*}$route_args
}

write_db $::env(FLOW_BUILD)/$::env(PATCH_TARGET).odb
