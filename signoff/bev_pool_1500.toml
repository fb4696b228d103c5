# Engine top level, 1.5 GHz speed grade: implementation settings
include = ["signoff/bev_pool_1500.limits.toml", "signoff/bev_pool_1500.common.toml", "signoff/bev_pool_1500.sources.toml"]
design = "designs/bev_pool_1500.json"

# A whole run reads a snapshot of the build with -D build=FOLDER
[vars]
build = "build"

[files]
synth = "$build/bev_pool_1500/synth/bev_pool.v"
def = "$build/bev_pool_1500/final/bev_pool.def"
gds = "$build/bev_pool_1500/final/bev_pool.gds"

[[mode]]
name = "func"
sdc = ["constraints/bev_pool_1500.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bev_pool_1500.shift.sdc"]

# Memory BIST status into the TAP
[[crossing]]
scheme = "synchroniser"
from = ["u_mbist_ctrl.done", "u_mbist_ctrl.fail", "u_mbist_ctrl.fail_vector", "u_mbist_ctrl.refused", "u_mbist_ctrl.running"]
reason = "ten two-flop synchronizers (bev_sync) into tck, whose word the TAP's status_seen takes only when two successive tck samples agree; the SDC bounds every bit's path into the first flops to one clk period (666.7 ps) by set_max_delay, far below the 20 ns tck period, so a change of the word reaches all ten first flops within one tck edge of each other and a word mixed from before and after it never stands for two samples"
