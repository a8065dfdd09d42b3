include = "signoff/stb_top.limits.toml"
design = "design.json"

[files]
synth = "build/synth/stb_top/stb_top.v"
def = "build/stb_top/final.def"
gds = "build/stb_top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/stb_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/stb_top.shift.sdc"]

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "stb_lane"
lef = "build/stb_lane/views/stb_lane.lef"
gds = "build/stb_lane/final.gds"
lib = { slow = "build/stb_lane/views/stb_lane_SS.lib", fast = "build/stb_lane/views/stb_lane_FF.lib", typical = "build/stb_lane/views/stb_lane_TT.lib" }

# Micro-bumps at a 30 um pitch in three rows, the lowest over the bank strip,
# VDD and VSS in a checkerboard. Each 12 um pad is centered between a VSS and
# a VDD strap on M9, so it covers one strap of each net, and it feeds its own
# net's strap at five points across its height.
[power]
sources.VDD = [
  ["M9", 11.04, 10.63], ["M9", 11.04, 13.13], ["M9", 11.04, 15.63], ["M9", 11.04, 18.13], ["M9", 11.04, 20.63],
  ["M9", 71.04, 10.63], ["M9", 71.04, 13.13], ["M9", 71.04, 15.63], ["M9", 71.04, 18.13], ["M9", 71.04, 20.63],
  ["M9", 131.04, 10.63], ["M9", 131.04, 13.13], ["M9", 131.04, 15.63], ["M9", 131.04, 18.13], ["M9", 131.04, 20.63],
  ["M9", 191.04, 10.63], ["M9", 191.04, 13.13], ["M9", 191.04, 15.63], ["M9", 191.04, 18.13], ["M9", 191.04, 20.63],
  ["M9", 251.04, 10.63], ["M9", 251.04, 13.13], ["M9", 251.04, 15.63], ["M9", 251.04, 18.13], ["M9", 251.04, 20.63],
  ["M9", 311.04, 10.63], ["M9", 311.04, 13.13], ["M9", 311.04, 15.63], ["M9", 311.04, 18.13], ["M9", 311.04, 20.63],
  ["M9", 371.04, 10.63], ["M9", 371.04, 13.13], ["M9", 371.04, 15.63], ["M9", 371.04, 18.13], ["M9", 371.04, 20.63],
  ["M9", 431.04, 10.63], ["M9", 431.04, 13.13], ["M9", 431.04, 15.63], ["M9", 431.04, 18.13], ["M9", 431.04, 20.63],
  ["M9", 41.04, 40.63], ["M9", 41.04, 43.13], ["M9", 41.04, 45.63], ["M9", 41.04, 48.13], ["M9", 41.04, 50.63],
  ["M9", 101.04, 40.63], ["M9", 101.04, 43.13], ["M9", 101.04, 45.63], ["M9", 101.04, 48.13], ["M9", 101.04, 50.63],
  ["M9", 161.04, 40.63], ["M9", 161.04, 43.13], ["M9", 161.04, 45.63], ["M9", 161.04, 48.13], ["M9", 161.04, 50.63],
  ["M9", 221.04, 40.63], ["M9", 221.04, 43.13], ["M9", 221.04, 45.63], ["M9", 221.04, 48.13], ["M9", 221.04, 50.63],
  ["M9", 281.04, 40.63], ["M9", 281.04, 43.13], ["M9", 281.04, 45.63], ["M9", 281.04, 48.13], ["M9", 281.04, 50.63],
  ["M9", 341.04, 40.63], ["M9", 341.04, 43.13], ["M9", 341.04, 45.63], ["M9", 341.04, 48.13], ["M9", 341.04, 50.63],
  ["M9", 401.04, 40.63], ["M9", 401.04, 43.13], ["M9", 401.04, 45.63], ["M9", 401.04, 48.13], ["M9", 401.04, 50.63],
  ["M9", 11.04, 70.63], ["M9", 11.04, 73.13], ["M9", 11.04, 75.63], ["M9", 11.04, 78.13], ["M9", 11.04, 80.63],
  ["M9", 71.04, 70.63], ["M9", 71.04, 73.13], ["M9", 71.04, 75.63], ["M9", 71.04, 78.13], ["M9", 71.04, 80.63],
  ["M9", 131.04, 70.63], ["M9", 131.04, 73.13], ["M9", 131.04, 75.63], ["M9", 131.04, 78.13], ["M9", 131.04, 80.63],
  ["M9", 191.04, 70.63], ["M9", 191.04, 73.13], ["M9", 191.04, 75.63], ["M9", 191.04, 78.13], ["M9", 191.04, 80.63],
  ["M9", 251.04, 70.63], ["M9", 251.04, 73.13], ["M9", 251.04, 75.63], ["M9", 251.04, 78.13], ["M9", 251.04, 80.63],
  ["M9", 311.04, 70.63], ["M9", 311.04, 73.13], ["M9", 311.04, 75.63], ["M9", 311.04, 78.13], ["M9", 311.04, 80.63],
  ["M9", 371.04, 70.63], ["M9", 371.04, 73.13], ["M9", 371.04, 75.63], ["M9", 371.04, 78.13], ["M9", 371.04, 80.63],
  ["M9", 431.04, 70.63], ["M9", 431.04, 73.13], ["M9", 431.04, 75.63], ["M9", 431.04, 78.13], ["M9", 431.04, 80.63],
]
sources.VSS = [
  ["M9", 33.54, 10.63], ["M9", 33.54, 13.13], ["M9", 33.54, 15.63], ["M9", 33.54, 18.13], ["M9", 33.54, 20.63],
  ["M9", 93.54, 10.63], ["M9", 93.54, 13.13], ["M9", 93.54, 15.63], ["M9", 93.54, 18.13], ["M9", 93.54, 20.63],
  ["M9", 153.54, 10.63], ["M9", 153.54, 13.13], ["M9", 153.54, 15.63], ["M9", 153.54, 18.13], ["M9", 153.54, 20.63],
  ["M9", 213.54, 10.63], ["M9", 213.54, 13.13], ["M9", 213.54, 15.63], ["M9", 213.54, 18.13], ["M9", 213.54, 20.63],
  ["M9", 273.54, 10.63], ["M9", 273.54, 13.13], ["M9", 273.54, 15.63], ["M9", 273.54, 18.13], ["M9", 273.54, 20.63],
  ["M9", 333.54, 10.63], ["M9", 333.54, 13.13], ["M9", 333.54, 15.63], ["M9", 333.54, 18.13], ["M9", 333.54, 20.63],
  ["M9", 393.54, 10.63], ["M9", 393.54, 13.13], ["M9", 393.54, 15.63], ["M9", 393.54, 18.13], ["M9", 393.54, 20.63],
  ["M9", 3.54, 40.63], ["M9", 3.54, 43.13], ["M9", 3.54, 45.63], ["M9", 3.54, 48.13], ["M9", 3.54, 50.63],
  ["M9", 63.54, 40.63], ["M9", 63.54, 43.13], ["M9", 63.54, 45.63], ["M9", 63.54, 48.13], ["M9", 63.54, 50.63],
  ["M9", 123.54, 40.63], ["M9", 123.54, 43.13], ["M9", 123.54, 45.63], ["M9", 123.54, 48.13], ["M9", 123.54, 50.63],
  ["M9", 183.54, 40.63], ["M9", 183.54, 43.13], ["M9", 183.54, 45.63], ["M9", 183.54, 48.13], ["M9", 183.54, 50.63],
  ["M9", 243.54, 40.63], ["M9", 243.54, 43.13], ["M9", 243.54, 45.63], ["M9", 243.54, 48.13], ["M9", 243.54, 50.63],
  ["M9", 303.54, 40.63], ["M9", 303.54, 43.13], ["M9", 303.54, 45.63], ["M9", 303.54, 48.13], ["M9", 303.54, 50.63],
  ["M9", 363.54, 40.63], ["M9", 363.54, 43.13], ["M9", 363.54, 45.63], ["M9", 363.54, 48.13], ["M9", 363.54, 50.63],
  ["M9", 423.54, 40.63], ["M9", 423.54, 43.13], ["M9", 423.54, 45.63], ["M9", 423.54, 48.13], ["M9", 423.54, 50.63],
  ["M9", 33.54, 70.63], ["M9", 33.54, 73.13], ["M9", 33.54, 75.63], ["M9", 33.54, 78.13], ["M9", 33.54, 80.63],
  ["M9", 93.54, 70.63], ["M9", 93.54, 73.13], ["M9", 93.54, 75.63], ["M9", 93.54, 78.13], ["M9", 93.54, 80.63],
  ["M9", 153.54, 70.63], ["M9", 153.54, 73.13], ["M9", 153.54, 75.63], ["M9", 153.54, 78.13], ["M9", 153.54, 80.63],
  ["M9", 213.54, 70.63], ["M9", 213.54, 73.13], ["M9", 213.54, 75.63], ["M9", 213.54, 78.13], ["M9", 213.54, 80.63],
  ["M9", 273.54, 70.63], ["M9", 273.54, 73.13], ["M9", 273.54, 75.63], ["M9", 273.54, 78.13], ["M9", 273.54, 80.63],
  ["M9", 333.54, 70.63], ["M9", 333.54, 73.13], ["M9", 333.54, 75.63], ["M9", 333.54, 78.13], ["M9", 333.54, 80.63],
  ["M9", 393.54, 70.63], ["M9", 393.54, 73.13], ["M9", 393.54, 75.63], ["M9", 393.54, 78.13], ["M9", 393.54, 80.63],
]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and stitched after the first global placement"

