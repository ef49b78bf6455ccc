# ==========================================================================
# stages.mk  lu_engine stages from scan chains to GDS
# ==========================================================================

ENGINE      := build/lu_engine
ENGINE_SDC  := constraints/lu_engine.func.sdc
ENGINE_LIBS := flow/lib/corners.tcl

# $(1) is the stage script, $(2) more of its environment. Explicit rules, so they take precedence over
# the pattern rules of the tile. The tile's files enter by content only.
define engine_stage
$(STAMP) $@ --log $(ENGINE)/logs/$(notdir $(basename $@)).log \
  --inputs $(filter-out FORCE,$^) $(1) $(VIEWS_lu_engine) flow/lib/setup.tcl flow/lu_engine/config.tcl \
  -- env BLOCK=lu_engine $(2) DB_IN=$< OUT=$@ $(ROAD) $(1)
endef

# A stage that routes part of the top again runs in up to three sessions.
# A session that meets a pin without access point, or whose route leaves
# router markers in the first session, lists those nets in OUT.blocked and
# stops; the next session releases them with its own edits
# (flow/lu_engine/route_lib.tcl). The try number stays out of the stamp.
# Each stopped session's log is kept as LOG.tryN.
define engine_route_stage
rm -f $@.blocked; \
for try in 1 2 3; do \
  ROUTE_TRY=$$try $(call engine_stage,$(1),$(2)) && exit 0; \
  test -s $@.blocked || exit 1; \
  cp $(ENGINE)/logs/$(notdir $(basename $@)).log $(ENGINE)/logs/$(notdir $(basename $@)).log.try$$try; \
done; exit 1
endef

# --------------------------------------------------------------------------
# Scan, clock trees and repair
# --------------------------------------------------------------------------

# Placed timing with ideal clocks, the baseline that the tree is judged from
$(ENGINE)/reports/3_ideal_timing.txt: $(ENGINE)/3_place.odb $(ENGINE_SDC) $(ENGINE_LIBS) FORCE
	mkdir -p $(@D)
	$(STAMP) $@ --log $@ --inputs $(filter-out FORCE,$^) flow/lu_engine/ideal_timing.tcl \
	  $(VIEWS_lu_engine) flow/lib/setup.tcl flow/lu_engine/config.tcl \
	  -- env BLOCK=lu_engine CORNER=SS DB_IN=$< $(ROAD) flow/lu_engine/ideal_timing.tcl

# Spare cell groups, placed and fixed ahead of the tree, so that their
# flops join the tree and the chains
$(ENGINE)/3_4_spares.odb: $(ENGINE)/3_place.odb FORCE
	$(call engine_stage,flow/lu_engine/spares.tcl)

$(ENGINE)/reports/spares.txt $(ENGINE)/reports/spares_distance.txt: $(ENGINE)/3_4_spares.odb ;

$(ENGINE)/4_1_cts.odb: $(ENGINE)/3_4_spares.odb $(ENGINE_SDC) $(ENGINE_LIBS) flow/lu_engine/clock_lib.tcl FORCE
	$(call engine_stage,flow/lu_engine/clock.tcl)

# The scan chains follow the tree, so they are stitched after it.
$(ENGINE)/4_2_scan_chains.odb: $(ENGINE)/4_1_cts.odb FORCE
	$(call engine_stage,flow/lu_engine/scan_chains.tcl)

# Clock arrivals at SS, clock slew at TT, the tree's picture
$(ENGINE)/reports/4_clock_%.txt: $(ENGINE)/4_1_cts.odb $(ENGINE_SDC) $(ENGINE_LIBS) flow/lu_engine/clock_lib.tcl FORCE
	$(STAMP) $@ --log $(ENGINE)/logs/4_clock_$*.log --inputs $(filter-out FORCE,$^) flow/lu_engine/clock_report.tcl \
	  $(VIEWS_lu_engine) flow/lib/setup.tcl flow/lu_engine/config.tcl \
	  -- env BLOCK=lu_engine CORNER=$* DB_IN=$< OUT=$@ $(ROAD) flow/lu_engine/clock_report.tcl

