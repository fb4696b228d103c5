# Camera partition, 1.5 GHz speed grade: implementation settings
include = "signoff/bev_partition_1500.limits.toml"
design = "designs/bev_partition_1500.json"

[vars]
build = "build/bev_partition_1500"

[files]
synth = "$build/synth/bev_partition.v"
def = "$build/final/bev_partition.def"
gds = "$build/final/bev_partition.gds"

# Macro power from the specification: every 64x256 macro can be read every
# cycle, and the angle table is read once a column.
[power]
macro_mw.fakeram7_64x256 = 1.5
macro_mw.fakeram7_128x64 = 0.1

[[mode]]
name = "func"
sdc = ["constraints/bev_partition_1500.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bev_partition.shift.sdc"]

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/macro_models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["rtl/macro_models/fakeram7_128x64.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and chains are stitched after the first global placement"

# Port budgets
# The top takes 60% of the period on its side of every partition pin, so the
# partition's own SDC leaves 400 ps outside. In shift the same pins run at 5 ns.
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5
against = "mean"

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5
against = "mean"

# Coverage exclusion, unreachable from the ports
[[coverage.exclude]]
module = "bev_resampler"
text = ["default: begin"]
reason = "state is a 3-bit code with six states, each with its own arm; the default arm only catches the two unused codes, which no input sequence reaches from reset"

# A stuck bit in the 64x256 macro model must fail the bench's BIST run
[[fault]]
patch = "tests/faults/stuck_bit.patch"
fails = "bench"

