# Engine top level after ECO 2: the memory BIST status mend on release 1.2's
# final layout
include = ["signoff/bev_pool.limits.toml", "signoff/bev_pool.common.toml"]
design = "designs/bev_pool_eco2.json"

[vars]
build = "build"

[files]
synth = "$build/bev_pool_eco2/synth/bev_pool.v"
def = "$build/bev_pool_eco2/final/bev_pool.def"
gds = "$build/bev_pool_eco2/final/bev_pool.gds"

[[mode]]
name = "func"
sdc = ["constraints/bev_pool_eco1.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bev_pool.shift.sdc"]

# The core side's copy of presetn, from ECO 1
[[crossing]]
scheme = "synchroniser"
from = ["presetn"]
to = ["u_apb_bridge.u_preset_core_sync.meta"]
reason = "presetn reaches the core side only through its two-flop synchronizer on clk (bev_sync), whose output gates the taking of requests and the clearing of blocked"

# Memory BIST status into the TAP
[[crossing]]
scheme = "synchroniser"
from = ["u_mbist_ctrl.done", "u_mbist_ctrl.fail", "u_mbist_ctrl.fail_vector", "u_mbist_ctrl.refused", "u_mbist_ctrl.running"]
reason = "ten two-flop synchronizers (bev_sync) into tck, whose word the TAP's status_seen takes only when two successive tck samples agree; the SDC bounds every bit's path into the first flops to one clk period (740.7 ps) by set_max_delay, far below the 20 ns tck period, so a change of the word reaches all ten first flops within one tck edge of each other and a word mixed from before and after it never stands for two samples"

# Release 1.2's final layout after ECO 1, which ECO 2 may change only beside
# the BIST control and the TAP
[frozen]
start = "$build/bev_pool_eco1/final/bev_pool.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = [
  # the new registers, on the clock nets of refused and of each bit's status synchronizer
  "u_mbist_ctrl.refused_in_check*",
  "u_tap.status_last*",
  "u_tap.status_seen*",
  # ECO 1's logic that fed only the D pins of refused and of dr_shift[1] to dr_shift[10]
  "_52038_",
  "_52039_",
  "_52040_",
  "_52041_",
  "_52042_",
  "_52043_",
  "_52044_",
  "_52045_",
  "_52046_",
  "_52047_",
  "_52048_",
  "_52049_",
  "_52050_",
  "_52051_",
  "_52052_",
  "_52053_",
  "_52054_",
  "_52055_",
  "_52056_",
  "_52057_",
  "_52058_",
  "_52059_",
  "_52060_",
  "_52061_",
  "_52062_",
  "_52063_",
  "_52064_",
  "_52065_",
  "_52066_",
  "_52067_",
  "_52068_",
  "_52070_",
  "_52071_",
  "_52354_",
  "_52356_",
  "_52358_",
  "_52359_",
]
reason = "ECO 2 adds the BIST control's refused_in_check and the TAP's status_last and status_seen with the logic of eleven registers beside them, and sweeps the cells that fed those registers alone"

# Bounds on the ECO, from the patch
# Synthesis of the mended RTL changes the next state of eleven registers
# (refused, dr_shift[1] to dr_shift[10]) and adds 21 (refused_in_check,
# status_last[9:0], status_seen[9:0]). The cones of all 32 hold 116 cells,
# so 137 cells come in. The eleven registers' cones in ECO 1's netlist hold
# 75 cells, the most that the sweep can remove. The other cells are locked.
# The edits create 137 nets and touch 70 more (55 that the new cells read,
# 4 clock nets that gain sinks and the 11 old D nets), 207 in all, so the
# router may move at most as many neighbours again.
[[goal]]
figure = "cells_added"
max = 137

[[goal]]
figure = "cells_removed"
max = 75

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 414
