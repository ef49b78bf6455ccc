# ==========================================================================
# checks.mk  Four-state reset run and pivot turnaround
# ==========================================================================

PYTHON     ?= python3
CHECKS_LOG := build/checks

.PHONY: xcheck turnaround xcheck-plant turnaround-limit checks-selftest

xcheck:
	$(PYTHON) scripts/reset_xcheck.py

turnaround:
	$(PYTHON) scripts/turnaround.py

# --------------------------------------------------------------------------
# Bad inputs
# --------------------------------------------------------------------------

# Each target passes only when its check fails for the planted reason: a
# copy of rtl/ whose busy register has lost its reset, and a turnaround
# limit of 10 cycles, below the measured figure.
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

checks-selftest: xcheck-plant turnaround-limit
