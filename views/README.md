# Committed views

The LEF abstracts and Liberty models of both levels, as `make views-commit RUN=name` copies them from the final databases and commits them. The files are generated: they are never edited here, and every sign-off run compares them with the views that the flow rebuilt (`[[rebuilt]]` in signoff/lu_tile.toml and signoff/lu_engine.toml).

| File | Made by |
|---|---|
| `lu_tile/lu_tile.lef` | `make tile-views` (flow/lu_tile/abstract.tcl), copied from build/lu_tile/6_final.lef |
| `lu_tile/lu_tile_SS.lib`, `_TT`, `_FF` | `make tile-views` (flow/lib/timing_view.tcl), one corner a session |
| `lu_engine/lu_engine.lef` | `make engine-views` (flow/lu_engine/abstract.tcl) |
| `lu_engine/lu_engine_SS.lib`, `_TT`, `_FF` | `make engine-views` (flow/lu_engine/views.tcl), one corner a session |

The run and commit of each file are in the commit message of views-commit and in the manifests of `make handoff` (build/handoff/LEVEL/manifest.tsv).
