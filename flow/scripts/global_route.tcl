# Global route of the repaired tree, antenna repair, and setup and hold on the routed estimate
source $::env(FLOW_SCRIPTS)/corners.tcl
set ::clock_tree_built 1
read_stage_corners 4_cts

# Diodes at the hardened blocks' pins before the route, placed as close as legal
source $::env(FLOW_SCRIPTS)/block_diodes.tcl
if {[place_block_diodes block_diode_]} {
  global_connect
  set_placement_padding -global -left 1 -right 1
  detailed_placement
  set_placement_padding -global -left 0 -right 0
}

# Metal2 and Metal3 keep room for pin access, since detailed routing slows where they are crowded
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-$::env(MAX_ROUTING_LAYER) $::env(UPPER_LAYER_ADJUSTMENT)

# Without -allow_congestion the stage stops on any overflow, before detailed routing is tried
set reports $::env(FLOW_BUILD)/reports
file mkdir $reports
pin_access
global_route -congestion_report_file $reports/5_1_congestion.rpt -verbose

# Timing on the routed estimate, and an incremental repair of what it shows
estimate_parasitics -global_routing
report_corner_slack "Global route"
set_placement_padding -global -left 1 -right 1
global_route -start_incremental
# Slew and load get margins, since the routed and extracted wires loaded the SRAMs' DOUT nets up
# to 40% more than this estimate
repair_design -match_cell_footprint -slew_margin 20 -cap_margin 40
repair_timing -setup_margin $::env(SETUP_SLACK_MARGIN) -hold_margin $::env(HOLD_SLACK_MARGIN) \
  -repair_tns $::env(TNS_END_PERCENT) -match_cell_footprint -verbose
place_block_diodes block_diode_
detailed_placement
global_route -end_incremental -congestion_report_file $reports/5_1_congestion_repaired.rpt

# Antenna diodes, with the router's own incremental pass for the new pins
repair_antennas $::env(ANTENNA_DIODE) -iterations 5 -ratio_margin 20
check_placement -verbose
set_placement_padding -global -left 0 -right 0
check_antennas -report_file $reports/5_1_antennas.rpt

estimate_parasitics -global_routing
report_corner_slack "Global route repaired"

# Legalizing the repair's buffers can move one a few hundred um, off a net that crosses a
# partition, and the incremental routes of the moved cells then decide the routed timing: in the
# trial at 8.695 ns the repair reached +0.018 ns and the routes after legalization and the diodes
# read -2.660 ns, against -2.340 ns once routed (run 126). The setup misses on those routes are
# repaired once more, with the diodes' nets routed again where the repair changed them.
if {[sta::worst_slack_cmd max] < 0} {
  global_route -start_incremental
  set_placement_padding -global -left 1 -right 1
  repair_design -match_cell_footprint -slew_margin 20 -cap_margin 40
  repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns $::env(TNS_END_PERCENT) \
    -match_cell_footprint -verbose
  place_block_diodes block_diode_
  detailed_placement
  global_route -end_incremental -congestion_report_file $reports/5_1_congestion_second.rpt
  repair_antennas $::env(ANTENNA_DIODE) -iterations 2 -ratio_margin 20
  check_placement -verbose
  set_placement_padding -global -left 0 -right 0
  check_antennas -report_file $reports/5_1_antennas.rpt
  estimate_parasitics -global_routing
  report_corner_slack "Global route after the second repair"
}
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3
report_clock_skew -setup -scenes slow
report_clock_skew -hold -scenes fast
report_design_area

write_db $::env(FLOW_BUILD)/5_1_global_route.odb
