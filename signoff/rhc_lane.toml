include = "signoff/rhc_lane.limits.toml"
design = "designs/rhc_lane.json"

[files]
synth = "build/rhc_lane/1_synth.v"
odb = "build/rhc_lane/6_final.odb"
gds = "build/rhc_lane/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rhc_lane.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rhc_lane.shift.sdc"]

# MACROS
[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

# Not in the lane, but in the rest of the design that the top bench runs around it
[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.sv"]

[[macro]]
name = "tx_phy"
model = ["tb/tx_phy_model.sv"]

# PORT BUDGETS
# Derived in the constraints notes from the top floorplan: the lane keeps 27% of the
# period on each port path and the top's wire and register take 70%.
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.659]
output_ns = [0.0, 0.659]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flow swaps flops for scan flops and stitches the chains after synthesis, so only the netlist has them"

[power]
workload = "test=workload"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["cfg_wdata[16]", "cfg_wdata[17]", "cfg_wdata[18]", "cfg_wdata[19]", "cfg_wdata[20]", "cfg_wdata[21]", "cfg_wdata[22]", "cfg_wdata[23]", "cfg_wdata[24]", "cfg_wdata[25]", "cfg_wdata[26]", "cfg_wdata[27]", "cfg_wdata[28]", "cfg_wdata[29]", "cfg_wdata[30]", "cfg_wdata[31]", "dose_step[1]"]
reason = "the configuration bus carries 32-bit writes and no lane register is wider than 16 bits, and of the step number the lane reads only bit 0 (reorder half) and bit 2 (base set)"

[[allow]]
what = "constant_output"
names = ["gray_addr[6]", "gray_addr[14]"]
reason = "the high row bit of each slot's half-word address is fixed, because slot A serves rows 0 to 3 and slot B rows 4 to 7"
