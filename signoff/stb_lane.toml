include = "signoff/stb_lane.limits.toml"
design = "designs/stb_lane.json"

[files]
synth = "build/synth/stb_lane/stb_lane.v"
def = "build/stb_lane/final.def"
gds = "build/stb_lane/final.gds"

# The top's banks, which the lane's bench instantiates around it
[[macro]]
name = "fakeram_256x64"

[[mode]]
name = "func"
sdc = ["constraints/stb_lane.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/stb_lane.shift.sdc"]

# Lane port budgets between the levels, derived in Timing constraints, section Budgets between the levels
[[timing.port]]
name = "pat_*"
modes = ["func"]
output_ns = [-0.05, 0.70]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [-0.05, 0.45]
output_ns = [-0.02, 0.65]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = "pat_*"
modes = ["shift"]
output_ns = [-0.05, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [-0.05, 4.0]
output_ns = [-0.02, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and stitched after the first global placement"

# Tick 15 carries no load, so its profile field is always 0
[[allow]]
what = "constant_output"
names = ["prof_tick[180]", "prof_tick[181]", "prof_tick[182]", "prof_tick[183]", "prof_tick[184]", "prof_tick[185]",
         "prof_tick[186]", "prof_tick[187]", "prof_tick[188]", "prof_tick[189]", "prof_tick[190]", "prof_tick[191]"]
reason = "tick 15 is always off and left out of the fit tests, so the profile of that tick is tied to 0 (specification, section Population counts and candidate loads)"

# Pattern FIFO crossings between core_clk and tx_clk
[[crossing]]
scheme = "synchroniser"
from = ["u_pattern_fifo.read_gray", "u_pattern_fifo.write_gray", "u_pattern_fifo.clear_notice_n"]
reason = "Gray pointers of the pattern FIFO and the notice of a write pointer clear, each through a two-flop synchronizer into the other domain"

[[crossing]]
scheme = "qualified"
from = ["u_pattern_fifo.g_entry[*].word"]
reason = "FIFO words, written a whole pointer crossing before the read side selects them by the synchronized write pointer"

# Resets into the tx_clk domain
[[crossing]]
scheme = "reset"
from = ["tx_rst_n"]
to = ["u_tx_notice_sync.stage1", "u_tx_reset_sync.stage1"]
modes = ["func"]
reason = "raw asynchronous tx reset, synchronized for the read side and, as a notice that a stopped tx_clk cannot hide, for the core side"

# Feed the M6 supply pins where the top's M7 straps cross them. The points are
# those of u_lane1, which meets the fewest VDD straps of the four copies.
[power]
sources.VDD = [
  ["M6", 9.812, 2.236], ["M6", 20.612, 2.236], ["M6", 31.412, 2.236], ["M6", 42.212, 2.236], ["M6", 53.012, 2.236], ["M6", 63.812, 2.236], ["M6", 74.612, 2.236], ["M6", 85.412, 2.236], ["M6", 96.212, 2.236],
  ["M6", 9.812, 7.356], ["M6", 20.612, 7.356], ["M6", 31.412, 7.356], ["M6", 42.212, 7.356], ["M6", 53.012, 7.356], ["M6", 63.812, 7.356], ["M6", 74.612, 7.356], ["M6", 85.412, 7.356], ["M6", 96.212, 7.356],
  ["M6", 9.812, 12.476], ["M6", 20.612, 12.476], ["M6", 31.412, 12.476], ["M6", 42.212, 12.476], ["M6", 53.012, 12.476], ["M6", 63.812, 12.476], ["M6", 74.612, 12.476], ["M6", 85.412, 12.476], ["M6", 96.212, 12.476],
  ["M6", 9.812, 17.596], ["M6", 20.612, 17.596], ["M6", 31.412, 17.596], ["M6", 42.212, 17.596], ["M6", 53.012, 17.596], ["M6", 63.812, 17.596], ["M6", 74.612, 17.596], ["M6", 85.412, 17.596], ["M6", 96.212, 17.596],
  ["M6", 9.812, 22.716], ["M6", 20.612, 22.716], ["M6", 31.412, 22.716], ["M6", 42.212, 22.716], ["M6", 53.012, 22.716], ["M6", 63.812, 22.716], ["M6", 74.612, 22.716], ["M6", 85.412, 22.716], ["M6", 96.212, 22.716],
  ["M6", 9.812, 27.836], ["M6", 20.612, 27.836], ["M6", 31.412, 27.836], ["M6", 42.212, 27.836], ["M6", 53.012, 27.836], ["M6", 63.812, 27.836], ["M6", 74.612, 27.836], ["M6", 85.412, 27.836], ["M6", 96.212, 27.836],
  ["M6", 9.812, 32.956], ["M6", 20.612, 32.956], ["M6", 31.412, 32.956], ["M6", 42.212, 32.956], ["M6", 53.012, 32.956], ["M6", 63.812, 32.956], ["M6", 74.612, 32.956], ["M6", 85.412, 32.956], ["M6", 96.212, 32.956],
  ["M6", 9.812, 38.076], ["M6", 20.612, 38.076], ["M6", 31.412, 38.076], ["M6", 42.212, 38.076], ["M6", 53.012, 38.076], ["M6", 63.812, 38.076], ["M6", 74.612, 38.076], ["M6", 85.412, 38.076], ["M6", 96.212, 38.076],
]
sources.VSS = [
  ["M6", 4.412, 1.820], ["M6", 15.212, 1.820], ["M6", 26.012, 1.820], ["M6", 36.812, 1.820], ["M6", 47.612, 1.820], ["M6", 58.412, 1.820], ["M6", 69.212, 1.820], ["M6", 80.012, 1.820], ["M6", 90.812, 1.820], ["M6", 101.612, 1.820],
  ["M6", 4.412, 6.940], ["M6", 15.212, 6.940], ["M6", 26.012, 6.940], ["M6", 36.812, 6.940], ["M6", 47.612, 6.940], ["M6", 58.412, 6.940], ["M6", 69.212, 6.940], ["M6", 80.012, 6.940], ["M6", 90.812, 6.940], ["M6", 101.612, 6.940],
  ["M6", 4.412, 12.060], ["M6", 15.212, 12.060], ["M6", 26.012, 12.060], ["M6", 36.812, 12.060], ["M6", 47.612, 12.060], ["M6", 58.412, 12.060], ["M6", 69.212, 12.060], ["M6", 80.012, 12.060], ["M6", 90.812, 12.060], ["M6", 101.612, 12.060],
  ["M6", 4.412, 17.180], ["M6", 15.212, 17.180], ["M6", 26.012, 17.180], ["M6", 36.812, 17.180], ["M6", 47.612, 17.180], ["M6", 58.412, 17.180], ["M6", 69.212, 17.180], ["M6", 80.012, 17.180], ["M6", 90.812, 17.180], ["M6", 101.612, 17.180],
  ["M6", 4.412, 22.300], ["M6", 15.212, 22.300], ["M6", 26.012, 22.300], ["M6", 36.812, 22.300], ["M6", 47.612, 22.300], ["M6", 58.412, 22.300], ["M6", 69.212, 22.300], ["M6", 80.012, 22.300], ["M6", 90.812, 22.300], ["M6", 101.612, 22.300],
  ["M6", 4.412, 27.420], ["M6", 15.212, 27.420], ["M6", 26.012, 27.420], ["M6", 36.812, 27.420], ["M6", 47.612, 27.420], ["M6", 58.412, 27.420], ["M6", 69.212, 27.420], ["M6", 80.012, 27.420], ["M6", 90.812, 27.420], ["M6", 101.612, 27.420],
  ["M6", 4.412, 32.540], ["M6", 15.212, 32.540], ["M6", 26.012, 32.540], ["M6", 36.812, 32.540], ["M6", 47.612, 32.540], ["M6", 58.412, 32.540], ["M6", 69.212, 32.540], ["M6", 80.012, 32.540], ["M6", 90.812, 32.540], ["M6", 101.612, 32.540],
  ["M6", 4.412, 37.660], ["M6", 15.212, 37.660], ["M6", 26.012, 37.660], ["M6", 36.812, 37.660], ["M6", 47.612, 37.660], ["M6", 58.412, 37.660], ["M6", 69.212, 37.660], ["M6", 80.012, 37.660], ["M6", 90.812, 37.660], ["M6", 101.612, 37.660],
]
