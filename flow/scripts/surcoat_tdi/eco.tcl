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

# Pin swaps crashed the repair here (a signal 11 in the global router's callback on the
# disconnected pin, run 65), so the setup repair goes without them
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_pin_swap -verbose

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

# A level that the repair left alone keeps its wires
set touched 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![info exists before($name)] || $before($name) ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
    incr touched
  }
}
puts "ECO: $touched cells added, resized or moved"
if {$touched} {
  # The repairs' new nets have no extracted wires and time as ideal, so a long net split by a
  # buffer looked free: run 24 read +0.015 ns here and -1.450 ns once routed, on a gate enable
  # behind a buf_1 wire buffer. OpenROAD's estimate can't replace parasitics read from SPEF
  # in one session (EST-0104), so a second session routes the repaired level globally, times
  # and repairs it again on that estimate, and routes it.
  write_db $::env(FLOW_BUILD)/5_3_eco_repaired.odb
  exec [info nameofexecutable] -no_init -no_splash -exit -threads [sta::thread_count] \
    $::env(FLOW_SCRIPTS)/surcoat_tdi/eco_route.tcl >@ stdout 2>@ stderr
} else {
  # Extraction dropped the router's patches from this session's database, so the routed level
  # goes on as the router wrote it
  file copy -force $::env(FLOW_BUILD)/5_2_detail_route.odb $::env(FLOW_BUILD)/5_3_eco.odb
  file mtime $::env(FLOW_BUILD)/5_3_eco.odb [clock seconds]
}
