#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

tile_netlist=build/scd_tile/8_final.v
top_netlist=build/scd_top/8_final.v
tile_spef=build/scd_tile/8_final.spef
top_spef=build/scd_top/8_final.spef
ideal_clocks=0
saif=""
out=build/own_scripts/power_sustained
selftest=0
kit=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7
ram_views=build/scd_tile/ram_views
rams=(fakeram7_256x32 fakeram7_256x34 fakeram_256x64)
period_ns=1.25
workload="+test=workload"

while [ $# -gt 0 ]; do
  case $1 in
    --tile-netlist) tile_netlist=$2; shift 2 ;;
    --top-netlist) top_netlist=$2; shift 2 ;;
    --tile-spef) tile_spef=$2; shift 2 ;;
    --top-spef) top_spef=$2; shift 2 ;;
    --ideal-clocks) ideal_clocks=1; shift ;;
    --saif) saif=$2; shift 2 ;;
    --out) out=$2; shift 2 ;;
    --selftest) selftest=1; shift ;;
    *)
      echo "power_sustained: unknown argument $1"
      echo "options: --tile-netlist F --top-netlist F --tile-spef F|none --top-spef F|none --ideal-clocks"
      echo "         --saif F --out DIR --selftest"
      exit 2 ;;
  esac
done

# INPUTS
if { [ "$tile_spef" = none ] && [ "$top_spef" != none ]; } || { [ "$tile_spef" != none ] && [ "$top_spef" = none ]; }; then
  echo "power_sustained: give both SPEF files or neither"
  exit 2
fi
inputs=("$tile_netlist" "$top_netlist" tb/scd_top_tb.sv tb/models/ICGx1_ASAP7_75t_L.sv constraints/scd_top_func.sdc)
for ram in "${rams[@]}"; do
  inputs+=("$ram_views/$ram.lib" "tb/models/$ram.sv")
done
[ "$tile_spef" != none ] && inputs+=("$tile_spef" "$top_spef")
[ -n "$saif" ] && inputs+=("$saif")
for file in "${inputs[@]}"; do
  if [ ! -s "$file" ]; then
    echo "power_sustained: missing input $file"
    exit 2
  fi
done
for tool in sta yosys verilator; do
  command -v $tool > /dev/null || { echo "power_sustained: $tool is not installed"; exit 2; }
done
mkdir -p "$out"

# SELF-TEST
# Activity for the top's ports alone must fall short of the 95% of pins.
if [ $selftest -eq 1 ]; then
  args=(--tile-netlist "$tile_netlist" --top-netlist "$top_netlist" --tile-spef "$tile_spef" --top-spef "$top_spef"
        --saif tests/own/power_ports_only.saif --out "$out/selftest")
  [ $ideal_clocks -eq 1 ] && args+=(--ideal-clocks)
  bash "$0" "${args[@]}" | tee "$out/selftest.log"
  status=${PIPESTATUS[0]}
  if [ "$status" -eq 1 ] && grep -q '^power_sustained FAIL' "$out/selftest.log" \
      && grep -q '^activity: .* FAIL' "$out/selftest.log"; then
    echo "power_sustained selftest PASS: the ports-only activity fails on its coverage"
    exit 0
  fi
  echo "power_sustained selftest FAIL: status $status"
  exit 1
fi

start=$(date +%s)
if [ -z "$saif" ]; then
  # CELL MODELS
  # Functions come from the TT Liberty with no delay. Yosys leaves out the
  # clock gates, which get the latch of the project's ICG model, and the
  # kit's physical cells, which get empty modules.
  libs=()
  for group in AO INVBUF OA SIMPLE SEQ; do
    for vt in LVT SLVT; do
      libs+=($(ls "$kit"/lib/NLDM/asap7sc7p5t_${group}_${vt}_TT_nldm_2*.lib* | head -1))
    done
  done
  mkdir -p "$out/libs"
  reads=""
  for lib in "${libs[@]}"; do
    plain=$out/libs/$(basename "$lib" .gz)
    [ -s "$plain" ] || { if [[ $lib == *.gz ]]; then zcat "$lib" > "$plain"; else cp "$lib" "$plain"; fi; }
    reads="$reads read_liberty -ignore_miss_func $plain;"
  done
  yosys -q -l "$out/models.log" -p "$reads write_verilog -noattr $out/cells.v" > /dev/null || { echo "power_sustained: cell models failed"; exit 2; }
  python3 - "$out/cells.v" "$out/cells_extra.sv" "$tile_netlist" "$top_netlist" <<'EOF' || exit 2
