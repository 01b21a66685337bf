design = "designs/kalausi_rhc.json"
patience = 3

[[mode]]
name = "func"
sdc = ["constraints/kalausi_rhc.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/kalausi_rhc.shift.sdc"]

# The partitions' routed views are in abstract/. CI, which places the partitions only,
# points the early run at their placed views with -D views=placed.
[vars]
views = "abstract"

# MACROS
[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.sv"]

[[macro]]
name = "tx_phy"
lef = "views/tx_phy.lef"
lib = { slow = "views/tx_phy_ss.lib", typical = "views/tx_phy_tt.lib", fast = "views/tx_phy_ff.lib" }
model = ["tb/tx_phy_model.sv"]

[[macro]]
name = "rhc_lane"
lef = "build/rhc_lane/$views/rhc_lane.lef"
gds = "build/rhc_lane/6_final.gds"
lib = { slow = "build/rhc_lane/$views/rhc_lane_slow.lib", typical = "build/rhc_lane/$views/rhc_lane_typical.lib", fast = "build/rhc_lane/$views/rhc_lane_fast.lib" }

[[macro]]
name = "rhc_coarse"
lef = "build/rhc_coarse/$views/rhc_coarse.lef"
gds = "build/rhc_coarse/6_final.gds"
lib = { slow = "build/rhc_coarse/$views/rhc_coarse_slow.lib", typical = "build/rhc_coarse/$views/rhc_coarse_typical.lib", fast = "build/rhc_coarse/$views/rhc_coarse_fast.lib" }

# PORTS
[[timing.analog_port]]
name = ["phy_refclk", "tx_serial_p", "tx_serial_n"]
reason = "the PHY's reference clock and serial lanes join the PHY macro's own pins at the die edge, with no on-die wire, and run from there to the pads"

[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n", "reg_rst_n"]
modes = ["func"]
reason = "raw resets from outside, each taken into its domains by a two-stage reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_phy.pll_lock"]
reason = "the PHY's lock flag is asynchronous, read in clk for STATUS and in phy_clk for the lock-lost flag"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.cross_req", "u_registers.cross_ack"]
reason = "four-phase register request and acknowledge between reg_clk and clk"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.cross_write", "u_reg_port.cross_addr", "u_reg_port.cross_wdata"]
reason = "request fields held from the request until the acknowledge, read in clk once the synchronized request shows"

[[crossing]]
scheme = "qualified"
from = ["u_registers.cross_rdata"]
reason = "read data held in clk from the acknowledge on, taken in reg_clk when the synchronized acknowledge shows"

[[crossing]]
scheme = "synchroniser"
from = ["u_reorder_control.reorder_req", "u_framer.reorder_ack", "u_framer.lock_lost"]
reason = "reorder reset handshake between clk and phy_clk, with the sticky lock-lost flag"

[[crossing]]
scheme = "synchroniser"
from = ["u_reorder_control.handover_toggle", "u_framer.release_toggle"]
reason = "hand-over and release toggles of the reorder halves"

[[crossing]]
scheme = "qualified"
from = ["u_reorder_control.half_step*", "u_reorder_control.handover_half"]
reason = "step numbers and the handed half, held from the hand-over toggle until the release, read in phy_clk after the synchronized toggle"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flow swaps flops for scan flops and stitches the chains after synthesis, so only the netlist has them"

[power]
workload = "test=workload"

# The die's power at TT on the workload, the partitions at their own runs' figures.
[[goal]]
figure = "power_mw"
max = 445

# STRUCTURE
[[allow]]
what = "latch"
names = ["scan_lockup_0_0", "scan_lockup_0_1", "scan_lockup_1_2", "scan_lockup_1_3"]
reason = "lock-up latches that the scan stitch puts where a top chain passes from one clock domain to the next"
