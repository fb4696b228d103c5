# Clock tree preparation

# Wire values
# The trunks run on M5 and above, at about 19 ohm/um, where the platform's
# estimate for clock wires is 51 ohm/um.
set_wire_rc -clock -layer M5

# Partition clock pins
# The builder would balance the six partitions by the clock tree figure of
# their view, and put the top's registers some 550 ps down a tree to meet
# them. Their clk pins leave the tree here, and the step after the tree
# drives each through its group's spine, leading the top's registers by the
# partition's own insertion delay.
set block [ord::get_db_block]
set detached 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    [$inst findITerm clk] disconnect
    incr detached
  }
}
puts "Clock preparation: $detached partition clock pins detached"

