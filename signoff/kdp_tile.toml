include = "signoff/kdp_tile.limits.toml"
design = "designs/kdp_tile.json"

[files]
synth = "build/synth/kdp_tile/kdp_tile.v"
def = "build/tile/fill.def"
gds = "build/tile/fill.gds"

[[mode]]
name = "func"
sdc = ["constraints/kdp_tile.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/kdp_tile.shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in and the chains stitched by location after global placement"

# in scan test scan_mode bypasses the retiming register, so rst_n clears every
# register directly; this entry covers the shift mode, which also times capture
[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "scan test only: scan_mode bypasses the tile's reset retiming register, so rst_n clears every register directly. The tester drives it at the shift clock and holds it high through shift and capture unless a pattern tests the reset itself. The shift constraints give it an input delay of 0 to 14.5 ns, the tester's 8 ns and the top's wire to the farthest tile, and time recovery and removal at every clear; the project's flat timing in shift times the whole path from the top's port"


# port budgets from the top's floorplan: registered edge inputs and the
# outputs get three quarters of the period outside the tile, the one-cycle
# paths to the clock gates, shadow rows, tap bank and reset retiming half
[[timing.port]]
name = "bcast_*"
input_ns = [0.0, 5.55]
driver = "sg13g2_buf_2"

[[timing.port]]
name = "coef_data"
input_ns = [0.0, 5.55]
driver = "sg13g2_buf_2"

[[timing.port]]
name = "coef_*"
input_ns = [0.0, 3.70]
driver = "sg13g2_buf_2"

[[timing.port]]
name = "tap_*"
input_ns = [0.0, 3.70]
driver = "sg13g2_buf_2"

[[timing.port]]
name = "hold"
input_ns = [0.0, 3.70]
driver = "sg13g2_buf_2"

[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.0, 3.70]
driver = "sg13g2_buf_2"

[[timing.port]]
name = "seg_*"
output_ns = [0.0, 5.55]
load_ff = 20

[[timing.port]]
name = "scan_out"
modes = ["func"]
output_ns = [0.0, 5.55]
load_ff = 20

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 3.70]
driver = "sg13g2_buf_2"

[[timing.port]]
name = "scan_out"
modes = ["shift"]
output_ns = [0.0, 10.0]
load_ff = 20

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 10.0]
driver = "sg13g2_buf_2"

[[timing.port]]
name = "clk"
driver = "sg13g2_buf_2"

[[timing.port]]
name = "rst_n"
modes = ["shift"]
input_ns = [0.0, 14.5]
driver = "sg13g2_buf_2"

