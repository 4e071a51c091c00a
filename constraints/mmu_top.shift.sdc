# clk, scan shift at 100 MHz
# ctl_clk is not created: test_mode holds its gate open, so the control registers shift on clk
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# the table SRAMs have a typical view only, so they get twice the derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_2048x39]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_2048x39]

# mode: every register shifts, every clock gate is open, both synchronizers are bypassed
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# drive and load
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# every data port: the tester keeps a fifth of the shift period
set resets [get_ports {rst_n rst_ctl_n}]
set data_inputs [get_ports -filter "direction == input" {s*_axi_* m*_axi_* ctl_* clk_div_phase scan_in*}]
set_input_delay {*}$outside -max 2000 $data_inputs
set_input_delay {*}$outside -min 0 $data_inputs
set_output_delay {*}$outside -max 2000 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]

# resets
set_input_delay {*}$outside 0 $resets
# rst_n and rst_ctl_n are asynchronous and enter two-register synchronizers: bound the skew of their arrival at the first stage to one clk cycle
set_max_delay 938 -ignore_clock_latency -from $resets
# no hold check on an asynchronous input, since the synchronizer resolves any arrival
set_false_path -hold -from $resets
