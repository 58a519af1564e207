#!/usr/bin/env bash
# Builds both levels to GDS and runs the sign-off of each, then the own checks.
set -uo pipefail
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()
mkdir -p build/signoff_run

step() {
  local name="$1"
  shift
  echo "=== $name"
  if "$@" > "build/signoff_run/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "=== $name: passed ($(tail -n 1 "build/signoff_run/$name.log"))"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "=== $name: FAILED ($(tail -n 1 "build/signoff_run/$name.log"))"
  fi
}

# An OPEN verdict passes here, because its misses stand on the pending list.
signoff_level() {
  signoff run "$@"
  local status=$?
  [ "$status" -eq 0 ]
}

# BUILD
step tile-build make tile-final
step tile-views make tile-views TOP_TILE_FIRST=
step top-build make top-final TOP_TILE_FIRST=

# SIGN-OFF BY LEVEL
step scd_tile signoff_level signoff/scd_tile.toml
step scd_top signoff_level signoff/scd_top.toml

# OWN CHECKS
step scan-shift bash scripts/scan_shift.sh
step scan-shift-selftest bash scripts/scan_shift.sh --selftest
step cell-mix openroad -python -no_init -exit scripts/cell_mix.py
step cell-mix-selftest openroad -python -no_init -exit scripts/cell_mix.py --selftest
step flat-timing bash scripts/flat_timing.sh
step flat-timing-selftest bash scripts/flat_timing.sh --selftest
step power-sustained bash scripts/power_sustained.sh
step power-sustained-selftest bash scripts/power_sustained.sh --selftest
step ir-placements python3 scripts/ir_placements.py --tile-power build/signoff/scd_tile/power/instances.tsv --top-power build/signoff/scd_top/power/instances.tsv
step ir-placements-selftest python3 scripts/ir_placements.py --selftest --tile-power build/signoff/scd_tile/power/instances.tsv --top-power build/signoff/scd_top/power/instances.tsv

echo
for name in "${failures[@]}"; do
  echo "failed: $name"
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