# Pointers and handshake levels between the clock domains
[[crossing]]
scheme = "synchroniser"
from = ["u_intake_fifo.read_gray", "u_intake_fifo.write_gray", "u_intake_fifo.clear_notice_n", "u_register_port.acknowledge_level", "u_register_port.request_level"]
reason = "Gray pointers of the intake FIFO, the notice of its write pointer clear, and the register port's request and acknowledge levels, each through a two-flop synchronizer into the other domain"

[[crossing]]
scheme = "qualified"
from = ["u_intake_fifo.g_slice[*].u_slice.g_entry[*].data", "u_intake_fifo.first_bits"]
reason = "intake entries and first-of-flash bits, written a whole pointer crossing before the core side selects them by the synchronized write pointer"

[[crossing]]
scheme = "other"
from = ["u_register_port.access_write_data"]
to = ["u_register_file.write_permutation"]
reason = "the permutation check samples the write data on every cycle, and its result is used only by a write strobe, which comes after the synchronized request, once the data has settled"

[[crossing]]
scheme = "qualified"
from = ["u_register_port.access_address", "u_register_port.access_write", "u_register_port.access_write_data"]
reason = "access fields held stable from the request until its acknowledge, and read on core_clk only once the synchronized request arrives"

[[crossing]]
scheme = "qualified"
from = ["u_register_port.read_data"]
to = ["u_register_port.reg_rdata"]
reason = "read data held stable until the acknowledge, and taken on ctl_clk only once the synchronized acknowledge arrives"

