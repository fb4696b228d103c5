# Engine top level in scan shift mode, 1.5 GHz speed grade (ps, fF)

# Shift clocks
# The tester pulses each stagger group's clock 250 ps high every 5 ns, group
# 1 and 2 a third and two thirds of the period after group 0. The clock muxes
# pass them to the partitions of their column, and group 0 also to the top's
# logic and, through pclk's mux, to the APB side.
create_clock -name shift_clk0 -period 5000 -waveform {0 250} [get_ports shift_clk0]
create_clock -name shift_clk1 -period 5000 -waveform {1667 1917} [get_ports shift_clk1]
create_clock -name shift_clk2 -period 5000 -waveform {3333 3583} [get_ports shift_clk2]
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
# Shift mode: every clock mux passes its group's shift clock.
set_case_analysis 1 [get_ports test_mode]
# Shift mode: scan flops take their scan input and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]

# Drivers and loads
# The tester and the SoC's fabric drive every input through a BUFx4, and each
# output sees a BUFx4 input behind about 20 um of wire.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl

# Scan chains
# Every chain enters in group 2 and leaves from the top's segment in group 0.
# The tester has 40% of the shift period on each side. Group 2's registers
# all lie inside u_part2 and u_part5, so where the partitions are hardened
# blocks the top has none on shift_clk2 to take the mean of. Once the tree is
# built the chain inputs then count from the clock at u_part2's clk pin,
# which those registers follow by the partition's own tree, so the budget is
# the tighter one. Timed flat, the partitions' registers are there to count
# from.
set chain_clock [list -clock shift_clk2]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  if {[get_property [get_pins u_part2/clk] is_hierarchical]} {
    set chain_clock [at_mean_arrival shift_clk2]
  } else {
    set chain_clock [list -clock shift_clk2 -reference_pin [get_pins u_part2/clk]]
  }
}
set_input_delay {*}$chain_clock -max 2000 [get_ports {scan_in[*]}]
set_input_delay {*}$chain_clock -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}[at_mean_arrival shift_clk0] -max 2000 [get_ports {scan_out[*]}]
set_output_delay {*}[at_mean_arrival shift_clk0] -min 0 [get_ports {scan_out[*]}]

# Functional ports
# The top's registers all run on group 0 in shift, so the stream and APB
# ports keep the same 40% against it.
set outside [at_mean_arrival shift_clk0]
set functional_inputs [get_ports {s_col_tvalid s_col_tdata[*] s_col_tlast s_col_tdest[*] s_col_tuser[*]
  m_rec_tready presetn paddr[*] psel penable pwrite pwdata[*]}]
set functional_outputs [get_ports {s_col_tready s_col_free[*] m_rec_tvalid m_rec_tdata[*] m_rec_tlast
  m_rec_tid[*] m_rec_tuser[*] prdata[*] pready pslverr irq}]
set_input_delay {*}$outside -max 2000 $functional_inputs
set_input_delay {*}$outside -min 0 $functional_inputs
set_output_delay {*}$outside -max 2000 $functional_outputs
set_output_delay {*}$outside -min 0 $functional_outputs

# Core reset
# rst_n is asynchronous at the pin and reaches only its synchronizer, so it
# is bounded to one core period and has no hold check.
set_max_delay 666.7 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# JTAG
# The TAP keeps running on tck in shift, with the same budgets as in
# functional mode.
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
# Between tck and the core's group 0 only the BIST start and status bits
# cross, each into a two-flop synchronizer. They keep the functional bound of
# one core period, since the wires are the same in both modes.
set_max_delay 666.7 -ignore_clock_latency -from [get_clocks tck] -to [get_clocks shift_clk0]
set_max_delay 666.7 -ignore_clock_latency -from [get_clocks shift_clk0] -to [get_clocks tck]
set_false_path -hold -from [get_clocks tck] -to [get_clocks shift_clk0]
set_false_path -hold -from [get_clocks shift_clk0] -to [get_clocks tck]
