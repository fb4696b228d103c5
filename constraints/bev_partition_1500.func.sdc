# Camera partition in functional mode, 1.5 GHz speed grade (ps, fF)

# Core clock
create_clock -name clk -period 666.7 [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM macros have a typical view only, so they take 10% either way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_64x256]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_64x256]
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_128x64]

# Test controls
# Functional mode: the top's clock mux passes clk, and scan shift is off.
set_case_analysis 0 [get_ports test_mode]
# Functional mode: scan flops take their functional data and clock gates their enables.
set_case_analysis 0 [get_ports scan_en]

# Boundary drivers and loads
# The top drives each partition input from a flop through a BUFx4 in the
# channel beside the pin, and catches each output with the same buffer, so an
# output sees that buffer's input and up to about 20 um of wire.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# Slew limit
# The SRAM macros allow 227 ps at their pins (their Liberty default), which
# the timer does not check at input pins, so the limit holds for every net.
set_max_transition 227 [current_design]

# Port budgets
# Both levels count from the mean clock arrival at their own registers. The top
# takes 60% of the period on its side, which leaves 400 ps outside.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Clock and reset
set_input_delay {*}$outside -max 400 [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]

# Column input
set column_inputs [get_ports {col_tvalid col_tdata[*] col_tlast col_tuser[*]}]
set column_outputs [get_ports {col_tready col_free}]
set_input_delay {*}$outside -max 400 $column_inputs
set_input_delay {*}$outside -min 0 $column_inputs
set_output_delay {*}$outside -max 400 $column_outputs
set_output_delay {*}$outside -min 0 $column_outputs

# Record output
set record_inputs [get_ports rec_tready]
set record_outputs [get_ports {rec_tvalid rec_tdata[*] rec_tlast rec_tuser[*]}]
set_input_delay {*}$outside -max 400 $record_inputs
set_input_delay {*}$outside -min 0 $record_inputs
set_output_delay {*}$outside -max 400 $record_outputs
set_output_delay {*}$outside -min 0 $record_outputs

# Configuration port
set config_inputs [get_ports {cfg_valid cfg_write cfg_addr[*] cfg_wdata[*]}]
set config_outputs [get_ports {cfg_ready cfg_rvalid cfg_rdata[*] cfg_error}]
set_input_delay {*}$outside -max 400 $config_inputs
set_input_delay {*}$outside -min 0 $config_inputs
set_output_delay {*}$outside -max 400 $config_outputs
set_output_delay {*}$outside -min 0 $config_outputs

# Memory BIST
set bist_inputs [get_ports mbist_start]
set bist_outputs [get_ports {mbist_done mbist_fail}]
set_input_delay {*}$outside -max 400 $bist_inputs
set_input_delay {*}$outside -min 0 $bist_inputs
set_output_delay {*}$outside -max 400 $bist_outputs
set_output_delay {*}$outside -min 0 $bist_outputs

# Scan chains
set_input_delay {*}$outside -max 400 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 400 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
