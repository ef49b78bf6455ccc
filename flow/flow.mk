# ==========================================================================
# flow.mk  Flow stages from synthesis to GDS and views
# ==========================================================================

THREADS  ?= 4
PYTHON   ?= python3
YOSYS    ?= yosys
OPENROAD ?= openroad

STAMP    := $(PYTHON) scripts/stamp.py
ROAD     := $(OPENROAD) -no_init -no_splash -exit -threads $(THREADS)

# Layout pictures are drawn without a display.
export QT_QPA_PLATFORM := offscreen

# --------------------------------------------------------------------------
# Blocks
# --------------------------------------------------------------------------

RTL_lu_tile     := rtl/lu_pe.sv rtl/lu_tile.sv rtl/lu_clock_gate.sv
RTL_lu_engine   := $(sort $(wildcard rtl/*.sv))

SDC_lu_tile     := constraints/lu_tile.func.sdc
SDC_lu_engine   := constraints/lu_engine.func.sdc

# The top places the routed tile from its abstract and times it by its
# views. They enter the stamps by content only, never as make
# prerequisites, so a top build never rebuilds the tile.
VIEWS_lu_tile   :=
VIEWS_lu_engine := build/lu_tile/6_final.lef \
                   $(foreach corner,SS FF TT,build/lu_tile/views/lu_tile_$(corner).lib \
                     build/lu_tile/views/lu_tile_$(corner)_min.lib)

# Last stage ahead of global placement
PREPLACE_lu_tile   := 3_1_slices.odb
PREPLACE_lu_engine := 2_4_pdn.odb

# --------------------------------------------------------------------------
# Stage recipe
# --------------------------------------------------------------------------

# $(1) is the stage script. The stage reruns when the content of any
# prerequisite, the script, the block settings or the kit setup changes.
define stage
$(STAMP) $@ --log build/$*/logs/$(notdir $(basename $@)).log \
  --inputs $(filter-out FORCE,$^) $(1) $(VIEWS_$*) flow/lib/setup.tcl flow/$*/config.tcl \
  -- env BLOCK=$* DB_IN=$< OUT=$@ $(ROAD) $(1)
endef

.SECONDEXPANSION:
.SECONDARY:
.PHONY: FORCE
FORCE:

# --------------------------------------------------------------------------
# Stages
# --------------------------------------------------------------------------

build/%/1_synth.v: $$(RTL_$$*) flow/synth.tcl flow/%/config.tcl FORCE
	$(STAMP) $@ --log build/$*/logs/1_synth.log --inputs $(filter-out FORCE,$^) \
	  -- env BLOCK=$* OUT=$@ RTL="$(RTL_$*)" $(YOSYS) -q -l build/$*/logs/1_synth_yosys.log -c flow/synth.tcl

build/%/2_1_scan.odb: build/%/1_synth.v flow/lib/scan_swap.tcl FORCE
	$(call stage,flow/lib/scan.tcl)

build/%/2_2_floorplan.odb: build/%/2_1_scan.odb FORCE
	$(call stage,flow/$*/floorplan.tcl)

build/%/2_3_pins.odb: build/%/2_2_floorplan.odb flow/lib/pin_tools.tcl FORCE
	$(call stage,flow/$*/pins.tcl)

build/%/2_4_pdn.odb: build/%/2_3_pins.odb FORCE
	$(call stage,flow/$*/pdn.tcl)

build/%/3_1_slices.odb: build/%/2_4_pdn.odb FORCE
	$(call stage,flow/$*/slices.tcl)

build/%/3_2_global_place.odb: build/%/$$(PREPLACE_$$*) $$(SDC_$$*) FORCE
	$(call stage,flow/lib/global_place.tcl)

build/%/3_3_resize.odb: build/%/3_2_global_place.odb $$(SDC_$$*) FORCE
	$(call stage,flow/lib/resize.tcl)

build/%/3_place.odb: build/%/3_3_resize.odb FORCE
	$(call stage,flow/lib/detail_place.tcl)

build/%/reports/3_place_summary.txt: build/%/3_place.odb $$(SDC_$$*) FORCE
	$(call stage,flow/lib/report.tcl)

build/%/reports/3_place.png: build/%/3_place.odb FORCE
	$(call stage,flow/lib/image.tcl)

# The abstract stage writes the timing model beside the abstract.
build/%/abstract.lef: build/%/3_place.odb $$(SDC_$$*) FORCE
	$(call stage,flow/$*/abstract.tcl)

build/%/abstract.lib: build/%/abstract.lef ;

# --------------------------------------------------------------------------
# Stages after placement
# --------------------------------------------------------------------------

build/%/4_1_scan_chains.odb: build/%/3_place.odb FORCE
	$(call stage,flow/lib/scan_stitch.tcl)

build/%/4_2_cts.odb: build/%/4_1_scan_chains.odb $$(SDC_$$*) flow/lib/corners.tcl \
    flow/lib/clock_report.tcl FORCE
	$(call stage,flow/lib/clock_tree.tcl)

build/%/5_1_global_route.odb: build/%/4_2_cts.odb $$(SDC_$$*) flow/lib/corners.tcl FORCE
	$(call stage,flow/lib/global_route.tcl)

build/%/5_2_fill.odb: build/%/5_1_global_route.odb FORCE
	$(call stage,flow/lib/fill.tcl)

build/%/5_3_route.odb: build/%/5_2_fill.odb FORCE
	$(call stage,flow/lib/detail_route.tcl)

# Hold at the register inputs is mended on extracted parasitics, and the
# tile is routed again.
build/%/5_4_eco.odb: build/%/5_3_route.odb $$(SDC_$$*) flow/lib/corners.tcl FORCE
	$(call stage,flow/lib/eco_timing.tcl)

# The final stage writes the DEF and the netlist beside the database.
build/%/6_final.odb: build/%/5_4_eco.odb FORCE
	$(call stage,flow/lib/final.tcl)

build/%/6_final.def build/%/6_final.v: build/%/6_final.odb ;

build/%/reports/6_final_route.png: build/%/6_final.odb FORCE
	$(call stage,flow/lib/route_image.tcl)

# --------------------------------------------------------------------------
# GDS
# --------------------------------------------------------------------------

KLAYOUT   ?= klayout
KIT       := $(FLOW_HOME)/platforms/asap7
KIT_LEF   := $(KIT)/lef/asap7_tech_1x_201209.lef $(KIT)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
             $(KIT)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
KIT_GDS   := $(KIT)/gds/asap7sc7p5t_28_L_220121a.gds $(KIT)/gds/asap7sc7p5t_28_SL_220121a.gds

# KLayout reads the LEF paths of the technology file from the DEF's folder,
# so the file is made for that folder. With wrong paths the vias are lost
# with a warning only. KLayout would also read every LEF beside the DEF,
# and the tile's abstracts there name the design itself, so that is off.
build/%/klayout.lyt: FORCE
	$(STAMP) $@ --log build/$*/logs/klayout_lyt.log --inputs $(KIT)/KLayout/asap7.lyt $(KIT_LEF) -- \
	  sh -c '$(PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(KIT)/KLayout/asap7.lyt \
	  --output $@ --lef-files $(KIT_LEF) --reference-dir build/$* && \
	  sed -i "s|<lefdef>|<lefdef><read-lef-with-def>false</read-lef-with-def>|" $@'

# The cells stay instances of the kit's own layouts.
build/%/6_final.gds: build/%/6_final.def build/%/klayout.lyt FORCE
	$(STAMP) $@ --log build/$*/logs/6_gds.log --inputs $(filter-out FORCE,$^) $(KIT_GDS) -- \
	  $(KLAYOUT) -zz -rd design_name=$* -rd in_def=$< -rd in_files="$(KIT_GDS)" \
	  -rd seal_file= -rd out_file=$@ -rd tech_file=build/$*/klayout.lyt -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py

# --------------------------------------------------------------------------
# Tile views
# --------------------------------------------------------------------------

TILE_VIEWS := build/lu_tile/6_final.lef build/lu_tile/views/lu_tile.v build/lu_tile/views/lu_tile.sdc \
              $(foreach corner,SS FF TT,build/lu_tile/views/lu_tile_$(corner).lib)

build/lu_tile/6_final.lef: build/lu_tile/6_final.odb FORCE
	$(STAMP) $@ --log build/lu_tile/logs/6_final_lef.log --inputs $(filter-out FORCE,$^) \
	  flow/lu_tile/abstract.tcl flow/lib/setup.tcl flow/lu_tile/config.tcl \
	  -- env BLOCK=lu_tile DB_IN=$< OUT=$@ $(ROAD) flow/lu_tile/abstract.tcl

# One session for each corner, so that each view has its own clock to
# output. The SPEF and the min view of the corner are written beside it.
build/lu_tile/views/lu_tile_%.lib: build/lu_tile/6_final.odb $(SDC_lu_tile) flow/lib/corners.tcl \
    flow/lib/clock_report.tcl FORCE
	$(STAMP) $@ --log build/lu_tile/logs/6_view_$*.log --inputs $(filter-out FORCE,$^) \
	  flow/lib/timing_view.tcl flow/lib/view_ports.tcl flow/lu_tile/config.tcl \
	  -- env BLOCK=lu_tile CORNER=$* DB_IN=$< OUT=$@ $(ROAD) flow/lib/timing_view.tcl

build/lu_tile/views/lu_tile.v: build/lu_tile/6_final.v
	mkdir -p $(@D)
	cp $< $@

build/lu_tile/views/lu_tile.sdc: $(SDC_lu_tile)
	mkdir -p $(@D)
	cp $< $@

# --------------------------------------------------------------------------
# Targets
# --------------------------------------------------------------------------

.PHONY: tile-synth tile-floorplan tile-place tile-abstract tile-route tile-gds tile-views
.PHONY: engine-synth engine-floorplan engine-place

%-synth: build/%/1_synth.v ;
%-floorplan: build/%/2_4_pdn.odb ;
%-place: build/%/reports/3_place_summary.txt build/%/reports/3_place.png ;
%-abstract: build/%/abstract.lef ;

tile-synth: lu_tile-synth
tile-floorplan: lu_tile-floorplan
tile-place: lu_tile-place
tile-abstract: lu_tile-abstract
tile-route: build/lu_tile/6_final.odb build/lu_tile/reports/6_final_route.png
tile-gds: build/lu_tile/6_final.gds
tile-views: $(TILE_VIEWS)
engine-synth: lu_engine-synth
engine-floorplan: lu_engine-floorplan
engine-place: lu_engine-place

# Top stages after placement
include flow/lu_engine/stages.mk
