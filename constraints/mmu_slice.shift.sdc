# clk, scan shift at 100 MHz
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# the way SRAMs have a typical view only, so they get twice the derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_256x34]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_256x34]

# mode: every register shifts, every clock gate is open
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# drive and load
set data_inputs [get_ports -filter "direction == input" {s_axi_* m_axi_* walk_* fill_* sd_* rst_n scan_in*}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# every port: the tester keeps a fifth of the shift period
set_input_delay {*}$outside -max 2000 $data_inputs
set_input_delay {*}$outside -min 0 $data_inputs
# inputs that the top drives from its own logic across the die: the top's earliest arrival at FF in shift, as in func,
# less 10 ps (slice plan, section Port budgets, minimum input delays)
set_input_delay {*}$outside -min 11 [get_ports -filter "direction == input" m_axi_*]
set_input_delay {*}$outside -min 29 [get_ports -filter "direction == input" walk_*]
set_input_delay {*}$outside -min 13 [get_ports -filter "direction == input" fill_*]
set_input_delay {*}$outside -min 9 [get_ports -filter "direction == input" sd_*]
set_output_delay {*}$outside -max 2000 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
