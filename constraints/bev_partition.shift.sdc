# Camera partition in scan shift mode (ps, fF)

# Shift clock
# The tester pulses each stagger group's shift clock 250 ps high every 5 ns, and
# the top's clock mux brings the group's clock to this pin.
create_clock -name shift_clk -period 5000 -waveform {0 250} [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks shift_clk]
set_clock_uncertainty -hold 8 [get_clocks shift_clk]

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
# Shift mode: the top's clock mux passes the shift clock, and every macro's chip enable is blocked.
set_case_analysis 1 [get_ports test_mode]
# Shift mode: scan flops take their scan input and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]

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
# takes 60% of the shift period on its side, which leaves 3000 ps outside.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival shift_clk]

# Clock and reset
set_input_delay {*}$outside -max 3000 [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]

# Column input
set column_inputs [get_ports {col_tvalid col_tdata[*] col_tlast col_tuser[*]}]
set column_outputs [get_ports {col_tready col_free}]
set_input_delay {*}$outside -max 3000 $column_inputs
set_input_delay {*}$outside -min 0 $column_inputs
set_output_delay {*}$outside -max 3000 $column_outputs
set_output_delay {*}$outside -min 0 $column_outputs

# Record output
set record_inputs [get_ports rec_tready]
set record_outputs [get_ports {rec_tvalid rec_tdata[*] rec_tlast rec_tuser[*]}]
set_input_delay {*}$outside -max 3000 $record_inputs
set_input_delay {*}$outside -min 0 $record_inputs
set_output_delay {*}$outside -max 3000 $record_outputs
set_output_delay {*}$outside -min 0 $record_outputs

# Configuration port
set config_inputs [get_ports {cfg_valid cfg_write cfg_addr[*] cfg_wdata[*]}]
set config_outputs [get_ports {cfg_ready cfg_rvalid cfg_rdata[*] cfg_error}]
set_input_delay {*}$outside -max 3000 $config_inputs
set_input_delay {*}$outside -min 0 $config_inputs
set_output_delay {*}$outside -max 3000 $config_outputs
set_output_delay {*}$outside -min 0 $config_outputs

# Memory BIST
set bist_inputs [get_ports mbist_start]
set bist_outputs [get_ports {mbist_done mbist_fail}]
set_input_delay {*}$outside -max 3000 $bist_inputs
set_input_delay {*}$outside -min 0 $bist_inputs
set_output_delay {*}$outside -max 3000 $bist_outputs
set_output_delay {*}$outside -min 0 $bist_outputs

# Scan chains
set_input_delay {*}$outside -max 3000 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 3000 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
