# Valaam-RSP lane partition: the specification's limits
kind = "block"
kit = "asap7"

# planned cells of one lane: 50,000, from its first synthesis at a window depth of 4 (50,453 cells); the
# first estimate of 26,000 did not count the lane's 256-bit stage, buffer and credit registers
cells = 50000

# static drop at full-load activity: 2.4% in all (3% at 1.25 times full load), 0.4% of it in the lane
[limits]
ir_drop_pct = 0.4

# lanes route on M1 to M6; M7 and above belong to the top
[routing]
top_layer = "M6"
top_supply_layer = "M6"

# SRAM power for the drop analysis: 4 mW per single-port SRAM, 3 mW per 64x64 register file
[power.macro_mw]
fakeram7_64x256 = 4.0
fakeram_256x64 = 4.0
fakeregfile_64x64 = 3.0

# core clock
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.027]

# scan shift
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# outline fixed at RTL freeze: 199.4 x 133.7 um, the 3:2 rectangle that 54% utilization gives
[[goal]]
figure = "die_area_um2"
min = 26600
max = 26700
