include = "signoff/sic.limits.toml"
design = "design.json"
related_clocks = [["clk_core", "clk_d2", "clk_d4"]]

[vars]
build = "build/sic"
layout = "$build/6_final.odb"
stream = "$build/6_final.gds"

[files]
synth = "$build/1_synth.v"
odb = "$layout"
gds = "$stream"

[[mode]]
name = "func"
sdc = ["constraints/sic_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sic_shift.sdc"]

# ports without a budget in the specification
[[timing.port]]
name = "clk_*"
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "rst_n"
modes = ["func"]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "rst_n"
modes = ["shift"]
input_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "scan_en"
modes = ["shift"]
input_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"

# in func mode the scan ports carry no function, since scan_en is held low;
# they are budgeted at 400 ps of the core cycle against clk_core
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.400]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.400]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# the kit ships no usable model of either memory.
[[macro]]
name = "fakeram7_64x256"
model = ["rtl/macros/fakeram7_64x256.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops replace the plain ones after the floorplan, and the chains are stitched by placement"

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "the slave answers NONSEQ and SEQ alike, and IDLE and BUSY alike, so only ahb_htrans[1] is read"

[[allow]]
what = "unread_input"
names = ["sched_data[0]", "sched_data[1]", "sched_data[2]", "sched_data[3]"]
reason = "the number of updates in a window depends only on the window length W rounded down to 16 samples, since the first update's offset (16) and SPAN (96, 160 or 256) are multiples of 16, so synthesis drops the window's bits 3:0"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock domain to the next"

# control port handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.request"]
reason = "request from the clk_fab half, held until acknowledged"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.acknowledge"]
reason = "acknowledge from the clk_d4 half, held until the request falls"

[[crossing]]
scheme = "qualified"
from = ["u_regs.held_address", "u_regs.held_write", "u_regs.held_data"]
reason = "access loaded in the clk_fab half at the edge that raises the request and held, with no reset, until the next request; after a bus reset the next request goes up only once the clk_d4 half has been reset"

[[crossing]]
scheme = "qualified"
from = ["u_regs.answer_data", "u_regs.answer_error"]
reason = "answer held in the clk_d4 half while the acknowledge is raised"

# resets
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "rst_n is asynchronous and enters each clock domain through a two-flop reset synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizers, so the tester drives every reset from the pin"

[[crossing]]
scheme = "synchroniser"
from = ["ahb_hresetn"]
to = ["u_regs.u_bus_reset.stage_1"]
modes = ["func"]
reason = "the bus reset is released on a clk_fab edge and reaches the clk_d4 half through a two-flop reset synchronizer"

# bump pads of each rail, from scripts/bump_sources.tcl on the floorplan
[power]
sources.VDD = [
    ["M9", 9.760, 19.000],
    ["M9", 9.760, 25.000],
    ["M9", 9.760, 31.000],
    ["M9", 59.760, 19.000],
    ["M9", 59.760, 25.000],
    ["M9", 59.760, 31.000],
    ["M9", 109.760, 19.000],
    ["M9", 109.760, 25.000],
    ["M9", 109.760, 31.000],
    ["M9", 159.760, 19.000],
    ["M9", 159.760, 25.000],
    ["M9", 159.760, 31.000],
    ["M9", 209.760, 19.000],
    ["M9", 209.760, 25.000],
    ["M9", 209.760, 31.000],
    ["M9", 9.760, 69.000],
    ["M9", 9.760, 75.000],
    ["M9", 9.760, 81.000],
    ["M9", 59.760, 69.000],
    ["M9", 59.760, 75.000],
    ["M9", 59.760, 81.000],
    ["M9", 109.760, 69.000],
    ["M9", 109.760, 75.000],
    ["M9", 109.760, 81.000],
    ["M9", 159.760, 69.000],
    ["M9", 159.760, 75.000],
    ["M9", 159.760, 81.000],
    ["M9", 209.760, 69.000],
    ["M9", 209.760, 75.000],
    ["M9", 209.760, 81.000],
    ["M9", 9.760, 119.000],
    ["M9", 9.760, 125.000],
    ["M9", 9.760, 131.000],
    ["M9", 59.760, 119.000],
    ["M9", 59.760, 125.000],
    ["M9", 59.760, 131.000],
    ["M9", 109.760, 119.000],
    ["M9", 109.760, 125.000],
    ["M9", 109.760, 131.000],
    ["M9", 159.760, 119.000],
    ["M9", 159.760, 125.000],
    ["M9", 159.760, 131.000],
    ["M9", 209.760, 119.000],
    ["M9", 209.760, 125.000],
    ["M9", 209.760, 131.000],
]
sources.VSS = [
    ["M9", 31.160, 44.000],
    ["M9", 31.160, 50.000],
    ["M9", 31.160, 56.000],
    ["M9", 81.160, 44.000],
    ["M9", 81.160, 50.000],
    ["M9", 81.160, 56.000],
    ["M9", 131.160, 44.000],
    ["M9", 131.160, 50.000],
    ["M9", 131.160, 56.000],
    ["M9", 181.160, 44.000],
    ["M9", 181.160, 50.000],
    ["M9", 181.160, 56.000],
    ["M9", 231.160, 44.000],
    ["M9", 231.160, 50.000],
    ["M9", 231.160, 56.000],
    ["M9", 31.160, 94.000],
    ["M9", 31.160, 100.000],
    ["M9", 31.160, 106.000],
    ["M9", 81.160, 94.000],
    ["M9", 81.160, 100.000],
    ["M9", 81.160, 106.000],
    ["M9", 131.160, 94.000],
    ["M9", 131.160, 100.000],
    ["M9", 131.160, 106.000],
    ["M9", 181.160, 94.000],
    ["M9", 181.160, 100.000],
    ["M9", 181.160, 106.000],
    ["M9", 231.160, 94.000],
    ["M9", 231.160, 100.000],
    ["M9", 231.160, 106.000],
]
