# ==========================================================================
# handoff.mk  Hand-off folders, committed views and datasheet tables
# ==========================================================================

PYTHON  ?= python3
HANDOFF := build/handoff
RUN     ?=

# Every stage file is taken as it stands, so that a hand-off never starts a
# flow stage, and stale views are written again from the final databases.
# Make still visits the prerequisites of a file given with -o, so each
# stage is listed, not the final database alone.
HANDOFF_FINALS := $(foreach level,lu_tile lu_engine,build/$(level)/6_final.odb build/$(level)/6_final.gds)
HANDOFF_STAGES := $(foreach level,lu_tile lu_engine,$(wildcard build/$(level)/[1-5]_* \
                    $(addprefix build/$(level)/,6_final.odb 6_final.def 6_final.v 6_final.gds 6_final.spef \
                    klayout.lyt abstract.lef abstract.lib)))
HANDOFF_KEEP   := $(addprefix -o ,$(HANDOFF_STAGES))

TILE_OUT   := $(HANDOFF)/lu_tile
ENGINE_OUT := $(HANDOFF)/lu_engine
TILE_SPEFS := $(foreach corner,SS TT FF,build/lu_tile/views/lu_tile_$(corner).spef)

.PHONY: handoff handoff-finals handoff-views views-commit integration-tables integration-tables-plant
.PHONY: handoff-sdc handoff-sdc-check handoff-sdc-plant

handoff-finals:
	@for file in $(HANDOFF_FINALS) build/lu_engine/6_final.v build/lu_engine/6_final.spef; do \
	  test -f $$file || { echo "handoff: $$file is missing, build the level first"; exit 1; }; \
	done
	@test -n "$(RUN)" || { echo "handoff: name the run, as in make handoff RUN=handoff-1"; exit 1; }

handoff-views: handoff-finals
	$(MAKE) --no-print-directory $(HANDOFF_KEEP) tile-views engine-views

# --------------------------------------------------------------------------
# Standalone SDCs
# --------------------------------------------------------------------------

# The flow's SDCs source the sign-off helper for the port reference. Each
# level's standalone pair has the helper's registers written out for each
# corner, resolved on its final database.
HANDOFF_SDC := $(PYTHON) scripts/handoff_sdc.py
TILE_SDC    := build/lu_tile/handoff_sdc
ENGINE_SDC  := build/lu_engine/handoff_sdc
SDC_CHECK   := build/own/handoff_sdc
SDC_PLANT   := build/own/selftest/handoff_sdc

$(TILE_SDC)/lu_tile.func.sdc: build/lu_tile/6_final.odb $(TILE_SPEFS) constraints/lu_tile.func.sdc \
    constraints/lu_tile.shift.sdc signoff/lu_tile.toml scripts/handoff_sdc.py scripts/handoff_sdc.tcl FORCE
	$(STAMP) $@ --log build/lu_tile/logs/handoff_sdc.log --inputs $(filter-out FORCE,$^) -- \
	  $(HANDOFF_SDC) write $(TILE_SDC) --level lu_tile --database $< \
	  --spef 'build/lu_tile/views/lu_tile_{corner}.spef' --work $(TILE_SDC)/work

$(ENGINE_SDC)/lu_engine.func.sdc: build/lu_engine/6_final.odb build/lu_engine/6_final.spef \
    constraints/lu_engine.func.sdc constraints/lu_engine.shift.sdc signoff/lu_engine.toml \
    scripts/handoff_sdc.py scripts/handoff_sdc.tcl FORCE
	$(STAMP) $@ --log build/lu_engine/logs/handoff_sdc.log --inputs $(filter-out FORCE,$^) $(VIEWS_lu_engine) -- \
	  $(HANDOFF_SDC) write $(ENGINE_SDC) --level lu_engine --tile-views build/lu_tile/views --database $< \
	  --spef build/lu_engine/6_final.spef --work $(ENGINE_SDC)/work

$(TILE_SDC)/lu_tile.shift.sdc: $(TILE_SDC)/lu_tile.func.sdc ;
$(ENGINE_SDC)/lu_engine.shift.sdc: $(ENGINE_SDC)/lu_engine.func.sdc ;

handoff-sdc: handoff-views
	$(MAKE) --no-print-directory $(HANDOFF_KEEP) $(TILE_SDC)/lu_tile.func.sdc $(ENGINE_SDC)/lu_engine.func.sdc

