# Valaam-RSP lane partition
include = "signoff/rsp_lane.limits.toml"
design = "designs/rsp_lane.json"

[files]
synth = "build/lane/synth.v"
def = "build/lane/final.def"
gds = "build/lane/final.gds"

# port budgets of the lane (the plan's derivation of lane port budgets)
[[timing.port]]
name = "rst_n"
input_ns = [0.0, 0.25]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "*"
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.659]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# functional mode at 1.1 GHz
[[mode]]
name = "func"
sdc = ["constraints/rsp_lane.sdc"]

# scan shift at 100 MHz
[[mode]]
name = "shift"
sdc = ["constraints/rsp_lane.sdc"]

# SRAMs, with the project's own simulation models
[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.v"]

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.v"]

# the top's directory SRAMs, which the lane's bench simulates around it
[[macro]]
name = "fakeram7_256x34"
model = ["models/fakeram7_256x34.v"]

# scan chains
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"

# test_mode stands on the lane's boundary for the top's test wiring, but the lane holds no clock gate
[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the lane's clock is gated at the top's root gates, so the lane holds no clock gate whose test enable it would drive; the port stays so that the lane's ports match the plan's lane interface"
