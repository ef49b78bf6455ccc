# ==========================================================================
# signoff.mk  Own sign-off checks and the full sign-off run
# ==========================================================================

PYTHON         ?= python3
OPENROAD       ?= openroad
THREADS        ?= 4
OWN            := build/own
OWN_LOG        := $(OWN)/logs

# Final databases and the whole sign-off runs of both levels
TILE_DB        ?= build/lu_tile/6_final.odb
ENGINE_DB      ?= build/lu_engine/6_final.odb
SLICE_PLAN     ?= build/lu_tile/slice_plan.csv
SLICE_REPORT   ?= $(OWN)/slice_report.csv
TILE_RUN       ?= build/signoff/tile_full
ENGINE_RUN     ?= build/signoff/engine_full
FLAT_CLOCKS    ?= propagated
FLAT_WORK      ?= $(OWN)/flat_timing

# Flat timing reads the layouts that sign-off wrote, unless these name
# others, such as the flow's views ({corner} stands for SS and FF).
TILE_NETLIST   ?= $(TILE_RUN)/layout/final.v
ENGINE_NETLIST ?= $(ENGINE_RUN)/layout/final.v
TILE_SPEF      ?= $(TILE_RUN)/parasitics/{corner}.spef
ENGINE_SPEF    ?= $(ENGINE_RUN)/parasitics/{corner}.spef

# Flow targets that take each level to GDS and its hand-off views
SIGNOFF_TILE_TARGETS   ?= tile-route tile-gds tile-views
SIGNOFF_ENGINE_TARGETS ?= engine-ideal engine-cts engine-route engine-gds engine-views

.PHONY: signoff own-checks own-flat-timing own-skew own-slvt own-outline own-channels own-m6 own-slices
.PHONY: own-ir own-model-check own-placed own-placed-views own-selftest own-plant-layout own-plant-flat
.PHONY: own-plant-skew own-plant-skew-loop own-plant-ir own-plant-model own-plant-missing

# --------------------------------------------------------------------------
# Own checks
# --------------------------------------------------------------------------

# $(1) is the script and $(2) its arguments. The log keeps the verdict line
# and the status of the script is the status of the target.
define own_check
@mkdir -p $(OWN_LOG)
@$(PYTHON) scripts/$(1).py $(2) > $(OWN_LOG)/$(1).log 2>&1; \
  status=$$?; cat $(OWN_LOG)/$(1).log; exit $$status
endef

own-flat-timing:
	$(call own_check,flat_timing,--tile-netlist $(TILE_NETLIST) --engine-netlist $(ENGINE_NETLIST) \
	  --tile-spef $(TILE_SPEF) --engine-spef $(ENGINE_SPEF) --clocks $(FLAT_CLOCKS) --work $(FLAT_WORK))

# Reads the arrival tables of the last own-flat-timing run.
own-skew:
	$(call own_check,clock_skew,--flat $(FLAT_WORK))

own-slvt:
	$(call own_check,slvt_share,--tile $(TILE_DB) --engine $(ENGINE_DB))

own-outline:
	$(call own_check,tile_outline,--tile $(TILE_DB))

own-channels:
	$(call own_check,channels,--engine $(ENGINE_DB))

own-m6:
	$(call own_check,m6_reservation,--tile $(TILE_DB) --engine $(ENGINE_DB))

own-slices:
	$(call own_check,slice_placement,--tile $(TILE_DB) --plan $(SLICE_PLAN) --report $(SLICE_REPORT))

own-ir:
	$(call own_check,ir_sum,--tile-report $(TILE_RUN)/report.json --engine-report $(ENGINE_RUN)/report.json)

# Each level's Liberty models against its routed netlist, and the tile's
# clock insertion against every copy in the flat run. Two sessions run at
# once with two threads each.
MODEL_WORK := $(OWN)/model_check

