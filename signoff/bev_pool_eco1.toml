# Engine top level after ECO 1: the APB bridge's power-on fix on release 1.0's
# final layout
include = ["signoff/bev_pool.limits.toml", "signoff/bev_pool.common.toml"]
design = "designs/bev_pool_eco1.json"

[vars]
build = "build"

[files]
synth = "$build/bev_pool_eco1/synth/bev_pool.v"
def = "$build/bev_pool_eco1/final/bev_pool.def"
gds = "$build/bev_pool_eco1/final/bev_pool.gds"

[[mode]]
name = "func"
sdc = ["constraints/bev_pool_eco1.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bev_pool.shift.sdc"]

# The core side's copy of presetn
[[crossing]]
scheme = "synchroniser"
from = ["presetn"]
to = ["u_apb_bridge.u_preset_core_sync.meta"]
reason = "presetn reaches the core side only through its two-flop synchronizer on clk (bev_sync), whose output gates the taking of requests and the clearing of blocked"

# Memory BIST status into the TAP, as in release 1.0
[[crossing]]
scheme = "synchroniser"
from = ["u_mbist_ctrl.done", "u_mbist_ctrl.fail", "u_mbist_ctrl.fail_vector", "u_mbist_ctrl.refused", "u_mbist_ctrl.running"]
reason = "ten independent two-flop synchronizers (bev_sync) into tck, whose outputs the MBIST data register captures directly; bits of one change of the word can resolve one tck edge apart, so a capture can mix the status before a change with the status after it, the fault that ECO 2 mends"

# Release 1.0's final layout, which the ECO may change only beside the bridge
[frozen]
start = "$build/bev_pool/final/bev_pool.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = [
  # the two registers of the core side's copy of presetn, on the bridge's clock net
  "u_apb_bridge.u_preset_core_sync.meta$_DFF_P_",
  "u_apb_bridge.u_preset_core_sync.q$_DFF_P_",
  # release 1.0's logic that fed only the D pins of access_valid, blocked and core_state[0]
  "_52012_",
  "_52014_",
  "_52330_",
  # release 1.0's hold buffers on m_rec_tready's branch and on scan_in[10], whose
  # hold margin at FF exceeds their delay; flat timing missed setup at SS on both
  "hold135685",
  "hold166196",
]
reason = "ECO 1 adds the bridge's copy of presetn and the logic of three registers beside the bridge, sweeps the cells that fed those registers alone, and takes two surplus hold buffers off the port paths that flat timing missed"

# Bounds on the ECO, from the patch
# Synthesis of the patched bridge changes the next state of three registers
# (access_valid, blocked, core_state[0]), whose new cones hold 17 cells, and
# adds two registers. Their cones in release 1.0's netlist hold 14 cells, the
# most that the sweep can remove; the two hold buffers that the ECO takes off
# flat timing's missing paths count against the same bound. The other cells
# are locked, and the edits touch 35 nets, so the router may move at most as
# many neighbours again.
[[goal]]
figure = "cells_added"
max = 19

[[goal]]
figure = "cells_removed"
max = 14

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 70
