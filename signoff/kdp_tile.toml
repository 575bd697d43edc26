include = ["signoff/kdp_tile.limits.toml", "signoff/kdp_tile.shared.toml"]
design = "designs/kdp_tile.json"

[[mode]]
name = "func"
sdc = ["constraints/kdp_tile.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/kdp_tile.shift.sdc"]

# a bench of the tile alone drives its ports as the interface allows, beyond
# what the top's feeders present
[[extra_bench]]
top = "kdp_tile_tb"
files = ["model/kdp_model.sv", "model/kdp_tile_model.sv", "tb/kdp_tile_tb.sv"]
plusargs = ["+test=rows", "+test=resets", "+test=mixed +seed=1", "+test=mixed +seed=2", "+test=mixed +seed=3"]