# Both levels' folders are timed with the standalone SDCs in sta and with
# the flow's in openroad, each mode and corner, and the worst slacks must
# agree. Both levels run even when the first fails.
handoff-sdc-check:
	$(HANDOFF_SDC) check $(TILE_OUT) --level lu_tile --work $(SDC_CHECK)/lu_tile; tile=$$?; \
	  $(HANDOFF_SDC) check $(ENGINE_OUT) --level lu_engine --tile-views $(TILE_OUT) --work $(SDC_CHECK)/lu_engine; \
	  engine=$$?; test $$tile -eq 0 -a $$engine -eq 0

# A copy of the tile's folder holds the flow's SDCs in place of the
# standalone ones. The check must fail on every mode and corner, each
# standalone session stopping where the SDC sources the helper.
handoff-sdc-plant:
	rm -rf $(SDC_PLANT)
	mkdir -p $(SDC_PLANT)/lu_tile
	ln -s $(abspath $(TILE_OUT)/lu_tile.v $(TILE_OUT)/lu_tile.spef) $(SDC_PLANT)/lu_tile/
	cp constraints/lu_tile.func.sdc constraints/lu_tile.shift.sdc $(SDC_PLANT)/lu_tile/
	@$(HANDOFF_SDC) check $(SDC_PLANT)/lu_tile --level lu_tile --work $(SDC_PLANT)/work > $(SDC_PLANT)/check.log; \
	  status=$$?; cat $(SDC_PLANT)/check.log; \
	  test $$status -eq 1 && test $$(grep -c '^HANDOFF_SDC FAIL lu_tile [a-z]* [SFT]*: standalone session.* sources /opt/signoff/sdc\.tcl' \
	  $(SDC_PLANT)/check.log) -eq 6

# --------------------------------------------------------------------------
# Hand-off folders
# --------------------------------------------------------------------------

handoff: handoff-sdc
	$(MAKE) --no-print-directory own-slices
	$(PYTHON) scripts/handoff_manifest.py lu_tile $(TILE_OUT) --run $(RUN) \
	  lu_tile.gds=build/lu_tile/6_final.gds \
	  lu_tile.lef=build/lu_tile/6_final.lef \
	  $(foreach corner,SS TT FF,lu_tile_$(corner).lib=build/lu_tile/views/lu_tile_$(corner).lib) \
	  $(foreach corner,SS TT FF,lu_tile_$(corner)_min.lib=build/lu_tile/views/lu_tile_$(corner)_min.lib) \
	  lu_tile.v=build/lu_tile/6_final.v \
	  lu_tile.spef=build/lu_tile/views/lu_tile_SS.spef \
	  lu_tile.func.sdc=$(TILE_SDC)/lu_tile.func.sdc \
	  lu_tile.shift.sdc=$(TILE_SDC)/lu_tile.shift.sdc \
	  lu_tile.func.signoff.sdc=constraints/lu_tile.func.sdc \
	  lu_tile.shift.signoff.sdc=constraints/lu_tile.shift.sdc \
	  slice_plan.csv=build/lu_tile/slice_plan.csv \
	  slice_report.csv=$(SLICE_REPORT) \
	  --same-spef $(TILE_SPEFS)
	$(PYTHON) scripts/handoff_manifest.py lu_engine $(ENGINE_OUT) --run $(RUN) \
	  lu_engine.gds=build/lu_engine/6_final.gds \
	  lu_engine.lef=build/lu_engine/views/lu_engine.lef \
	  $(foreach corner,SS TT FF,lu_engine_$(corner).lib=build/lu_engine/views/lu_engine_$(corner).lib) \
	  $(foreach corner,SS TT FF,lu_engine_$(corner)_min.lib=build/lu_engine/views/lu_engine_$(corner)_min.lib) \
	  lu_engine.v=build/lu_engine/6_final.v \
	  lu_engine.spef=build/lu_engine/6_final.spef \
	  lu_engine.func.sdc=$(ENGINE_SDC)/lu_engine.func.sdc \
	  lu_engine.shift.sdc=$(ENGINE_SDC)/lu_engine.shift.sdc \
	  lu_engine.func.signoff.sdc=constraints/lu_engine.func.sdc \
	  lu_engine.shift.signoff.sdc=constraints/lu_engine.shift.sdc \
	  spares.txt=build/lu_engine/reports/spares.txt

