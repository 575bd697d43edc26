patience = 3

[files]
synth = "build/synth/kdp_top/kdp_top.v"
def = "build/top/fill.def"
gds = "build/top/fill.gds"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# the base runs that the bench's twelve have no room for; the tile's design
# file runs all twelve of them on the whole top at every sign-off
[[extra_bench]]
top = "kdp_tb"
files = ["model/kdp_model.sv", "tb/kdp_tb.sv"]
plusargs = ["+test=offset", "+test=taps", "+test=tags", "+test=directed", "+test=random +seed=2", "+test=random +seed=3"]

# taps and coefficients that give every Booth digit value at every position of
# every product in every tile, on the main bench's model and checks; like the
# bench above it counts for coverage and mutants in a normal run, not at a
# release
[[extra_bench]]
top = "kdp_digit_tb"
files = ["model/kdp_model.sv", "tb/kdp_tb.sv", "tb/kdp_digit_tb.sv"]
plusargs = ["+test=coefficient_digits", "+test=tap_digits"]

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
# scan ports with 40% of the 150 MHz period on each side in both grades
[[timing.port]]
name = "clk"
driver = "sg13g2_buf_2"

[[timing.port]]
name = "rst_n"
driver = "sg13g2_buf_2"

[[timing.port]]
name = "scan_out"
modes = ["func"]
output_ns = [0.0, 2.67]
load_ff = 20

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 2.67]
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
  ["TopMetal2", 12.08, 2731.99],
  ["TopMetal2", 12.08, 2675.3],
  ["TopMetal2", 12.08, 2618.59],
  ["TopMetal2", 12.08, 2561.89],
  ["TopMetal2", 12.08, 2505.2],
  ["TopMetal2", 12.08, 2448.49],
  ["TopMetal2", 12.08, 2391.8],
  ["TopMetal2", 12.08, 2335.09],
  ["TopMetal2", 12.08, 2278.39],
  ["TopMetal2", 12.08, 2221.7],
  ["TopMetal2", 12.08, 2164.99],
  ["TopMetal2", 12.08, 2108.3],
  ["TopMetal2", 12.08, 2051.59],
  ["TopMetal2", 12.08, 1994.89],
  ["TopMetal2", 12.08, 1938.19],
  ["TopMetal2", 12.08, 1881.49],
  ["TopMetal2", 12.08, 1824.8],
  ["TopMetal2", 12.08, 1768.1],
  ["TopMetal2", 12.08, 1711.39],
  ["TopMetal2", 12.08, 1654.69],
  ["TopMetal2", 12.08, 1597.99],
  ["TopMetal2", 12.08, 1541.3],
  ["TopMetal2", 12.08, 1484.6],
  ["TopMetal2", 12.08, 1427.89],
  ["TopMetal2", 12.08, 1371.19],
  ["TopMetal2", 12.08, 1314.49],
  ["TopMetal2", 12.08, 1257.8],
  ["TopMetal2", 12.08, 1201.1],
  ["TopMetal2", 12.08, 1144.39],
  ["TopMetal2", 12.08, 1087.69],
  ["TopMetal2", 2818.96, 1087.69],
  ["TopMetal2", 12.08, 1030.99],
  ["TopMetal2", 2818.96, 1030.99],
  ["TopMetal2", 12.08, 974.295],
  ["TopMetal2", 2818.96, 974.295],
  ["TopMetal2", 12.08, 917.595],
  ["TopMetal2", 2818.96, 917.595],
  ["TopMetal2", 12.08, 860.895],
  ["TopMetal2", 2818.96, 860.895],
  ["TopMetal2", 12.08, 804.195],
  ["TopMetal2", 2818.96, 804.195],
  ["TopMetal2", 12.08, 747.495],
  ["TopMetal2", 2818.96, 747.495],
  ["TopMetal2", 12.08, 690.795],
  ["TopMetal2", 2818.96, 690.795],
  ["TopMetal2", 12.08, 634.095],
  ["TopMetal2", 2818.96, 634.095],
  ["TopMetal2", 12.08, 577.395],
  ["TopMetal2", 2818.96, 577.395],
  ["TopMetal2", 12.08, 520.695],
  ["TopMetal2", 2818.96, 520.695],
  ["TopMetal2", 12.08, 463.995],
  ["TopMetal2", 2818.96, 463.995],
  ["TopMetal2", 12.08, 407.295],
  ["TopMetal2", 2818.96, 407.295],
  ["TopMetal2", 12.08, 350.595],
  ["TopMetal2", 2818.96, 350.595],
  ["TopMetal2", 12.08, 293.895],
  ["TopMetal2", 2818.96, 293.895],
  ["TopMetal2", 12.08, 237.195],
  ["TopMetal2", 2818.96, 237.195],
  ["TopMetal2", 12.08, 180.495],
  ["TopMetal2", 2818.96, 180.495],
  ["TopMetal2", 12.08, 123.795],
  ["TopMetal2", 2818.96, 123.795],
  ["TopMetal2", 12.08, 67.095],
  ["TopMetal2", 2818.96, 67.095],
]
sources.VSS = [
  ["TopMetal2", 12.08, 2703.64],
  ["TopMetal2", 12.08, 2646.95],
  ["TopMetal2", 12.08, 2590.24],
  ["TopMetal2", 12.08, 2533.55],
  ["TopMetal2", 12.08, 2476.84],
  ["TopMetal2", 12.08, 2420.14],
  ["TopMetal2", 12.08, 2363.45],
  ["TopMetal2", 12.08, 2306.74],
  ["TopMetal2", 12.08, 2250.05],
  ["TopMetal2", 12.08, 2193.34],
  ["TopMetal2", 12.08, 2136.64],
  ["TopMetal2", 12.08, 2079.95],
  ["TopMetal2", 12.08, 2023.24],
  ["TopMetal2", 12.08, 1966.55],
  ["TopMetal2", 12.08, 1909.85],
  ["TopMetal2", 12.08, 1853.14],
  ["TopMetal2", 12.08, 1796.44],
  ["TopMetal2", 12.08, 1739.74],
  ["TopMetal2", 12.08, 1683.05],
  ["TopMetal2", 12.08, 1626.35],
  ["TopMetal2", 12.08, 1569.64],
  ["TopMetal2", 12.08, 1512.94],
  ["TopMetal2", 12.08, 1456.24],
  ["TopMetal2", 12.08, 1399.55],
  ["TopMetal2", 12.08, 1342.85],
  ["TopMetal2", 12.08, 1286.14],
  ["TopMetal2", 12.08, 1229.44],
  ["TopMetal2", 12.08, 1172.74],
  ["TopMetal2", 12.08, 1116.05],
  ["TopMetal2", 2818.96, 1116.05],
  ["TopMetal2", 12.08, 1059.35],
  ["TopMetal2", 2818.96, 1059.35],
  ["TopMetal2", 12.08, 1002.64],
  ["TopMetal2", 2818.96, 1002.64],
  ["TopMetal2", 12.08, 945.945],
  ["TopMetal2", 2818.96, 945.945],
  ["TopMetal2", 12.08, 889.245],
  ["TopMetal2", 2818.96, 889.245],
  ["TopMetal2", 12.08, 832.545],
  ["TopMetal2", 2818.96, 832.545],
  ["TopMetal2", 12.08, 775.845],
  ["TopMetal2", 2818.96, 775.845],
  ["TopMetal2", 12.08, 719.145],
  ["TopMetal2", 2818.96, 719.145],
  ["TopMetal2", 12.08, 662.445],
  ["TopMetal2", 2818.96, 662.445],
  ["TopMetal2", 12.08, 605.745],
  ["TopMetal2", 2818.96, 605.745],
  ["TopMetal2", 12.08, 549.045],
  ["TopMetal2", 2818.96, 549.045],
  ["TopMetal2", 12.08, 492.345],
  ["TopMetal2", 2818.96, 492.345],
  ["TopMetal2", 12.08, 435.645],
  ["TopMetal2", 2818.96, 435.645],
  ["TopMetal2", 12.08, 378.945],
  ["TopMetal2", 2818.96, 378.945],
  ["TopMetal2", 12.08, 322.245],
  ["TopMetal2", 2818.96, 322.245],
  ["TopMetal2", 12.08, 265.545],
  ["TopMetal2", 2818.96, 265.545],
  ["TopMetal2", 12.08, 208.845],
  ["TopMetal2", 2818.96, 208.845],
  ["TopMetal2", 12.08, 152.145],
  ["TopMetal2", 2818.96, 152.145],
  ["TopMetal2", 12.08, 95.445],
  ["TopMetal2", 2818.96, 95.445],
  ["TopMetal2", 12.08, 38.745],
  ["TopMetal2", 2818.96, 38.745],
]
