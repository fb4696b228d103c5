# Engine top level: implementation settings
include = "signoff/bev_pool.limits.toml"
design = "designs/bev_pool.json"

[files]
synth = "build/bev_pool/synth/bev_pool.v"
def = "build/bev_pool/final/bev_pool.def"
gds = "build/bev_pool/final/bev_pool.gds"

[[mode]]
name = "func"
sdc = ["constraints/bev_pool.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bev_pool.shift.sdc"]

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/macro_models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["rtl/macro_models/fakeram7_128x64.sv"]

[[macro]]
name = "bev_partition"
lef = "build/bev_partition/views/bev_partition.lef"
gds = "build/bev_partition/final/bev_partition.gds"
lib = { slow = "build/bev_partition/views/bev_partition_SS.lib", typical = "build/bev_partition/views/bev_partition_TT.lib", fast = "build/bev_partition/views/bev_partition_FF.lib" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and chains are stitched after the first global placement"

# Port budgets beyond the specification's stream and APB budgets
# Scan pins are tester pins that are only exercised in shift, where the pulse
# leaves 2 ns either side; in func they hold static values. JTAG gives the
# tester 8 ns either side of a 20 ns tck.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.1]
output_ns = [0.0, 0.1]

[[timing.port]]
name = ["tms", "tdi", "tdo"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

# A stuck bit in the 64x256 macro model must fail the bench's BIST run
[[fault]]
patch = "tests/faults/stuck_bit.patch"
fails = "bench"
