# Sign-off configuration of the dmt level. The specification's limits come from
# the locked file; everything here follows the implementation.
include = "signoff/dmt.limits.toml"
design = "design.json"
patience = 3

[vars]
layout = "build/flow/final/dmt"   # -D layout=build/flow/3_2_place for checks on the placed design
workload = "test=workload"        # -D workload=test=sametri: power and IR at the single-triangle rate

[files]
synth = "build/flow/synth/dmt.v"
def = "$layout.def"
gds = "$layout.gds"

# The bench run whose activity gives power and IR drop.
[power]
workload = "$workload"

[[mode]]
name = "func"
sdc = ["flow/dmt.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/dmt.sdc"]

# Port budgets that the specification leaves open. Scan ports sit on the south
# edge beside the register port and take the request link's 380 ps in both modes;
# in shift mode every functional port keeps its functional budget, so that no
# path is left untimed while scan_en is high.
[[timing.port]]
name = "scan_*"
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]

[[timing.port]]
name = "req_*"
modes = ["shift"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]

[[timing.port]]
name = "hit_*"
modes = ["shift"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]

[[timing.port]]
name = "l1_*"
modes = ["shift"]
input_ns = [0.0, 0.475]
output_ns = [0.0, 0.475]

[[timing.port]]
name = "reg_*"
modes = ["shift"]
input_ns = [0.0, 1.6]
output_ns = [0.0, 1.6]

[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["models/fakeram7_64x28.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

# Inputs that the interface defines as ignored: the reserved bits [31:20] of both
# request beats and [511:482] of the triangle beat (the ray beat's upper bits are
# the triangle's fields), and write data above bit 12, which no register holds.
[[allow]]
what = "unread_input"
names = [
  "reg_wdata[13]", "reg_wdata[14]", "reg_wdata[15]", "reg_wdata[16]", "reg_wdata[17]", "reg_wdata[18]",
  "reg_wdata[19]", "reg_wdata[20]", "reg_wdata[21]", "reg_wdata[22]", "reg_wdata[23]", "reg_wdata[24]",
  "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]",
  "reg_wdata[31]", "req_data[20]", "req_data[21]", "req_data[22]", "req_data[23]", "req_data[24]",
  "req_data[25]", "req_data[26]", "req_data[27]", "req_data[28]", "req_data[29]", "req_data[30]",
  "req_data[31]", "req_data[482]", "req_data[483]", "req_data[484]", "req_data[485]", "req_data[486]",
  "req_data[487]", "req_data[488]", "req_data[489]", "req_data[490]", "req_data[491]", "req_data[492]",
  "req_data[493]", "req_data[494]", "req_data[495]", "req_data[496]", "req_data[497]", "req_data[498]",
  "req_data[499]", "req_data[500]", "req_data[501]", "req_data[502]", "req_data[503]", "req_data[504]",
  "req_data[505]", "req_data[506]", "req_data[507]", "req_data[508]", "req_data[509]", "req_data[510]",
  "req_data[511]",
]
reason = "reserved request-beat bits and register write-data bits that the interface defines as ignored"

# Scan is stitched by the layout flow; in functional mode scan_en is 0.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are swapped and stitched after the floorplan and global placement"

# Register port: the request level and the done level cross through two-flop
# synchronisers; address, write data and read data are held and qualified by them.
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "rst_n sets a two-flop synchroniser per clock domain at once and each domain leaves reset on its own clock; every other flip-flop resets synchronously on its domain's synchroniser or has no reset, and the register port's request and done levels and reg_ack are held low by that output for as long as it is high"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "in shift mode the reset pin is held inactive by the tester; the synchronisers' four flops shift through scan muxes in front of D, each second stage right after its first stage on its chain"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.u_port.request_level", "u_regs.done_level"]
gated_by = ["u_rst_sync_rclk.rst_out", "u_rst_sync_clk.rst_out"]
reason = "register port: the 4-phase request level into clk and the done level back into rclk, each through dmt_sync2 and each held low by its own domain's reset synchroniser, so that a domain in reset with its clock stopped sends no level"

[[crossing]]
scheme = "reset"
from = ["u_rst_sync_clk.rst_out", "u_rst_sync_rclk.rst_out"]
modes = ["func"]
reason = "each domain's reset synchroniser holds the level that its domain sends low, into the other domain's dmt_sync2, for as long as that domain is in reset"

[[crossing]]
scheme = "qualified"
from = ["u_regs.u_port.held_write", "u_regs.u_port.held_address", "u_regs.u_port.held_write_data", "u_regs.read_data_hold"]
reason = "register port: address, write data and read data are held by the 4-phase handshake and read only while the synchronised request (clk side) or done level (rclk side) says they are stable"

# Hand-off views of the block (integration notes): the committed LEF abstract,
# Liberty models and pin order table equal the ones that make handoff builds
# from the routed layout; make handoff-views copies them for a commit.
[[rebuilt]]
committed = "views/*.lef"
built = "build/handoff/*.lef"

[[rebuilt]]
committed = "views/*.lib"
built = "build/handoff/*.lib"

[[rebuilt]]
committed = "doc/pin_order.rst"
built = "build/handoff/pin_order.rst"
