# Constraints of the tdi_slice partition, sourced by one file for each mode

source /opt/signoff/sdc.tcl

# Core clock
set clock_period [dict get {func 8.695 capture 8.695 mbist 8.695 shift 40.0 flow 8.695} $sdc_mode]
create_clock -name clk -period $clock_period [get_ports clk]
set_clock_uncertainty -setup 0.3 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]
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
    # Functional use and MBIST run with the reset synchronizer in the path
    set_case_analysis 0 [get_ports test_mode]
    # Scan multiplexers pass functional data outside scan shift
    set_case_analysis 0 [get_ports scan_en]
  }
  shift {
    # Scan shift drives every reset from the pin
    set_case_analysis 1 [get_ports test_mode]
    # Scan multiplexers pass the chain during shift
    set_case_analysis 1 [get_ports scan_en]
  }
  capture {
    # Scan capture drives every reset from the pin
    set_case_analysis 1 [get_ports test_mode]
    # Scan multiplexers pass functional data during capture
    set_case_analysis 0 [get_ports scan_en]
  }
}

# Drivers and loads
set_max_fanout 8 [current_design]
if {[info exists ::timing_views] && $::timing_views} {
  # The abstract's arcs would carry the clock driver's delay, so the views are written without it
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X [delete_from_list [all_inputs] [get_ports clk]]
} else {
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.020 [all_outputs]

# Port budgets, counted from the mean clock arrival at the registers
set outside [at_mean_arrival clk]
if {$sdc_mode eq "shift"} {
  set north_input 20.0
  set north_output 20.0
  set south_input 20.0
  set south_output 20.0
} else {
  # The top's ADC ports see 3.8 ns in and 4.8 ns out, and its port buffers and wire to the north edge add about 0.4 ns.
  # The south ports meet registers of the top, so the period is shared about equally.
  set north_input 4.2
  set north_output 5.2
  set south_input 4.35
  set south_output 4.35
}

# ADC bus
set adc_inputs [get_ports {adc_valid adc_first adc_data[*]}]
set_input_delay {*}$outside -max $north_input $adc_inputs
set_input_delay {*}$outside -min 0.0 $adc_inputs
set_output_delay {*}$outside -max $north_output [get_ports adc_ready]
set_output_delay {*}$outside -min 0.0 [get_ports adc_ready]

# Row descriptors
set desc_inputs [get_ports {desc_valid desc_band[*] desc_stage[*] desc_slot[*] desc_drop}]
set_input_delay {*}$outside -max $south_input $desc_inputs
set_input_delay {*}$outside -min 0.0 $desc_inputs
set_output_delay {*}$outside -max $south_output [get_ports desc_ready]
set_output_delay {*}$outside -min 0.0 [get_ports desc_ready]

# Finished lines
set line_outputs [get_ports {line_valid line_data[*] line_band[*] line_last}]
set_input_delay {*}$outside -max $south_input [get_ports line_ready]
set_input_delay {*}$outside -min 0.0 [get_ports line_ready]
set_output_delay {*}$outside -max $south_output $line_outputs
set_output_delay {*}$outside -min 0.0 $line_outputs

# MBIST
set mbist_inputs [get_ports {mbist_start mbist_passes[*]}]
set mbist_outputs [get_ports {mbist_busy mbist_fail[*] mbist_fail_addr[*]}]
set_input_delay {*}$outside -max $south_input $mbist_inputs
set_input_delay {*}$outside -min 0.0 $mbist_inputs
set_output_delay {*}$outside -max $south_output $mbist_outputs
set_output_delay {*}$outside -min 0.0 $mbist_outputs

# Control and status
set status_outputs [get_ports {stat_idle stat_frame_error stat_latency_max[*]}]
set_input_delay {*}$outside -max $south_input [get_ports ctl_clear]
set_input_delay {*}$outside -min 0.0 [get_ports ctl_clear]
set_output_delay {*}$outside -max $south_output $status_outputs
set_output_delay {*}$outside -min 0.0 $status_outputs

# Reset and test. The flow leaves the scan enable free only so that hold repair sees the shift
# paths. Every sign-off mode holds it constant, so in the flow it has no outside delay.
set test_inputs [get_ports {rst_n test_mode scan_in[*]}]
set_input_delay {*}$outside -max $south_input $test_inputs
set_input_delay {*}$outside -min 0.0 $test_inputs
set_input_delay {*}$outside -max [expr {$sdc_mode eq "flow" ? 0.0 : $south_input}] [get_ports scan_en]
set_input_delay {*}$outside -min 0.0 [get_ports scan_en]
set_output_delay {*}$outside -max $south_output [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[*]}]
