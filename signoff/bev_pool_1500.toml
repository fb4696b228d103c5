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
