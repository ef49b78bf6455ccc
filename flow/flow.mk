# ==========================================================================
# flow.mk  Synthesis, floorplan and placement targets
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

# The top places the tile from its abstract and times it by its model.
VIEWS_lu_tile   :=
VIEWS_lu_engine := build/lu_tile/abstract.lef build/lu_tile/abstract.lib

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
  --inputs $(filter-out FORCE,$^) $(1) flow/lib/setup.tcl flow/$*/config.tcl \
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

build/%/2_1_scan.odb: build/%/1_synth.v $$(VIEWS_$$*) flow/lib/scan_swap.tcl FORCE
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
# Targets
# --------------------------------------------------------------------------

.PHONY: tile-synth tile-floorplan tile-place tile-abstract engine-synth engine-floorplan engine-place

%-synth: build/%/1_synth.v ;
%-floorplan: build/%/2_4_pdn.odb ;
%-place: build/%/reports/3_place_summary.txt build/%/reports/3_place.png ;
%-abstract: build/%/abstract.lef ;

tile-synth: lu_tile-synth
tile-floorplan: lu_tile-floorplan
tile-place: lu_tile-place
tile-abstract: lu_tile-abstract
engine-synth: lu_engine-synth
engine-floorplan: lu_engine-floorplan
engine-place: lu_engine-place
