# Farbauti-SCD

Farbauti-SCD is the surface-code matching decoder of a quantum-control ASIC,
built in ASAP7 at 800 MHz. Eight identical matcher tiles (`scd_tile`, one per
logical-qubit patch of distance up to 13, over a 24-round sliding window) sit
in one row under the top `scd_top`, which dispatches syndrome rounds, wires the
seam links between adjacent tiles, merges the corrections and closes an 8-bit
register ring. Each tile holds eleven SRAM macros (eight vertex banks, a region
table and two bucket queues), 88 in the decoder.

![scd_top routed, with its eight tiles (top 19, final DEF, flow/common/picture.py)](runs/top_final.png)

The specification is `doc/spec.rst`, the ports and registers are in
`doc/interface.rst`, the design review is `doc/design_review.rst`, and the
hand-off views and their assumptions are in `doc/integration.rst`.

## Targets and results

Release 1.0 is `make release` at a66ea19 on tile 14 and top 19: the whole
sign-off schedule under the release bars, then `make handoff`. Tile sign-off
19 and top sign-off 20 each say SIGNOFF PASS (29 and 30 checks, nothing
open, every recorded figure within its bar of `runs/signoff.csv`), and every
own check and self-test passed (`runs/signoff_summary.rst`, make release on
tile 14 and top 19). The run found both builds current by content hash, so
it made no layout: tile 14 was built with the flow's make targets (through
routing in `make signoff`, its ECO and final stages by hand at 4a1bc49) and
top 19 by `make top-final` at ebbee21. No `make signoff` has run from an empty
build folder on this RTL.

- The first `make release` (at 88b042b) failed: tile sign-off 18's `rtl`
  check gave up its first proof after about 2,100 s and then read 102
  outputs as different, the failure tile sign-off 13a had shown. It had
  passed on the same files in 1,633 s (tile sign-off 17). The tile's
  configuration now gives the tools twice the time (`patience = 4`,
  a66ea19), and the second run passed it in 2,120 s.
- The ingress changed for merged groups at cbc7902 (RTL freeze, below); the
  tile's RTL did not, so tile 14 stands and the top was built again as top
  19 (`runs/top_route.rst`, Top 19). Its build mended three flow faults: the
  tree balance at the fork net (8ffd2e7), path copies in the tree stage
  (a59b457) and group buffers on wide clock nets in the ECO (34f1d7c,
  ebbee21); the top's ECO and final stage read the constraints after the
  SPEF (383f503).
- Later commits than a66ea19 change documents and records only.

Tile figures below are from tile sign-off 19 (tile 14) and top figures from
top sign-off 20 (top 19), the release run's (`runs/signoff_summary.rst`),
except where an older run is named; each equals the figure that tile
sign-off 17 and top sign-off 19 recorded. Runs are listed in
`runs/runs.rst`, and `runs/signoff.csv` holds the recorded figures of both
levels. Every miss stands in `signoff/pending`.

