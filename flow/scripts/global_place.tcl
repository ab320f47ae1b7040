# Global placement, then port buffers and repair of slew, capacitance, fanout and setup
source $::env(FLOW_SCRIPTS)/load.tcl
read_stage 2_5_pdn

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Timing-driven placement stays off (GPL_TIMING_DRIVEN) with the scan flops in the netlist
set place_args [list -density $::env(PLACE_DENSITY) -pad_left 1 -pad_right 1]
if {$::env(GPL_ROUTABILITY_DRIVEN)} {
  lappend place_args -routability_driven
}
if {$::env(GPL_TIMING_DRIVEN)} {
  lappend place_args -timing_driven
}
global_placement {*}$place_args

# A buffer at every port, then electrical repair
estimate_parasitics -placement
# Inputs that the flow's constraints hold constant (FLOW_CONSTANT_INPUTS, as PORT=VALUE) are
# passed by buffer_ports and repair_design, but sign-off judges their slew and load in every
# mode, so they are freed for the port buffers and the electrical repair
set constant_inputs [expr {[info exists ::env(FLOW_CONSTANT_INPUTS)] ? $::env(FLOW_CONSTANT_INPUTS) : ""}]
foreach entry $constant_inputs {
  lassign [split $entry =] port value
  unset_case_analysis [get_ports $port]
}
buffer_ports

# A partition drives its outputs through small buffers that the top's repair neither sizes nor
# buffers, and in the trial at 8.695 ns a routed line_data net of 1.6 mm reached 4.7 ns of slew.
# Each partition output gets a buffer of its own beside its pin (PARTITION_OUTPUT_BUFFER).
if {[info exists ::env(PARTITION_OUTPUT_BUFFER)]} {
  set block [ord::get_db_block]
  set partition_outputs 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $::env(PARTITION)} {
      continue
    }
    foreach pin [$inst getITerms] {
      set net [$pin getNet]
      if {![$pin isOutputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
        continue
      }
      set box [$pin getBBox]
      set place [list [expr {([$box xMin] + [$box xMax]) / 2.0 / [$block getDbUnitsPerMicron]}] \
        [expr {[$box yMin] / double([$block getDbUnitsPerMicron])}]]
      incr partition_outputs
      insert_buffer -net [get_nets [$net getName]] -buffer_cell $::env(PARTITION_OUTPUT_BUFFER) -location $place \
        -buffer_name partition_output_$partition_outputs -net_name partition_output_net_$partition_outputs
    }
  }
  puts "Partition outputs: $partition_outputs buffers"
}
set repair_args {-match_cell_footprint}
if {[info exists ::env(REPAIR_BUFFER_GAIN)]} {
  lappend repair_args -buffer_gain $::env(REPAIR_BUFFER_GAIN)
}
repair_design {*}$repair_args
foreach entry $constant_inputs {
  lassign [split $entry =] port value
  set_case_analysis $value [get_ports $port]
}

# Setup repair on the placed netlist. Hold waits for the clock tree.
repair_timing -setup -repair_tns $::env(TNS_END_PERCENT) -match_cell_footprint
report_design_area

write_db $::env(FLOW_BUILD)/3_1_global_place.odb
