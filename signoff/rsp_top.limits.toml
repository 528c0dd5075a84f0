# Valaam-RSP top level: the specification's limits
kind = "block"
kit = "asap7"

# planned cells of the top's own logic: 75,000, from its first synthesis (75,204 cells); the first estimate
# of 16,000 did not count the stage registers of four 256-bit streams, the crossbar and the write buffers
cells = 75000

# static drop at full-load activity: 2.4% in all (3% at 1.25 times full load), 2.0% of it in the top
[limits]
ir_drop_pct = 2.0

# the top routes on M1 to M7; M8 and M9 carry power
[routing]
top_layer = "M7"
top_supply_layer = "M9"

# SRAM power for the drop analysis: 4 mW per single-port SRAM
[power.macro_mw]
fakeram7_256x34 = 4.0
fakeram7_64x256 = 4.0

# core clock
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.027]

# APB clock
[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# scan shift, both clocks
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# ingress streams from the adjacent transport engine
[[timing.port]]
name = "ing_*"
modes = ["func"]
input_ns = [0.0, 0.364]
output_ns = [0.0, 0.364]

# AXI4 read and write ports to the far host fabric
[[timing.port]]
name = "axr_*"
modes = ["func"]
input_ns = [0.0, 0.455]
output_ns = [0.0, 0.455]

[[timing.port]]
name = "axw*"
modes = ["func"]
input_ns = [0.0, 0.455]
output_ns = [0.0, 0.455]

# APB from the management complex
[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

# first write beat at most 20 cycles after the first ingress beat, without contention
[[goal]]
figure = "bench_latency_cycles"
max = 20

# one beat per cycle into a lane on long fragments
[[goal]]
figure = "bench_beat_rate_pct"
min = 100

# a new fragment every second cycle into a lane on single-beat fragments
[[goal]]
figure = "bench_packet_rate_pct"
min = 50

# outline fixed at RTL freeze: 832.0 x 258.1 um, four lanes and three channels across, the south band set
# by the top's wiring
[[goal]]
figure = "die_area_um2"
min = 214500
max = 215000