own-model-check:
	$(call own_check,model_check,--flat --flat-tile-netlist $(TILE_NETLIST) --flat-engine-netlist $(ENGINE_NETLIST) \
	  --flat-tile-spef $(TILE_SPEF) --flat-engine-spef $(ENGINE_SPEF) --jobs 2 --threads 2 \
	  --work $(MODEL_WORK))

# Every own check, each run whatever the others give
own-checks:
	@status=0; \
	for check in own-flat-timing own-skew own-slvt own-outline own-channels own-m6 own-slices own-ir \
	  own-model-check; do \
	  $(MAKE) --no-print-directory $$check || status=1; \
	done; \
	exit $$status

# --------------------------------------------------------------------------
# Placed databases
# --------------------------------------------------------------------------

# Before routing the checks run on the placed databases, flat timing on
# their netlists and estimated parasitics with ideal clocks. Skew and the IR
# sum need a routed tree and sign-off runs, so they are left out here.
PLACED := $(OWN)/placed

# The databases are read as they stand, so that no check starts a flow stage.
own-placed-views:
	@mkdir -p $(PLACED)
	for block in lu_tile lu_engine; do \
	  BLOCK=$$block DB_IN=build/$$block/3_place.odb OUT=$(PLACED)/$$block $(OPENROAD) -no_init -no_splash -exit \
	    -threads $(THREADS) scripts/placed_views.tcl > $(PLACED)/$$block.log 2>&1 || \
	    { tail -n 20 $(PLACED)/$$block.log; exit 1; }; \
	done

own-placed: own-placed-views
	@status=0; \
	for check in own-flat-timing own-slvt own-outline own-channels own-m6 own-slices; do \
	  $(MAKE) --no-print-directory $$check OWN_LOG=$(OWN)/placed_logs \
	    TILE_DB=build/lu_tile/3_place.odb ENGINE_DB=build/lu_engine/3_place.odb \
	    TILE_RUN=$(PLACED)/lu_tile ENGINE_RUN=$(PLACED)/lu_engine FLAT_CLOCKS=ideal \
	    FLAT_WORK=$(OWN)/flat_timing_placed SLICE_REPORT=$(OWN)/placed_slice_report.csv || status=1; \
	done; \
	exit $$status

# --------------------------------------------------------------------------
# Bad inputs
# --------------------------------------------------------------------------

# Each check must fail on a planted input, for the planted reason. The
# layout faults of tests/cases/layout_bad.json go into copies of the final
# databases, or of the placed ones while no final database exists.
SELFTEST            := $(OWN)/selftest
SELFTEST_TILE       ?= $(firstword $(wildcard $(TILE_DB)) build/lu_tile/3_place.odb)
SELFTEST_ENGINE     ?= $(firstword $(wildcard $(ENGINE_DB)) build/lu_engine/3_place.odb)
SELFTEST_TILE_RUN   ?= $(if $(wildcard $(TILE_RUN)/layout/final.v),$(TILE_RUN),$(PLACED)/lu_tile)
SELFTEST_ENGINE_RUN ?= $(if $(wildcard $(ENGINE_RUN)/layout/final.v),$(ENGINE_RUN),$(PLACED)/lu_engine)
SELFTEST_CLOCKS     ?= $(if $(wildcard $(ENGINE_RUN)/layout/final.v),propagated,ideal)
SELFTEST_RUNS       := --tile-run $(SELFTEST_TILE_RUN) --engine-run $(SELFTEST_ENGINE_RUN)
SELFTEST_REGISTER   := u_tile_2_1/u_pe_1_1/drain1_q[5]

# $(1) is the script, $(2) its arguments and $(3) the pattern that the log
# must hold. The target passes only on a failed check (status 1).
define own_plant
@mkdir -p $(SELFTEST)
@$(PYTHON) scripts/$(1).py $(2) > $(SELFTEST)/$(1).log 2>&1; \
  status=$$?; cat $(SELFTEST)/$(1).log; \
  test $$status -eq 1 && grep -Eq '$(strip $(3))' $(SELFTEST)/$(1).log
