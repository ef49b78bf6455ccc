# lu_engine: sign-off configuration of the engine top

include = ["signoff/lu_engine.limits.toml", "signoff/lu_engine.function.toml"]
design = "design.json"

# Detailed routing checks and drc of the whole top outlast the stock time-outs.
patience = 4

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

# The RTL drives the top chains' scan_out low. The top chains are stitched
# by placement (flow/lu_engine/scan_chains.tcl), so the comparison holds
# scan_en low and leaves the chain ports out.
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched by placement after synthesis"

# Supply points of the specification's IR analysis: a 50 um grid of bumps,
# each moved onto the centre of the nearest M9 strap of its net. The list is
# the one that flow/lu_engine/pdn.tcl writes to build/lu_engine/reports.
[power]
sources.VDD = [
  ["M9", 32.360, 25.0],
  ["M9", 75.560, 25.0],
  ["M9", 118.760, 25.0],
  ["M9", 183.560, 25.0],
  ["M9", 226.760, 25.0],
  ["M9", 269.960, 25.0],
  ["M9", 313.160, 25.0],
  ["M9", 32.360, 75.0],
  ["M9", 75.560, 75.0],
  ["M9", 118.760, 75.0],
  ["M9", 183.560, 75.0],
  ["M9", 226.760, 75.0],
  ["M9", 269.960, 75.0],
  ["M9", 313.160, 75.0],
  ["M9", 32.360, 125.0],
  ["M9", 75.560, 125.0],
  ["M9", 118.760, 125.0],
  ["M9", 183.560, 125.0],
  ["M9", 226.760, 125.0],
  ["M9", 269.960, 125.0],
  ["M9", 313.160, 125.0],
  ["M9", 32.360, 175.0],
  ["M9", 75.560, 175.0],
  ["M9", 118.760, 175.0],
  ["M9", 183.560, 175.0],
  ["M9", 226.760, 175.0],
  ["M9", 269.960, 175.0],
  ["M9", 313.160, 175.0],
  ["M9", 32.360, 225.0],
  ["M9", 75.560, 225.0],
  ["M9", 118.760, 225.0],
  ["M9", 183.560, 225.0],
  ["M9", 226.760, 225.0],
  ["M9", 269.960, 225.0],
  ["M9", 313.160, 225.0],
  ["M9", 32.360, 275.0],
  ["M9", 75.560, 275.0],
  ["M9", 118.760, 275.0],
  ["M9", 183.560, 275.0],
  ["M9", 226.760, 275.0],
  ["M9", 269.960, 275.0],
  ["M9", 313.160, 275.0],
  ["M9", 32.360, 325.0],
  ["M9", 75.560, 325.0],
  ["M9", 118.760, 325.0],
  ["M9", 183.560, 325.0],
  ["M9", 226.760, 325.0],
  ["M9", 269.960, 325.0],
  ["M9", 313.160, 325.0],
  ["M9", 32.360, 375.0],
  ["M9", 75.560, 375.0],
  ["M9", 118.760, 375.0],
  ["M9", 183.560, 375.0],
  ["M9", 226.760, 375.0],
  ["M9", 269.960, 375.0],
  ["M9", 313.160, 375.0]]