$(ENGINE)/reports/4_clock.png: $(ENGINE)/4_1_cts.odb FORCE
	$(STAMP) $@ --log $(ENGINE)/logs/4_clock_image.log --inputs $(filter-out FORCE,$^) flow/lu_engine/clock_image.tcl \
	  -- env DB_IN=$< OUT=$@ $(ROAD) flow/lu_engine/clock_image.tcl

# Trial reports, outside the release flow: the clock and spare cells'
# power at TT after the tree, and the SRAM input hold on the extracted
# detailed route before the ECO (make build/lu_engine/reports/5_3_sram_hold_FF.txt)
$(ENGINE)/reports/4_clock_power.txt: $(ENGINE)/4_3_repair.odb $(ENGINE_SDC) $(ENGINE_LIBS) FORCE
	$(STAMP) $@ --log $(ENGINE)/logs/4_clock_power.log --inputs $(filter-out FORCE,$^) flow/lu_engine/clock_power.tcl \
	  $(VIEWS_lu_engine) flow/lib/setup.tcl flow/lu_engine/config.tcl \
	  -- env BLOCK=lu_engine CORNERS=TT DB_IN=$< OUT=$@ $(ROAD) flow/lu_engine/clock_power.tcl

$(ENGINE)/reports/5_3_sram_hold_%.txt: $(ENGINE)/5_3_route.odb $(ENGINE_SDC) $(ENGINE_LIBS) FORCE
	$(STAMP) $@ --log $(ENGINE)/logs/5_3_sram_hold_$*.log --inputs $(filter-out FORCE,$^) flow/lu_engine/sram_hold.tcl \
	  $(VIEWS_lu_engine) flow/lib/setup.tcl flow/lu_engine/config.tcl \
	  -- env BLOCK=lu_engine CORNER=$* DB_IN=$< OUT=$@ $(ROAD) flow/lu_engine/sram_hold.tcl

# Hold cells by cause after repair and after routing
$(ENGINE)/reports/%_hold_cells.txt: $(ENGINE)/%.odb FORCE
	$(STAMP) $@ --log $(ENGINE)/logs/$*_hold_cells.log --inputs $(filter-out FORCE,$^) flow/lu_engine/hold_report.tcl \
	  -- env DB_IN=$< OUT=$@ $(ROAD) flow/lu_engine/hold_report.tcl

# Clock tree by part and scan links by clock class, at SS, for any top
# database from the clock stage on. A routed database is timed on the SPEF
# beside it and fails without one.
$(ENGINE)/reports/%_clock_anatomy.txt: $(ENGINE)/%.odb $(ENGINE_SDC) $(ENGINE_LIBS) FORCE
	$(STAMP) $@ --log $(ENGINE)/logs/$*_clock_anatomy.log --inputs $(filter-out FORCE,$^) \
	  $(wildcard $(ENGINE)/$*.spef) $(ENGINE)/reports/scan_chains.txt flow/lu_engine/clock_anatomy.tcl \
	  $(VIEWS_lu_engine) flow/lib/setup.tcl flow/lu_engine/config.tcl \
	  -- env BLOCK=lu_engine CORNER=SS DB_IN=$< OUT=$@ $(ROAD) flow/lu_engine/clock_anatomy.tcl

$(ENGINE)/4_3_repair.odb: $(ENGINE)/4_2_scan_chains.odb $(ENGINE_SDC) $(ENGINE_LIBS) flow/lu_engine/repair_lib.tcl FORCE
	$(call engine_stage,flow/lu_engine/repair.tcl)

# --------------------------------------------------------------------------
# Routing
# --------------------------------------------------------------------------

$(ENGINE)/5_1_global_route.odb: $(ENGINE)/4_3_repair.odb $(ENGINE_SDC) $(ENGINE_LIBS) flow/lu_engine/repair_lib.tcl FORCE
	$(call engine_stage,flow/lu_engine/global_route.tcl)

