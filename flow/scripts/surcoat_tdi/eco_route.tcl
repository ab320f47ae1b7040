# Second session of the top's ECO: a fresh global route of the repaired level, a second repair
# on its estimate, and routing of the whole level
source $::env(FLOW_SCRIPTS)/corners.tcl
set ::clock_tree_built 1
read_stage_corners 5_3_eco_repaired

set block [ord::get_db_block]
set reports $::env(FLOW_BUILD)/reports

# Master of every cell, to find what this session resizes or adds
array set before {}
foreach inst [$block getInsts] {
  set before([$inst getName]) [[$inst getMaster] getName]
}

# The router can't read back its own pin-access jogs (DRT-1010, non-orthogonal wire), so every
# signal and clock wire goes and the whole level is routed again
set rerouted 0
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
    odb::dbWire_destroy $wire
    incr rerouted
  }
}
puts "ECO: $rerouted nets rerouted"

# Antenna diodes stay off their nets until the repairs are done, as in the first session. Taken
# off after the estimate, they stop the resizer with EST-0104 (inconsistent parasitics state).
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

# Layers and reserves as in the global route stage. The stage's global route cleared its last
# overflows in extra iterations, and with the repair's cells about 27 remained (Metal5, beside a
# TopMetal1 strap's via stacks), so the detailed router is left to settle them and is judged by
# its own violation count.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-$::env(MAX_ROUTING_LAYER) $::env(UPPER_LAYER_ADJUSTMENT)
pin_access
global_route -allow_congestion -congestion_report_file $reports/5_3_congestion.rpt -verbose

# The second repair works on the global route's estimate, since the placement estimate stops
# repair_design with EST-0104 on a level that has routing guides
estimate_parasitics -global_routing
report_corner_slack "Global route estimate after the first repair"
global_route -start_incremental

repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_CAP_MARGIN)

# Only this session's new and resized cells move
proc place_changed {} {
  global before
  set kept {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[info exists before($name)] && $before($name) eq [[$inst getMaster] getName]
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
}
place_changed
# The incremental routes only report congestion, since the full route after them and the detailed
# router judge the level. A clean rebuild (run 56) stopped here with GRT-0116 after the repairs
# had moved a cell by 371 um, where the full route before had no overflow.
global_route -end_incremental -allow_congestion -congestion_report_file $reports/5_3_congestion_repaired.rpt

# Diodes back, and a fresh global route with their pins. Setup is repaired only now, with the
# diodes' load in the estimate: repaired with them off its nets, run 33 lost 0.65 ns when they
# came back. The fanout repair above is the one that must not see them.
foreach entry $diode_pins {
  [lindex $entry 0] connect [lindex $entry 1]
}
source $::env(FLOW_SCRIPTS)/block_diodes.tcl
if {[place_block_diodes eco_block_diode_]} {
  global_connect
  place_changed
}
global_route -allow_congestion -congestion_report_file $reports/5_3_congestion_repaired.rpt
estimate_parasitics -global_routing
report_corner_slack "Global route with the diodes, before the setup repair"
global_route -start_incremental
# Hold stays as the first session repaired it on the extracted wires. On this estimate the gated
# clocks of the intake entries read up to 0.7 ns of hold misses at the fast corner that the
# extracted level did not have, and the hold repair could not settle them.
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -verbose
report_check_types -max_slew -max_capacitance -max_fanout -violators
place_changed
global_route -end_incremental -allow_congestion -congestion_report_file $reports/5_3_congestion_repaired.rpt
estimate_parasitics -global_routing
report_corner_slack "Global route after the second repair"

# Antenna repair keeps a margin: run 24 ended with one net at a ratio of 297.7 after two rounds
set route_args [list -output_drc $reports/5_3_route_drc.rpt -drc_report_iter_step 5 -verbose 1]
detailed_route {*}$route_args
for {set round 0} {$round < 3} {incr round} {
  set violations [check_antennas -report_file $reports/5_3_antennas.rpt]
  puts "ECO: antenna round $round, $violations nets over the limit"
  if {$violations == 0} {
    break
  }
  repair_antennas $::env(ANTENNA_DIODE) -iterations 1 -ratio_margin 20
  detailed_route {*}$route_args
}
if {[check_antennas -report_file $reports/5_3_antennas.rpt] > 0} {
  puts "ECO: antenna violations remain after three rounds"
}

# Timing after the repair is the final stage's
write_db $::env(FLOW_BUILD)/5_3_eco.odb
