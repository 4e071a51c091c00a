# clk
create_clock -name clk -period 938 [get_ports clk]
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

# mode: scan shift and test bypass are off in func
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# drive and load
set data_inputs [get_ports -filter "direction == input" {s_axi_* m_axi_* walk_* fill_* sd_* rst_n scan_in*}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# cluster port, west edge: the top's 375 ps outside its pins plus 75 ps for its port buffers
set west_inputs [get_ports -filter "direction == input" s_axi_*]
set west_outputs [get_ports -filter "direction == output" s_axi_*]
set_input_delay {*}$outside -max 450 $west_inputs
set_input_delay {*}$outside -min 0 $west_inputs
set_output_delay {*}$outside -max 450 $west_outputs
set_output_delay {*}$outside -min 0 $west_outputs

# fabric port, walker, fill, shootdown and status, east edge: the top's register slices and walker take 610 ps across the die
set east_inputs [get_ports -filter "direction == input" {m_axi_* walk_* fill_* sd_*}]
set east_outputs [get_ports -filter "direction == output" {m_axi_* walk_* sd_* stat_*}]
set_input_delay {*}$outside -max 610 $east_inputs
# the top's earliest arrival at these pins at FF, less 10 ps (slice plan, section Port budgets, minimum input delays)
set_input_delay {*}$outside -min 11 [get_ports -filter "direction == input" m_axi_*]
set_input_delay {*}$outside -min 29 [get_ports -filter "direction == input" walk_*]
set_input_delay {*}$outside -min 13 [get_ports -filter "direction == input" fill_*]
set_input_delay {*}$outside -min 9 [get_ports -filter "direction == input" sd_*]
set_output_delay {*}$outside -max 610 $east_outputs
set_output_delay {*}$outside -min 0 $east_outputs

# core reset from the top's synchronizer, which keeps 300 ps and leaves the slice time for its reset tree
set_input_delay {*}$outside -max 300 [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]

# scan ports, north edge
set_input_delay {*}$outside -max 469 [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max 469 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
