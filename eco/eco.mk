# ==========================================================================
# eco.mk  Metal-only changes of lu_engine on its spare cells
# ==========================================================================

PYTHON   ?= python3
YOSYS    ?= yosys
OPENROAD ?= openroad
KLAYOUT  ?= klayout
THREADS  ?= 4

ECO      ?= collision_flag
ECO_SRC  := eco/$(ECO)
ECO_OUT  := build/eco/$(ECO)
ECO_STAMP := $(PYTHON) scripts/stamp.py

empty :=
space := $(empty) $(empty)
comma := ,

# The base comes from a rebuild of the release tag, or from a folder that
# holds 6_final.odb, .def and .gds (ECO_BASE=path).
ECO_BASE   ?=
BASE_OUT   := build/eco/base

# The record that the base is checked against. A candidate base before
# its release is rehearsed against a record written from it.
ECO_RECORD ?= signoff/base_of_record.txt
export BASE_RECORD := $(ECO_RECORD)

.PHONY: eco-copy eco-synth eco-bench eco-cone eco-base eco-layout eco-gds eco eco-signoff eco-scan eco-resets
.PHONY: eco-base-plant eco-cone-plant eco-gds-repeat

# --------------------------------------------------------------------------
# Patched copy
# --------------------------------------------------------------------------

