# Farbauti-SCD

Farbauti-SCD is the surface-code matching decoder of a quantum-control ASIC,
built in ASAP7 at 800 MHz. Eight identical matcher tiles (`scd_tile`, one per
logical-qubit patch of distance up to 13, over a 24-round sliding window) sit
in one row under the top `scd_top`, which dispatches syndrome rounds, wires the
seam links between adjacent tiles, merges the corrections and closes an 8-bit
register ring. Each tile holds eleven SRAM macros (eight vertex banks, a region
table and two bucket queues), 88 in the decoder.

![scd_top routed, with its eight tiles (top 15, final DEF, flow/common/picture.py; top 16 differs by the ECO's eight hold buffers)](runs/top_final.png)

The specification is `doc/spec.rst`, the ports and registers are in
`doc/interface.rst`, the design review is `doc/design_review.rst`, and the
hand-off views and their assumptions are in `doc/integration.rst`.

## Targets and results

Both levels are signed off on the RTL as changed at 76dbc26 (RTL freeze,
below): tile sign-off 14 and top sign-off 16 each say SIGNOFF PASS (28 and
29 checks), with flat timing, the per-placement IR check, scan shift and
cell mix passing on the same layouts. The layouts are tile 13b and top 16,
built by `make signoff` from an empty build folder (started at 08:12 on
69daeda; the tile's ECO, final stage and sign-off read the files of
71d3729 and cd7bbb4, committed before those steps began). Tile 13b is tile
13a's flow with the SPEF read for each corner in its ECO, and gives tile
13a's figures; top 16 is top 15's flow with the ECO's second round
(1ecb51f), which closed top 15's 0.4 ps hold miss.

- The top's sign-off was started by hand, with the schedule's command,
  after the run inside `make signoff` failed `slack` on the stale pending
  row of that hold miss (`runs/signoff_summary.rst`). Flat timing and the
  IR placements were run by hand with the schedule's commands beside its
  last checks. So no single `make signoff` has yet run from an empty folder
  to its closing line with every step passing.
- Sustained power (173.5 mW, PASS) was also run by hand. The self-tests of
  flat timing, IR and sustained power were not run on this pair.
- The bench's third pass (1f33d99: case-end reads during the flush, batched
  ring accesses, shorter window, seam and malformed cases) came after both
  sign-offs, which ran on the bench before it. It was run through the
  sign-off's bench, mutants and coverage checks at both levels on its own
  branch, with the same kill rates and coverage, and not through gatesim.
- Release 1.0 is not made. `make handoff` collected the 18 views of this
  build, and `signoff run --release` passed on the tile (SIGNOFF PASS, 29
  checks, every recorded figure equal). The top's release-bar run said
  SIGNOFF FAIL on `levels` and `record` (power 1.4457 mW against 176.65),
  because it was started while the tile's release run had emptied the
  tile's sign-off folder; it was not rerun (`runs/signoff_summary.rst`).

Layout and sign-off figures below are from tile sign-off 14 and top
sign-off 16 (`runs/signoff_summary.rst`), except where an older run is
named. Runs are listed in `runs/runs.rst`, and `runs/signoff.csv` holds the
figures of both sign-off runs. Every miss stands in `signoff/pending`.

| target | specification | measured | run |
|---|---|---|---|
| core clock, tile routed | 1.25 ns, slack at least 0 | setup +22.7 ps at SS, hold +0.45 ps (FF, `scan_in[2]` into a lane's scan input); setup and hold pass in both modes at SS, TT and FF | tile sign-off 14 (tile 13b) |
| slew and capacitance, tile | Liberty limits, a buffer at each port | passes, worst 0.3185 ns at SS (`u_wm/_4622_/A1`, 0.32 ns allowed); every input has a buffer at its pin | tile sign-off 14 (tile 13b; the worst pin as read in tile sign-off 13a on the same layout) |
| clocks, tile | clock slew 60 ps at TT, port skew 62.5 ps | passes, port skew 34.3 ps, clock slew 32.5 ps | tile sign-off 13a; tile sign-off 14 passes `clocks` on the same layout |
| tile routing, DRC, LVS | clean | routing, DRC and LVS pass, 0 router markers | tile sign-off 14 (tile 13b) |
| tile outline | die area 21,440 to 21,455 um2 (goal) | 21,447 um2 (die 73.008 x 293.760 um, core 71.928 x 291.600 um); goal passes | tile sign-off 14 |
| tile IR drop at peak | at most 0.4% | 0.117% VDD, 0.109% VSS over the peak burst (tile sign-off 12: 0.351%, difference not looked into) | tile sign-off 13a; tile sign-off 14 passes `ir` on the same layout and power |
| tile power at peak | | 21.90 mW at TT over the peak burst | tile sign-off 14 (tile 13b) |
| core clock at SS, top | 1.25 ns | passes: setup +28.2 ps at SS (`rst_n` to `syn_tready`), +38.1 ps on registers; hold +15.0 ps at FF in both modes, +21.6 ps at SS; shift setup +223.1 ps | top sign-off 16 (top 16) |
| slew and capacitance, top | Liberty limits, a buffer at each port | passes, worst 50.7 ps at `u_tile2/res_ready` against the tile views' 60 ps | top sign-off 16 |
| top routing, DRC, LVS | clean | no router marker; routing, DRC and LVS pass | top sign-off 16 |
| top power and IR at peak | 2.0% IR | power and IR pass, 176.65 mW at TT over the peak burst, IR 0.331% VDD and 0.520% VSS | top sign-off 16 |
| throughput, 0.5%, four lanes | at most 600 cycles a round | 341.0 cycles (356.1 before the bucket change) | bench `round_cycles`, top sign-off 16 |
| throughput estimate, 0.5% / 1% | | 133 / 216 cycles a round (model) | `runs/model_estimate.rst` |
| tile cells | about 52,000 (`doc/spec.rst`, Size) | 52,439 synthesized, 58,371 placed (without taps and fill); 48,223 at `LANES` = 3 and 56,742 at 5 (synthesis only) | tile 11; `runs/tile_lanes.rst` |
| top cells, own logic | about 16,000 | 16,420 synthesized, 23,134 placed (sign-off `placed_cells`) | top 15 |
| top die | eight tiles in a row, channels at most 10 um | 663.984 x 349.920 um, channels 9.936 um | top 4 on |
| SLVT share | at most 25% of cells | 20.1% (tile 13b), 19.7% (top 16 with its tiles); utilization tile 51.6%, top 75.3% | `scripts/cell_mix.py` in `make signoff` (started on 69daeda) |
| scan chains | shift through every chain | 8 of 8 pass on the final netlists of tile 13b and top 16 | `scripts/scan_shift.sh` in `make signoff` (started on 69daeda) |
| bench on RTL | every run passes | 12 of 12 on the changed RTL, with the `bucket` and `stale` cases; 28.9 s of RTL simulation at the top, 26.9 s at the tile (aim 40 s); after the bench's third pass (1f33d99), 24.7 s at the top on two cores; on the RTL of 2d07816 with the merged-seam cases, 12 of 12 at both levels, 546 us simulated against 447 us, 37.6 to 49.8 s at the top on this loaded machine, where the bench before them read 39.3 to 44.2 s (`runs/bench_closure.rst`) | top sign-off 16, tile sign-off 14; `--only design,bench` on 8144cb3 |
| bench on netlists | every run passes | every run on the synthesis and final netlists (24 items at each level) | tile sign-off 14, top sign-off 16 (gatesim) |
| mutants | 26 of 30, 14 of 20 in control | top 27 of 30 and 15 of 20, tile 28 of 30 and 18 of 20; the same after the bench's third pass, and on the RTL of 2d07816 with the merged-seam cases | top sign-off 16, tile sign-off 14; `runs/bench_closure.rst` |
| coverage | 90% of lines and branches | 98.58% of lines, 97.21% of branches (top); tile 98.48% and 96.95%; on the RTL of 2d07816 with the merged-seam cases, top 98.60% and 97.28%, tile unchanged | top sign-off 16, tile sign-off 14; `--only coverage` on 8144cb3 |
| four-state reset check | no control output unknown | passes | `tests/xcheck`, CI trial at 5af7369 |
| static IR drop, per placement at 1.25 x peak | within 3% per rail | PASS, worst 0.908% (placement 7, tile VSS), top rails up to 0.590% (VDD) and 0.775% (VSS), with the power of tile sign-off 14 and top sign-off 16 over the peak burst; every figure equals that of tile 13a and top 15 to the digits printed | `scripts/ir_placements.py` on tile 13b and top 16, by hand with the command of `make signoff`; maps and table in `runs/ir/` |
| power, sustained workload | | PASS 173.5 mW at TT (cells 77.5 mW, SRAMs 96 mW from the specification's figures) | `scripts/power_sustained.sh` on tile 13b and top 16, by hand with the command of `make signoff` (3,658 s) |
| flat timing across the hierarchy | setup and hold at SS and FF | PASS: setup +22.7 ps at SS (a tile's SRAM address), hold +7.2 ps at FF (a tile's SRAM write data), +21.6 ps at SS, in both modes | `scripts/flat_timing.sh` on tile 13b and top 16 (1,229 s), by hand with the command of `make signoff` |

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
- Merged seams (2d07816, e56db08, f13e07b). Reason: two directed inputs
  gave wrong corrections or stopped the decoder for good, at both supported
  lane counts.
  - `rtl/scd_seam.sv` sets its phase gate (`phase_open`) at a phase start
    only when the tile is merged, since only an exchange clears it. After an
    unmerged phase the gate had stayed open, so the first merged round
    absorbed the neighbour's waiting `MARK` in the cycle in which the phase
    start cleared it, and the tile then waited for a `MARK` that only the
    neighbour's next round brought.
  - `rtl/scd_sin.sv` and `rtl/scd_disp.sv`: a merged tile waits for its
    neighbours' rounds, so a tile with a full round FIFO could hold the one
    input stream while its neighbour's round was still behind it. The
    ingress now fills in the rounds of a patch of the head's merged group
    that is more than three rounds behind, as the interface's Syndrome
    input section states, and a FIFO entry is a run of rounds, so a beat
    with up to 64 missing rounds takes one entry. The ingress takes a beat
    in two cycles at the least.
  - `rtl/scd_tile.sv` drives its merge setting to the top on two new
    south-edge outputs, `seam_w_merge` and `seam_e_merge`, for the ingress.

## Status

Closed: the specification and review table, the reference model with its
cases and estimate, the RTL of both levels at full size with `LANES` = 4, the
bench (twelve runs, all passing on the RTL), mutants and coverage above their
bars, the four-state reset check, both levels routed to GDS with their views,
and SIGNOFF PASS at both levels on the changed RTL (tile sign-off 14, top
sign-off 16), with flat timing, the IR placements, scan shift and cell mix
passing on the same layouts. `make handoff` collected the 18 views of that
build. The grid description (`doc/power_grid.rst`) and the integration notes
(`doc/integration.rst`) are written.

Open (the misses among these have their rows in `signoff/pending`):

- Release 1.0 is not made. The tile passes the release bars on this design
  (`signoff run --release`); the top's release-bar run failed on `levels`
  and `record` because it overlapped the tile's, and `make release`, which
  runs the whole schedule under those bars one level after the other, has
  not been run.
- One `make signoff` from an empty folder has not yet run through to its
  closing line with every step passing: this build's top sign-off, flat
  timing and IR placements were run by hand with the schedule's commands
  (above), and sustained power and the self-tests of flat timing, IR and
  power did not finish in it.
- Tile 13b's FF hold margin is +0.45 ps, on `scan_in[2]` into a lane's scan
  input in the shift mode (tile 11: +6.3 ps). The flow's ECO reads +7.2 ps
  on its functional timing, which does not apply the shift mode's case
  analysis (`runs/tile_route.rst`, Tile 13b). Its worst slew is 0.3185 ns
  against 0.32 ns.
- Five mutants survive with no test (tile 5, 92; top 19, 25, 109). Tile 5,
  top 19, 25 and 109 are argued equivalent under the interface and the
  specification, with their RTL lines, in `runs/bench_closure.rst`. Tile 92
  is open: no run reaches the bucket-overflow rule (more than 256 claims in
  a phase); the `bucket` case reaches 209.
- The tile's ECO route step stopped on `DRT-1231` at a scan flop's SE pin
  in its first session on tile 11 and routed clean in a second session
  within the stage, with that net's wires removed. Tiles 13, 13a and 13b
  routed in their first session. The retry stays in the stage
  (`runs/tile_route.rst`).
- The tile keeps the scan stage's wirelength-driven placement. The place
  stage checks and reports it, without a timing-driven pass
  (`runs/tile_route.rst`, Placement).
- The top's SS setup margin is +28.2 ps on top 16 (`rst_n` through the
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
- `doc/integration.rst` still gives the clock and pin figures of tile 11
  and top 12 in places; they were not measured again on tile 13b and top
  16.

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

`make signoff` takes hours and runs outside CI. From an empty build folder
on this machine (started on 69daeda), the tile build took 7,416 s, the
tile's views 183 s, the top's build 4,217 s beside the tile's sign-off
(1,946 s), scan shift and cell mix 6 min, and the top's sign-off 3,103 s,
run by hand; flat timing took 1,229 s and the IR placements about 7 min a
batch of four. The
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