endef

own-plant-layout:
	@mkdir -p $(SELFTEST)
	$(OPENROAD) -python -no_splash -exit scripts/plant_layout.py tests/cases/layout_bad.json tile $(SELFTEST_TILE) \
	  $(SELFTEST)/tile_bad.odb > $(SELFTEST)/plant_tile.log 2>&1 || (cat $(SELFTEST)/plant_tile.log; exit 1)
	$(OPENROAD) -python -no_splash -exit scripts/plant_layout.py tests/cases/layout_bad.json engine $(SELFTEST_ENGINE) \
	  $(SELFTEST)/engine_bad.odb > $(SELFTEST)/plant_engine.log 2>&1 || (cat $(SELFTEST)/plant_engine.log; exit 1)
	$(call own_plant,slvt_share,--tile $(SELFTEST)/tile_bad.odb --engine $(SELFTEST)/engine_bad.odb \
	  --work $(SELFTEST)/slvt_share,^SLVT_SHARE FAIL tile (3[3-9]|[4-9][0-9])\.[0-9]%)
	$(call own_plant,tile_outline,--tile $(SELFTEST)/tile_bad.odb --work $(SELFTEST)/tile_outline,\
	  ^TILE_OUTLINE FAIL utilization (4[0-9]|5[0-6])\.[0-9]+% .* aspect \+2[0-9]\.)
	$(call own_plant,channels,--engine $(SELFTEST)/engine_bad.odb --work $(SELFTEST)/channels,\
	  ^CHANNELS FAIL .* widest 1[2-9]\.[0-9]+ um \(u_tile_[0-3]_2 to u_tile_[0-3]_3\).* 4 outside)
	$(call own_plant,m6_reservation,--tile $(SELFTEST)/tile_bad.odb --engine $(SELFTEST)/engine_bad.odb \
	  --work $(SELFTEST)/m6_reservation,^M6_RESERVATION FAIL .* 1 tile shapes in the bands.* 1 elsewhere outside)
	$(call own_plant,slice_placement,--tile $(SELFTEST)/tile_bad.odb --plan $(SLICE_PLAN) \
	  --report $(SELFTEST)/slice_report.csv --work $(SELFTEST)/slice_placement,\
	  ^SLICES FAIL .* worst 2\.000 um at u_pe_1_0/acc1_q\[7\] .* 1 beyond)

# The slow copy must hold the worst setup endpoint.
own-plant-flat:
	$(call own_plant,flat_timing,$(SELFTEST_RUNS) --clocks $(SELFTEST_CLOCKS) --modes func --corners SS \
	  --extra tests/cases/flat_timing_bad.tcl --work $(SELFTEST)/flat_timing,\
	  ^FLAT_TIMING FAIL setup WNS -[0-9.]+ ps .func SS at u_tile_2_1/)

# A propagated run of the final or placed netlists gives the tables, and
# one hop register of u_tile_2_1 is made the latest of all.
# The patterns hold commas, so they are kept out of the call's arguments.
SKEW_SAYS      := ^CLOCK_SKEW FAIL SS inside [0-9.]+ ps \(u_tile_2_1\), across
SKEW_LOOP_SAYS := ^CLOCK_SKEW FAIL SS inside [0-9.]+ ps \(u_tile_1_2\), .* FF inside [0-9.]+ ps \
  \(u_tile_1_2\), .*widest SS u_tile_1_2/.* to u_tile_1_2/u_pe_1_1/add_sum_q\[13\], \
  FF u_tile_1_2/.* to u_tile_1_2/u_pe_1_1/add_sum_q\[13\]$$