sources.VSS = [
  ["M9", 29.160, 25.0],
  ["M9", 72.360, 25.0],
  ["M9", 115.560, 25.0],
  ["M9", 180.360, 25.0],
  ["M9", 223.560, 25.0],
  ["M9", 266.760, 25.0],
  ["M9", 331.560, 25.0],
  ["M9", 29.160, 75.0],
  ["M9", 72.360, 75.0],
  ["M9", 115.560, 75.0],
  ["M9", 180.360, 75.0],
  ["M9", 223.560, 75.0],
  ["M9", 266.760, 75.0],
  ["M9", 331.560, 75.0],
  ["M9", 29.160, 125.0],
  ["M9", 72.360, 125.0],
  ["M9", 115.560, 125.0],
  ["M9", 180.360, 125.0],
  ["M9", 223.560, 125.0],
  ["M9", 266.760, 125.0],
  ["M9", 331.560, 125.0],
  ["M9", 29.160, 175.0],
  ["M9", 72.360, 175.0],
  ["M9", 115.560, 175.0],
  ["M9", 180.360, 175.0],
  ["M9", 223.560, 175.0],
  ["M9", 266.760, 175.0],
  ["M9", 331.560, 175.0],
  ["M9", 29.160, 225.0],
  ["M9", 72.360, 225.0],
  ["M9", 115.560, 225.0],
  ["M9", 180.360, 225.0],
  ["M9", 223.560, 225.0],
  ["M9", 266.760, 225.0],
  ["M9", 331.560, 225.0],
  ["M9", 29.160, 275.0],
  ["M9", 72.360, 275.0],
  ["M9", 115.560, 275.0],
  ["M9", 180.360, 275.0],
  ["M9", 223.560, 275.0],
  ["M9", 266.760, 275.0],
  ["M9", 331.560, 275.0],
  ["M9", 29.160, 325.0],
  ["M9", 72.360, 325.0],
  ["M9", 115.560, 325.0],
  ["M9", 180.360, 325.0],
  ["M9", 223.560, 325.0],
  ["M9", 266.760, 325.0],
  ["M9", 331.560, 325.0],
  ["M9", 29.160, 375.0],
  ["M9", 72.360, 375.0],
  ["M9", 115.560, 375.0],
  ["M9", 180.360, 375.0],
  ["M9", 223.560, 375.0],
  ["M9", 266.760, 375.0],
  ["M9", 331.560, 375.0]]

# Clock crossings of the ring node, as the specification's section on
# clocks and resets describes them
[[crossing]]
scheme = "synchroniser"
from   = ["u_ring_cdc.acknowledge_toggle_q", "u_ring_cdc.request_toggle_q"]
reason = "request and acknowledge toggles of the ring handshake, two-flop lu_sync in the receiving domain"

[[crossing]]
scheme = "reset"
from   = ["ring_rst_n"]
to     = ["u_sync_ring_reset.stage_q"]
reason = "ring reset pin, asserted asynchronously and released through its own lu_sync"

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_sync_core_reset.stage_q"]
reason = "core reset pin, asserted asynchronously and released through its own lu_sync"

[[crossing]]
scheme = "reset"
from   = ["u_sync_core_reset.stage_q[1]", "u_sync_ring_reset.stage_q[1]"]
reason = "each synchronised reset is synchronised again into the other domain, where it clears that end of the crossing"

[[crossing]]
scheme = "qualified"
from   = ["u_ring_cdc.response_data_q", "u_ring_cdc.response_error_q"]
to     = ["u_ring_cdc.response_data_ring_q", "u_ring_cdc.response_error_ring_q"]
reason = "response held stable by the core until the ring side sees the synchronised acknowledge toggle"

[[crossing]]
scheme = "qualified"
from   = ["u_ring_cdc.request_write_q", "u_ring_cdc.request_data_q", "u_ring_cdc.request_address_q"]
to     = ["u_ring_cdc.core_request_write", "u_ring_cdc.core_request_data", "u_ring_cdc.core_request_address"]
reason = "request held stable by the ring node until the core sees the synchronised request toggle"

# In func the core scan inputs carry no setup check (lu_engine.func.sdc),
# which makes them asynchronous here. scan_en is 0 in func, so the tiles'
# first scan flops never capture them; the top bench drives them at random
# in every run.
[[crossing]]
scheme = "other"
from   = ["scan_in"]
to     = ["u_tile_*_*.scan_in"]
modes  = ["func"]
reason = "scan inputs in func: scan_en is 0, so the tiles' scan flops take D and never capture scan_in; the bench changes scan_in at random in every run"

# --------------------------------------------------------------------------
# Committed views
# --------------------------------------------------------------------------

# make views-commit copies the views of the final database into views/.
[[rebuilt]]
committed = "views/lu_engine/lu_engine.lef"
built     = "build/lu_engine/views/lu_engine.lef"