# Global route use around the spare groups, room for a later change's wires
$(ENGINE)/reports/5_1_spare_room.txt: $(ENGINE)/5_1_global_route.odb flow/lu_engine/spare_room.py FORCE
	$(STAMP) $@ --log $(ENGINE)/logs/5_1_spare_room.log --inputs $(filter-out FORCE,$^) \
	  -- env DB_IN=$< OUT=$@ $(OPENROAD) -python -no_init -no_splash -exit flow/lu_engine/spare_room.py

$(ENGINE)/5_3_route.odb: $(ENGINE)/5_1_global_route.odb flow/lu_engine/route_lib.tcl FORCE
	$(call engine_stage,flow/lu_engine/detail_route.tcl)

# Setup, slew and hold ECO on the routed top, with its own extraction. It
# times TT as well, where sign-off found two hold misses in run full-3.
$(ENGINE)/5_4_eco.odb: $(ENGINE)/5_3_route.odb $(ENGINE_SDC) $(ENGINE_LIBS) flow/lu_engine/repair_lib.tcl \
  flow/lu_engine/route_lib.tcl FORCE
	$(call engine_stage,flow/lu_engine/eco.tcl,CORNERS="SS TT FF")

# Last hold pass on the ECO's route, which reroutes only the nets that its
# delay cells cut. It reads the SPEF that the ECO writes beside its database.
$(ENGINE)/5_5_hold.odb: $(ENGINE)/5_4_eco.odb $(ENGINE_SDC) $(ENGINE_LIBS) flow/lu_engine/repair_lib.tcl \
  flow/lu_engine/route_lib.tcl FORCE
	$(call engine_route_stage,flow/lu_engine/hold.tcl,CORNERS="SS TT FF")

# Registers far from their leaf buffer move to the nearest leaf of their
# subtree, with only the changed clock nets routed again and a new
# extraction beside the database.
$(ENGINE)/5_6_sinks.odb: $(ENGINE)/5_5_hold.odb $(ENGINE_SDC) $(ENGINE_LIBS) flow/lu_engine/repair_lib.tcl \
  flow/lu_engine/route_lib.tcl FORCE
	$(call engine_route_stage,flow/lu_engine/sinks.tcl,CORNERS="SS TT FF")

# Last setup, hold and slew edits on the sink stage's route and extraction,
# with only the changed nets routed again.
$(ENGINE)/5_7_clean.odb: $(ENGINE)/5_6_sinks.odb $(ENGINE_SDC) $(ENGINE_LIBS) flow/lu_engine/repair_lib.tcl \
  flow/lu_engine/route_lib.tcl FORCE
	$(call engine_route_stage,flow/lu_engine/clean.tcl,CORNERS="SS TT FF")

# The final stage writes the DEF, the netlist and the SPEF beside the
# database.
$(ENGINE)/6_final.odb: $(ENGINE)/5_7_clean.odb $(ENGINE_SDC) FORCE
	$(call engine_stage,flow/lu_engine/final.tcl)

$(ENGINE)/6_final.def $(ENGINE)/6_final.v $(ENGINE)/6_final.spef: $(ENGINE)/6_final.odb ;

# Routed picture without the power grid, in place of flow/lib/route_image.tcl
$(ENGINE)/reports/6_final_route.png: $(ENGINE)/6_final.odb FORCE
	$(STAMP) $@ --log $(ENGINE)/logs/6_final_route.log --inputs $(filter-out FORCE,$^) flow/lu_engine/route_image.tcl \
	  -- env DB_IN=$< OUT=$@ $(ROAD) flow/lu_engine/route_image.tcl

# --------------------------------------------------------------------------
# GDS
# --------------------------------------------------------------------------

# The kit has no layout for fakeram7_256x256, so it stays an empty cell.
ENGINE_LEF := $(KIT_LEF) $(KIT)/lef/fakeram7_256x256.lef build/lu_tile/6_final.lef
ENGINE_GDS := build/lu_tile/6_final.gds

