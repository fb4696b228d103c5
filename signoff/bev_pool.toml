# Engine top level: implementation settings
include = ["signoff/bev_pool.limits.toml", "signoff/bev_pool.common.toml"]
design = "designs/bev_pool.json"

# A whole run reads a snapshot of the build with -D build=FOLDER
[vars]
build = "build"

[files]
synth = "$build/bev_pool/synth/bev_pool.v"
def = "$build/bev_pool/final/bev_pool.def"
gds = "$build/bev_pool/final/bev_pool.gds"

[[mode]]
name = "func"
sdc = ["constraints/bev_pool.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bev_pool.shift.sdc"]

# Memory BIST with a stuck cell in one macro of every partition, rotated over
# all 13 macros by the macro models
[[extra_bench]]
top = "bev_tb"
files = ["tb/bev_tb.sv"]
plusargs = ["+test=bist_faults +stuck_cells"]

# Memory BIST status into the TAP
[[crossing]]
scheme = "synchroniser"
from = ["u_mbist_ctrl.done", "u_mbist_ctrl.fail", "u_mbist_ctrl.fail_vector", "u_mbist_ctrl.refused", "u_mbist_ctrl.running"]
reason = "ten independent two-flop synchronizers (bev_sync) into tck, whose outputs the MBIST data register captures directly; bits of one change of the word can resolve one tck edge apart, so a capture can mix the status before a change with the status after it, the fault that ECO 2 mends"