import re
import sys

cells_file, extra_file, *netlists = sys.argv[1:]
modelled = set(re.findall(r"^module (\w+)", open(cells_file).read(), re.M))
modelled |= {"scd_tile", "fakeram7_256x32", "fakeram7_256x34", "fakeram_256x64"}
used = set()
for netlist in netlists:
    used |= set(re.findall(r"^ (\w+) \\?\S+\s*\(", open(netlist).read(), re.M))
models = []
for cell in sorted(used - modelled):
    if cell.startswith("ICG"):
        source = open("tb/models/ICGx1_ASAP7_75t_L.sv").read()
        models.append(re.sub(r"module ICGx1_ASAP7_75t_L\b", f"module {cell}", source))
    elif re.match(r"(TAPCELL|FILLER|DECAP)", cell):
        models.append(f"module {cell} ();\nendmodule\n")
    else:
        sys.exit(f"power_sustained: no model for {cell}")
open(extra_file, "w").write("\n".join(models))
EOF

  # GATE-LEVEL BENCH
  # The bench runs unchanged. A bound module writes the SAIF of the whole run.
  # Synthesis names most cells _N_, which Verilator leaves out of the trace
  # unless told otherwise.
  cat > "$out/saif_dump.sv" <<'EOF'
module saif_dump;
  string file;
  initial begin
    if (!$value$plusargs("saif=%s", file)) begin
      file = "workload.saif";
    end
    $dumpfile(file);
    $dumpvars(0, scd_top_tb.dut);
  end
endmodule

bind scd_top_tb saif_dump u_saif_dump ();
EOF
  sources=("$out/cells.v" "$out/cells_extra.sv")
  for ram in "${rams[@]}"; do
    sources+=("tb/models/$ram.sv")
  done
  sources+=("$tile_netlist" "$top_netlist" tb/scd_top_tb.sv "$out/saif_dump.sv")

  # The trace set-up code is built without optimization. At -O1 its hundred
  # or so files took over an hour at the placed size, at -O0 a few minutes.
  flags=(--binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP
         -Wno-TIMESCALEMOD -Wno-ZERODLY -Wno-MULTIDRIVEN --x-initial unique --x-assign unique
         --trace-saif --trace-underscore -j 4 --output-groups 4 --output-split-cfuncs 1000
         --MAKEFLAGS "OPT_SLOW=-O0 OPT_FAST=-O1 OPT_GLOBAL=-O1" --top-module scd_top_tb)
  stamp=$( { cat "${sources[@]}"; echo "${flags[*]}"; } | sha256sum | cut -c1-64)
  if [ -x "$out/obj/bench" ] && [ "$(cat "$out/obj/stamp" 2>/dev/null)" = "$stamp" ]; then
    echo "gate-level bench is up to date"
  else
    rm -rf "$out/obj"
    build_start=$(date +%s)
    verilator "${flags[@]}" --Mdir "$out/obj" -o bench "${sources[@]}" > "$out/build.log" 2>&1
    if [ ! -x "$out/obj/bench" ]; then
      grep -m 10 '%Error' "$out/build.log"
      echo "power_sustained: the gate-level bench did not build, see $out/build.log"
      exit 2
    fi
    echo "$stamp" > "$out/obj/stamp"
    echo "gate-level bench built in $(( $(date +%s) - build_start )) s"
  fi

  # WORKLOAD
  # As the bench is run for sign-off: the sustained workload, the first
  # clock's period last.
  saif=$out/workload.saif
  run_start=$(date +%s)
  timeout 14400 "$out/obj/bench" +verilator+seed+1 $workload +saif=$saif +period_ns=$period_ns > "$out/workload.log" 2>&1
  echo "workload ran in $(( $(date +%s) - run_start )) s: $(grep '^FIGURE round_cycles' "$out/workload.log")"
  if [ "$(grep -v '^- ' "$out/workload.log" | sed '/^$/d' | tail -1)" != "BENCH PASS" ] || grep -q 'BENCH FAIL' "$out/workload.log"; then
    tail -5 "$out/workload.log"
    echo "power_sustained FAIL: the workload did not pass on the netlist"
    exit 1
  fi
  if [ ! -s "$saif" ]; then
    echo "power_sustained: the workload wrote no SAIF"
    exit 2
  fi
