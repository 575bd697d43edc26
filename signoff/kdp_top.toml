include = "signoff/kdp_top.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/synth/kdp_top/kdp_top.v"
def = "build/top/fill.def"
gds = "build/top/fill.gds"

[[mode]]
name = "func"
sdc = ["constraints/kdp_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/kdp_top.shift.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "kdp_tile"
lef = "build/tile/views/kdp_tile.lef"
gds = "build/tile/fill.gds"
lib = { slow = "build/tile/views/kdp_tile_slow_1p08V_125C.lib", typical = "build/tile/views/kdp_tile_typ_1p20V_25C.lib", fast = "build/tile/views/kdp_tile_fast_1p32V_m40C.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in and the chains stitched by location after global placement"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "the asynchronous reset input enters the two-stage reset synchronizer"

# in scan test scan_mode bypasses the synchronizer, so rst_n clears every
# register directly; this entry covers the shift mode, which also times capture
[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "scan test only: scan_mode bypasses the reset synchronizer and the tiles' retiming registers, so rst_n clears every register directly. The tester drives it at the shift clock and holds it high through shift and capture unless a pattern tests the reset itself. The shift constraints give it the scan inputs' input delay (0 to 8 ns) and time recovery and removal at the top's clears; each tile's shift constraints time them at the tile's clears, and the project's flat timing in shift times the whole path into the tiles"

# ports that the specification leaves to the project: the clock and the
# asynchronous reset from the converter interface's buffers, and the tester's
# scan ports with 40% of the period on each side
[[timing.port]]
name = "clk"
driver = "sg13g2_buf_2"

[[timing.port]]
name = "rst_n"
driver = "sg13g2_buf_2"

[[timing.port]]
name = "scan_out"
modes = ["func"]
output_ns = [0.0, 2.96]
load_ff = 20

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 2.96]
driver = "sg13g2_buf_2"

[[timing.port]]
name = "scan_out"
modes = ["shift"]
output_ns = [0.0, 8.0]
load_ff = 20

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 8.0]
driver = "sg13g2_buf_2"

# the tester drives the reset at the shift clock in scan test
[[timing.port]]
name = "rst_n"
modes = ["shift"]
input_ns = [0.0, 8.0]

# the functional ports keep their mission budgets in scan shift, where the SDC
# still constrains them so that no path is left untimed
[[timing.port]]
name = "slice_*"
modes = ["shift"]
input_ns = [0.0, 2.96]
driver = "sg13g2_buf_2"

[[timing.port]]
name = "ctl_*"
modes = ["shift"]
input_ns = [0.0, 4.07]
driver = "sg13g2_buf_2"

[[timing.port]]
name = "dac_*"
modes = ["shift"]
output_ns = [0.0, 2.59]
load_ff = 20

# the chip meets the TopMetal2 straps only at the L's outer edges, the notch
# being the converter interface's; written by scripts/power_feed.py from the
# routed top's DEF
[power]
sources.VDD = [
  ["TopMetal2", 12.08, 2691.34],
  ["TopMetal2", 12.08, 2631.34],
  ["TopMetal2", 12.08, 2571.34],
  ["TopMetal2", 12.08, 2511.34],
  ["TopMetal2", 12.08, 2451.34],
  ["TopMetal2", 12.08, 2391.34],
  ["TopMetal2", 12.08, 2331.34],
  ["TopMetal2", 12.08, 2271.34],
  ["TopMetal2", 12.08, 2211.34],
  ["TopMetal2", 12.08, 2151.34],
  ["TopMetal2", 12.08, 2091.34],
  ["TopMetal2", 12.08, 2031.34],
  ["TopMetal2", 12.08, 1971.34],
  ["TopMetal2", 12.08, 1911.34],
  ["TopMetal2", 12.08, 1851.34],
  ["TopMetal2", 12.08, 1791.34],
  ["TopMetal2", 12.08, 1731.34],
  ["TopMetal2", 12.08, 1671.34],
  ["TopMetal2", 12.08, 1611.34],
  ["TopMetal2", 12.08, 1551.34],
  ["TopMetal2", 12.08, 1491.34],
  ["TopMetal2", 12.08, 1431.34],
  ["TopMetal2", 12.08, 1371.34],
  ["TopMetal2", 12.08, 1311.34],
  ["TopMetal2", 12.08, 1251.34],
  ["TopMetal2", 12.08, 1191.34],
  ["TopMetal2", 12.08, 1131.34],
  ["TopMetal2", 12.08, 1071.34],
  ["TopMetal2", 2818.96, 1071.34],
  ["TopMetal2", 12.08, 1011.34],
  ["TopMetal2", 2818.96, 1011.34],
  ["TopMetal2", 12.08, 951.34],
  ["TopMetal2", 2818.96, 951.34],
  ["TopMetal2", 12.08, 891.34],
  ["TopMetal2", 2818.96, 891.34],
  ["TopMetal2", 12.08, 831.34],
  ["TopMetal2", 2818.96, 831.34],
  ["TopMetal2", 12.08, 771.34],
  ["TopMetal2", 2818.96, 771.34],
  ["TopMetal2", 12.08, 711.34],
  ["TopMetal2", 2818.96, 711.34],
  ["TopMetal2", 12.08, 651.34],
  ["TopMetal2", 2818.96, 651.34],
  ["TopMetal2", 12.08, 591.34],
  ["TopMetal2", 2818.96, 591.34],
  ["TopMetal2", 12.08, 531.34],
  ["TopMetal2", 2818.96, 531.34],
  ["TopMetal2", 12.08, 471.34],
  ["TopMetal2", 2818.96, 471.34],
  ["TopMetal2", 12.08, 411.34],
  ["TopMetal2", 2818.96, 411.34],
  ["TopMetal2", 12.08, 351.34],
  ["TopMetal2", 2818.96, 351.34],
  ["TopMetal2", 12.08, 291.34],
  ["TopMetal2", 2818.96, 291.34],
  ["TopMetal2", 12.08, 231.34],
  ["TopMetal2", 2818.96, 231.34],
  ["TopMetal2", 12.08, 171.34],
  ["TopMetal2", 2818.96, 171.34],
  ["TopMetal2", 12.08, 111.34],
  ["TopMetal2", 2818.96, 111.34],
  ["TopMetal2", 12.08, 51.34],
  ["TopMetal2", 2818.96, 51.34],
]
sources.VSS = [
  ["TopMetal2", 12.08, 2721.34],
  ["TopMetal2", 12.08, 2661.34],
  ["TopMetal2", 12.08, 2601.34],
  ["TopMetal2", 12.08, 2541.34],
  ["TopMetal2", 12.08, 2481.34],
  ["TopMetal2", 12.08, 2421.34],
  ["TopMetal2", 12.08, 2361.34],
  ["TopMetal2", 12.08, 2301.34],
  ["TopMetal2", 12.08, 2241.34],
  ["TopMetal2", 12.08, 2181.34],
  ["TopMetal2", 12.08, 2121.34],
  ["TopMetal2", 12.08, 2061.34],
  ["TopMetal2", 12.08, 2001.34],
  ["TopMetal2", 12.08, 1941.34],
  ["TopMetal2", 12.08, 1881.34],
  ["TopMetal2", 12.08, 1821.34],
  ["TopMetal2", 12.08, 1761.34],
  ["TopMetal2", 12.08, 1701.34],
  ["TopMetal2", 12.08, 1641.34],
  ["TopMetal2", 12.08, 1581.34],
  ["TopMetal2", 12.08, 1521.34],
  ["TopMetal2", 12.08, 1461.34],
  ["TopMetal2", 12.08, 1401.34],
  ["TopMetal2", 12.08, 1341.34],
  ["TopMetal2", 12.08, 1281.34],
  ["TopMetal2", 12.08, 1221.34],
  ["TopMetal2", 12.08, 1161.34],
  ["TopMetal2", 12.08, 1101.34],
  ["TopMetal2", 2818.96, 1101.34],
  ["TopMetal2", 12.08, 1041.34],
  ["TopMetal2", 2818.96, 1041.34],
  ["TopMetal2", 12.08, 981.34],
  ["TopMetal2", 2818.96, 981.34],
  ["TopMetal2", 12.08, 921.34],
  ["TopMetal2", 2818.96, 921.34],
  ["TopMetal2", 12.08, 861.34],
  ["TopMetal2", 2818.96, 861.34],
  ["TopMetal2", 12.08, 801.34],
  ["TopMetal2", 2818.96, 801.34],
  ["TopMetal2", 12.08, 741.34],
  ["TopMetal2", 2818.96, 741.34],
  ["TopMetal2", 12.08, 681.34],
  ["TopMetal2", 2818.96, 681.34],
  ["TopMetal2", 12.08, 621.34],
  ["TopMetal2", 2818.96, 621.34],
  ["TopMetal2", 12.08, 561.34],
  ["TopMetal2", 2818.96, 561.34],
  ["TopMetal2", 12.08, 501.34],
  ["TopMetal2", 2818.96, 501.34],
  ["TopMetal2", 12.08, 441.34],
  ["TopMetal2", 2818.96, 441.34],
  ["TopMetal2", 12.08, 381.34],
  ["TopMetal2", 2818.96, 381.34],
  ["TopMetal2", 12.08, 321.34],
  ["TopMetal2", 2818.96, 321.34],
  ["TopMetal2", 12.08, 261.34],
  ["TopMetal2", 2818.96, 261.34],
  ["TopMetal2", 12.08, 201.34],
  ["TopMetal2", 2818.96, 201.34],
  ["TopMetal2", 12.08, 141.34],
  ["TopMetal2", 2818.96, 141.34],
  ["TopMetal2", 12.08, 81.34],
  ["TopMetal2", 2818.96, 81.34],
  ["TopMetal2", 12.08, 21.34],
  ["TopMetal2", 2818.96, 21.34],
]