own-plant-skew:
	@mkdir -p $(SELFTEST)
	$(PYTHON) scripts/flat_timing.py $(SELFTEST_RUNS) --clocks propagated --modes func \
	  --work $(SELFTEST)/flat_clocks > $(SELFTEST)/flat_clocks.log 2>&1 || \
	  grep -q '^FLAT_TIMING FAIL setup' $(SELFTEST)/flat_clocks.log || (cat $(SELFTEST)/flat_clocks.log; exit 1)
	$(PYTHON) scripts/plant_arrivals.py $(SELFTEST)/flat_clocks $(SELFTEST)/skew_bad \
	  --register '$(SELFTEST_REGISTER)' --late-ps 200
	$(call own_plant,clock_skew,--flat $(SELFTEST)/skew_bad,$(SKEW_SAYS))

# A propagated run with the clock of one loop register of u_tile_1_2 made
# 150 ps late, a register in no slice and on no port path, must fail the
# spread inside that tile at both corners.
own-plant-skew-loop:
	@mkdir -p $(SELFTEST)
	$(PYTHON) scripts/flat_timing.py $(SELFTEST_RUNS) --clocks propagated --modes func \
	  --extra tests/cases/skew_loop_bad.tcl --work $(SELFTEST)/flat_loop > $(SELFTEST)/flat_loop.log 2>&1 || \
	  grep -q '^FLAT_TIMING FAIL setup' $(SELFTEST)/flat_loop.log || (cat $(SELFTEST)/flat_loop.log; exit 1)
	$(call own_plant,clock_skew,--flat $(SELFTEST)/flat_loop,$(SKEW_LOOP_SAYS))

own-plant-ir:
	$(call own_plant,ir_sum,--tile-report tests/cases/ir_bad_tile.json \
	  --engine-report tests/cases/ir_bad_engine.json,^IR_SUM FAIL VDD 0\.480 \+ 2\.640 = 3\.120%)

# The setup arc of one tile input is moved 100 ps in a copy of the SS
# model, which must then give the worst deviation of the check.
own-plant-model:
	@mkdir -p $(SELFTEST)
	$(PYTHON) scripts/plant_model.py build/lu_tile/views/lu_tile_SS.lib $(SELFTEST)/lu_tile_SS.lib \
	  --pin 'a_in_data[31]' --timing-type setup_rising --delta-ps 100
	$(call own_plant,model_check,--levels lu_tile --corners SS --model '$(SELFTEST)/{level}_{corner}.lib' \
	  --work $(SELFTEST)/model_check,^MODEL_CHECK FAIL .* worst \+[0-9.]+ ps at lu_tile setup a_in_data\[31\] )

# A missing input is a failure of its own (status 2), never a pass.
own-plant-missing:
	@mkdir -p $(SELFTEST)
	@$(PYTHON) scripts/ir_sum.py --tile-report $(SELFTEST)/missing.json > $(SELFTEST)/missing.log 2>&1; \
	  status=$$?; cat $(SELFTEST)/missing.log; \
	  test $$status -eq 2 && grep -q '^IR_SUM FAIL not run: sign-off report .*missing.json is missing' \
	    $(SELFTEST)/missing.log

own-selftest:
	@status=0; \
	for plant in own-plant-layout own-plant-flat own-plant-skew own-plant-skew-loop own-plant-ir own-plant-model \
	  own-plant-missing; do \
	  $(MAKE) --no-print-directory $$plant || { status=1; echo "$$plant: the planted fault was not caught"; }; \
	done; \
	exit $$status

# --------------------------------------------------------------------------
# Full sign-off
# --------------------------------------------------------------------------

# Both levels to GDS, the whole sign-off runs, every own check and the
# simulations, then a summary. It takes hours and runs outside CI.
signoff:
	THREADS=$(THREADS) TILE_TARGETS="$(SIGNOFF_TILE_TARGETS)" ENGINE_TARGETS="$(SIGNOFF_ENGINE_TARGETS)" \
	  TILE_RUN=$(TILE_RUN) ENGINE_RUN=$(ENGINE_RUN) bash scripts/signoff.sh
