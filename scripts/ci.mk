# ==========================================================================
# ci.mk  Tile placement, early sign-off and floorplan check
# ==========================================================================

PYTHON     ?= python3
OPENROAD   ?= openroad
SIGNOFF    ?= signoff
CI_LOG     := build/ci
TILE_PLACE := build/lu_tile/3_2_global_place.odb
TOP_PLACE  := build/lu_engine/3_2_global_place.odb

.PHONY: ci-flow floorplan-plant

# --------------------------------------------------------------------------
# Flow through global placement
# --------------------------------------------------------------------------

# The early sign-off and the floorplan check both run whatever the other
# gives, and either failure fails the target. The top is checked only once
# its placed database exists, because CI places the tile alone.
ci-flow: THREADS = 8
ci-flow: $(TILE_PLACE)
	@mkdir -p $(CI_LOG)
	status=0; \
	$(SIGNOFF) run signoff/lu_tile.toml --early $(TILE_PLACE) --out build/signoff/early_lu_tile || status=1; \
	THREADS=$(THREADS) $(PYTHON) scripts/check_floorplan.py lu_tile $(TILE_PLACE) \
	  --work $(CI_LOG)/floorplan_lu_tile --report $(CI_LOG)/floorplan_lu_tile.txt || status=1; \
	if [ -f $(TOP_PLACE) ]; then \
	  THREADS=$(THREADS) $(PYTHON) scripts/check_floorplan.py lu_engine $(TOP_PLACE) \
	    --work $(CI_LOG)/floorplan_lu_engine --report $(CI_LOG)/floorplan_lu_engine.txt || status=1; \
	else \
	  echo "ci-flow: $(TOP_PLACE) is not built, so the lu_engine floorplan is not checked"; \
	fi; \
	exit $$status

# --------------------------------------------------------------------------
# Bad input
# --------------------------------------------------------------------------

# Passes only when the check finds every fault planted in a copy of the
# placed tile and its functional constraints.
FLOORPLAN_CASE := tests/cases/floorplan_bad.json

floorplan-plant: $(TILE_PLACE)
	@mkdir -p $(CI_LOG)
	$(OPENROAD) -python -no_splash -exit scripts/plant_floorplan.py $(FLOORPLAN_CASE) $(TILE_PLACE) \
	  $(CI_LOG)/floorplan_bad.odb
	$(PYTHON) scripts/check_floorplan.py lu_tile $(CI_LOG)/floorplan_bad.odb --case $(FLOORPLAN_CASE) \
	  --work $(CI_LOG)/floorplan_bad --report $(CI_LOG)/floorplan_bad.txt
