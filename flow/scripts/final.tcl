# Fill, supplies of the fill, and the level's final database, DEF and netlist with routed timing
source $::env(FLOW_SCRIPTS)/corners.tcl
source $::env(FLOW_SCRIPTS)/extracted.tcl
set ::clock_tree_built 1
read_stage_corners $::env(FLOW_PREVIOUS)

# Fillers only: decap cells placed after routing can break spacing to the wires
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# Written ahead of extraction, which drops the router's patches. The GDS is streamed from
# the DEF in the results folder, where the streaming's technology file looks.
write_db $::env(FLOW_BUILD)/6_final.odb
write_def $::env(RESULTS_DIR)/6_final.def
set fill {}
foreach master $::env(FILL_CELLS) {
  lappend fill $master
}
write_verilog -remove_cells $fill $::env(FLOW_BUILD)/6_final.v

# Timing on the extracted wires at both corners
read_extracted 6_final $::env(CORNERS)
report_corner_slack "Final"
report_clock_skew -setup -scenes slow
report_clock_skew -hold -scenes fast

# Insertion delay at the registers alone, without the early SRAMs and the clock gates: latest
# arrival at the slow corner and earliest at the fast one
set late {}
set early {}
foreach pin [get_pins -hierarchical */CLK] {
  if {![string match *lgcp* [get_property [get_cells -of_objects $pin] ref_name]]} {
    lappend late [get_property $pin arrival_max_rise]
    lappend early [get_property $pin arrival_min_rise]
  }
}
puts [format "Register clock pins: %d, slow %.3f to %.3f ns, fast %.3f to %.3f ns" [llength $late] \
  [tcl::mathfunc::min {*}$late] [tcl::mathfunc::max {*}$late] [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$early]]

report_checks -path_delay max -group_path_count 3 -digits 3
report_checks -path_delay min -group_path_count 3 -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