fi

# POWER AT TT
POWER_KIT=$kit POWER_RAM_VIEWS=$ram_views POWER_TILE_NETLIST=$tile_netlist POWER_TOP_NETLIST=$top_netlist \
POWER_TILE_SPEF=$tile_spef POWER_TOP_SPEF=$top_spef POWER_IDEAL_CLOCKS=$ideal_clocks \
POWER_SAIF=$saif POWER_SCOPE=scd_top_tb/dut POWER_REPORT=$out/power.rpt \
  timeout 3600 sta -no_init -no_splash -exit scripts/power_sustained.tcl > "$out/sta.log" 2>&1
status=$?
if [ $status -ne 0 ] || [ ! -s "$out/power.rpt" ]; then
  tail -5 "$out/sta.log"
  echo "power_sustained: the power session failed, see $out/sta.log"
  exit 2
fi

# RESULTS
# The activity must cover 95% of the pins, and the core clock must have run
# at the SDC's period within 1%, as for the sign-off workload.
report=$out/power.rpt
pins=$(awk '$1 == "pins" { print $2; exit }' "$report")
annotated=$(awk '$1 == "saif" && $2 == "pins" { print $3; exit }' "$report")
clock=$(awk '$1 == "saif" && $2 == "clk_period_ns" { print $3; exit }' "$report")
duration=$(awk '$1 == "saif" && $2 == "duration_ns" { print $3; exit }' "$report")
total_w=$(awk '$1 == "Total" && NF >= 5 { print $5; exit }' "$report")
if [ -z "$pins" ] || [ -z "$annotated" ] || [ -z "$clock" ] || [ -z "$duration" ] || [ -z "$total_w" ]; then
  echo "power_sustained: activity or power lines missing in $report"
  exit 2
fi
coverage=$(awk -v a="$annotated" -v p="$pins" 'BEGIN { printf "%.1f", 100 * a / p }')
coverage_ok=$(awk -v c="$coverage" 'BEGIN { print (c >= 95) ? "pass" : "FAIL" }')
echo "activity: $annotated of $pins pins from the SAIF, $coverage% (at least 95%) $coverage_ok"
clock_ok=$(awk -v c="$clock" -v p="$period_ns" 'BEGIN { d = c / p - 1; print (d <= 0.01 && d >= -0.01) ? "pass" : "FAIL" }')
echo "clock: clk at a mean period of $clock ns over $duration ns (SDC $period_ns ns, within 1%) $clock_ok"

# The specification's SRAM power, mW an instance at 800 MHz
declare -A sram_mw=([fakeram7_256x32]=1.0 [fakeram7_256x34]=1.1 [fakeram_256x64]=1.8)
sram_total=0
for ram in "${rams[@]}"; do
  count=$(awk -v r="$ram" '$1 == "macro" && $2 == r { print $3 }' "$report")
  if [ -z "$count" ] || [ "$count" -eq 0 ]; then
    echo "power_sustained: no $ram instance counted"
    exit 2
  fi
  echo "sram: $count $ram at ${sram_mw[$ram]} mW"
  sram_total=$(awk -v s="$sram_total" -v n="$count" -v p="${sram_mw[$ram]}" 'BEGIN { print s + n * p }')
done
cells_mw=$(awk -v w="$total_w" 'BEGIN { printf "%.1f", w * 1000 }')
total_mw=$(awk -v c="$cells_mw" -v s="$sram_total" 'BEGIN { printf "%.1f", c + s }')
awk '/^Group/,/^Total/' "$report" | head -12
echo "run time $(( $(date +%s) - start )) s"

notes="TT, func"
[ "$tile_spef" = none ] && notes="$notes, no parasitics"
[ $ideal_clocks -eq 1 ] && notes="$notes, ideal clocks"
verdict=PASS
[ "$coverage_ok" = pass ] && [ "$clock_ok" = pass ] || verdict=FAIL
echo "power_sustained $verdict $total_mw mW (cells $cells_mw mW, SRAM $sram_total mW; activity on $coverage% of pins; $notes)"
[ $verdict = PASS ]
