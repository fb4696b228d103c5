# Engine top level in functional mode, 1.5 GHz speed grade (ps, fF)

# Clocks
create_clock -name clk -period 666.7 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
create_clock -name tck -period 20000 [get_ports tck]
set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# On-chip variation
# The partitions come with a view for each corner, so no instance at this
# level takes the wider derate of a typical-only view.
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Test controls
# Functional mode: every clock mux passes clk or pclk.
set_case_analysis 0 [get_ports test_mode]
# Functional mode: scan flops take their functional data and clock gates their enables.
set_case_analysis 0 [get_ports scan_en]

# Drivers and loads
# The column source is a NoC router beside the west edge and the APB, JTAG and
# test sources are in the SoC's fabric, all taken as BUFx4 outputs. The record
# stream's first repeater on its way across the die, and every other receiver,
# is taken as a BUFx4 input behind about 20 um of wire.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl

# Column stream
set outside [at_mean_arrival clk]
set column_inputs [get_ports {s_col_tvalid s_col_tdata[*] s_col_tlast s_col_tdest[*] s_col_tuser[*]}]
set column_outputs [get_ports {s_col_tready s_col_free[*]}]
set_input_delay {*}$outside -max 300 $column_inputs
set_input_delay {*}$outside -min 0 $column_inputs
set_output_delay {*}$outside -max 300 $column_outputs
set_output_delay {*}$outside -min 0 $column_outputs

# Record stream
set record_inputs [get_ports m_rec_tready]
set record_outputs [get_ports {m_rec_tvalid m_rec_tdata[*] m_rec_tlast m_rec_tid[*] m_rec_tuser[*]}]
set_input_delay {*}$outside -max 400 $record_inputs
set_input_delay {*}$outside -min 0 $record_inputs
set_output_delay {*}$outside -max 400 $record_outputs
set_output_delay {*}$outside -min 0 $record_outputs

# Scan ports
# The tester holds the chains still in functional mode, so these budgets
# only keep the ports timed. The chains enter at the east column, up to
# 450 um from the south pins, so 100 ps outside leaves that wire most of the
# period.
set_input_delay {*}$outside -max 100 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 100 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# Core reset
# rst_n is asynchronous at the pin and reaches only its synchronizer, so it
# is bounded to one core period and has no hold check.
set_max_delay 666.7 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# APB
set outside [at_mean_arrival pclk]
set apb_inputs [get_ports {presetn paddr[*] psel penable pwrite pwdata[*]}]
set apb_outputs [get_ports {prdata[*] pready pslverr}]
set_input_delay {*}$outside -max 5000 $apb_inputs
set_input_delay {*}$outside -min 0 $apb_inputs
set_output_delay {*}$outside -max 5000 $apb_outputs
set_output_delay {*}$outside -min 0 $apb_outputs

# irq is a level from a core register that the SoC's interrupt controller
# synchronizes, so its budget stands against pclk like the rest of the APB
# port, and the path from the core is bounded to one pclk period.
set_output_delay {*}$outside -max 5000 [get_ports irq]
set_output_delay {*}$outside -min 0 [get_ports irq]
set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk] -to [get_ports irq]
set_false_path -hold -from [get_clocks clk] -to [get_ports irq]

# JTAG
# TDI and TMS are sampled on the rising edge of tck and TDO changes on the
# falling one, so 8 ns each way leaves the board 40% of the period.
set outside [at_mean_arrival tck]
set_input_delay {*}$outside -max 8000 [get_ports {tms tdi}]
set_input_delay {*}$outside -min 0 [get_ports {tms tdi}]
set_output_delay {*}$outside -max 8000 [get_ports tdo]
set_output_delay {*}$outside -min 0 [get_ports tdo]

# trst_n clears the TAP asynchronously and is released with tck stopped, so
# its recovery path is bounded to half a tck period and has no removal check.
set_max_delay 10000 -ignore_clock_latency -from [get_ports trst_n]
set_false_path -hold -from [get_ports trst_n]

# Clock crossings
# Between pclk and clk every bit goes through a two-flop synchronizer or is
# held stable under the bridge's four-phase request and acknowledge, which
# takes at least two cycles of the capturing clock to be seen. Between tck and
# clk only the BIST start and status bits cross, each into a synchronizer. A
# bound of one core period keeps every crossing shorter than the handshake.
set_max_delay 666.7 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_max_delay 666.7 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_max_delay 666.7 -ignore_clock_latency -from [get_clocks tck] -to [get_clocks clk]
set_max_delay 666.7 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks tck]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks tck] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks tck]

# presetn into the bridge's core side
# The core side keeps a two-flop copy of presetn on clk. The port's budget
# stands against pclk, so the crossing is bounded to a pclk period, as the
# port's paths into pclk are. A later copy only widens the margins of the
# reset's derivation: the core side then takes requests again later.
set_max_delay 10000 -ignore_clock_latency -from [get_ports presetn] -to [get_clocks clk]
