#!/usr/bin/env bash
# Builds both levels to GDS and runs the sign-off of each, then the own checks.
#
# Steps that read only finished results of earlier steps run side by side: the
# tile's sign-off beside the top's build, and flat timing (two sessions of
# about 5 GB) beside the top's sign-off. The sustained-power bench (about
# 16 GB) never overlaps the top's sign-off, since together they outgrow the
# machine's memory.
#
#   SIGNOFF_JOBS  cores for each signoff run (default 6 for the tile's beside
#                 the top's build, 8 for the top's beside flat timing)
set -uo pipefail
cd "$(dirname "$0")/.."

results=build/signoff_run
rm -rf "$results"
mkdir -p "$results"

# Each step leaves its log and a status file; the tally reads the status files,
# so steps in the background count as well.
step() {
  local name="$1"
  shift
  echo "=== $name ($(date +%T))"
  if "$@" > "$results/$name.log" 2>&1; then
    echo passed > "$results/$name.status"
    echo "=== $name: passed ($(tail -n 1 "$results/$name.log"))"
  else
    echo failed > "$results/$name.status"
    echo "=== $name: FAILED ($(tail -n 1 "$results/$name.log"))"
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

# The tile's sign-off reads only the tile, so it runs beside the top's build.
step scd_tile signoff_level signoff/scd_tile.toml --record -j "${SIGNOFF_JOBS:-6}" &
tile_signoff=$!
step top-build make top-final TOP_TILE_FIRST=
step scan-shift bash scripts/scan_shift.sh
step scan-shift-selftest bash scripts/scan_shift.sh --selftest
step cell-mix openroad -python -no_init -exit scripts/cell_mix.py
step cell-mix-selftest openroad -python -no_init -exit scripts/cell_mix.py --selftest
wait "$tile_signoff"

# The top's run reads the tile's (levels), so it comes after it. Flat timing
# reads only the final databases of both levels, so it runs beside it (two
# single-threaded sessions).
{ step flat-timing bash scripts/flat_timing.sh; step flat-timing-selftest bash scripts/flat_timing.sh --selftest; } &
flat=$!
step scd_top signoff_level signoff/scd_top.toml --record -j "${SIGNOFF_JOBS:-8}"
wait "$flat"

# OWN CHECKS ON THE SIGN-OFF RESULTS
step power-sustained bash scripts/power_sustained.sh &
power=$!
step ir-placements python3 scripts/ir_placements.py --tile-power build/signoff/scd_tile/power/instances.tsv --top-power build/signoff/scd_top/power/instances.tsv
step ir-placements-selftest python3 scripts/ir_placements.py --selftest --tile-power build/signoff/scd_tile/power/instances.tsv --top-power build/signoff/scd_top/power/instances.tsv
wait "$power"
step power-sustained-selftest bash scripts/power_sustained.sh --selftest

echo
passed=0
failed=0
for status in "$results"/*.status; do
  name=$(basename "$status" .status)
  if [ "$(cat "$status")" = passed ]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    echo "failed: $name"
  fi
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
