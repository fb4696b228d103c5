# Engine top level after ECO 1, functional mode
source [file join [file dirname [info script]] bev_pool.func.sdc]

# presetn into the bridge's core side
# The core side keeps a two-flop copy of presetn on clk. The port's budget
# stands against pclk, so the crossing is bounded to a pclk period, as the
# port's paths into pclk are. A later copy only widens the margins of the
# reset's derivation: the core side then takes requests again later.
set_max_delay 10000 -ignore_clock_latency -from [get_ports presetn] -to [get_clocks clk]