$(ENGINE)/6_final.gds: $(ENGINE)/6_final.def flow/lu_engine/gds.py FORCE
	$(STAMP) $@ --log $(ENGINE)/logs/6_gds.log --inputs $(filter-out FORCE,$^) $(ENGINE_LEF) \
	  $(ENGINE_GDS) $(KIT_GDS) -- \
	  $(KLAYOUT) -zz -rd design_name=lu_engine -rd in_def=$< \
	  -rd tech_file=$(KIT)/KLayout/asap7.lyt -rd lef_files="$(abspath $(ENGINE_LEF))" \
	  -rd cell_gds="$(KIT_GDS)" -rd block_gds="$(ENGINE_GDS)" \
	  -rd allow_empty=fakeram7_256x256 -rd out_file=$@ -r flow/lu_engine/gds.py

# --------------------------------------------------------------------------
# Targets
# --------------------------------------------------------------------------

.PHONY: engine-ideal engine-cts engine-route engine-gds

engine-ideal: $(ENGINE)/reports/3_ideal_timing.txt
engine-cts: $(ENGINE)/4_3_repair.odb $(ENGINE)/reports/4_clock_SS.txt $(ENGINE)/reports/4_clock_TT.txt \
  $(ENGINE)/reports/4_clock.png $(ENGINE)/reports/4_3_repair_hold_cells.txt
engine-route: $(ENGINE)/6_final.odb $(ENGINE)/reports/6_final_route.png $(ENGINE)/reports/6_final_hold_cells.txt \
  $(ENGINE)/reports/5_1_spare_room.txt
engine-gds: $(ENGINE)/6_final.gds

# --------------------------------------------------------------------------
# Views
# --------------------------------------------------------------------------

ENGINE_VIEWS := $(ENGINE)/views/lu_engine.lef $(ENGINE)/views/lu_engine.v \
                $(ENGINE)/views/lu_engine.spef $(ENGINE)/views/lu_engine.func.sdc \
                $(ENGINE)/views/lu_engine.shift.sdc \
                $(foreach corner,SS FF TT,$(ENGINE)/views/lu_engine_$(corner).lib)

$(ENGINE)/views/lu_engine.lef: $(ENGINE)/6_final.odb FORCE
	mkdir -p $(@D)
	$(STAMP) $@ --log $(ENGINE)/logs/6_view_lef.log --inputs $(filter-out FORCE,$^) \
	  flow/lu_engine/abstract.tcl -- env BLOCK=lu_engine DB_IN=$< OUT=$@ $(ROAD) flow/lu_engine/abstract.tcl

# One session for each corner, so that each view has its own clock to
# output. The corner's min view, with the earliest clock to output, is
# written beside it.
$(ENGINE)/views/lu_engine_%.lib: $(ENGINE)/6_final.odb $(ENGINE)/6_final.spef $(ENGINE_SDC) \
    $(ENGINE_LIBS) FORCE
	mkdir -p $(@D)
	$(STAMP) $@ --log $(ENGINE)/logs/6_view_$*.log --inputs $(filter-out FORCE,$^) \
	  $(VIEWS_lu_engine) flow/lu_engine/views.tcl flow/lib/view_ports.tcl flow/lu_engine/config.tcl \
	  -- env BLOCK=lu_engine CORNER=$* DB_IN=$< OUT=$@ $(ROAD) flow/lu_engine/views.tcl

$(ENGINE)/views/lu_engine.v: $(ENGINE)/6_final.v
	mkdir -p $(@D)
	cp $< $@

$(ENGINE)/views/lu_engine.spef: $(ENGINE)/6_final.spef
	mkdir -p $(@D)
	cp $< $@

$(ENGINE)/views/lu_engine.%.sdc: constraints/lu_engine.%.sdc
	mkdir -p $(@D)
	cp $< $@

.PHONY: engine-views
engine-views: $(ENGINE_VIEWS)