| target | specification | measured | run |
|---|---|---|---|
| core clock, tile routed | 1.25 ns, slack at least 0 | setup +25.8 ps at SS (bank write data), hold +8.0 ps (FF, bank write data); setup and hold pass in both modes at SS, TT and FF | tile sign-off 19 (tile 14) |
| slew and capacitance, tile | Liberty limits, a buffer at each port | passes, worst 0.3162 ns at SS (`u_seam/_19017_/Y`, 0.32 ns allowed), worst capacitance 16.32 fF; every input has a buffer at its pin | tile sign-off 19 (tile 14) |
| clocks, tile | clock slew 60 ps at TT, port skew 62.5 ps | passes, port skew 31.0 ps, clock slew 38.6 ps | tile sign-off 19 (tile 14) |
| tile routing, DRC, LVS | clean | routing, DRC and LVS pass, 0 router markers | tile sign-off 19 (tile 14) |
| tile outline | die area 21,440 to 21,455 um2 (goal) | 21,447 um2 (die 73.008 x 293.760 um, core 71.928 x 291.600 um); goal passes | tile sign-off 19 |
| tile IR drop at peak | at most 0.4% | 0.132% VDD, 0.128% VSS over the peak burst | tile sign-off 19 (tile 14) |
| tile power at peak | | 21.75 mW at TT over the peak burst | tile sign-off 19 (tile 14) |
| core clock at SS, top | 1.25 ns | passes: setup +57.8 ps at SS (`syn_tdata[69]` to the ingress's input slice); hold +14.7 ps at FF in both modes (a dispatch FIFO entry to its link slice), +28.7 ps at SS; shift setup +203.0 ps; port skew 45.0 ps (`clk`, SS) | top sign-off 20 (top 19) |
| slew and capacitance, top | Liberty limits, a buffer at each port | passes, worst input slew 47.2 ps at SS (`u_tile4/disp_data[60]`, 60 ps allowed), worst capacitance 14.26 fF (23.04 fF allowed); clock slew 30.1 ps at TT | top sign-off 20 (top 19) |
| top routing, DRC, LVS | clean | no router marker; routing, DRC and LVS pass | top sign-off 20 (top 19) |
| top power and IR at peak | 2.0% IR | power and IR pass, 175.67 mW at TT over the peak burst, IR 0.348% VDD and 0.516% VSS | top sign-off 20 (top 19) |
| throughput, 0.5%, four lanes | at most 600 cycles a round | 341.1 cycles | bench `round_cycles`, top sign-off 20 |
| throughput estimate, 0.5% / 1% | | 133 / 216 cycles a round (model) | `runs/model_estimate.rst` |
| tile cells | about 52,000 (`doc/spec.rst`, Size) | 52,994 synthesized (tile 14; tile 11: 52,439, 58,371 placed without taps and fill); 48,223 at `LANES` = 3 and 56,742 at 5 (synthesis only, tile 11's RTL) | tile sign-off 19; `runs/tile_lanes.rst` |
| top cells, own logic | about 16,000 | 19,469 synthesized (top 18: 19,477; top 15: 16,420), 28,734 placed (sign-off `placed_cells`) | top sign-off 20 |
| top die | eight tiles in a row, channels at most 10 um | 663.984 x 349.920 um, channels 9.936 um | top 4 on |
| SLVT share | at most 25% of cells | 18.9% (tile 14), 18.3% (top 19 with its tiles); utilization tile 51.9%, top 75.5% | `scripts/cell_mix.py` on tile 14 and top 19, in `make release` at a66ea19; its self-test passes |
| scan chains | shift through every chain | 8 of 8 pass on the final netlists of tile 14 and top 19 | `scripts/scan_shift.sh` on tile 14 and top 19, in `make release` at a66ea19; its self-test passes |
| bench on RTL | every run passes | 12 of 12 at both levels, with the merged-seam and ingress cases; 53.3 s of RTL simulation at the top and 50.2 s at the tile (aim 40 s, `bench_time` in `signoff/pending`) | top sign-off 20, tile sign-off 19 |
| bench on netlists | every run passes | every run on the synthesis and final netlists (24 items at each level) | tile sign-off 19, top sign-off 20 (gatesim) |
| mutants | 26 of 30, 14 of 20 in control | top 27 of 30 and 15 of 20, tile 28 of 30 and 18 of 20 | top sign-off 20, tile sign-off 19; `runs/bench_closure.rst` |
| coverage | 90% of lines and branches | top 98.63% of lines and 97.30% of branches; tile 98.48% and 96.96% | top sign-off 20, tile sign-off 19 |
| four-state reset check | no control output unknown | passes | `tests/xcheck`, CI trial at 5af7369 |
| static IR drop, per placement at 1.25 x peak | within 3% per rail | PASS, worst 0.939% (placement 7, tile VSS), top rails up to 0.585% (VDD) and 0.802% (VSS), with the power of tile sign-off 19 and top sign-off 20 over the peak burst; its self-test passes | `scripts/ir_placements.py` on tile 14 and top 19, in `make release` at a66ea19; maps and table in `runs/ir/` |
| power, sustained workload | | PASS 172.9 mW at TT (cells 76.9 mW, SRAMs 96 mW from the specification's figures); its self-test passes | `scripts/power_sustained.sh` on tile 14 and top 19, in `make release` at a66ea19 (4,280 s with the gate-level bench's build) |
| flat timing across the hierarchy | setup and hold at SS and FF | PASS: setup +25.8 ps at SS (a tile's SRAM write data), hold +8.0 ps at FF (a tile's SRAM write data), +28.7 ps at SS in both modes (`u_cmg.gen_link[6].u_slice.out_data[58]`, as in top sign-off 20); its self-test passes | `scripts/flat_timing.sh` on tile 14 and top 19, in `make release` at a66ea19 (1,511 s) |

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
- Merged groups at the ingress (cbc7902). Reason: two directed inputs at
  the top's ports, at both supported lane counts. A beat that had lost eight
  or more rounds while another patch of its merged group was three rounds
  ahead stopped the input for good, and beats taken right after a core
  reset were grouped as if no seam were merged. The bench cases
  `merge_ahead` and `merge_reset` fail on the RTL before this change and
  pass on it (`runs/bench_closure.rst`).
  - `rtl/scd_sin.sv`: while another patch of the head's group is owed empty
    rounds, the head's own missing rounds go to its tile as an entry of
    their own, ahead of the beat. A merged tile whose FIFO was full could be
    waiting in a round that only those rounds brought.
  - `rtl/scd_sin.sv` and `rtl/scd_top.sv`: after a core reset the ingress
    holds the first well-formed beat until every tile has raised
    `disp_ready` once, which a tile does only with its copy of `CTRL` in
    place; a malformed beat is still dropped at once.
  - The tile's RTL is unchanged, so tile 14 stands. The top was built again
    (top 19).

## Status

Closed: the specification and review table, the reference model with its
cases and estimate, the RTL of both levels at full size with `LANES` = 4, the
bench (twelve runs, all passing on the RTL, with the merged-seam cases), mutants
and coverage above their bars, the four-state reset check, both levels routed
to GDS with their views, SIGNOFF PASS for both levels on the merged-seam
RTL with the ingress repair, and release 1.0: `make release` at a66ea19,
with tile sign-off 19 on tile 14 and top sign-off 20 on top 19 under the
release bars and every own check passing, and `make handoff`. The grid
description (`doc/power_grid.rst`) and the integration notes
(`doc/integration.rst`) are written; their figures are those of tile 14 and
top 19 where they name them.

Open (the misses among these have their rows in `signoff/pending`):

- No `make signoff` has run from an empty build folder on this RTL. Tile
  14's ECO and final stages and all of top 19 were built with the flow's
  make targets by hand; the release run found every stage current by
  content hash and built nothing. From an empty folder we expect about 8.5
  h on this machine (the tile's build about 4 h, then its sign-off beside
  the top's build about 1.6 h, the top's sign-off 1.25 h and the own checks
  1.6 h, from the times of tile 14, top 19 and the release run), longer
  than one working session.
- The bench takes more than its 40 s aim of RTL simulation: 53.3 s at the
  top and 50.2 s at the tile in the release run (`bench_time`).
- Top 19's clock trees carry repairs made after the tree was built: five
  path copies in the tree stage and eleven group buffers on four level-one
  clock nets in the ECO, which added up to 92 ps of latency at FF under
  some register leaves; the ECO's second round then closed hold. The tree
  builder's flat level-one nets (19 and 27 leaf buffers over 300 um) are
  not mended at their source.
- Five mutants survive with no test (tile 5, 92; top 19, 25, 109). Tile 5,
  top 19, 25 and 109 are argued equivalent under the interface and the
  specification, with their RTL lines, in `runs/bench_closure.rst`. Tile 92
  is open: no run reaches the bucket-overflow rule (more than 256 claims in
  a phase); the `bucket` case reaches 209.
- The tile's ECO route step stopped on `DRT-1231` at a scan flop's SE pin
  in its first session on tile 11 and routed clean in a second session
  within the stage, with that net's wires removed. Tiles 13, 13a, 13b and
  both ECO runs of tile 14 routed in their first session. The retry stays in the stage
  (`runs/tile_route.rst`).
- The tile keeps the scan stage's wirelength-driven placement. The place
  stage checks and reports it, without a timing-driven pass
  (`runs/tile_route.rst`, Placement).
- The seam pins are mirrored pin for pin across each channel, but not in bit
  order along the edge, because the floorplan script's `lsearch` reads the
  bit-indexed names as patterns (`doc/integration.rst`).
- Decoding quality: the reference model fails 3.29% of rounds at 0.5%
  physical error rate and 10.3% at 1% on one distance-13 patch (160,000
  rounds each), more than a bare qubit. Most failures pair a measurement
  error into a nearby data-error pair, and a region tries only the lowest-ID
  region it touched in a phase (`doc/spec.rst`, Decoding quality). The RTL
  follows the model, and nothing was changed for it.
- `doc/integration.rst` gives the clock tree, clock arrival and reset
  figures of tile 14 and top 19 and the south pin positions of tile 14's
  floorplan; its port budget, scan length and view-correction figures are
  still those of tiles 11 and 13a and tops 11 and 12, named as such. On top
  19 the tiles' registers see `clk` 28 to 58 ps before the mean of the
  top's registers at SS (3 to 25 ps before it on top 18); this was not looked into beyond the figures.
- On tile 14 and top 18, flat timing read +6.3 ps of func hold at SS at
  `u_cmg.u_out.skid_valid`, where top sign-off 18 read +35.6 ps at the same
  endpoint. On top 19 both read +28.7 ps at SS at one endpoint. The old
  difference was not explained.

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
on this machine (started at 06:38 on f13e07b), the tile build took 7,801 s
(peak 15.5 GB) before it was stopped for the tile's hold ECO; by hand, the
ECO and final stages then took about 28 min, the views 190 s, the tile's
sign-off 1,814 s; top 19's build took about 90 min from the tree stage to
GDS (ECO 3,287 s in two rounds) and its sign-off 3,002 s
(`runs/tile_route.rst`, `runs/top_route.rst`).
On tile 14 and top 18, flat timing took 1,357 s, sustained power 3,388 s
and the IR placements about 6 min a batch of four. The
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
