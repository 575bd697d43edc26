include = ["signoff/kdp_top.limits.toml", "signoff/kdp_top.shared.toml"]
design = "design.json"

[[mode]]
name = "func"
sdc = ["constraints/kdp_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/kdp_top.shift.sdc"]

# the same tile layout, judged by its own 135 MHz run; both grades' tile runs
# judge one GDS, so the run is named
[[macro]]
name = "kdp_tile"
lef = "build/tile/views/kdp_tile.lef"
gds = "build/tile/fill.gds"
lib = { slow = "build/tile/views/kdp_tile_slow_1p08V_125C.lib", typical = "build/tile/views/kdp_tile_typ_1p20V_25C.lib", fast = "build/tile/views/kdp_tile_fast_1p32V_m40C.lib" }
report = "build/signoff/kdp_tile/report.json"
