# Farbauti-SCD

Farbauti-SCD is the surface-code matching decoder of a quantum-control ASIC,
built in ASAP7 at 800 MHz. Eight identical matcher tiles (`scd_tile`, one per
logical-qubit patch of distance up to 13, over a 24-round sliding window) sit
in one row under the top `scd_top`, which dispatches syndrome rounds, wires the
seam links between adjacent tiles, merges the corrections and closes an 8-bit
register ring. Each tile holds eleven SRAM macros (eight vertex banks, a region
table and two bucket queues), 88 in the decoder.

![scd_top routed, with its eight tiles (top 15, final DEF, flow/common/picture.py)](runs/top_final.png)

The specification is `doc/spec.rst`, the ports and registers are in
`doc/interface.rst`, the design review is `doc/design_review.rst`, and the
hand-off views and their assumptions are in `doc/integration.rst`.

## Targets and results

The design is not signed off. The bucket scheduler was changed at 76dbc26
(RTL freeze, below), after a new bench case showed it dropping events. The
layouts on the changed RTL are tile 13a and top 15, from `make signoff` at
5af7369 (started 03:28 on tile 13's build folder, in which tile 13a's ECO,
views and GDS were already built). Tile 13a is tile 13's route with an ECO
that gives the last slew pin a larger driver (a30cec8); top 15 was built
from synthesis on tile 13a's views with a reset spine and a corrected reset
target (46ce1f8), which closed top 14's -153.5 ps on the reset bound.

- Tile sign-off 13a: SIGNOFF FAIL on `rtl` alone, 27 checks passed
  (`electrical` included). The same `rtl` check on the same files passed
  when run alone (7 of 7, 601 s). The failing run had the top's build and a
  CI trial beside it (`signoff/pending`, `scd_tile:rtl:*`).
- Top sign-off 15: SIGNOFF FAIL on `slack` and `levels`, 27 checks passed.
  One scan path between two of the top's own flops is 0.4 ps short of hold
  at FF, since the top's ECO ran one round; a hold miss now starts its
  second round (1ecb51f, not yet run to the end). `levels` fails because
  the tile's report says FAIL.
- Flat timing, the IR placements, scan shift and cell mix ran on tile 13a
  and top 15 (below). Sustained power and the self-tests of flat timing, IR
  and power were not run on this pair: `make signoff` was stopped after the
  top's sign-off, and flat timing and the IR placements were run by hand
  with its commands, so that they finished within the session.

Layout and sign-off figures below are from tile sign-off 13a and top
sign-off 15 (`runs/signoff_summary.rst`), except where an older run is
named. Function figures are from the sign-off runs and from a trial of
`.ci/run` at 5af7369. Runs are listed in `runs/runs.rst`, and
`runs/signoff.csv` holds the figures of tile sign-off 13a and top sign-off
15. Every miss stands in `signoff/pending`.

