# Farbauti-SCD

Farbauti-SCD is the surface-code matching decoder of a quantum-control ASIC,
built in ASAP7 at 800 MHz. Eight identical matcher tiles (`scd_tile`, one per
logical-qubit patch of distance up to 13, over a 24-round sliding window) sit
in one row under the top `scd_top`, which dispatches syndrome rounds, wires the
seam links between adjacent tiles, merges the corrections and closes an 8-bit
register ring. Each tile holds eleven SRAM macros (eight vertex banks, a region
table and two bucket queues), 88 in the decoder.

![scd_top routed, with its eight tiles (top 11, final DEF, flow/common/picture.py)](runs/top_final.png)

The specification is `doc/spec.rst`, the ports and registers are in
`doc/interface.rst`, and the design review is `doc/design_review.rst`.

## Targets and results

The RTL is frozen at commit d4b79f3, with one later change to `scd_top.sv`
(see below). The tile's figures come from tile 10 (flow of f7aec10, built in
the main build folder from tile 8's placement) and its sign-off 9, run with
`--record` (`runs/signoff.csv` holds its tile figures): SIGNOFF PASS. The
top's come from top 10 (flow of f7aec10, on tile 10's views) and its
sign-off 10, run with `--record`: SIGNOFF FAIL on `electrical` (one net,
now pending) and `levels` (its pending row, which had nothing left under it,
was removed while the run went on). Runs are listed in `runs/runs.rst`, sign-off
summaries in `runs/signoff_summary.rst`. Only the tile is signed off; every
other miss stands in `signoff/pending`.

