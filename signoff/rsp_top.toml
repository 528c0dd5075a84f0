# Valaam-RSP top level
include = ["signoff/rsp_top.limits.toml", "signoff/rsp_top.bumps.toml"]
design = "design.json"

# time-outs of the top's checks, three times the default for its 75,000 own cells and four lanes
patience = 3

[files]
synth = "build/top/synth.v"
def = "build/top/final.def"
gds = "build/top/final.gds"

# budgets in scan shift, as in functional mode
[[timing.port]]
name = "ing_*"
modes = ["shift"]
input_ns = [0.0, 0.364]
output_ns = [0.0, 0.364]

[[timing.port]]
name = "axr_*"
modes = ["shift"]
input_ns = [0.0, 0.455]
output_ns = [0.0, 0.455]

[[timing.port]]
name = "axw*"
modes = ["shift"]
input_ns = [0.0, 0.455]
output_ns = [0.0, 0.455]

[[timing.port]]
name = "apb_*"
modes = ["shift"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

# resets, scan and test ports (the plan's lane port budgets hold the derivation)
[[timing.port]]
name = "rst_n"
input_ns = [0.0, 0.0]

[[timing.port]]
name = "presetn"
input_ns = [0.0, 0.0]

[[timing.port]]
name = "scan_en"
input_ns = [0.0, 0.0]

[[timing.port]]
name = "test_mode"
input_ns = [0.0, 0.0]

[[timing.port]]
name = "scan_*"
input_ns = [0.0, 0.25]
output_ns = [0.0, 0.25]

# drivers and loads of every port
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# functional mode at 1.1 GHz with the APB clock at 100 MHz
[[mode]]
name = "func"
sdc = ["constraints/rsp_top.sdc"]

# scan shift at 100 MHz on both clocks
[[mode]]
name = "shift"
sdc = ["constraints/rsp_top.sdc"]

# the lane partition, placed four times
[[macro]]
name = "rsp_lane"
lef = "build/lane/views/rsp_lane.lef"
gds = "build/lane/final.gds"
lib = { slow = "build/lane/views/rsp_lane_slow.lib", typical = "build/lane/views/rsp_lane_typical.lib", fast = "build/lane/views/rsp_lane_fast.lib" }
report = "build/signoff-lane/report.json"

# SRAMs of the top, and those inside the lane
[[macro]]
name = "fakeram7_256x34"
model = ["models/fakeram7_256x34.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.v"]

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.v"]

# scan chains of the top and of the lanes
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"

# code that no legal input reaches
[[coverage.exclude]]
module = "rsp_slot_alloc"
text = ["if (access_grant) begin", "if (read_valid) begin"]
reason = "The directory grants the allocator in the cycle that it asks, since the grant is the request itself, and returns the allocator's read in the next cycle. These conditions therefore always hold in READ, INSTALL and COMPARE, and their branches are left out whole."

[[coverage.exclude]]
module = "rsp_slot_alloc"
text = ["default: begin"]
reason = "The allocator's state register is reset to IDLE and only ever loaded with its six named states, so no input reaches the unused state codes."

[[coverage.exclude]]
module = "rsp_apb_regs"
text = ["if (!apb_psel || apb_penable) begin"]
reason = "The slave enters its response state at the edge that ends a setup phase, or during an access phase, so the master is in its access phase or idle there and the condition always holds. Only a setup phase held for a second cycle would fail it, and APB does not allow one."

# fixed fields of the AXI ports: 32-byte INCR beats, window reads of two beats, bursts of at most 16 beats,
# line-aligned write addresses and one ID bit a lane (the interface specification, AXI4 ports)
[[allow]]
what = "constant_output"
names = ["axr_arburst", "axr_arlen", "axr_arsize", "axw0_awaddr[0]", "axw0_awaddr[1]", "axw0_awaddr[2]",
         "axw0_awaddr[3]", "axw0_awaddr[4]", "axw0_awburst", "axw0_awid[1]", "axw0_awid[2]", "axw0_awid[3]",
         "axw0_awlen[4]", "axw0_awlen[5]", "axw0_awlen[6]", "axw0_awlen[7]", "axw0_awsize", "axw1_awaddr[0]",
         "axw1_awaddr[1]", "axw1_awaddr[2]", "axw1_awaddr[3]", "axw1_awaddr[4]", "axw1_awburst", "axw1_awid[1]",
         "axw1_awid[2]", "axw1_awid[3]", "axw1_awlen[4]", "axw1_awlen[5]", "axw1_awlen[6]", "axw1_awlen[7]",
         "axw1_awsize"]
reason = "AXI fields that the specification fixes: every beat is 32 bytes, INCR, window reads have one length, bursts hold at most 16 beats at line-aligned addresses, and a write ID names only the lane"

# inputs that the specification ignores
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "axw0_bid", "axw1_bid"]
reason = "registers are word-aligned, so address bits 1:0 are ignored, and write responses are counted per port in order, so their ID is not read"

# clock-domain crossings (the plan's clocks, gating and reset; the interface specification, Registers)
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.acknowledge", "u_apb_regs.request"]
reason = "the APB access crosses by a four-phase request and acknowledge, each level through a two-flop synchronizer on an ungated clock"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_sync.u_core_sync.first_stage"]
reason = "the core reset pin is asynchronous and is synchronized into clk by two flip-flops"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_reset_sync.u_apb_core_sync.first_stage", "u_reset_sync.u_apb_sync.first_stage"]
reason = "the APB reset pin is asynchronous and is synchronized into pclk, and into clk for the core side of the APB crossing, by two flip-flops each"

[[crossing]]
scheme = "reset"
from = ["u_reset_sync.u_core_sync.second_stage"]
reason = "the synchronized core reset reaches the APB side through a two-flop synchronizer, so that APB accesses during a core reset end with an error"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.request_data", "u_apb_regs.request_address", "u_apb_regs.request_write"]
reason = "the APB side holds the access's address, write flag and data from before it raises the request until the acknowledge falls, and the core side loads its registers only on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.read_data"]
to = ["u_apb_regs.apb_prdata"]
reason = "the core side holds the read data from before it raises the acknowledge until the request falls, and the APB side takes it only on the synchronized acknowledge"
