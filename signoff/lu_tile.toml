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

# --------------------------------------------------------------------------
# Committed views
# --------------------------------------------------------------------------

# make views-commit copies the views of the final database into views/.
[[rebuilt]]
committed = "views/lu_tile/lu_tile.lef"
built     = "build/lu_tile/6_final.lef"

[[rebuilt]]
committed = "views/lu_tile/lu_tile_*.lib"
built     = "build/lu_tile/views/lu_tile_*.lib"

# --------------------------------------------------------------------------
# Faults of the own checks
# --------------------------------------------------------------------------

# The layout faults of tests/cases/layout_bad.json, planted into the final
# tile database in place.
[[fault]]
name    = "slvt_share"
build   = "openroad -python -no_splash -exit scripts/plant_layout.py tests/cases/layout_bad.json tile build/lu_tile/6_final.odb build/lu_tile/6_final.odb"
command = "make own-slvt"
says    = "SLVT_SHARE FAIL"
needs   = ["build/lu_tile/6_final.odb", "build/lu_engine/6_final.odb"]

[[fault]]
name    = "tile_outline"
build   = "openroad -python -no_splash -exit scripts/plant_layout.py tests/cases/layout_bad.json tile build/lu_tile/6_final.odb build/lu_tile/6_final.odb"
command = "make own-outline"
says    = "TILE_OUTLINE FAIL"
needs   = ["build/lu_tile/6_final.odb"]

[[fault]]
name    = "m6_reservation"
build   = "openroad -python -no_splash -exit scripts/plant_layout.py tests/cases/layout_bad.json tile build/lu_tile/6_final.odb build/lu_tile/6_final.odb"
command = "make own-m6"
says    = "M6_RESERVATION FAIL"
needs   = ["build/lu_tile/6_final.odb", "build/lu_engine/6_final.odb"]

[[fault]]
name    = "slice_placement"
build   = "openroad -python -no_splash -exit scripts/plant_layout.py tests/cases/layout_bad.json tile build/lu_tile/6_final.odb build/lu_tile/6_final.odb"
command = "make own-slices"
says    = "SLICES FAIL"
needs   = ["build/lu_tile/6_final.odb", "build/lu_tile/slice_plan.csv"]

# The faults of tests/cases/floorplan_bad.json in the placed tile
[[fault]]
name    = "floorplan_and_scan"
build   = "sh -c 'mkdir -p build/ci && openroad -python -no_splash -exit scripts/plant_floorplan.py tests/cases/floorplan_bad.json build/lu_tile/3_2_global_place.odb build/lu_tile/3_2_global_place.odb'"
command = "python3 scripts/check_floorplan.py lu_tile build/lu_tile/3_2_global_place.odb --work build/ci/fault_floorplan --report build/ci/fault_floorplan.txt"
says    = "FLOORPLAN FAIL"
needs   = ["build/lu_tile/3_2_global_place.odb"]

[[fault]]
name    = "scan_shift"
build   = "openroad -python -no_splash -exit tests/faults/scan_si_moved.py build/lu_tile/6_final.odb build/lu_tile/reports/scan_chains.txt"
command = "python3 scripts/scan_shift.py lu_tile --jobs 2"
says    = "CHAIN lu_tile 1 FAIL"
needs   = ["build/lu_tile/6_final.odb"]

# The insertion alone is judged here, because the port arcs of the current
# views miss their routed figures (doc/flow.rst, section on the model check).
[[fault]]
name    = "model_check"
build   = "python3 scripts/plant_model.py build/lu_tile/views/lu_tile_SS.lib build/lu_tile/views/lu_tile_SS.lib --pin clk --timing-type max_clock_tree_path --delta-ps 40"
command = "python3 scripts/model_check.py --levels lu_tile --corners SS --kinds insertion_min insertion_max --work build/own/fault_model_check"
says    = "MODEL_CHECK FAIL"
needs   = ["build/lu_tile/6_final.v", "build/lu_tile/views/lu_tile_SS.spef", "build/lu_tile/views/lu_tile_SS.lib"]
