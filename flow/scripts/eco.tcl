# Repair on the extracted routed database, then incremental routing of what changed
source $::env(FLOW_SCRIPTS)/corners.tcl
source $::env(FLOW_SCRIPTS)/extracted.tcl
set ::clock_tree_built 1
read_stage_corners 5_2_detail_route

set block [ord::get_db_block]
set reports $::env(FLOW_BUILD)/reports

read_extracted 5_2_detail_route $::env(CORNERS)
report_corner_slack "Routed, before ECO"
report_check_types -max_slew -max_capacitance -max_fanout -violators

# Place and master of every cell, to find what the repair touched
array set before {}
foreach inst [$block getInsts] {
  set before([$inst getName]) [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Slew and load were repaired with margins at the global route, yet routed wires still took
# an SRAM address pin over its slew limit, so they are repaired again on the extracted wires.
# Setup and hold are repaired where the extracted wires miss, with no margin, so that a level
# that meets timing keeps its wires.
global_route -start_incremental
# The resizer counts the route stage's antenna diodes as loads against the fanout limit, and
# sign-off does not: with them on their nets, this repair put 26 slow fanout buffers into a
# select net, which cost 1.6 ns of setup. The diodes are off their nets meanwhile.
set diode_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(ANTENNA_DIODE)} {
    set pin [$inst findITerm A]
    if {[$pin getNet] ne "NULL"} {
      lappend diode_pins [list $pin [$pin getNet]]
      $pin disconnect
    }
  }
}
# The repair's own buffers are buf_2 at least, since their new nets are routed only after it:
# a buf_1 that split a net of loads 0.8 mm apart drove 368.5 fF once routed, against its 300 fF.
set_dont_use sg13g2_buf_1
repair_design -match_cell_footprint
unset_dont_use sg13g2_buf_1
foreach entry $diode_pins {
  [lindex $entry 0] connect [lindex $entry 1]
}

# The resizer judges a new buffer on its own estimate and left an SRAM data pin at 0.66 ns
# against its 0.6 ns limit on the extracted wires. A macro input over 95% of its limit gets a
# buffer beside the pin, since sign-off reads the limit a little lower than the flow.
set_max_transition [expr {0.95 * $::env(MACRO_INPUT_SLEW)}] [current_design]
sta::redirect_string_begin
report_check_types -max_slew -violators
set slew_report [sta::redirect_string_end]
set_max_transition 10 [current_design]
set macro_buffers 0
foreach line [split $slew_report \n] {
  if {![regexp {^(\S+)/(\S+)\s+\S+\s+\S+\s+\S+ \(VIOLATED\)} $line -> inst_name pin_name]} {
    continue
  }
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL" || ![[$inst getMaster] isBlock]} {
    continue
  }
  set box [[$inst findITerm $pin_name] getBBox]
  set pin [get_pins $inst_name/$pin_name]
  insert_buffer -buffer_cell $::env(MACRO_INPUT_BUFFER) -load_pins $pin \
    -location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / [$block getDbUnitsPerMicron]}] \
      [expr {([$box yMin] + [$box yMax]) / 2.0 / [$block getDbUnitsPerMicron]}]] \
    -buffer_name macro_input_[incr macro_buffers] -net_name macro_input_${macro_buffers}_net
}
puts "Macro inputs over 95% of their slew limit: $macro_buffers buffers"

repair_timing -setup -verbose
repair_timing -hold -verbose

# A repair's new cells at the SRAM pins get their diodes too
source $::env(FLOW_SCRIPTS)/block_diodes.tcl
if {[place_block_diodes eco_block_diode_]} {
  global_connect
}

# Only new and resized cells move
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

# The router can't read back its own pin-access jogs (DRT-1010, non-orthogonal wire), so every
# signal and clock wire goes and the whole level is routed again on the updated guides. A level
# that the repair left alone keeps its wires.
set touched 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![info exists before($name)] || $before($name) ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
    incr touched
  }
}
puts "ECO: $touched cells added, resized or moved"
if {$touched} {
  set rerouted 0
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
      odb::dbWire_destroy $wire
      incr rerouted
    }
  }
  puts "ECO: $rerouted nets rerouted"
  global_route -end_incremental -congestion_report_file $reports/5_3_congestion.rpt

  set route_args [list -output_drc $reports/5_3_route_drc.rpt -drc_report_iter_step 5 -verbose 1]
  detailed_route {*}$route_args
  for {set round 0} {$round < 2 && [check_antennas -report_file $reports/5_3_antennas.rpt] > 0} {incr round} {
    repair_antennas $::env(ANTENNA_DIODE) -iterations 3
    detailed_route {*}$route_args
  }
  check_antennas -report_file $reports/5_3_antennas.rpt

  # Timing after the repair is the final stage's: a second extraction in this session would
  # scale the capacitance again
  write_db $::env(FLOW_BUILD)/5_3_eco.odb
} else {
  # Extraction dropped the router's patches from this session's database, so the routed level
  # goes on as the router wrote it
  global_route -end_incremental
  file copy -force $::env(FLOW_BUILD)/5_2_detail_route.odb $::env(FLOW_BUILD)/5_3_eco.odb
  file mtime $::env(FLOW_BUILD)/5_3_eco.odb [clock seconds]
}