| target | specification | measured | run |
|---|---|---|---|
| core clock, tile routed | 1.25 ns, slack at least 0 | setup +22.7 ps at SS, hold +0.5 ps (FF, `scan_in[2]`); setup and hold pass in both modes at SS, TT and FF | tile sign-off 13a (tile 13a) |
| slew and capacitance, tile | Liberty limits, a buffer at each port | passes, worst 0.3185 ns at SS (`u_wm/_4622_/A1`, 0.32 ns allowed); tile 13's one pin over (0.344 ns) has a larger driver from the ECO; every input has a buffer at its pin | tile sign-off 13a (tile 13a) |
| clocks, tile | clock slew 60 ps at TT, port skew 62.5 ps | passes, port skew 34.3 ps, clock slew 32.5 ps | tile sign-off 13a (tile 13a) |
| tile routing, DRC, LVS | clean | routing, DRC and LVS pass, 0 router markers | tile sign-off 13a (tile 13a) |
| tile outline | die area 21,440 to 21,455 um2 (goal) | 21,447 um2 (die 73.008 x 293.760 um, core 71.928 x 291.600 um); goal passes | tile sign-off 13a |
| tile IR drop at peak | at most 0.4% | 0.117% VDD, 0.109% VSS over the peak burst (tile sign-off 12: 0.351%, difference not looked into) | tile sign-off 13a (tile 13a) |
| tile power at peak | | 21.90 mW at TT over the peak burst | tile sign-off 13a (tile 13a) |
| core clock at SS, top | 1.25 ns | FAIL: hold -0.4 ps at FF in both modes on one scan path (`u_cmg.gen_link[1].u_slice.out_data[56]` into `u_tctl.u_status.hold[12]`'s scan input); setup +28.3 ps at SS (`rst_n` to `syn_tready`), hold +4.3 ps at SS, shift setup +223.0 ps | top sign-off 15 (top 15) |
| slew and capacitance, top | Liberty limits, a buffer at each port | passes, worst 50.7 ps at `u_tile2/res_ready` against the tile views' 60 ps | top sign-off 15 |
| top routing, DRC, LVS | clean | no router marker; routing, DRC and LVS pass | top sign-off 15 |
| top power and IR at peak | 2.0% IR | power and IR pass, 176.7 mW at TT over the peak burst, IR 0.331% VDD and 0.520% VSS | top sign-off 15 |
| throughput, 0.5%, four lanes | at most 600 cycles a round | 341.0 cycles (356.1 before the bucket change) | bench `round_cycles`, top sign-off 15 |
| throughput estimate, 0.5% / 1% | | 133 / 216 cycles a round (model) | `runs/model_estimate.rst` |
| tile cells | about 52,000 (`doc/spec.rst`, Size) | 52,439 synthesized, 58,371 placed (without taps and fill); 48,223 at `LANES` = 3 and 56,742 at 5 (synthesis only) | tile 11; `runs/tile_lanes.rst` |
| top cells, own logic | about 16,000 | 16,420 synthesized, 23,134 placed (sign-off `placed_cells`) | top 15 |
| top die | eight tiles in a row, channels at most 10 um | 663.984 x 349.920 um, channels 9.936 um | top 4 on |
| SLVT share | at most 25% of cells | 20.1% (tile 13a), 19.7% (top 15 with its tiles); utilization tile 51.6%, top 75.3% | `scripts/cell_mix.py` in `make signoff` at 5af7369 |
| scan chains | shift through every chain | 8 of 8 pass on the final netlists of tile 13a and top 15 | `scripts/scan_shift.sh` in `make signoff` at 5af7369 |
| bench on RTL | every run passes | 12 of 12 on the changed RTL, with the `bucket` and `stale` cases | tile sign-off 13a, top sign-off 15 |
| bench on netlists | every run passes | every run on the synthesis and final netlists (24 items at each level) | tile sign-off 13a, top sign-off 15 (gatesim) |
| mutants | 26 of 30, 14 of 20 in control | top 27 of 30 and 15 of 20, tile 28 of 30 and 18 of 20 | top sign-off 15, tile sign-off 13a |
| coverage | 90% of lines and branches | 98.58% of lines, 97.21% of branches (top); tile 98.48% and 96.95% | top sign-off 15, tile sign-off 13a |
| four-state reset check | no control output unknown | passes | `tests/xcheck`, CI trial at 5af7369 |
| static IR drop, per placement at 1.25 x peak | within 3% per rail | PASS, worst 0.908% (placement 7, tile VSS), top rails up to 0.590% (VDD) and 0.775% (VSS), with the power of tile sign-off 13a and top sign-off 15 over the peak burst | `scripts/ir_placements.py` on tile 13a and top 15, by hand with the command of `make signoff`; maps and table in `runs/ir/` |
| power, sustained workload | | not run on the changed RTL; PASS 172.9 mW at TT on tile 11 and top 12 (cells 76.9 mW, SRAMs 96 mW from the specification's figures) | `scripts/power_sustained.sh` in `make signoff` (tile 11, top 12) |
| flat timing across the hierarchy | setup and hold at SS and FF | FAIL: hold -0.4 ps at FF in both modes on the top's one scan path above; setup +22.7 ps at SS (a tile's SRAM address), the reset bound through the hierarchy +126.4 ps, hold +4.3 ps at SS; no tile input misses hold (top 12: -2.4 ps into `u_tile5/u_wm/events[25]`) | `scripts/flat_timing.sh` on tile 13a and top 15 (2,646 s), by hand with the command of `make signoff` |

## RTL freeze

The RTL is frozen at commit d4b79f3, with the tile outline fixed at 52.0%
utilization: die 73.008 x 293.760 um, core 71.928 x 291.600 um. The tile's
floorplan stage now takes that outline as given. A later RTL change needs a
reason from a report, a review or a failing test.

Changes since the freeze:

- `rtl/scd_top.sv` runs each scan chain from `scan_in` through `u_tile0` to
  `u_tile7` and on to `scan_out`, where it tied the tiles' scan inputs low.
  Reason: the top's sign-off `equiv` and `rtl` checks failed on those 32 tile
  inputs, which scan insertion rewired after synthesis. The top's own flops
  are now stitched between `u_tile7` and `scan_out` (`flow/top/scan.tcl`), so
  the tiles' scan inputs are the same in the RTL and in the layout. The tile's
  RTL is unchanged.
- `rtl/scd_bsch.sv` clears its next-bucket count at intake, on `intake_start`
  from `rtl/scd_wm.sv` (`W_INTAKE`, wired in `rtl/scd_tile.sv`), so phase 1 of
  a round reads that round's events only, as the model does. Reason: the
  directed case `stale` failed at tile 1 packet 24 (`STALL_PAIRS` 42 against
  the model's 14, `SEARCH_FAIL` 79 against 100). The claims of a round's last
  phase stayed in the queue, and behind 207 of them the intake dropped 35
  events past entry 256. `test=stale` is now a run of the bench, and all
  twelve pass on the RTL. The workload's `round_cycles` fell from 356.1 to
  341.0 and the peak burst now ends at 25,053.1 ns instead of 25,676.9 ns
  (`runs/bench_closure.rst`). Tile 13a and top 15 hold this change.

## Status

Closed: the specification and review table, the reference model with its
cases and estimate, the RTL of both levels at full size with `LANES` = 4, the
bench (twelve runs, all passing on the RTL), mutants and coverage above their
bars, the four-state reset check, both levels routed to GDS with their views,
`make signoff` with the project's own checks and a schedule that keeps its
steps within the machine's memory, `make handoff`, the grid description
(`doc/power_grid.rst`) and the integration notes (`doc/integration.rst`).
Tile sign-off 12 (tile 11, the RTL before the bucket change) said SIGNOFF
PASS with 28 checks. On the changed RTL, tile sign-off 13a passes 27 checks
and fails `rtl`, which passed alone on the same files, and top sign-off 15
passes 27 and fails `slack` (0.4 ps of hold) and `levels` (the tile's FAIL).

Open (the misses among these have their rows in `signoff/pending`):

- Neither level is signed off on the changed RTL (above). The next run is
  the top's ECO with its second round (1ecb51f), then both sign-offs
  without other load beside them. A scratch trial of that round on top 15
  (8 hold buffers) read FF hold +15.0 ps and SS setup +28.2 ps on the
  flow's extraction, with 0 router markers; it was not signed off.
- Tile sign-off 13a's `rtl` failure in the full run, against a pass alone
  on the same files; we read it as a dependence on machine load and have
  not found its cause (`runs/signoff_summary.rst`).
- Tile 13a's FF hold margin is +0.5 ps, on `scan_in[2]` into a lane's scan
  input (tile 11: +6.3 ps). Its worst slew is 0.3185 ns against 0.32 ns.
- Flat timing fails only on the top's scan path that top sign-off 15 also
  finds (-0.4 ps at FF). The views' derate correction closed the tile-input
  hold miss of top 12, and the reset bound through the hierarchy has
  +126.4 ps.
- The sustained-power bench and the self-tests of flat timing, IR and power
  did not run on tile 13a and top 15.
- `make signoff` takes longer than a working session on this machine: tile
  13's detailed route alone took 8,018 s, and the tile build about 4 hours in
  all; top 15's build took 6,691 s and its sign-off 6,555 s.
- The bench's twelve runs take 49.9 s of RTL simulation at the top (top
  sign-off 15), over the 40 s aim.
- Four mutants survive with no test (tile 5, 92; top 19, 109), listed with
  their reasons in `runs/bench_closure.rst`. No run reaches the
  bucket-overflow rule (more than 256 claims in a phase); the `bucket` case
  reaches 209.
- The tile's ECO route step stopped on `DRT-1231` at a scan flop's SE pin
  in its first session on tile 11 and routed clean in a second session
  within the stage, with that net's wires removed. Tiles 13 and 13a routed
  in their first session. The retry stays in the stage
  (`runs/tile_route.rst`).
- The tile keeps the scan stage's wirelength-driven placement. The place
  stage checks and reports it, without a timing-driven pass
  (`runs/tile_route.rst`, Placement).
- The top's SS setup margin is +28.3 ps on top 15 (`rst_n` through the
  ingress synchronizer to `syn_tready`; top 12: +54.3 ps).
- The seam pins are mirrored pin for pin across each channel, but not in bit
  order along the edge, because the floorplan script's `lsearch` reads the
  bit-indexed names as patterns (`doc/integration.rst`).
- Decoding quality: the reference model fails 3.29% of rounds at 0.5%
  physical error rate and 10.3% at 1% on one distance-13 patch (160,000
  rounds each), more than a bare qubit. Most failures pair a measurement
  error into a nearby data-error pair, and a region tries only the lowest-ID
  region it touched in a phase (`doc/spec.rst`, Decoding quality). The RTL
  follows the model, and nothing was changed for it.
- Release 1.0 (`make release`) has not been run. It needs both levels
  signed off and `runs/signoff.csv` from a recording run of the same design.
  `doc/power_grid.rst` and `doc/integration.rst` still give the figures of
  tile 11 and top 12 in places; `runs/ir/` holds the maps of tile 13a and
  top 15.

## Tools

The project needs the machine's `signoff` command (its sign-off), OpenROAD
and OpenROAD-flow-scripts with the ASAP7 platform (`$FLOW_HOME`), Yosys with
`read_slang`, KLayout with its Python module (`$PYTHON_EXE`), Verilator 5,
Icarus Verilog, OpenSTA (`sta`), GNU make and Python 3 with NumPy. `.ci/run`
installs pytest.

## Test command

    make check

It runs the model's tests, `signoff run --only lock,design,bench` on both
levels with mutants and coverage on the top, the tile flow through global placement with
its floorplan and scan check, `signoff run --early` on both levels, and the
four-state reset simulation, and ends with a line `N passed, N failed`. The
top's function run (mostly mutants) runs beside the other steps, each step
to its own log under `build/ci/`.
`.ci/run` calls it.

## Build

    make model          # regenerate tests/cases from the reference model
    make tile-place     # scd_tile: synthesis, floorplan, grid, scan, placement
    make top-place      # scd_top: tile views, synthesis, floorplan, grid, scan, placement
    make xcheck         # four-state reset simulation
    make tile-final     # scd_tile: clock tree, repair, routing, fill, extraction, GDS
    make tile-views     # scd_tile: abstract LEF and Liberty at SS, TT and FF
    make top-final      # scd_top: clock tree, routing, fill, GDS with the tiles
    make signoff        # both levels from a clean build, signoff run on each, own checks

`make signoff` takes hours and runs outside CI (about 4.5 hours on 15 cores
from an empty build folder at 55ee797, before its schedule was changed; the
run at 5af7369, with the tile already built, was stopped after the top's
sign-off, at 3 h 48 min). The
tile's sign-off runs beside the top's build; the top's sign-off runs alone;
sustained power runs beside the per-placement IR step, and flat timing runs
last, on the sign-off runs' own extraction, so that no two steps together
outgrow the machine's 47 GB (`runs/ci_and_schedule.rst`). `SIGNOFF_JOBS`
sets the cores of each sign-off run. Each step's peak memory is recorded in
`build/signoff_run/NAME.peak_mb`. It ends with `N passed, O open, M failed`
over the builds, the two sign-off runs (a level counts as passed only on
SIGNOFF PASS; an OPEN level is listed with its open checks) and the own
checks with their self-tests: `scripts/scan_shift.sh` (every scan chain of
both netlists), `scripts/cell_mix.py` (SLVT share and utilization),
`scripts/flat_timing.sh` (setup and hold across the hierarchy in OpenSTA),
`scripts/power_sustained.sh` (power of the sustained workload from its
gate-level activity) and `scripts/ir_placements.py` (top and tile grids
solved together for each of the eight tile placements at 1.25 times peak
power, one IR map each).

    make handoff        # hand-off views of the signed-off build, in build/handoff/
    make release        # make signoff under the release bars, then make handoff

`make handoff` collects both levels' GDS, netlists, SPEF of each corner and
SDC of each mode, and the tile's abstract and Liberty views, from the build
that sign-off judged, and stops on a view that is missing or older than its
database (`runs/handoff.rst`, `doc/integration.rst`).

`make release` runs the same schedule with each level under `signoff run
--release`, which fails on any open item and compares the run's figures with
`runs/signoff.csv` instead of writing them, and then `make handoff`. It
needs the figures of a recording `make signoff` of the same design.

Build results go to `build/`, which is not committed; make it a link to a
folder with room (for example under /var/cache). Each flow stage is redone
only when the content of its inputs changes.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module a file |
| `tb/` | self-checking top-level testbench and SRAM/ICG simulation models |
| `model/` | Python reference model, case generator and cycle estimate |
| `tests/cases/` | generated bench inputs and expected outputs |
| `tests/xcheck/` | four-state reset simulation in Icarus |
| `tests/scan/`, `tests/own/` | scan shift bench and the bad inputs of the own checks' self-tests |
| `scripts/` | CI and sign-off drivers, own checks |
| `constraints/` | SDC by level and mode |
| `flow/tile/`, `flow/top/` | synthesis settings and own OpenROAD stages |
| `signoff/` | sign-off configurations, locked limits and open items |
| `runs/` | run table, run records and layout pictures |
| `doc/` | specification, interface, design review and integration notes |