| target | specification | measured | run |
|---|---|---|---|
| core clock, tile routed | 1.25 ns, slack at least 0 | tile 10: setup +22.4 ps at SS, hold +6.3 ps (FF); setup and hold pass in both modes at SS, TT and FF (tile 9: +26.1 / +0.6 ps) | tile sign-off 9 (tile 10) |
| slew and capacitance, tile | Liberty limits, a buffer at each port | tile 10: passes; every input has a buffer at its pin (tile 9: 63 unbuffered ports and 4 slew pins at 0.349 ns) | tile sign-off 9 (tile 10) |
| clocks, tile | clock slew 60 ps at TT, port skew 62.5 ps | tile 10: passes, port skew 45.3 ps, clock slew 44.8 ps | tile sign-off 9 (tile 10) |
| tile routing, DRC, LVS | clean | routing, DRC and LVS pass, 0 router markers | tile sign-off 9 (tile 10) |
| tile IR drop at peak | at most 0.4% | 0.349% VDD, 0.348% VSS (tile 9: 0.344%) | tile sign-off 9 (tile 10) |
| tile power at peak | | 21.2 mW at TT on the peak workload (SRAMs 12.0 mW) | tile sign-off 9 (tile 10) |
| core clock at SS, top | 1.25 ns | setup +5.1 ps at SS, hold +12.7 ps (SS); clocks pass (top 9a: +34.3 / +15.0 ps) | top 10, its sign-off 10 |
| slew and capacitance, top | Liberty limits, a buffer at each port | one net over: `wire5176/Y` drives 24.9 fF (23.04 allowed), 0.499 ns of slew at `u_sin.push_valid[6]/D` at SS; port buffers pass (top 9a: passes) | top 10, its sign-off 10 |
| top routing, DRC, LVS | clean | no router marker; routing, LVS and DRC pass | top 10, its sign-off 10 |
| top power and IR | 2.0% IR at peak | not judged: sign-off (1.6d) stops on the locked SRAM power entries (`signoff/pending`) | top 10, its sign-off 10 |
| throughput, 0.5%, four lanes | at most 600 cycles a round | 356.1 cycles (bench `round_cycles`) | bench workload |
| throughput estimate, 0.5% / 1% | | 133 / 216 cycles a round (model) | `runs/model_estimate.rst` |
| tile cells | about 25,000 | 52,439 synthesized, 58,371 placed (without fill) | tile sign-off 9, tile 10 |
| top cells, own logic | about 14,000 | 16,420 synthesized, 30,367 after repair and hold buffers | top 8 |
| tile utilization at RTL freeze | 52% | 52.0% (tile 4); 51.6% with the state encodings kept (tiles 5 to 8) | `scripts/cell_mix.py`, `flow/tile/check_floorplan.py` |
| tile outline | long and narrow, about 4:1 | die 73.008 x 293.760 um, core 71.928 x 291.600 um | tile 4 on |
| top die | eight tiles in a row, channels at most 10 um | 663.984 x 349.920 um, channels 9.936 um | top 4 on |
| SLVT share | at most 25% of cells | 20.0% (tile 10), 19.6% (top 10 with its tiles); utilization tile 51.6%, top 75.3% | `scripts/cell_mix.py`, run by hand on tile 10 and top 10 |
| scan chains | shift through every chain | 8 of 8 pass on the final netlists of tile 10 and top 10 | `scripts/scan_shift.sh`, run by hand |
| bench on RTL and netlists | every run passes | 11 of 11 on RTL, synthesis and final netlists of both levels | sign-off bench, gatesim |
| mutants | 26 of 30, 14 of 20 in control | pass at both levels | CI, tile and top sign-offs |
| coverage | 90% of lines and branches | 98.45% of lines, 97.06% of branches | CI |
| four-state reset check | no control output unknown | passes | `tests/xcheck` |
| static IR drop, per placement at 1.25 x peak | within 3% per rail | PASS, worst 1.012% (placement 7, tile VSS); top rails 0.46% and 0.53%, with an estimated 13.5 mW for the top's own cells, since the top's power check stops | `scripts/ir_placements.py` on tile 10 (its sign-off 9's power table) and top 10, run by hand; maps in `runs/ir/` |
| power, sustained workload | | 171.6 mW at TT (cells 75.6 mW, SRAMs 96 mW), tile 6 and top 8 | `scripts/power_sustained.sh` |
| flat timing across the hierarchy | setup and hold at SS and FF | tile 10 and top 10 with both SPEFs: setup -14.3 ps on the whole reset bound into `u_tile7` (func SS; tile 8 and top 9a: -229.4 ps); hold -0.8 ps at FF into `u_tile2/u_wm`, and -95.2 ps at SS in shift on `scan_en` into `u_disp`'s SE pins | `scripts/flat_timing.sh`, run by hand |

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

## Status

Closed: the specification and review table, the reference model with its
cases and estimate, the RTL of both levels at full size with `LANES` = 4, the
bench (all eleven runs pass on the RTL and on both netlists of each level),
mutants and coverage, the four-state reset check, both levels routed to GDS
with their views, and `make signoff` with the project's own checks. At
6b82e94 `make signoff` ran to a verdict at both levels (tile sign-off 5 FAIL,
top sign-off 6 OPEN); it has not been run whole since. The tile is signed
off: tile 10's sign-off 9 says SIGNOFF PASS (27 checks pass).

What changed in this pass (`runs/tile_route.rst`, `runs/top_route.rst`):

- The tile's tree stage puts a buffer at every input but the clocks, so the
  tile's `electrical` check passes (tile 9 had 63 unbuffered ports).
- The flows hold the reset bound as flat timing sees it: the tile's flow
  holds `rst_n` to 850 ps inside the tile, and the top's flow bounds the
  path to each tile's `rst_n` pin by 1,250 ps less the longest internal
  clock path of the tile's view (`flow/top/common.tcl`). Sign-off still
  judges the constraints' own bounds. Flat timing went from -229.4 ps to
  -14.3 ps on that bound.
- The tile's ECO swaps the driver of a slew miss to SLVT, and removes a
  hold cell from a path that still misses setup when 6 ps of hold remain
  without it (tile 10: -27.7 ps to +22.6 ps on an SRAM address).

Open (each has its row in `signoff/pending`):

- Top electrical (top 10): one net, `wire5176`, drives 24.9 fF where
  23.04 fF is allowed, and its load sees 0.499 ns of slew at SS. An ECO
  round on it was not run before landing.
- Top sign-off 10 says SIGNOFF FAIL: `electrical` had no pending row when
  it ran (the row now stands), and `levels` failed only on its stale row,
  since the tile now passes (the row is removed). With the committed rows
  its open checks are `electrical`, `power` and `ir`.
- The top's `power` and `ir` checks stop before solving: the locked limits
  give `[power.macro_mw]` for the three SRAMs at the top, where they are no
  macros of the layout (they sit inside `scd_tile`, whose own run counts
  them). signoff 1.6d stops the same way. `scripts/ir_placements.py` stands
  in for the IR figure, with an estimate of the top's own power.
- Flat timing: setup -14.3 ps on the reset bound into `u_tile7` (the top's
  ECO ended 33.3 ps short of its flow target); hold -0.8 ps at FF from the
  top's dispatch slice into `u_tile2/u_wm`; and -95.2 ps in shift on
  `scan_en` into `u_disp`'s SE pins, which the top's hold repair left
  unrepaired in this build (top 9a repaired it). Sign-off holds `scan_en`
  constant in both modes and does not time that path.
- The sustained-power bench was not rerun on tile 10 and top 10: its last
  figure is from tile 6 and top 8.
- The place stage's incremental global placement skips itself (every cell
  is already placed by the scan stage), so the tile keeps the scan stage's
  quick placement; a full timing-driven placement was tried and not taken.
- The tile has more than twice the planned cells (the resolver and the seam
  port hold most of the excess, `runs/tile_timing.rst`).
- No phase claims more than about 100 vertices, so bucket address bit 7 and
  the bucket-overflow rule are never exercised, and growth into a retired
  region's vertex is not reached by any run.
- Decoding quality is not a sign-off figure, but the model shows logical
  failures on several patches at 0.5% over 50 rounds, because a region tries
  only the lowest-ID region it touched in a phase.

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
four-state reset simulation, and ends with a line `N passed, N failed`.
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

`make signoff` takes hours and runs outside CI; the tile's sign-off runs
beside the top's build, and the sustained-power bench beside flat timing
(`SIGNOFF_JOBS` sets the cores of each sign-off run). It ends with `N passed, N
failed` over the builds, the two sign-off runs (an OPEN verdict counts as
passed, since its misses are listed) and the own checks with their self-tests:
`scripts/scan_shift.sh` (every scan chain of both netlists),
`scripts/cell_mix.py` (SLVT share and utilization), `scripts/flat_timing.sh`
(setup and hold across the hierarchy in OpenSTA), `scripts/power_sustained.sh`
(power of the sustained workload from its gate-level activity) and
`scripts/ir_placements.py` (top and tile grids solved together for each of the
eight tile placements at 1.25 times peak power, one IR map each).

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
| `doc/` | specification, interface and design review |
