# clk
create_clock -name clk -period 938 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# ctl_clk, the AXI4-Lite clock
# the gate passes one clk pulse in two, so the waveform is the high phase of every second clk cycle
set ctl_gate [get_cells -filter "ref_name =~ ICG*" u_ctl_clock_gate*]
if {[llength $ctl_gate] != 1} {
    error "expected one clock gate in u_ctl_clock_gate, found [llength $ctl_gate]"
}
create_generated_clock -name ctl_clk -source [get_ports clk] -edges {1 2 5} [get_pins -of_objects $ctl_gate -filter "direction == output"]
set_clock_uncertainty -setup 30 [get_clocks ctl_clk]
set_clock_uncertainty -hold 10 [get_clocks ctl_clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# the table SRAMs have a typical view only, so they get twice the derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_2048x39]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_2048x39]

# mode: scan shift and test bypass are off in func
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# drive and load
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set control_outside [at_mean_arrival ctl_clk]

# cluster ports, west edge
set west_inputs [get_ports -filter "direction == input" s*_axi_*]
set west_outputs [get_ports -filter "direction == output" s*_axi_*]
set_input_delay {*}$outside -max 375 $west_inputs
set_input_delay {*}$outside -min 0 $west_inputs
set_output_delay {*}$outside -max 375 $west_outputs
set_output_delay {*}$outside -min 0 $west_outputs

# fabric ports, east edge
set east_inputs [get_ports -filter "direction == input" m*_axi_*]
set east_outputs [get_ports -filter "direction == output" m*_axi_*]
set_input_delay {*}$outside -max 425 $east_inputs
set_input_delay {*}$outside -min 0 $east_inputs
set_output_delay {*}$outside -max 425 $east_outputs
set_output_delay {*}$outside -min 0 $east_outputs

# control port and interrupt, north edge
set control_inputs [get_ports -filter "direction == input" ctl_*]
set control_outputs [get_ports -filter "direction == output" ctl_*]
set_input_delay {*}$control_outside -max 940 $control_inputs
set_input_delay {*}$control_outside -min 0 $control_inputs
set_output_delay {*}$control_outside -max 940 $control_outputs
set_output_delay {*}$control_outside -min 0 $control_outputs

# divider phase and scan, north edge
set_input_delay {*}$outside -max 469 [get_ports {clk_div_phase scan_in*}]
set_input_delay {*}$outside -min 0 [get_ports {clk_div_phase scan_in*}]
set_output_delay {*}$outside -max 469 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# resets
set resets [get_ports {rst_n rst_ctl_n}]
set_input_delay {*}$outside 0 $resets
# rst_n and rst_ctl_n are asynchronous and enter two-register synchronizers: bound the skew of their arrival at the first stage to one clk cycle
set_max_delay 938 -ignore_clock_latency -from $resets
# no hold check on an asynchronous input, since the synchronizer resolves any arrival
set_false_path -hold -from $resets
