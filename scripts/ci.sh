#!/usr/bin/env bash
# ==========================================================================
# ci.sh  Landing checks, one line a step
# ==========================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

THREADS=${THREADS:-8}
LOGS=build/ci
mkdir -p "$LOGS"
passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  local start=$SECONDS
  if "$@" > "$LOGS/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS  $name  ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "FAIL  $name  ($((SECONDS - start)) s)"
    tail -n 20 "$LOGS/$name.log"
  fi
}

# Model and vectors
step model_tests      python3 -m pytest -q -p no:cacheprovider tests/test_model.py
step vectors          sh -c 'python3 model/gen_cases.py && git diff --exit-code --stat tests/cases'

# Sign-off: lock, design, benches, coverage and mutants at both levels
step lock             signoff lock
step tile_function    signoff run signoff/lu_tile.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci_lu_tile_function
step engine_function  signoff run signoff/lu_engine.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci_lu_engine_function

# Own checks
step reset_xcheck     make xcheck
step turnaround       make turnaround
step reset_sync       make reset-sync
step checks_selftest  make checks-selftest

# Flow: tile through global placement, early sign-off, floorplan check
step tile_flow        make ci-flow THREADS=$THREADS
step engine_early     sh -c "make build/lu_engine/1_synth.v THREADS=$THREADS && signoff run signoff/lu_engine.toml --early build/lu_engine/1_synth.v --out build/signoff/ci_lu_engine_early"
step floorplan_plant  make floorplan-plant

echo
if [ "$failed" -ne 0 ]; then
  echo "failed steps: ${failures[*]}"
fi
echo "ci: $passed passed, $failed failed"
test "$failed" -eq 0
