# lu_tile: sign-off configuration of the systolic tile

include = "signoff/lu_tile.limits.toml"
design = "designs/lu_tile.json"

[files]
synth = "build/lu_tile/1_synth.v"
odb   = "build/lu_tile/6_final.odb"
gds   = "build/lu_tile/6_final.gds"

[[mode]]
name = "func"
sdc  = ["constraints/lu_tile.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/lu_tile.shift.sdc"]
