# ==========================================================================
# scan.mk  Scan shift simulation of the routed netlists
# ==========================================================================

PYTHON   ?= python3
SCAN_LOG := build/function/scan_shift

.PHONY: scan-shift scan-shift-selftest

# The final databases and chain reports are read as they stand. They are no
# prerequisites here, so these targets never start the flow, and the script
# fails when one is missing.
scan-shift:
	$(PYTHON) scripts/scan_shift.py lu_tile lu_engine

# --------------------------------------------------------------------------
# Bad input
# --------------------------------------------------------------------------

# Passes only when the run fails on chain 1 of a copy of the tile netlist in
# which one flop's SI has been moved past its predecessor.
scan-shift-selftest:
	@mkdir -p $(SCAN_LOG)
	$(PYTHON) scripts/scan_shift.py lu_tile --plant --jobs 1 > $(SCAN_LOG)/selftest.log; \
	  status=$$?; cat $(SCAN_LOG)/selftest.log; \
	  test $$status -eq 1 && grep -q '^CHAIN lu_tile 1 FAIL ' $(SCAN_LOG)/selftest.log && \
	  grep -q '^SCAN SHIFT FAIL lu_tile 2 chains' $(SCAN_LOG)/selftest.log
