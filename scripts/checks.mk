# ==========================================================================
# checks.mk  Reset runs, turnaround, ring flit, gate and mutant proofs
# ==========================================================================

PYTHON     ?= python3
CHECKS_LOG := build/checks

.PHONY: xcheck turnaround reset-sync gate-equiv gate-audit xcheck-plant turnaround-limit reset-sync-third \
        gate-equiv-plant checks-selftest
.PHONY: mutant-equiv mutant-equiv-plant

xcheck:
	$(PYTHON) scripts/reset_xcheck.py

turnaround:
	$(PYTHON) scripts/turnaround.py

reset-sync:
	$(PYTHON) tests/reset_sync/run_seeds.py

# The clock gate merge of 119ef09 against the frozen RTL
gate-equiv:
	$(PYTHON) scripts/gate_equiv.py --gold 43d9720 --gate 119ef09 --out build/gate_equiv

gate-audit: build/lu_engine/1_synth.v build/lu_tile/1_synth.v
	@mkdir -p $(CHECKS_LOG)
	TILE_NETLIST=build/lu_tile/1_synth.v ENGINE_NETLIST=build/lu_engine/1_synth.v \
	  sta -no_init -no_splash -exit scripts/gate_enable_audit.tcl > $(CHECKS_LOG)/gate_audit.log 2>&1; \
	  status=$$?; grep '^gate enable audit' $(CHECKS_LOG)/gate_audit.log; \
	  test $$status -eq 0 && grep -q '^gate enable audit: 0 of [0-9]* ports reach an enable' $(CHECKS_LOG)/gate_audit.log

# --------------------------------------------------------------------------
# Bad inputs
# --------------------------------------------------------------------------

# Each target passes only when its check fails for the planted reason: a
# copy of rtl/ whose busy register has lost its reset, a turnaround limit
# of 10 cycles, below the measured figure, and a first ring flit on the
# third edge, which is lost whenever the first synchronizer stage misses,
# and a merged gate enable ORed with busy instead of ANDed.
xcheck-plant:
	@mkdir -p $(CHECKS_LOG)
	$(PYTHON) scripts/reset_xcheck.py --plant > $(CHECKS_LOG)/xcheck_plant.log; \
	  status=$$?; cat $(CHECKS_LOG)/xcheck_plant.log; \
	  test $$status -eq 1 && grep -q '^XCHECK FAIL .* busy:' $(CHECKS_LOG)/xcheck_plant.log

turnaround-limit:
	@mkdir -p $(CHECKS_LOG)
	$(PYTHON) scripts/turnaround.py --limit 10 > $(CHECKS_LOG)/turnaround_limit.log; \
	  status=$$?; tail -n 4 $(CHECKS_LOG)/turnaround_limit.log; \
	  test $$status -eq 1 && grep -q '^TURNAROUND problem column .* exceeds limit 10$$' $(CHECKS_LOG)/turnaround_limit.log

reset-sync-third:
	@mkdir -p $(CHECKS_LOG)
	$(PYTHON) tests/reset_sync/run_seeds.py --edge 3 --seeds 4 --build $(CHECKS_LOG)/reset_sync_third \
	  > $(CHECKS_LOG)/reset_sync_third.log; \
	  status=$$?; tail -n 3 $(CHECKS_LOG)/reset_sync_third.log; \
	  test $$status -eq 1 && grep -q '^RESET_SYNC FAIL edge 3: flits lost' $(CHECKS_LOG)/reset_sync_third.log

gate-equiv-plant:
	@mkdir -p $(CHECKS_LOG)
	$(PYTHON) scripts/gate_equiv.py --gold 43d9720 --gate 119ef09 --plant --out build/gate_equiv_plant \
	  > $(CHECKS_LOG)/gate_equiv_plant.log; \
	  status=$$?; tail -n 2 $(CHECKS_LOG)/gate_equiv_plant.log; \
	  test $$status -eq 1 && grep -q '^GATE_EQUIV FAIL .* matched signals unproven' $(CHECKS_LOG)/gate_equiv_plant.log

checks-selftest: xcheck-plant turnaround-limit reset-sync-third gate-equiv-plant

# --------------------------------------------------------------------------
# Mutant proofs
# --------------------------------------------------------------------------

# Each plant must fail its own check. The feed_b_push plant changes the
# mutant's line so that store_push differs. The feed_a_rank plants issue a
# rank element beside every step, send rank data to the mirrored lane and
# write accumulator 0 without a valid operation.
mutant-equiv:
	$(PYTHON) scripts/mutant_equiv.py feed_b_push; first=$$?; \
	  $(PYTHON) scripts/mutant_equiv.py feed_a_rank; second=$$?; \
	  test $$first -eq 2 -o $$second -eq 2 && exit 2; test $$first -eq 0 -a $$second -eq 0 || exit 1

mutant-equiv-plant:
	@mkdir -p $(CHECKS_LOG)
	$(PYTHON) scripts/mutant_equiv.py feed_b_push --plant > $(CHECKS_LOG)/mutant_equiv_plant.log; \
	  status=$$?; cat $(CHECKS_LOG)/mutant_equiv_plant.log; \
	  test $$status -eq 1 && grep -q '^EQUIV FAIL feed_b_push plant lu_push_miter: assertions of lu_push_miter fail' \
	    $(CHECKS_LOG)/mutant_equiv_plant.log
	$(PYTHON) scripts/mutant_equiv.py feed_a_rank --plant > $(CHECKS_LOG)/mutant_equiv_plant_rank.log; \
	  status=$$?; cat $(CHECKS_LOG)/mutant_equiv_plant_rank.log; \
	  test $$status -eq 1 \
	    && grep -q '^EQUIV FAIL feed_a_rank plant lu_rank_gap: assertions of lu_rank_gap fail' \
	      $(CHECKS_LOG)/mutant_equiv_plant_rank.log \
	    && grep -q '^EQUIV FAIL feed_a_rank plant lu_rank_miter: assertions of lu_rank_miter fail' \
	      $(CHECKS_LOG)/mutant_equiv_plant_rank.log \
	    && grep -q '^EQUIV FAIL feed_a_rank plant lu_operand_miter: assertions of lu_operand_miter fail' \
	      $(CHECKS_LOG)/mutant_equiv_plant_rank.log
