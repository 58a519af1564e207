#!/usr/bin/env bash
# Runs every check of a landing in turn and prints the tally the CI reads.
set -uo pipefail
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()

step() {
  local name="$1"
  shift
  echo "=== $name"
  if "$@"; then
    passed=$((passed + 1))
    echo "=== $name: passed"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "=== $name: FAILED"
  fi
}

signoff_ok() {
  local log="$1"
  shift
  signoff run "$@" 2>&1 | tee "$log"
  local status=${PIPESTATUS[0]}
  [ "$status" -eq 0 ] && tail -n 1 "$log" | grep -Eq '^SIGNOFF (PASS|OPEN|PARTIAL)'
}

mkdir -p build/ci

# MODEL
step model python3 -m pytest -q model

# FUNCTION
step tile-function signoff_ok build/ci/tile_function.log signoff/scd_tile.toml --only lock,design,bench
step top-function signoff_ok build/ci/top_function.log signoff/scd_top.toml --only lock,design,bench,mutants,coverage

# FLOW THROUGH GLOBAL PLACEMENT
step tile-place make tile-place
step tile-floorplan-check make tile-check
step tile-floorplan-selftest bash -c "cd . && openroad -python -no_init -exit flow/tile/check_floorplan.py --selftest"
step tile-early signoff_ok build/ci/tile_early.log signoff/scd_tile.toml --early build/scd_tile/5_place.odb
step top-synth make top-synth
step top-early signoff_ok build/ci/top_early.log signoff/scd_top.toml --early build/scd_top/1_synth.v

# FOUR-STATE RESET
step xcheck bash tests/xcheck/run.sh
step xcheck-selftest bash tests/xcheck/run.sh --selftest

echo
for name in "${failures[@]}"; do
  echo "failed: $name"
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
