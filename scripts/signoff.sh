#!/usr/bin/env bash
# ==========================================================================
# signoff.sh  Full sign-off run, one line a step
# ==========================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

THREADS=${THREADS:-4}
# The tile was closed at four threads, and a run repeats exactly only at
# the same count.
TILE_THREADS=${TILE_THREADS:-4}
TILE_TARGETS=${TILE_TARGETS:-tile-route tile-gds tile-views}
ENGINE_TARGETS=${ENGINE_TARGETS:-engine-ideal engine-cts engine-route engine-gds engine-views}
TILE_RUN=${TILE_RUN:-build/signoff/tile_full}
ENGINE_RUN=${ENGINE_RUN:-build/signoff/engine_full}
LOGS=build/own/signoff
mkdir -p "$LOGS"
rows=()
failed=0

# The verdict is the step's last PASS, FAIL or OPEN line, else its status.
step() {
  local name=$1
  shift
  local start=$SECONDS
  "$@" > "$LOGS/$name.log" 2>&1
  local status=$?
  local line
  line=$(grep -E '^(SIGNOFF [A-Z]+|[A-Z0-9_ ]+ (PASS|FAIL|OPEN))\b' "$LOGS/$name.log" | tail -n 1)
  local result=PASS
  if [ "$status" -ne 0 ]; then
    result=FAIL
  elif [[ $line == "SIGNOFF OPEN"* ]]; then
    result=OPEN
  elif [[ $line == *" FAIL"* ]]; then
    result=FAIL
  fi
  [ "$result" = PASS ] || failed=$((failed + 1))
  rows+=("$(printf '%-16s %-5s %7s  %s' "$name" "$result" "$((SECONDS - start))" "${line:-exit $status}")")
  echo "${rows[-1]}"
}

# --------------------------------------------------------------------------
# Levels to GDS, tile first
# --------------------------------------------------------------------------

step tile_flow        make $TILE_TARGETS THREADS="$TILE_THREADS"
step engine_flow      make $ENGINE_TARGETS THREADS="$THREADS"

# --------------------------------------------------------------------------
# Sign-off of each level, whole
# --------------------------------------------------------------------------

# The tile's faults of the SLVT share and the M6 reservation run their
# clean checks on both levels, so the tile is judged once the top is built.
step tile_signoff     signoff run signoff/lu_tile.toml --out "$TILE_RUN"
step engine_signoff   signoff run signoff/lu_engine.toml --out "$ENGINE_RUN"

# --------------------------------------------------------------------------
# Own checks and simulations
# --------------------------------------------------------------------------

step flat_timing      make own-flat-timing TILE_RUN="$TILE_RUN" ENGINE_RUN="$ENGINE_RUN"
step clock_skew       make own-skew
step slvt_share       make own-slvt
step tile_outline     make own-outline
step channels         make own-channels
step m6_reservation   make own-m6
step slice_placement  make own-slices
step ir_sum           make own-ir TILE_RUN="$TILE_RUN" ENGINE_RUN="$ENGINE_RUN"
step model_check      make own-model-check TILE_RUN="$TILE_RUN" ENGINE_RUN="$ENGINE_RUN"
step turnaround       make turnaround
step reset_xcheck     make xcheck
step scan_shift       make scan-shift

# --------------------------------------------------------------------------
# Summary
# --------------------------------------------------------------------------

echo
printf '%-16s %-5s %7s  %s\n' step result seconds verdict
printf '%s\n' "${rows[@]}"
echo
if [ "$failed" -eq 0 ]; then
  echo "signoff: every level and check passed"
else
  echo "signoff: $failed of ${#rows[@]} steps not passed, logs in $LOGS"
fi
test "$failed" -eq 0
