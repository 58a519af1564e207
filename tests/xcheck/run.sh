#!/bin/bash
# Usage: tests/xcheck/run.sh [--selftest]
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
work=build/xcheck
mkdir -p "$work"

# RTL FILES
# design.json holds the list once it exists; until then the package goes first.
if [ -f design.json ]; then
  mapfile -t rtl < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
else
  rtl=(rtl/scd_pkg.sv $(ls rtl/*.sv | grep -v '^rtl/scd_pkg.sv$'))
fi
models=(tb/models/fakeram7_256x32.sv tb/models/fakeram7_256x34.sv tb/models/fakeram_256x64.sv tb/models/ICGx1_ASAP7_75t_L.sv)

# Icarus does not read every construct of the RTL (variable array selects,
# casts), so the check runs on the RTL as yosys elaborates it, one module an
# instance, with yosys's cell library for the few cells left as instances.
simlib=$(yosys-config --datdir)/simlib.v

netlist() {
  local source=$1 out=$2
  local files=()
  for file in "${rtl[@]}"; do
    files+=("$source/$file")
  done
  yosys -q -l "$out.log" -p "
    read_slang --keep-hierarchy --blackboxed-module fakeram7_256x32 --blackboxed-module fakeram7_256x34 \
      --blackboxed-module fakeram_256x64 --blackboxed-module ICGx1_ASAP7_75t_L ${files[*]} ${models[*]}
    hierarchy -top scd_top
    proc
    opt_clean
    write_verilog -noattr $out" > /dev/null
}

simulate() {
  local design=$1 log=$2
  iverilog -g2012 -o "$log.vvp" -s scd_top_xcheck_tb "$design" "$simlib" "${models[@]}" tests/xcheck/scd_top_xcheck_tb.sv 2>&1 \
    | grep -v 'sorry: constant selects' || true
  [ -f "$log.vvp" ] || return 1
  vvp -n "$log.vvp" > "$log"
  grep -q '^XCHECK PASS$' "$log"
}

# SELF-TEST
# The same flow on a copy whose ring frame state has lost its reset must fail.
if [ "${1:-}" = "--selftest" ]; then
  copy=$(mktemp -d "$work/selftest.XXXX")
  for file in "${rtl[@]}"; do
    mkdir -p "$copy/$(dirname "$file")"
    cp "$file" "$copy/$file"
  done
  hop="$copy/rtl/scd_ring_hop.sv"
  grep -q 'if (!rst_n) begin' "$hop"
  sed -i 's/if (!rst_n) begin/if (1'"'"'b0) begin/' "$hop"
  echo "selftest: rtl/scd_ring_hop.sv without its reset, in $copy"
  netlist "$copy" "$copy/scd_top_netlist.v"
  if simulate "$copy/scd_top_netlist.v" "$copy/sim.log"; then
    tail -n 3 "$copy/sim.log"
    echo "XCHECK SELFTEST FAIL: the design without a reset passed"
    exit 1
  fi
  grep -m 3 '^X at' "$copy/sim.log" || true
  tail -n 1 "$copy/sim.log"
  rm -rf "$copy"
  echo "XCHECK SELFTEST PASS: the design without a reset was caught"
  exit 0
fi

# CHECK
netlist . "$work/scd_top_netlist.v"
if simulate "$work/scd_top_netlist.v" "$work/sim.log"; then
  tail -n 2 "$work/sim.log"
  exit 0
fi
grep -m 10 '^X at' "$work/sim.log" || true
tail -n 1 "$work/sim.log"
exit 1