# the top feeds the tile where its TopMetal1 straps (60 um pitch) cross the
# tile's Metal5 straps, so those crossings are the feed points
[power]
sources.VDD = [
  ["Metal5", 49.92, 75.6],
  ["Metal5", 109.92, 75.6],
  ["Metal5", 169.92, 75.6],
  ["Metal5", 229.92, 75.6],
  ["Metal5", 289.92, 75.6],
  ["Metal5", 349.92, 75.6],
  ["Metal5", 409.92, 75.6],
  ["Metal5", 469.92, 75.6],
  ["Metal5", 529.92, 75.6],
  ["Metal5", 589.92, 75.6],
  ["Metal5", 49.92, 166.32],
  ["Metal5", 109.92, 166.32],
  ["Metal5", 169.92, 166.32],
  ["Metal5", 229.92, 166.32],
  ["Metal5", 289.92, 166.32],
  ["Metal5", 349.92, 166.32],
  ["Metal5", 409.92, 166.32],
  ["Metal5", 469.92, 166.32],
  ["Metal5", 529.92, 166.32],
  ["Metal5", 589.92, 166.32],
  ["Metal5", 49.92, 257.04],
  ["Metal5", 109.92, 257.04],
  ["Metal5", 169.92, 257.04],
  ["Metal5", 229.92, 257.04],
  ["Metal5", 289.92, 257.04],
  ["Metal5", 349.92, 257.04],
  ["Metal5", 409.92, 257.04],
  ["Metal5", 469.92, 257.04],
  ["Metal5", 529.92, 257.04],
  ["Metal5", 589.92, 257.04],
  ["Metal5", 49.92, 347.76],
  ["Metal5", 109.92, 347.76],
  ["Metal5", 169.92, 347.76],
  ["Metal5", 229.92, 347.76],
  ["Metal5", 289.92, 347.76],
  ["Metal5", 349.92, 347.76],
  ["Metal5", 409.92, 347.76],
  ["Metal5", 469.92, 347.76],
  ["Metal5", 529.92, 347.76],
  ["Metal5", 589.92, 347.76],
  ["Metal5", 49.92, 438.48],
  ["Metal5", 109.92, 438.48],
  ["Metal5", 169.92, 438.48],
  ["Metal5", 229.92, 438.48],
  ["Metal5", 289.92, 438.48],
  ["Metal5", 349.92, 438.48],
  ["Metal5", 409.92, 438.48],
  ["Metal5", 469.92, 438.48],
  ["Metal5", 529.92, 438.48],
  ["Metal5", 589.92, 438.48],
  ["Metal5", 49.92, 529.2],
  ["Metal5", 109.92, 529.2],
  ["Metal5", 169.92, 529.2],
  ["Metal5", 229.92, 529.2],
  ["Metal5", 289.92, 529.2],
  ["Metal5", 349.92, 529.2],
  ["Metal5", 409.92, 529.2],
  ["Metal5", 469.92, 529.2],
  ["Metal5", 529.92, 529.2],
  ["Metal5", 589.92, 529.2],
]
sources.VSS = [
  ["Metal5", 20.36, 30.24],
  ["Metal5", 80.36, 30.24],
  ["Metal5", 140.36, 30.24],
  ["Metal5", 200.36, 30.24],
  ["Metal5", 260.36, 30.24],
  ["Metal5", 320.36, 30.24],
  ["Metal5", 380.36, 30.24],
  ["Metal5", 440.36, 30.24],
  ["Metal5", 500.36, 30.24],
  ["Metal5", 560.36, 30.24],
  ["Metal5", 20.36, 120.96],
  ["Metal5", 80.36, 120.96],
  ["Metal5", 140.36, 120.96],
  ["Metal5", 200.36, 120.96],
  ["Metal5", 260.36, 120.96],
  ["Metal5", 320.36, 120.96],
  ["Metal5", 380.36, 120.96],
  ["Metal5", 440.36, 120.96],
  ["Metal5", 500.36, 120.96],
  ["Metal5", 560.36, 120.96],
  ["Metal5", 20.36, 211.68],
  ["Metal5", 80.36, 211.68],
  ["Metal5", 140.36, 211.68],
  ["Metal5", 200.36, 211.68],
  ["Metal5", 260.36, 211.68],
  ["Metal5", 320.36, 211.68],
  ["Metal5", 380.36, 211.68],
  ["Metal5", 440.36, 211.68],
  ["Metal5", 500.36, 211.68],
  ["Metal5", 560.36, 211.68],
  ["Metal5", 20.36, 302.4],
  ["Metal5", 80.36, 302.4],
  ["Metal5", 140.36, 302.4],
  ["Metal5", 200.36, 302.4],
  ["Metal5", 260.36, 302.4],
  ["Metal5", 320.36, 302.4],
  ["Metal5", 380.36, 302.4],
  ["Metal5", 440.36, 302.4],
  ["Metal5", 500.36, 302.4],
  ["Metal5", 560.36, 302.4],
  ["Metal5", 20.36, 393.12],
  ["Metal5", 80.36, 393.12],
  ["Metal5", 140.36, 393.12],
  ["Metal5", 200.36, 393.12],
  ["Metal5", 260.36, 393.12],
  ["Metal5", 320.36, 393.12],
  ["Metal5", 380.36, 393.12],
  ["Metal5", 440.36, 393.12],
  ["Metal5", 500.36, 393.12],
  ["Metal5", 560.36, 393.12],
  ["Metal5", 20.36, 483.84],
  ["Metal5", 80.36, 483.84],
  ["Metal5", 140.36, 483.84],
  ["Metal5", 200.36, 483.84],
  ["Metal5", 260.36, 483.84],
  ["Metal5", 320.36, 483.84],
  ["Metal5", 380.36, 483.84],
  ["Metal5", 440.36, 483.84],
  ["Metal5", 500.36, 483.84],
  ["Metal5", 560.36, 483.84],
  ["Metal5", 20.36, 574.56],
  ["Metal5", 80.36, 574.56],
  ["Metal5", 140.36, 574.56],
  ["Metal5", 200.36, 574.56],
  ["Metal5", 260.36, 574.56],
  ["Metal5", 320.36, 574.56],
  ["Metal5", 380.36, 574.56],
  ["Metal5", 440.36, 574.56],
  ["Metal5", 500.36, 574.56],
  ["Metal5", 560.36, 574.56],
]

# the SRAMs stand in the rest of the RTL that the top's bench simulates
[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# a bench of the tile alone drives its ports as the interface allows, beyond
# what the top's feeders present
[[extra_bench]]
top = "kdp_tile_tb"
files = ["model/kdp_model.sv", "model/kdp_tile_model.sv", "tb/kdp_tile_tb.sv"]
plusargs = ["+test=rows", "+test=resets", "+test=mixed +seed=1", "+test=mixed +seed=2", "+test=mixed +seed=3"]
