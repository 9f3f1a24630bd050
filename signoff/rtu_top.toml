include = ["signoff/rtu_top.limits.toml", "signoff/rtu_top.bumps.toml"]
design = "design.json"
patience = 4

[files]
synth = "build/rtu_top/1_synth.v"
odb = "build/rtu_top/6_final.odb"
gds = "build/rtu_top/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rtu_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rtu_top.sdc"]

# MACROS
[[macro]]
name = "fakeram_256x128"
model = ["macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["macros/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["macros/fakeram_256x64.sv"]

# The tile's views come from its own flow, and its RTL is among the top's files.
[[macro]]
name = "rtu_tile"
lef = "build/rtu_tile/rtu_tile.lef"
gds = "build/rtu_tile/6_final.gds"
lib = { slow = "build/rtu_tile/rtu_tile_slow.lib", typical = "build/rtu_tile/rtu_tile_typical.lib", fast = "build/rtu_tile/rtu_tile_fast.lib" }

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flops are swapped for scan flops and stitched with the tiles' chains into sixteen chains after synthesis, and the RTL ties scan_out low"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "a lockup latch follows each tile chain where the chain leaves the tile, on the register tree that clocks the tile's registers and the top's together"
