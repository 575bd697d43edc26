include = ["signoff/kdp_top_150.limits.toml", "signoff/kdp_top.shared.toml"]
design = "$build/designs/kdp_top_150.json"

# make passes its build folder, which holds the design file that it writes
# from the 135 MHz one with the 150 MHz clock, and the tile's 150 MHz run
[vars]
build = "build"

[[mode]]
name = "func"
sdc = ["constraints/kdp_top.func150.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/kdp_top.shift.sdc"]

# the same tile layout, judged by its own 150 MHz run
[[macro]]
name = "kdp_tile"
lef = "build/tile/views/kdp_tile.lef"
gds = "build/tile/fill.gds"
lib = { slow = "build/tile/views/kdp_tile_slow_1p08V_125C.lib", typical = "build/tile/views/kdp_tile_typ_1p20V_25C.lib", fast = "build/tile/views/kdp_tile_fast_1p32V_m40C.lib" }
report = "$build/signoff/kdp_tile_150/report.json"
