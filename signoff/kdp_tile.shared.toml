[files]
synth = "build/synth/kdp_tile/kdp_tile.v"
def = "build/tile/fill.def"
gds = "build/tile/fill.gds"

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

# port budgets in ns, derived for the 150 MHz grade and kept at 135 MHz so
# that one tile layout meets both (Keid-KDP floorplan and clocking, section
# Port budgets): registered edge inputs, one-cycle paths from the top's
# registers beside the tile, and outputs from the tile's registers
[[timing.port]]
name = "bcast_*"
input_ns = [0.0, 4.90]
driver = "sg13g2_buf_2"

[[timing.port]]
name = "coef_data"
input_ns = [0.0, 4.90]
driver = "sg13g2_buf_2"

[[timing.port]]
name = "coef_*"
input_ns = [0.0, 2.80]
driver = "sg13g2_buf_2"

[[timing.port]]
name = "tap_*"
input_ns = [0.0, 2.80]
driver = "sg13g2_buf_2"

[[timing.port]]
name = "hold"
input_ns = [0.0, 2.80]
driver = "sg13g2_buf_2"

[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.0, 2.80]
driver = "sg13g2_buf_2"

[[timing.port]]
name = "seg_*"
output_ns = [0.0, 4.40]
load_ff = 20

[[timing.port]]
name = "scan_out"
modes = ["func"]
output_ns = [0.0, 4.40]
load_ff = 20

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 5.35]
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

# the top feeds the tile where its TopMetal1 straps (80.16 um pitch, VDD and
# VSS alternating in the tile's lanes) cross the tile's Metal5 straps, the
# same 42 VDD and 56 VSS points in every tile, so those crossings are the
# feed points
[power]
sources.VDD = [
  ["Metal5", 60.12, 75.6],
  ["Metal5", 60.12, 166.32],
  ["Metal5", 60.12, 257.04],
  ["Metal5", 60.12, 347.76],
  ["Metal5", 60.12, 438.48],
  ["Metal5", 60.12, 529.2],
  ["Metal5", 140.28, 75.6],
  ["Metal5", 140.28, 166.32],
  ["Metal5", 140.28, 257.04],
  ["Metal5", 140.28, 347.76],
  ["Metal5", 140.28, 438.48],
  ["Metal5", 140.28, 529.2],
  ["Metal5", 220.44, 75.6],
  ["Metal5", 220.44, 166.32],
  ["Metal5", 220.44, 257.04],
  ["Metal5", 220.44, 347.76],
  ["Metal5", 220.44, 438.48],
  ["Metal5", 220.44, 529.2],
  ["Metal5", 300.6, 75.6],
  ["Metal5", 300.6, 166.32],
  ["Metal5", 300.6, 257.04],
  ["Metal5", 300.6, 347.76],
  ["Metal5", 300.6, 438.48],
  ["Metal5", 300.6, 529.2],
  ["Metal5", 380.76, 75.6],
  ["Metal5", 380.76, 166.32],
  ["Metal5", 380.76, 257.04],
  ["Metal5", 380.76, 347.76],
  ["Metal5", 380.76, 438.48],
  ["Metal5", 380.76, 529.2],
  ["Metal5", 460.92, 75.6],
  ["Metal5", 460.92, 166.32],
  ["Metal5", 460.92, 257.04],
  ["Metal5", 460.92, 347.76],
  ["Metal5", 460.92, 438.48],
  ["Metal5", 460.92, 529.2],
  ["Metal5", 541.08, 75.6],
  ["Metal5", 541.08, 166.32],
  ["Metal5", 541.08, 257.04],
  ["Metal5", 541.08, 347.76],
  ["Metal5", 541.08, 438.48],
  ["Metal5", 541.08, 529.2],
]
sources.VSS = [
  ["Metal5", 20.04, 30.24],
  ["Metal5", 20.04, 120.96],
  ["Metal5", 20.04, 211.68],
  ["Metal5", 20.04, 302.4],
  ["Metal5", 20.04, 393.12],
  ["Metal5", 20.04, 483.84],
  ["Metal5", 20.04, 574.56],
  ["Metal5", 100.2, 30.24],
  ["Metal5", 100.2, 120.96],
  ["Metal5", 100.2, 211.68],
  ["Metal5", 100.2, 302.4],
  ["Metal5", 100.2, 393.12],
  ["Metal5", 100.2, 483.84],
  ["Metal5", 100.2, 574.56],
  ["Metal5", 180.36, 30.24],
  ["Metal5", 180.36, 120.96],
  ["Metal5", 180.36, 211.68],
  ["Metal5", 180.36, 302.4],
  ["Metal5", 180.36, 393.12],
  ["Metal5", 180.36, 483.84],
  ["Metal5", 180.36, 574.56],
  ["Metal5", 260.52, 30.24],
  ["Metal5", 260.52, 120.96],
  ["Metal5", 260.52, 211.68],
  ["Metal5", 260.52, 302.4],
  ["Metal5", 260.52, 393.12],
  ["Metal5", 260.52, 483.84],
  ["Metal5", 260.52, 574.56],
  ["Metal5", 340.68, 30.24],
  ["Metal5", 340.68, 120.96],
  ["Metal5", 340.68, 211.68],
  ["Metal5", 340.68, 302.4],
  ["Metal5", 340.68, 393.12],
  ["Metal5", 340.68, 483.84],
  ["Metal5", 340.68, 574.56],
  ["Metal5", 420.84, 30.24],
  ["Metal5", 420.84, 120.96],
  ["Metal5", 420.84, 211.68],
  ["Metal5", 420.84, 302.4],
  ["Metal5", 420.84, 393.12],
  ["Metal5", 420.84, 483.84],
  ["Metal5", 420.84, 574.56],
  ["Metal5", 501, 30.24],
  ["Metal5", 501, 120.96],
  ["Metal5", 501, 211.68],
  ["Metal5", 501, 302.4],
  ["Metal5", 501, 393.12],
  ["Metal5", 501, 483.84],
  ["Metal5", 501, 574.56],
  ["Metal5", 581.16, 30.24],
  ["Metal5", 581.16, 120.96],
  ["Metal5", 581.16, 211.68],
  ["Metal5", 581.16, 302.4],
  ["Metal5", 581.16, 393.12],
  ["Metal5", 581.16, 483.84],
  ["Metal5", 581.16, 574.56],
]

# the SRAMs stand in the rest of the RTL that the top's bench simulates
[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"
