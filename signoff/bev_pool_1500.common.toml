# Engine top level, 1.5 GHz speed grade: settings beside the limits

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/macro_models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["rtl/macro_models/fakeram7_128x64.sv"]

[[macro]]
name = "bev_partition"
lef = "$build/bev_partition_1500/views/bev_partition.lef"
gds = "$build/bev_partition_1500/final/bev_partition.gds"
lib = { slow = "$build/bev_partition_1500/views/bev_partition_SS.lib", typical = "$build/bev_partition_1500/views/bev_partition_TT.lib", fast = "$build/bev_partition_1500/views/bev_partition_FF.lib" }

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

# Coverage exclusions, each unreachable from the ports at the specification's clocks
[[coverage.exclude]]
module = "bev_resampler"
text = ["default: begin"]
reason = "state is a 3-bit code with six states, each with its own arm; the default arm only catches the two unused codes, which no input sequence reaches from reset"

[[coverage.exclude]]
module = "bev_col_dist"
text = ["end else if (stage_in_move[k]) begin"]
reason = "a stage holds its main register only while the registered col_tready of its partition is low; a partition raises col_tready in the first cycle out of reset and keeps it high until the next core reset, which clears the stage on the same edge, and a record starts only after col_free, which rises later, so the stage skid register never loads"

# Clock-domain crossings
# pclk, tck and clk are asynchronous to one another. The APB bridge crosses
# by a four-phase handshake whose request and acknowledge pass two-flop
# synchronizers, and its held address, data and result are taken only once
# the synchronized request or acknowledge says they are stable. The BIST
# status into the TAP stands in the top's own settings, as in release
# 1.2's.
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_bridge.ack", "u_apb_bridge.blocked", "u_apb_bridge.flush", "u_apb_bridge.flush_done", "u_apb_bridge.req", "u_apb_bridge.u_ack_sync.q[0]", "u_tap.mbist_start"]
reason = "two-flop synchronizers (bev_sync): the bridge's request, acknowledge, flush after presetn and core-in-reset flag, and the TAP's BIST start level into the core"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_ctrl.u_rst_sync.meta"]
reason = "rst_n is asserted and released through the reset synchronizer into clk"

[[crossing]]
scheme = "qualified"
from = ["u_apb_bridge.hold_addr", "u_apb_bridge.hold_wdata", "u_apb_bridge.hold_write"]
to = ["u_apb_bridge.access_addr", "u_apb_bridge.access_wdata", "u_apb_bridge.access_write"]
reason = "held stable on the pclk side while the request is high, and taken in clk only on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_apb_bridge.result_rdata", "u_apb_bridge.result_error"]
to = ["u_apb_bridge.prdata", "u_apb_bridge.pslverr"]
reason = "held stable on the clk side while the acknowledge is high, and taken in pclk only on the synchronized acknowledge"

[[crossing]]
scheme = "other"
from = ["trst_n"]
to = ["u_tap.instruction", "u_tap.mbist_start", "u_tap.state", "u_tap.tdo"]
reason = "trst_n resets the TAP asynchronously, as IEEE 1149.1 allows; the tester holds tck while it asserts and releases trst_n, so a release never meets a tck edge"

[[crossing]]
scheme = "other"
from = ["u_regs.irq"]
to = ["irq"]
reason = "irq is a level from a clk register, asynchronous to pclk by the specification; the interrupt controller that receives it synchronizes it"

# The core side's copy of presetn
[[crossing]]
scheme = "synchroniser"
from = ["presetn"]
to = ["u_apb_bridge.u_preset_core_sync.meta"]
reason = "presetn reaches the core side only through its two-flop synchronizer on clk (bev_sync), whose output gates the taking of requests and the clearing of blocked"
