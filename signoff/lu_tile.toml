# lu_tile: sign-off configuration of the systolic tile

include = ["signoff/lu_tile.limits.toml", "signoff/lu_tile.function.toml"]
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

# Port budgets of the one-cycle tile-to-tile hop (doc/flow.rst, section on
# the tile budgets): 640 ps on each side of a hop, and 60 ps of input hold
# that the tile covers itself.
[[timing.port]]
name      = ["*"]
modes     = ["func"]
input_ns  = [-0.06, 0.64]
output_ns = [0.0, 0.64]

[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [-0.06, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name    = ["*"]
driver  = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# The RTL ties scan_out low. The chains are stitched by placement
# (flow/lib/scan_stitch.tcl), so the comparison holds scan_en low and
# leaves the chain ports out.
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched by placement after synthesis"

# The plan gives every tile a test_mode port, which the top drives. The
# tile's clock gates take their test enable from scan_en, so nothing in the
# tile reads test_mode.
[[allow]]
what   = "unread_input"
names  = ["test_mode"]
reason = "port of the plan's tile interface that no tile logic reads; clock gate test enables use scan_en"
