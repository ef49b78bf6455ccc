# ==========================================================================
# checks.mk  Reset runs, turnaround, first ring flit, mutant proof
# ==========================================================================

PYTHON     ?= python3
CHECKS_LOG := build/checks

.PHONY: xcheck turnaround reset-sync xcheck-plant turnaround-limit reset-sync-third checks-selftest
.PHONY: mutant-equiv mutant-equiv-plant

xcheck:
	$(PYTHON) scripts/reset_xcheck.py

turnaround:
	$(PYTHON) scripts/turnaround.py

reset-sync:
	$(PYTHON) tests/reset_sync/run_seeds.py

# --------------------------------------------------------------------------
# Bad inputs
# --------------------------------------------------------------------------

# Each target passes only when its check fails for the planted reason: a
# copy of rtl/ whose busy register has lost its reset, a turnaround limit
# of 10 cycles, below the measured figure, and a first ring flit on the
# third edge, which is lost whenever the first synchronizer stage misses.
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

checks-selftest: xcheck-plant turnaround-limit reset-sync-third

# --------------------------------------------------------------------------
# Mutant proofs
# --------------------------------------------------------------------------

# The plant changes the same line so that store_push differs, and the
# target passes only when the proof finds that difference.
mutant-equiv:
	$(PYTHON) scripts/mutant_equiv.py feed_b_push

mutant-equiv-plant:
	@mkdir -p $(CHECKS_LOG)
	$(PYTHON) scripts/mutant_equiv.py feed_b_push --plant > $(CHECKS_LOG)/mutant_equiv_plant.log; \
	  status=$$?; cat $(CHECKS_LOG)/mutant_equiv_plant.log; \
	  test $$status -eq 1 && grep -q '^EQUIV FAIL feed_b_push plant: outputs of lu_push_miter differ' $(CHECKS_LOG)/mutant_equiv_plant.log
