# lu_engine: sign-off configuration of the engine top

include = ["signoff/lu_engine.limits.toml", "signoff/lu_engine.function.toml"]
design = "design.json"

[files]
synth = "build/lu_engine/1_synth.v"
odb   = "build/lu_engine/6_final.odb"
gds   = "build/lu_engine/6_final.gds"

[[mode]]
name = "func"
sdc  = ["constraints/lu_engine.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/lu_engine.shift.sdc"]

[[macro]]
name  = "fakeram7_256x256"
model = ["tb/models/fakeram7_256x256.sv"]

[[macro]]
name = "lu_tile"
lef  = "build/lu_tile/6_final.lef"
gds  = "build/lu_tile/6_final.gds"
lib  = { slow = "build/lu_tile/views/lu_tile_SS.lib", fast = "build/lu_tile/views/lu_tile_FF.lib", typical = "build/lu_tile/views/lu_tile_TT.lib" }
