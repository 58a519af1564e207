# Farbauti-SCD

Farbauti-SCD is the surface-code matching decoder of a quantum-control ASIC,
built in ASAP7 at 800 MHz. Eight identical matcher tiles (`scd_tile`, one per
logical-qubit patch of distance up to 13, over a 24-round sliding window) sit
in one row under the top `scd_top`, which dispatches syndrome rounds, wires the
seam links between adjacent tiles, merges the corrections and closes an 8-bit
register ring. Each tile holds eleven SRAM macros (eight vertex banks, a region
table and two bucket queues), 88 in the decoder.

![scd_top routed, with its eight tiles (top 12, final DEF, flow/common/picture.py)](runs/top_final.png)

The specification is `doc/spec.rst`, the ports and registers are in
`doc/interface.rst`, the design review is `doc/design_review.rst`, and the
hand-off views and their assumptions are in `doc/integration.rst`.

## Targets and results

The design is not signed off. The bucket scheduler was changed at 76dbc26
(RTL freeze, below), after a new bench case showed it dropping events, and
no full run of `make signoff` has finished on the changed RTL yet. The tile
on the changed RTL is tile 13 (`make signoff` from an empty build folder at
52e804f, resumed at 50bd92a after its ECO stopped on a pin name). Tile
sign-off 13 says SIGNOFF FAIL on a single check, `electrical`: one pin is at
0.344 ns of slew at SS against 0.32 ns, and its driver has no faster twin
for the ECO's swaps. Its other 26 checks pass. The top on tile 13's views
(top 14) was still in its ECO when this was written. Its clock-tree stage
read -153.5 ps on the reset bound into `u_tile7`, and its route stage
-176.9 ps at SS
(`runs/signoff_summary.rst`).

The tile's layout figures below are tile 13's and tile sign-off 13's (at
50bd92a). The top's figures are those of the RTL before the change. They
come from top 12 and top sign-off 12 (at f1cea35), except
where top 13 is named: top 13 (flow of 335d797, derate correction on) was
built, but its sign-off was cut off by a machine stop with 25 checks passed
and `mutants` and `drc` still running, and its build folder was lost. Function
figures are from a trial of `.ci/run` on the tree of 3be84c2, the changed RTL.
Runs are listed in `runs/runs.rst`, sign-off summaries in
`runs/signoff_summary.rst`, and `runs/signoff.csv` holds the figures of tile
sign-off 13 and top sign-off 12. Every miss stands in `signoff/pending`.