# --------------------------------------------------------------------------
# Committed views
# --------------------------------------------------------------------------

# The LEF and Liberty views of both levels are copied into views/ and
# committed there, where sign-off compares them with the ones it rebuilt.
views-commit: handoff-views
	mkdir -p views/lu_tile views/lu_engine
	cp build/lu_tile/6_final.lef views/lu_tile/lu_tile.lef
	cp build/lu_engine/views/lu_engine.lef views/lu_engine/lu_engine.lef
	for corner in SS TT FF; do \
	  cp build/lu_tile/views/lu_tile_$$corner.lib build/lu_tile/views/lu_tile_$${corner}_min.lib views/lu_tile/; \
	  cp build/lu_engine/views/lu_engine_$$corner.lib build/lu_engine/views/lu_engine_$${corner}_min.lib \
	    views/lu_engine/; \
	done
	git add views
	git diff --cached --quiet -- views || git commit -q -m "Views of both levels rebuilt from the final databases, run $(RUN)" -- views
	git log -1 --format='views-commit: %h %s' -- views

# --------------------------------------------------------------------------
# Datasheet tables
# --------------------------------------------------------------------------

# The Liberty tables of doc/integration.rst, from the committed top views.
# VIEWS_RUN must name the run of the last views-commit of the top.
VIEWS_RUN    ?= full-10
TABLES       := build/own/integration_tables.rst
TABLES_PLANT := build/own/selftest/integration_tables

integration-tables:
	$(PYTHON) scripts/integration_tables.py --run $(VIEWS_RUN) --out $(TABLES)
	@echo "integration-tables: $(TABLES)"

# Runs the script on the views in $(1) and passes only if it stops with a
# message ending in $(2) and prints no table.
define tables_stop
@$(PYTHON) scripts/integration_tables.py --run plant --model '$(1)/lu_engine_{corner}.lib' \
  > $(1)/tables.rst 2> $(1)/tables.log; \
  status=$$?; cat $(1)/tables.log; \
  test $$status -eq 2 && test ! -s $(1)/tables.rst && \
  grep -q '^INTEGRATION_TABLES FAIL .*$(2)$$' $(1)/tables.log
endef

# One bit of ring_in_data loses its setup arc in a copy of the SS view. The
# script must stop on that bit and print no table, rather than take the
# largest setup of the other 39 bits.
#
# The shortest clock to output is read from the min views alone. The script
# must stop when the SS min view is missing, and when one ring_out_data bit
# of the FF min view has lost its clock to output arc, rather than take the
# figure from the main view.
integration-tables-plant:
	@mkdir -p $(TABLES_PLANT) $(TABLES_PLANT)/min
	$(PYTHON) scripts/plant_model.py views/lu_engine/lu_engine_SS.lib $(TABLES_PLANT)/lu_engine_SS.lib \
	  --pin 'ring_in_data[7]' --timing-type setup_rising --remove
	cp views/lu_engine/lu_engine_TT.lib views/lu_engine/lu_engine_FF.lib \
	  $(foreach corner,SS TT FF,views/lu_engine/lu_engine_$(corner)_min.lib) $(TABLES_PLANT)/
	$(call tables_stop,$(TABLES_PLANT),lu_engine_SS\.lib: pin ring_in_data\[7\] has no setup_rising arc)
	cp $(foreach corner,SS TT FF,views/lu_engine/lu_engine_$(corner).lib) \
	  views/lu_engine/lu_engine_TT_min.lib views/lu_engine/lu_engine_FF_min.lib $(TABLES_PLANT)/min/
	rm -f $(TABLES_PLANT)/min/lu_engine_SS_min.lib
	$(call tables_stop,$(TABLES_PLANT)/min,Liberty view .*/lu_engine_SS_min\.lib is missing)
	cp views/lu_engine/lu_engine_SS_min.lib $(TABLES_PLANT)/min/
	$(PYTHON) scripts/plant_model.py views/lu_engine/lu_engine_FF_min.lib \
	  $(TABLES_PLANT)/min/lu_engine_FF_min.lib --pin 'ring_out_data[7]' --timing-type rising_edge --remove
	$(call tables_stop,$(TABLES_PLANT)/min,lu_engine_FF_min\.lib: pin ring_out_data\[7\] has no rising_edge arc)
