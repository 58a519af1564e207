#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

usage="usage: scripts/scan_shift.sh [--selftest] [TILE_NETLIST [TOP_NETLIST]]  (a .v netlist or an .odb database)"
selftest=0
case "${1:-}" in
  --selftest) selftest=1; shift ;;
  -h|--help) echo "$usage"; exit 0 ;;
  -*) echo "$usage"; exit 2 ;;
esac
tile=${1:-build/scd_tile/8_final.v}
top=${2:-build/scd_top/8_final.v}

work=build/scan_shift
kit=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7
build_limit=1800
run_limit=1800
mkdir -p "$work/models"

fail() {
  echo "scan_shift FAIL $*"
  exit 1
}

# INPUTS
# A database is written out as a netlist first, so that the check can run
# before the final netlists exist.
netlist_of() {
  local source=$1 name=$2
  [ -f "$source" ] || fail "missing $source"
  netlist=$source
  if [[ $source == *.odb ]]; then
    netlist=$work/$name.v
    printf 'read_db %s\nwrite_verilog %s\n' "$source" "$netlist" > "$work/$name.tcl"
    openroad -exit -no_init -threads 1 "$work/$name.tcl" > "$work/$name.netlist.log" 2>&1 \
      || fail "cannot write a netlist from $source (see $work/$name.netlist.log)"
  fi
}

netlist_of "$tile" tile
tile=$netlist
if [ $selftest -eq 0 ]; then
  netlist_of "$top" top
  top=$netlist
fi

# CELL MODELS
# Yosys turns the Liberty functions into Verilog. read_liberty skips the
# clock gate, whose model comes from tb/models with the SRAMs.
liberty=()
for vt in LVT SLVT; do
  liberty+=("$kit"/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_${vt}_SS_nldm_2*.lib.gz)
  liberty+=("$kit/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib")
done
for file in "${liberty[@]}"; do
  [ -f "$file" ] || fail "missing $file"
done
printf 'read_liberty -ignore_miss_func %s\n' "${liberty[@]}" > "$work/models/kit_cells.ys"
echo "write_verilog -noattr $work/models/kit_cells.v" >> "$work/models/kit_cells.ys"
yosys -q -l "$work/models/kit_cells.log" -s "$work/models/kit_cells.ys" > /dev/null \
  || fail "yosys cannot read the kit's Liberty (see $work/models/kit_cells.log)"

models=("$work/models/kit_cells.v" tb/models/ICGx1_ASAP7_75t_L.sv tb/models/fakeram7_256x32.sv
        tb/models/fakeram7_256x34.sv tb/models/fakeram_256x64.sv)
chains() {
  python3 tests/scan/chains.py $(printf -- '--model %s ' "${models[@]}") --tile "$tile" "$@"
}

# BENCH
# $1 name, $2 define or "", then the netlists. Verilator's own threads and
# the C++ build are both held to two jobs.
build_bench() {
  local name=$1 define=$2
  shift 2
  local start=$SECONDS
  rm -rf "$work/obj_$name"
  timeout $build_limit verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style \
    --x-initial unique --top-module scan_shift_tb ${define:+-D$define} \
    -Mdir "$work/obj_$name" -o scan_shift_tb \
    -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O1 OPT_GLOBAL=-O1" \
    "${models[@]}" "$work/models/stubs.v" "$@" tests/scan/scan_shift_tb.sv > "$work/build_$name.log" 2>&1
  local status=$?
  [ $status -eq 124 ] && fail "$name: Verilator build timed out after $build_limit s"
  [ $status -ne 0 ] && fail "$name: Verilator build failed (see $work/build_$name.log)"
  echo "$name: bench built in $((SECONDS - start)) s"
}

# $1 name, $2 level in chains.json
run_bench() {
  local name=$1 level=$2
  local start=$SECONDS
  local plusargs
  plusargs=$(python3 -c '
import json, sys
for record in json.load(open(sys.argv[1]))[sys.argv[2]]:
    print("+length%d=%d +inverting%d=%d" % (record["chain"], record["flops"], record["chain"], record["inverting"]))
' "$work/chains.json" "$level") || fail "$name: no chains for $level in $work/chains.json"
  timeout $run_limit "$work/obj_$name/scan_shift_tb" +verilator+rand+reset+2 $plusargs > "$work/run_$name.log" 2>&1
  local status=$?
  sed -n '/^chain\|^scan_shift/s/^/  /p' "$work/run_$name.log"
  [ $status -eq 124 ] && fail "$name: simulation timed out after $run_limit s"
  echo "$name: simulated in $((SECONDS - start)) s"
  [ $status -eq 0 ] && grep -q '^scan_shift bench PASS' "$work/run_$name.log"
}

# SELF-TEST
# The expectation comes from the intact tile and the bench runs on a copy in
# which two flops of chain 1 have swapped their scan inputs. Chain 1 must
# fail and the other three must pass.
if [ $selftest -eq 1 ]; then
  chains trace --json "$work/chains.json" --stubs "$work/models/stubs.v" || fail "cannot trace $tile"
  chains break --chain 1 --out "$work/tile_broken.v" || fail "cannot break chain 1 of $tile"
  build_bench selftest "" "$work/tile_broken.v"
  run_bench selftest scd_tile && fail "selftest: the broken netlist passed"
  grep -q '^scan_shift bench FAIL chains 1 of 4' "$work/run_selftest.log" \
    && grep -q '^chain 1: MISMATCH' "$work/run_selftest.log" \
    || fail "selftest: the bench did not fail on chain 1 alone (see $work/run_selftest.log)"
  echo "scan_shift selftest PASS: the broken chain 1 was caught"
  exit 0
fi

# CHAINS
chains trace --top "$top" --json "$work/chains.json" --stubs "$work/models/stubs.v" \
  || fail "chains do not trace"

# TILE, THEN TOP WITH THE TILE NETLIST
build_bench tile "" "$tile"
run_bench tile scd_tile || fail "scd_tile"
build_bench top SCAN_TOP "$tile" "$top"
run_bench top scd_top || fail "scd_top"

echo "scan_shift PASS chains 8"
