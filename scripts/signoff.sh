#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

results=build/signoff_run
rm -rf "$results"
mkdir -p "$results"

# Each step leaves its log, a status file and the peak resident memory of its
# process tree. The tally reads the status files, so steps in the background
# count as well, and a step that never ends keeps "running" and fails.
step() {
  local step_name=$1
  shift
  local step_log=$results/$step_name.log
  local start=$SECONDS
  echo running > "$results/$step_name.status"
  echo "=== $step_name ($(date +%T))"
  # Background commands ignore Ctrl-C unless told otherwise, and a stopped
  # make signoff must not leave its tools running.
  ( trap - INT QUIT; "$@" ) > "$step_log" 2>&1 &
  local command=$!
  python3 scripts/peak_memory.py "$command" "$results/$step_name.peak_mb" > "$results/$step_name.peak.log" 2>&1 &
  local sampler=$!
  wait "$command"
  local status=$?
  wait "$sampler"

  local result
  if [ "$status" -eq 0 ]; then
    result=passed
  elif [ -f "$results/$step_name.open" ]; then
    result=open
  else
    result=failed
  fi
  echo "$result" > "$results/$step_name.status"

  local peak
  if [ -s "$results/$step_name.peak_mb" ]; then
    peak="peak $(cat "$results/$step_name.peak_mb") MB"
  elif grep -q 'ended before the first sample' "$results/$step_name.peak.log"; then
    peak="no memory sample, it ended at once"
  else
    peak="PEAK MEMORY NOT RECORDED: $(tail -n 1 "$results/$step_name.peak.log")"
  fi
  local label=$result
  [ "$result" = failed ] && label=FAILED
  echo "=== $step_name: $label ($(tail -n 1 "$step_log")) [$((SECONDS - start)) s, $peak]"

  # Open and failed checks of a level, with their items
  if [ "$result" != passed ] && [ -f "$results/$step_name.verdict" ]; then
    awk '/^(OPEN|FAIL) / { keep = 1; print; next } /^[^ ]/ { keep = 0 } keep && !/^ +note:/' "$step_log" | sed 's/^/    /'
  fi
}

# Only SIGNOFF PASS passes a level. OPEN (exit 0, every miss on the pending
# list) is kept apart, so that the tally says what is signed off.
signoff_level() {
  signoff run "$@"
  local status=$?
  local verdict
  verdict=$(tail -n 1 "$step_log")
  echo "$verdict" > "$results/$step_name.verdict"
  [ "$status" -eq 0 ] || return 1
  case $verdict in
    "SIGNOFF PASS "*) return 0 ;;
    "SIGNOFF OPEN "*) touch "$results/$step_name.open" ;;
  esac
  return 1
}

# SIGN-OFF RUNS
# A recording run writes each level's figures to runs/signoff.csv. A release
# run (SIGNOFF_RELEASE=1) applies the release bars instead, under which an
# open item fails and the figures must match those recorded.
if [ -n "${SIGNOFF_RELEASE:-}" ]; then
  level_mode=--release
else
  level_mode=--record
fi

# BUILD
step tile-build make tile-final
step tile-views make tile-views TOP_TILE_FIRST=

# TILE SIGN-OFF BESIDE THE TOP BUILD
# SIGNOFF_JOBS sets the cores of each level's run.
step scd_tile signoff_level signoff/scd_tile.toml "$level_mode" -j "${SIGNOFF_JOBS:-6}" &
tile_signoff=$!
step top-build make top-final TOP_TILE_FIRST=
step scan-shift bash scripts/scan_shift.sh
step scan-shift-selftest bash scripts/scan_shift.sh --selftest
step cell-mix openroad -python -no_init -exit scripts/cell_mix.py
step cell-mix-selftest openroad -python -no_init -exit scripts/cell_mix.py --selftest
wait "$tile_signoff"

# TOP SIGN-OFF
# It runs alone. Its tools held 31 GB at once beside flat timing's two
# sessions (19 GB), and the kernel killed a flat-timing session.
step scd_top signoff_level signoff/scd_top.toml "$level_mode" -j "${SIGNOFF_JOBS:-8}"

# OWN CHECKS ON THE SIGN-OFF RESULTS
# The sustained-power bench (16 GB) has beside it the IR solver (four sessions
# of about 3.5 GB) and then one STA session. Flat timing (two sessions, 19 GB)
# waits for the bench and has only the power self-test's STA session
# (about 10 GB) beside it.
step power-sustained bash scripts/power_sustained.sh &
power=$!
step ir-placements python3 scripts/ir_placements.py --tile-power build/signoff/scd_tile/power/instances.tsv --top-power build/signoff/scd_top/power/instances.tsv
step ir-placements-selftest python3 scripts/ir_placements.py --selftest --tile-power build/signoff/scd_tile/power/instances.tsv --top-power build/signoff/scd_top/power/instances.tsv
step flat-timing-selftest bash scripts/flat_timing.sh --selftest
wait "$power"
step power-sustained-selftest bash scripts/power_sustained.sh --selftest &
power_selftest=$!
step flat-timing bash scripts/flat_timing.sh
wait "$power_selftest"

# TALLY
echo
passed=0
open=0
failed=0
unrecorded=()
for status in "$results"/*.status; do
  name=$(basename "$status" .status)
  case $(cat "$status") in
    passed) passed=$((passed + 1)) ;;
    open)
      open=$((open + 1))
      echo "open: $name ($(cat "$results/$name.verdict"))" ;;
    *)
      failed=$((failed + 1))
      echo "failed: $name" ;;
  esac
  if [ ! -s "$results/$name.peak_mb" ] && ! grep -qs 'ended before the first sample' "$results/$name.peak.log"; then
    unrecorded+=("$name")
  fi
done
if [ ${#unrecorded[@]} -gt 0 ]; then
  echo "peak memory not recorded: ${unrecorded[*]}"
fi
echo "$passed passed, $open open, $failed failed"
[ "$open" -eq 0 ] && [ "$failed" -eq 0 ] && [ ${#unrecorded[@]} -eq 0 ]
