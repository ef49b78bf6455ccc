# ==========================================================================
# Makefile  Twine-LU build entry
# ==========================================================================

include flow/flow.mk
include scripts/checks.mk
-include scripts/ci.mk
-include scripts/scan.mk
-include scripts/signoff.mk
-include scripts/handoff.mk
-include eco/eco.mk

.PHONY: ci model test views

# Hand-off views of both levels, GDS included
views: tile-gds tile-views engine-gds engine-views

# Landing checks, as CI runs them
ci:
	bash scripts/ci.sh

# Bench vectors from the reference model
model:
	python3 model/gen_cases.py

test:
	python3 -m pytest -q -p no:cacheprovider tests/test_model.py