# rtl.patch changes rtl/ and doc/interface.rst; tb.patch, where present,
# changes tb/. design.json of the copy names the copied files.
$(ECO_OUT)/design.json: $(ECO_SRC)/rtl.patch $(wildcard $(ECO_SRC)/tb.patch) design.json \
    $(wildcard rtl/*.sv) $(wildcard tb/*) eco/copy.py
	$(PYTHON) eco/copy.py $(ECO_SRC) $(ECO_OUT)

eco-copy: $(ECO_OUT)/design.json

ECO_RTL := $(addprefix $(ECO_OUT)/,$(RTL_lu_engine))

# --------------------------------------------------------------------------
# Synthesis of the whole patched top
# --------------------------------------------------------------------------

$(ECO_OUT)/1_synth.v: $(ECO_OUT)/design.json flow/synth.tcl flow/lu_engine/config.tcl FORCE
	$(ECO_STAMP) $@ --log $(ECO_OUT)/logs/1_synth.log --inputs $(filter-out FORCE,$^) \
	  $(ECO_RTL) -- env BLOCK=lu_engine OUT=$@ RTL="$(ECO_RTL)" \
	  $(YOSYS) -q -l $(ECO_OUT)/logs/1_synth_yosys.log -c flow/synth.tcl

eco-synth: $(ECO_OUT)/1_synth.v

# --------------------------------------------------------------------------
# Base of record
# --------------------------------------------------------------------------

# The base files are copied, never linked, and their hashes must equal the
# record's. Without ECO_BASE the release commit is rebuilt at the recorded
# thread counts, the tile's first and then the top's, as the release run
# built them; it takes hours.
BASE_FILES   := 6_final.odb 6_final.def 6_final.gds 6_final.v 6_final.spef
BASE_REPORTS := $(if $(ECO_BASE),$(ECO_BASE),$(BASE_OUT)/release/build/lu_engine)/reports

$(BASE_OUT)/checked: $(ECO_RECORD) eco/base_record.py FORCE
	@rm -f $@
	@mkdir -p $(BASE_OUT)
ifneq ($(ECO_BASE),)
	for name in $(BASE_FILES); do cp --reflink=never $(ECO_BASE)/$$name $(BASE_OUT)/$$name || exit 1; done
else
	rm -rf $(BASE_OUT)/release && mkdir -p $(BASE_OUT)/release
	git archive $$($(PYTHON) eco/base_record.py field commit) | tar -x -C $(BASE_OUT)/release
	$(MAKE) -C $(BASE_OUT)/release tile-route tile-gds tile-views \
	  THREADS=$$($(PYTHON) eco/base_record.py field tile_threads)
	$(MAKE) -C $(BASE_OUT)/release engine-route engine-gds \
	  THREADS=$$($(PYTHON) eco/base_record.py field threads)
	for name in $(BASE_FILES); do cp --reflink=never $(BASE_OUT)/release/build/lu_engine/$$name $(BASE_OUT)/$$name || exit 1; done
endif
	rm -f $(BASE_OUT)/spares.txt $(BASE_OUT)/scan_chains.txt
	-cp $(BASE_REPORTS)/spares.txt $(BASE_REPORTS)/scan_chains.txt $(BASE_OUT)/
	$(PYTHON) eco/base_record.py check $(BASE_OUT)
	touch $@

eco-base: $(BASE_OUT)/checked

# --------------------------------------------------------------------------
# Cone on spare kinds
# --------------------------------------------------------------------------

KIT_NLDM    := $(FLOW_HOME)/platforms/asap7/lib/NLDM
SPARE_KINDS := NAND2xp5 NOR2xp33 INVx1 XOR2xp5 AOI21xp5 OAI21xp5 AO22x1 BUFx2 DFFHQNx1 DFFASRHQNx1 SDFHx1
SPARE_LIBS  := $(KIT_NLDM)/asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz \
               $(KIT_NLDM)/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz \
               $(KIT_NLDM)/asap7sc7p5t_OA_LVT_SS_nldm_211120.lib.gz \
               $(KIT_NLDM)/asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz \
               $(KIT_NLDM)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib

# DFFHQNx1 stands in for the scan flop during mapping only.
build/eco/spares.lib: eco/liberty_subset.py
	$(PYTHON) eco/liberty_subset.py $@ $(subst $(space),$(comma),$(addsuffix _ASAP7_75t_L,$(SPARE_KINDS))) $(SPARE_LIBS)

build/eco/%/cone.v: eco/%/cone.sv eco/cone.tcl build/eco/spares.lib
	@mkdir -p $(@D)/logs
	env LIBERTY=build/eco/spares.lib OUT=$@ CONE=$< \
	  TOP=$$(sed -n 's/^module \([a-z_]*\).*/\1/p' $< | head -n 1) \
	  $(YOSYS) -q -l $(@D)/logs/cone.log -c eco/cone.tcl
	grep -A12 'cells$$' $(@D)/cone.stat.txt

eco-cone: $(ECO_OUT)/cone.v

# --------------------------------------------------------------------------
# Plan and layout
# --------------------------------------------------------------------------

ECO_DB     ?= $(BASE_OUT)/6_final.odb
ECO_SPARES ?= $(BASE_OUT)/spares.txt

# The base is never built here: the flow's pattern rules would take a
# database under build/ for one of their own stages.
$(ECO_DB) $(ECO_SPARES):
	@test -f $@ || { echo "eco: $@ is missing, see make eco-base"; exit 1; }

# ECO_TRIAL=1 splices a placed stage and routes nothing, to try the splice
# and hold steps before a routed base exists.
ECO_TRIAL  ?= 0

$(ECO_OUT)/points.txt: $(ECO_SRC)/splice.txt eco/points.tcl eco/eco_lib.tcl $(ECO_DB)
	@mkdir -p $(@D)/logs
	env BLOCK=lu_engine CORNER=SS DB_IN=$(ECO_DB) SPLICE=$< OUT=$@ \
	  $(OPENROAD) -no_init -no_splash -exit -threads $(THREADS) eco/points.tcl > $(@D)/logs/points.log 2>&1 \
	  || { tail -n 5 $(@D)/logs/points.log; exit 1; }

$(ECO_OUT)/plan.tcl: $(ECO_OUT)/cone.v $(ECO_SRC)/splice.txt $(ECO_OUT)/points.txt eco/plan.py $(ECO_SPARES)
	$(PYTHON) eco/plan.py --cone $< --splice $(ECO_SRC)/splice.txt --spares $(ECO_SPARES) \
	  --points $(ECO_OUT)/points.txt --out $@

# A session that meets a pin without access point lists its net in
# OUT.blocked, and the next session routes it again with the touched nets
# (flow/lu_engine/route_lib.tcl), as in the engine's route stages.
$(ECO_OUT)/6_final.odb: $(ECO_OUT)/plan.tcl eco/apply.tcl eco/eco_lib.tcl flow/lu_engine/route_lib.tcl $(ECO_DB)
	@mkdir -p $(ECO_OUT)/logs
	rm -f $@.blocked; \
	for try in 1 2 3; do \
	  env BLOCK=lu_engine CORNERS="SS FF" CHANGE=$(ECO) DB_IN=$(ECO_DB) SPLICE=$(ECO_SRC)/splice.txt \
	    PLAN=$< OUT=$@ ROUTE_TRY=$$try ECO_TRIAL=$(ECO_TRIAL) \
	    $(OPENROAD) -no_init -no_splash -exit -threads $(THREADS) eco/apply.tcl \
	    > $(ECO_OUT)/logs/6_final.log 2>&1 && exit 0; \
	  cp $(ECO_OUT)/logs/6_final.log $(ECO_OUT)/logs/6_final.log.try$$try; \
	  test -s $@.blocked || { tail -n 5 $(ECO_OUT)/logs/6_final.log; exit 1; }; \
	done; exit 1

$(ECO_OUT)/6_final.def $(ECO_OUT)/6_final.v $(ECO_OUT)/6_final.spef: $(ECO_OUT)/6_final.odb ;

eco-layout: $(ECO_OUT)/6_final.odb

# The project's GDS stage, on the change's DEF
$(ECO_OUT)/6_final.gds: $(ECO_OUT)/6_final.def flow/lu_engine/gds.py
	$(KLAYOUT) -zz -rd design_name=lu_engine -rd in_def=$< \
	  -rd tech_file=$(KIT)/KLayout/asap7.lyt -rd lef_files="$(abspath $(ENGINE_LEF))" \
	  -rd cell_gds="$(KIT_GDS)" -rd block_gds="$(ENGINE_GDS)" \
	  -rd allow_empty=fakeram7_256x256 -rd out_file=$@ -r flow/lu_engine/gds.py > $(ECO_OUT)/logs/6_gds.log 2>&1 \
	  || { tail -n 5 $(ECO_OUT)/logs/6_gds.log; exit 1; }
	tail -n 1 $(ECO_OUT)/logs/6_gds.log

eco-gds: $(ECO_OUT)/6_final.gds

eco: eco-base eco-synth eco-gds

# --------------------------------------------------------------------------
# Checks of the change
# --------------------------------------------------------------------------

# The bench of the patched copy, through sign-off's own bench group
eco-bench:
	signoff run signoff/eco_$(ECO).toml --only design,bench --out build/signoff/eco_$(ECO)_bench

eco-signoff:
	signoff run signoff/eco_$(ECO).toml --out build/signoff/eco_$(ECO)

# The checks below read the change's files as they stand, so they never
# start the layout steps, and each fails when a file is missing.

# Scan shift of the change's routed netlist, on the base's chain report:
# the spare scan flops were stitched with the base, and no change moves one.
eco-scan:
	$(PYTHON) scripts/scan_shift.py lu_engine --engine-netlist $(ECO_OUT)/6_final.v \
	  --engine-chains $(BASE_OUT)/scan_chains.txt \
	  --work $(ECO_OUT)/scan_shift

# The four-state reset run and the first flit after a ring reset, on the
# patched RTL
eco-resets:
	$(PYTHON) scripts/reset_xcheck.py --rtl $(ECO_OUT)/rtl --build $(ECO_OUT)/xcheck
	$(PYTHON) tests/reset_sync/run_seeds.py --rtl $(ECO_OUT)/rtl --build $(ECO_OUT)/reset_sync

# --------------------------------------------------------------------------
# Bad inputs
# --------------------------------------------------------------------------

# Passes only when the base check stops on a DEF of another run.
eco-base-plant:
	@mkdir -p build/eco/base_plant
	for name in $(BASE_FILES); do cp --reflink=never $(ECO_BASE)/$$name build/eco/base_plant/$$name || exit 1; done
	cp --reflink=never $(PLANT_DEF) build/eco/base_plant/6_final.def
	$(PYTHON) eco/base_record.py check build/eco/base_plant > build/eco/base_plant/check.log; \
	  status=$$?; cat build/eco/base_plant/check.log; \
	  test $$status -eq 1 && grep -q '^BASE FAIL build/eco/base_plant/6_final.def sha256' build/eco/base_plant/check.log

# Passes only when the plan refuses a cone of ten flops, more scan flops
# than any group or neighbouring pair holds.
eco-cone-plant: build/eco/plant_flops/cone.v $(ECO_OUT)/points.txt
	$(PYTHON) eco/plan.py --cone $< --splice eco/plant_flops/splice.txt --spares $(ECO_SPARES) \
	  --points $(ECO_OUT)/points.txt --out build/eco/plant_flops/plan.tcl > build/eco/plant_flops/plan.log; \
	  status=$$?; cat build/eco/plant_flops/plan.log; \
	  test $$status -eq 1 && grep -q '^ECO REFUSED .*holds enough spares' build/eco/plant_flops/plan.log \
	  && grep -q 'of the 10 SDFHx1 on clk' build/eco/plant_flops/plan.log

# Two writes of the change's DEF give the same GDS bytes.
eco-gds-repeat:
	@mkdir -p $(ECO_OUT)/gds_repeat
	for write in 1 2; do \
	  $(KLAYOUT) -zz -rd design_name=lu_engine -rd in_def=$(ECO_OUT)/6_final.def \
	    -rd tech_file=$(KIT)/KLayout/asap7.lyt -rd lef_files="$(abspath $(ENGINE_LEF))" \
	    -rd cell_gds="$(KIT_GDS)" -rd block_gds="$(ENGINE_GDS)" -rd allow_empty=fakeram7_256x256 \
	    -rd out_file=$(ECO_OUT)/gds_repeat/write$$write.gds -r flow/lu_engine/gds.py \
	    > $(ECO_OUT)/gds_repeat/write$$write.log 2>&1 || exit 1; \
	done
	cmp $(ECO_OUT)/gds_repeat/write1.gds $(ECO_OUT)/gds_repeat/write2.gds && echo "GDS REPEAT PASS two writes are equal"
