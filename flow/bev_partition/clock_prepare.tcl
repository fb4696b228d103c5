# Clock tree preparation

# Wire values
# The tree's trunks run on M5, at about 19 ohm/um, where the platform's
# estimate for clock wires is 51 ohm/um. Left at that, the builder would
# buffer far more often than the routed tree needs.
set_wire_rc -clock -layer M5

# SRAM clock pins
# The builder would give the 13 macros a tree of their own, clocked well
# ahead of the registers, and every macro input would then need hold
# buffers. Their clock pins leave the net here, and the step after the tree
# hangs each on the register tree beside it.
set block [ord::get_db_block]
set detached 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    [$inst findITerm clk] disconnect
    incr detached
  }
}
puts "Clock preparation: $detached macro clock pins detached"
