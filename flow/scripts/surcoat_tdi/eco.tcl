# Repair on the extracted routed top, then routing of the whole level again. Unlike the
# partition's ECO, the global route starts afresh: the incremental router lost pin positions of
# nets at the partitions' pins during the setup repair (GRT-0703).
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

# Slew and load, setup, slew and load again, then hold. Enable nets of cloned clock gates came
# out up to half a picofarad with slews of several nanoseconds, and the setup repair crashed on
# them, so slew and load come first. In run 21 the setup repair after that left 70 pins over the
# slew limit (up to 5.6 ns) and 46 over the load limit once routed, so they are repaired again
# after it, with margins. Setup and hold get small margins, because the level is routed again
# afterwards and its timing moves with the new wires (the fast corner's hold went from
# -0.157 ns before the ECO to -0.254 ns at sign-off). The resizer counts the route stage's
# antenna diodes as loads against the fanout limit and sign-off does not, so the diodes are off
# their nets during the electrical repairs.
proc diodes_off {} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $::env(ANTENNA_DIODE)} {
      set pin [$inst findITerm A]
      if {[$pin getNet] ne "NULL"} {
        lappend pins [list $pin [$pin getNet]]
        $pin disconnect
      }
    }
  }
  return $pins
}
proc diodes_on {pins} {
  foreach entry $pins {
    [lindex $entry 0] connect [lindex $entry 1]
  }
}

set diode_pins [diodes_off]
repair_design
diodes_on $diode_pins

repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -verbose

set diode_pins [diodes_off]
repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_CAP_MARGIN)
diodes_on $diode_pins

repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose
report_corner_slack "Repaired, before routing"
report_check_types -max_slew -max_capacitance -max_fanout -violators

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
# signal and clock wire goes and the whole level is routed again. A level that the repair left
# alone keeps its wires.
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

  # Layers and reserves as in the global route stage
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  set_global_routing_layer_adjustment Metal2 0.65
  set_global_routing_layer_adjustment Metal3 0.5
  set_global_routing_layer_adjustment Metal4-$::env(MAX_ROUTING_LAYER) $::env(UPPER_LAYER_ADJUSTMENT)
  # The stage's global route cleared its last overflows in extra iterations, and with the repair's
  # cells about 27 remained (Metal5, beside a TopMetal1 strap's via stacks), so the detailed
  # router is left to settle them and is judged by its own violation count
  pin_access
  global_route -allow_congestion -congestion_report_file $reports/5_3_congestion.rpt -verbose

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
  file copy -force $::env(FLOW_BUILD)/5_2_detail_route.odb $::env(FLOW_BUILD)/5_3_eco.odb
  file mtime $::env(FLOW_BUILD)/5_3_eco.odb [clock seconds]
}
