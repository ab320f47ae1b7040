# Constraints of the surcoat_tdi top, sourced by one file for each mode

source /opt/signoff/sdc.tcl

# Core clock
set clock_period [dict get {func 8.695 capture 8.695 mbist 8.695 shift 40.0 flow 8.695} $sdc_mode]
create_clock -name clk -period $clock_period [get_ports clk]

# Configuration ring and TAP, asynchronous to the core and to each other
create_clock -name ring_clk -period 40.0 [get_ports ring_clk]
create_clock -name tap_tck -period 50.0 [get_ports tap_tck]

set_clock_uncertainty -setup 0.3 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Test controls
switch $sdc_mode {
  func - mbist {
    # Functional use and MBIST: resets through their synchronizers, ring node on ring_clk
    set_case_analysis 0 [get_ports test_mode]
    # Scan multiplexers pass functional data outside scan shift
    set_case_analysis 0 [get_ports scan_en]
  }
  shift {
    # Scan shift: resets from the pin, ring node on clk through the test clock mux
    set_case_analysis 1 [get_ports test_mode]
    # Scan multiplexers pass the chain during shift
    set_case_analysis 1 [get_ports scan_en]
  }
  capture {
    # Scan capture: resets from the pin, ring node on clk through the test clock mux
    set_case_analysis 1 [get_ports test_mode]
    # Scan multiplexers pass functional data during capture
    set_case_analysis 0 [get_ports scan_en]
    # The tester holds the core reset inactive through the capture pulses and applies
    # it only at the shift rate, where the shift mode times its release from the pin
    set_case_analysis 1 [get_ports rst_n]
  }
  flow {
    # The flow builds the ring clock tree from ring_clk, the functional source of the test clock mux
    set_case_analysis 0 [get_ports test_mode]
  }
}

# Drivers and loads
set_max_fanout 8 [current_design]
if {[info exists ::timing_views] && $::timing_views} {
  # The hand-off views' arcs would carry the clock drivers' delay, so the views are written without it
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X [delete_from_list [all_inputs] [get_ports {clk ring_clk tap_tck}]]
} else {
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.020 [all_outputs]
set_load 0.050 [get_ports {out_valid out_data[*] out_first out_last}]

# Core ports, counted from the mean clock arrival at the registers
set outside [at_mean_arrival clk]
if {$sdc_mode eq "shift"} {
  set core_input 20.0
  set core_output 20.0
  set out_input 20.0
  set out_output 20.0
} else {
  # The column circuits abut the ADC side, and the serializer is across the die
  set core_input 3.8
  set core_output 4.8
  set out_input 4.8
  set out_output 4.8
}

# ADC buses
set adc_inputs [get_ports {adc*_valid adc*_first adc*_data[*]}]
set_input_delay {*}$outside -max $core_input $adc_inputs
set_input_delay {*}$outside -min 0.0 $adc_inputs
set_output_delay {*}$outside -max $core_output [get_ports {adc*_ready}]
set_output_delay {*}$outside -min 0.0 [get_ports {adc*_ready}]

# Row control
set_input_delay {*}$outside -max $core_input [get_ports {row_sync row_ready}]
set_input_delay {*}$outside -min 0.0 [get_ports {row_sync row_ready}]
set_output_delay {*}$outside -max $core_output [get_ports {row_valid row_index[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {row_valid row_index[*]}]

# Output bus
set out_outputs [get_ports {out_valid out_data[*] out_first out_last}]
set_input_delay {*}$outside -max $out_input [get_ports out_ready]
set_input_delay {*}$outside -min 0.0 [get_ports out_ready]
set_output_delay {*}$outside -max $out_output $out_outputs
set_output_delay {*}$outside -min 0.0 $out_outputs

# Reset and test. The flow leaves the scan enable free only so that hold repair sees the shift
# paths. Every sign-off mode holds it constant, so in the flow it has no outside delay.
set test_inputs [get_ports {rst_n test_mode scan_in[*]}]
set_input_delay {*}$outside -max $core_input $test_inputs
set_input_delay {*}$outside -min 0.0 $test_inputs
set_input_delay {*}$outside -max [expr {$sdc_mode eq "flow" ? 0.0 : $core_input}] [get_ports scan_en]
set_input_delay {*}$outside -min 0.0 [get_ports scan_en]
set_output_delay {*}$outside -max $core_output [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[*]}]

# Configuration ring, half its period outside, counted at its clock pin
set ring_inputs [get_ports {ring_rst_n ring_in_valid ring_in_data[*]}]
set ring_outputs [get_ports {ring_out_valid ring_out_data[*]}]
set_input_delay -clock ring_clk -max 20.0 $ring_inputs
set_input_delay -clock ring_clk -min 0.0 $ring_inputs
set_output_delay -clock ring_clk -max 20.0 $ring_outputs
set_output_delay -clock ring_clk -min 0.0 $ring_outputs

# TAP, half its period outside, counted at its clock pin
set tap_inputs [get_ports {tap_trst_n tap_tms tap_tdi}]
set_input_delay -clock tap_tck -max 25.0 $tap_inputs
set_input_delay -clock tap_tck -min 0.0 $tap_inputs
set_output_delay -clock tap_tck -max 25.0 [get_ports tap_tdo]
set_output_delay -clock tap_tck -min 0.0 [get_ports tap_tdo]

# Clock crossings
if {$sdc_mode ne "shift" && $sdc_mode ne "capture"} {
  # Ring node and configuration registers: a four-phase handshake holds address and data
  # stable until the request has crossed, so each path needs only to settle within a core period
  set_max_delay $clock_period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
  set_max_delay $clock_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
  set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
  set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
}
if {$sdc_mode eq "capture"} {
  # In capture the ring node runs on clk, while its ports keep their budget against ring_clk.
  # A port path then crosses, and is bounded by one ring period from the pin, with its hold kept.
  set_max_delay 40.0 -from [get_clocks ring_clk] -to [get_clocks clk]
  set_max_delay 40.0 -from [get_clocks clk] -to [get_clocks ring_clk]
}
# TAP and MBIST control: a four-phase level handshake holds the pass count and the results
# stable until the request or the done has crossed, so each path needs only to settle within a core period
set_max_delay $clock_period -ignore_clock_latency -from [get_clocks tap_tck] -to [get_clocks clk]
set_max_delay $clock_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks tap_tck]
set_false_path -hold -from [get_clocks tap_tck] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks tap_tck]