# Resets into their synchronizers, and the synchronized resets passed on
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_reset_control.u_core_sync.stage1"]
reason = "raw asynchronous core reset into its reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["rast_rst_n"]
to = ["u_reset_control.u_rast_sync.stage1"]
reason = "raw asynchronous rasterizer reset into its reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["ctl_rst_n"]
to = ["u_reset_control.u_ctl_sync.stage1"]
reason = "raw asynchronous register port reset into its reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_reset_control.core_reset_n", "u_reset_control.u_ctl_sync.stage2"]
reason = "synchronized resets passed to the other domains as notices, each through a two-flop synchronizer"

# Lane pins, whose own synchronizers and registers the check cannot see
[[crossing]]
scheme = "other"
from = ["tx_rst_n"]
to = ["u_lane*.tx_rst_n"]
reason = "raw asynchronous tx reset, wired to the lane pin straight below its port; the lane synchronizes it, and its own sign-off checks that crossing"

[[crossing]]
scheme = "other"
from = ["u_lane*.prof_tick"]
to = ["u_column_check.lane_tick"]
reason = "the lane launches prof_tick on core_clk, the clock of the column check, and its timing view times it from the lane's core_clk pin"

# Write data bits that no register takes
[[allow]]
what = "unread_input"
names = ["reg_wdata[14]", "reg_wdata[15]", "reg_wdata[16]", "reg_wdata[17]", "reg_wdata[18]", "reg_wdata[19]",
  "reg_wdata[20]", "reg_wdata[21]", "reg_wdata[22]", "reg_wdata[23]", "reg_wdata[24]", "reg_wdata[25]",
  "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "the widest writable field is COLUMN_LIMIT[13:0], so synthesis drops bits 31:14 of the write data, as the register map allows"