[[rebuilt]]
committed = "views/lu_engine/lu_engine_*.lib"
built     = "build/lu_engine/views/lu_engine_*.lib"

# --------------------------------------------------------------------------
# Faults of the own checks
# --------------------------------------------------------------------------

[[fault]]
name    = "four_state_reset"
patch   = "tests/faults/busy_without_reset.patch"
command = "make xcheck"
says    = "XCHECK FAIL"

[[fault]]
name    = "pivot_turnaround"
patch   = "tests/faults/turnaround_bar_cut.patch"
command = "make turnaround"
says    = "exceeds limit 10"

[[fault]]
name    = "first_ring_flit"
patch   = "tests/faults/ring_reset_third_stage.patch"
command = "make reset-sync"
says    = "RESET_SYNC FAIL edge 4: flits lost"

[[fault]]
name    = "channels"
build   = "openroad -python -no_splash -exit scripts/plant_layout.py tests/cases/layout_bad.json engine build/lu_engine/6_final.odb build/lu_engine/6_final.odb"
command = "make own-channels"
says    = "CHANNELS FAIL"
needs   = ["build/lu_engine/6_final.odb"]

# Flat timing, skew and the IR sum are run for the release alone, since the
# flat runs take several minutes. The two flat faults read the flow's
# netlists and extractions: in run release-1 their fault-free copies did
# not receive the files under build/signoff that their needs named.
[[fault]]
name    = "flat_timing"
patch   = "tests/faults/flat_tile_slow.patch"
command = "make own-flat-timing TILE_NETLIST=build/lu_tile/6_final.v TILE_SPEF=build/lu_tile/views/lu_tile_{corner}.spef ENGINE_NETLIST=build/lu_engine/6_final.v ENGINE_SPEF=build/lu_engine/6_final.spef"
says    = "(func SS at u_tile_2_1/"
needs   = ["build/lu_tile/6_final.v", "build/lu_tile/views/lu_tile_SS.spef", "build/lu_tile/views/lu_tile_FF.spef",
           "build/lu_engine/6_final.v", "build/lu_engine/6_final.spef"]
release = true

[[fault]]
name    = "clock_skew"
patch   = "tests/faults/flat_tile_slow.patch"
command = "make -k own-flat-timing own-skew TILE_NETLIST=build/lu_tile/6_final.v TILE_SPEF=build/lu_tile/views/lu_tile_{corner}.spef ENGINE_NETLIST=build/lu_engine/6_final.v ENGINE_SPEF=build/lu_engine/6_final.spef"
says    = "(u_tile_2_1), across"
needs   = ["build/lu_tile/6_final.v", "build/lu_tile/views/lu_tile_SS.spef", "build/lu_tile/views/lu_tile_FF.spef",
           "build/lu_engine/6_final.v", "build/lu_engine/6_final.spef"]
release = true

[[fault]]
name    = "clock_skew_loop"
patch   = "tests/faults/skew_loop_late.patch"
command = "make -k own-flat-timing own-skew TILE_NETLIST=build/lu_tile/6_final.v TILE_SPEF=build/lu_tile/views/lu_tile_{corner}.spef ENGINE_NETLIST=build/lu_engine/6_final.v ENGINE_SPEF=build/lu_engine/6_final.spef"
says    = "to u_tile_1_2/u_pe_1_1/add_sum_q[13], FF u_tile_1_2/"
needs   = ["build/lu_tile/6_final.v", "build/lu_tile/views/lu_tile_SS.spef", "build/lu_tile/views/lu_tile_FF.spef",
           "build/lu_engine/6_final.v", "build/lu_engine/6_final.spef"]
release = true

[[fault]]
name    = "ir_sum"
build   = "sh -c 'cp tests/cases/ir_bad_tile.json build/signoff/tile_full/report.json && cp tests/cases/ir_bad_engine.json build/signoff/engine_full/report.json'"
command = "make own-ir"
says    = "IR_SUM FAIL VDD 0.480 + 2.640"
release = true