| target | specification | measured | run |
|---|---|---|---|
| core clock, tile routed | 1.25 ns, slack at least 0 | setup +22.7 ps at SS, hold +0.4 ps (FF, `scan_in[2]`); setup and hold pass in both modes at SS, TT and FF | tile sign-off 13 (tile 13) |
| slew and capacitance, tile | Liberty limits, a buffer at each port | FAIL: `_1909_/A` at 0.344 ns at SS (0.32 ns allowed), the only pin over; every input has a buffer at its pin | tile sign-off 13 (tile 13) |
| clocks, tile | clock slew 60 ps at TT, port skew 62.5 ps | passes, port skew 34.3 ps, clock slew 32.5 ps | tile sign-off 13 (tile 13) |
| tile routing, DRC, LVS | clean | routing, DRC and LVS pass, 0 router markers | tile sign-off 13 (tile 13) |
| tile outline | die area 21,440 to 21,455 um2 (goal) | 21,447 um2 (die 73.008 x 293.760 um, core 71.928 x 291.600 um); goal passes | tile sign-off 13 |
| tile IR drop at peak | at most 0.4% | 0.117% VDD, 0.109% VSS over the peak burst (tile sign-off 12: 0.351%, difference not looked into) | tile sign-off 13 (tile 13) |
| tile power at peak | | 21.90 mW at TT over the peak burst | tile sign-off 13 (tile 13) |
| core clock at SS, top | 1.25 ns | setup +28.1 ps at SS, hold +15.0 ps at FF (+31.9 ps at SS), shift setup +120 ps; top 12: +54.3 / +14.9 ps with the derate correction off | top 13, its cut-off sign-off 13 (slack check) |
| slew and capacitance, top | Liberty limits, a buffer at each port | passes, with the tile views' 60 ps limit at every tile input | top sign-offs 12 and 13 |
| top routing, DRC, LVS | clean | no router marker; routing and LVS pass; DRC passes on top 12 (3,511 s), not finished on top 13 | top sign-offs 12 and 13 |
| top power and IR at peak | 2.0% IR | power and IR pass on top 12 (171.8 mW, 0.504%, in a run of the two checks before f05a9a3) and in top sign-off 13, whose figures were not kept | `runs/signoff_summary.rst` |
| throughput, 0.5%, four lanes | at most 600 cycles a round | 341.0 cycles (356.1 before the bucket change) | bench `round_cycles`, CI trial on 3be84c2 |
| throughput estimate, 0.5% / 1% | | 133 / 216 cycles a round (model) | `runs/model_estimate.rst` |
| tile cells | about 52,000 (`doc/spec.rst`, Size) | 52,439 synthesized, 58,371 placed (without taps and fill); 48,223 at `LANES` = 3 and 56,742 at 5 (synthesis only) | tile 11; `runs/tile_lanes.rst` |
| top cells, own logic | about 16,000 | 16,420 synthesized, 30,744 placed with taps, repair and hold buffers | top 12 |
| top die | eight tiles in a row, channels at most 10 um | 663.984 x 349.920 um, channels 9.936 um | top 4 on |
| SLVT share | at most 25% of cells | 20.0% (tile 11), 19.6% (top 12 with its tiles); utilization tile 51.6%, top 75.3% | `scripts/cell_mix.py` in `make signoff` (tile 11, top 12) |
| scan chains | shift through every chain | 8 of 8 pass on the final netlists of tile 11 and top 12 | `scripts/scan_shift.sh` in `make signoff` |
| bench on RTL | every run passes | 12 of 12 on the changed RTL, with the `bucket` and `stale` cases | CI trial on 3be84c2 |
| bench on netlists | every run passes | tile: every run on the synthesis and final netlists of tile 13 (24 items); top: 11 of 11 before the bucket change | tile sign-off 13, top sign-off 13 (gatesim) |
| mutants | 26 of 30, 14 of 20 in control | top 27 of 30 and 15 of 20, tile 28 of 30 and 18 of 20, both on the changed RTL | CI trial on 3be84c2; tile sign-off 13 |
| coverage | 90% of lines and branches | 98.58% of lines, 97.21% of branches (top) | CI trial on 3be84c2 |
| four-state reset check | no control output unknown | passes | `tests/xcheck`, CI trial on 3be84c2 |
| static IR drop, per placement at 1.25 x peak | within 3% per rail | PASS on tile 11 and top 12, worst 1.009% (placement 7, tile VSS), top rails up to 0.570% and 0.797%, with the power of sign-offs 11 and 12 (whole peak run); on top 13 with the burst window only placement 0 finished (0.773%) | `scripts/ir_placements.py` in `make signoff` at f1cea35; maps in `runs/ir/` |
| power, sustained workload | | PASS 172.9 mW at TT (cells 76.9 mW, SRAMs 96 mW from the specification's figures), activity on every pin | `scripts/power_sustained.sh` in `make signoff` (tile 11, top 12) |
| flat timing across the hierarchy | setup and hold at SS and FF | FAIL on top 12: hold -2.4 ps at FF into `u_tile5/u_wm/events[25]` (TNS -10.6 ps), setup +15.2 ps, SS hold +28.4 ps; top 13 carries the fix (derate correction in the views) but was not timed flat to the end | `scripts/flat_timing.sh` on tile 11 and top 12 |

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
  (`runs/bench_closure.rst`). The layouts of record were built before this
  change.

## Status

Closed: the specification and review table, the reference model with its
cases and estimate, the RTL of both levels at full size with `LANES` = 4, the
bench (twelve runs, all passing on the RTL), mutants and coverage above their
bars, the four-state reset check, both levels routed to GDS with their views,
`make signoff` with the project's own checks and a schedule that keeps its
steps within the machine's memory, `make handoff`, the grid description
(`doc/power_grid.rst`) and the integration notes (`doc/integration.rst`).
Tile sign-off 12 (tile 11, the RTL before the bucket change) said SIGNOFF
PASS with 28 checks; tile sign-off 13 on the changed RTL fails on one slew
pin (above). Top sign-off 12
(top 12) passed every check but `power` and `ir`, which then stopped on the
locked limits and have passed since (above).

Open (the misses among these have their rows in `signoff/pending`):

- The bucket scheduler's change at 76dbc26 has passed the bench, the
  mutants, the coverage, the model tests, the four-state reset check and the
  flow through global placement (CI trial on 3be84c2), but not synthesis to
  GDS or either sign-off. The layouts of record hold the old scheduler.
- Tile 13 fails tile sign-off 13 on one slew pin (`_1909_/A`, 0.344 ns at
  SS, driven by an AO32x1 that is SLVT already). The ECO changes cells only
  by threshold-voltage swaps, so it needs a step for a driver without a
  faster twin. Tile 12's setup miss at global route (-279.4 ps) is closed:
  the tree stage hangs the SRAMs on the register tree's leaves and puts a
  repeater on the clock trunk (52e804f), and tile 13 reads -31.4 ps there
  against the flow's tighter reset target and +22.7 ps at sign-off.
- Tile 13's FF hold margin is +0.4 ps, on `scan_in[2]` into a lane's scan
  input (tile 11: +6.3 ps).
- Top 14, on tile 13's views, was not finished when this was written. Its
  clock-tree stage read -153.5 ps on the reset bound from `rst_n` into
  `u_tile7`, and its route stage -176.9 ps at SS (hold +15.0 ps). The top's sign-off, flat timing and the own checks have not run
  on the changed RTL.
- `make signoff` takes longer than a working session on this machine: tile
  13's detailed route alone took 8,018 s, and the tile build about 4 hours in
  all. The IR placements now run four at a time (6fc107f), and the power
  bench's self-test beside flat timing (d8a5553), both untried in a full run.
- Flat timing has not passed on a current layout. On top 12 it found hold
  -2.4 ps at FF into `u_tile5/u_wm/events[25]`, because
  `write_timing_model` leaves the SDC's derates out of the view's input
  constraints. The views now carry a correction (427 constraints raised at
  each corner), and the scan inputs' func budget is a tenth of the period so
  that the hold repair it causes on `scan_in[0]` fits. Top 13 has both, but
  its flat timing did not run to the end.
- Four mutants survive with no test (tile 5, 92; top 19, 109), listed with
  their reasons in `runs/bench_closure.rst`. No run reaches the
  bucket-overflow rule (more than 256 claims in a phase); the `bucket` case
  reaches 209.
- The tile's ECO route step stops on `DRT-1231` at a scan flop's SE pin in
  its first session and routes clean in a second session within the stage,
  with that net's wires removed. Routing every scan enable net afresh, as the
  top does, left one M3 marker at a VDD via stack (`runs/tile_route.rst`).
- The tile keeps the scan stage's wirelength-driven placement. The place
  stage checks and reports it, without a timing-driven pass
  (`runs/tile_route.rst`, Placement).
- The top's SS setup margin fell from +54.3 ps (top 12) to +28.1 ps (top 13)
  on the reset bound into `u_cmg.grant[1]`, where the derate-corrected views
  ask more of the paths into the tiles.
- The seam pins are mirrored pin for pin across each channel, but not in bit
  order along the edge, because the floorplan script's `lsearch` reads the
  bit-indexed names as patterns (`doc/integration.rst`).
- Decoding quality: the reference model fails 3.29% of rounds at 0.5%
  physical error rate and 10.3% at 1% on one distance-13 patch (160,000
  rounds each), more than a bare qubit. Most failures pair a measurement
  error into a nearby data-error pair, and a region tries only the lowest-ID
  region it touched in a phase (`doc/spec.rst`, Decoding quality). The RTL
  follows the model, and nothing was changed for it.
- Release 1.0 (`make release`) has not been run. It needs `runs/signoff.csv`
  from a recording run of the same design, which the changed RTL does not
  have yet.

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
from an empty build folder at 55ee797, before its schedule was changed; no
run with the new schedule has finished yet). The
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
