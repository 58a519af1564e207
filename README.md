# Farbauti-SCD

Farbauti-SCD is the surface-code matching decoder of a quantum-control ASIC,
built in ASAP7 at 800 MHz. Eight identical matcher tiles (`scd_tile`, one per
logical-qubit patch of distance up to 13, over a 24-round sliding window) sit
in one row under the top `scd_top`, which dispatches syndrome rounds, wires the
seam links between adjacent tiles, merges the corrections and closes an 8-bit
register ring. Each tile holds eleven SRAM macros (eight vertex banks, a region
table and two bucket queues), 88 in the decoder.

![scd_top routed, with its eight tiles (top 8; top 9a differs in its scan-input pins)](runs/top_final.png)

The specification is `doc/spec.rst`, the ports and registers are in
`doc/interface.rst`, and the design review is `doc/design_review.rst`.

## Targets and results

The RTL is frozen at commit d4b79f3, with one later change to `scd_top.sv`
(see below). The tile's figures come from tile 8 (flow of 8732e49, with the
ECO's route step of 0d33119) and its sign-off 7, run in a worktree of
b857287 whose build folder held tile 8, and where stated from tile 9 (flow of
3ba670f, tree stage changed) and its sign-off 8. The top's come from top 9a
(floorplan of 3ba670f, built in a worktree on tile 8's views) and its
sign-off, run there without `--record`; `runs/signoff.csv` still holds the
top's sign-off 6 (top 8), so the top's `record` check reads a changed setup
figure. No top has yet been built on tile 9. Runs are listed in `runs/runs.rst`,
sign-off summaries in `runs/signoff_summary.rst`. Nothing is signed off:
every miss stands in `signoff/pending`.

| target | specification | measured | run |
|---|---|---|---|
| core clock, tile routed | 1.25 ns, slack at least 0 | tile 9: setup +26.1 ps at SS, hold +0.6 ps (FF); setup and hold pass in both modes at SS, TT and FF (tile 8: +31.4 / +7.4 ps; tile 6: -30.1 ps) | tile sign-off 8 (tile 9) |
| slew and capacitance, tile | Liberty limits, a buffer at each port | tile 9: 4 slew pins at SS (`u_wm/_3389_/C`, 0.349 ns against 0.32 ns), TT and FF pass, `test_mode` fixed; 63 ports meet logic with no buffer (tile 8: 46, and 3 slew pins on `test_mode` at 0.536 ns) | tile sign-off 8 (tile 9) |
| clocks, tile | clock slew 60 ps at TT, port skew 62.5 ps | tile 9: passes (tile 8: port skew 68.3 ps on 3 of 417 port registers) | tile sign-off 8 (tile 9) |
| tile routing, DRC, LVS | clean | routing, DRC and LVS pass | tile sign-offs 7 and 8 |
| tile IR drop at peak | at most 0.4% | 0.344% (tile 8: 0.36% VDD, 0.34% VSS; tile 6: 0.412% VDD) | tile sign-off 8 (tile 9) |
| tile power at peak | | 21.2 mW at TT on the peak workload (SRAMs 12.0 mW) | tile sign-off 8 (tile 9) |
| core clock at SS, top | 1.25 ns | setup +34.3 ps, hold +15.0 ps; clocks, slew, capacitance and port buffers pass (top 8: -11.8 ps on `scan_in[0]`, fixed by placing the scan inputs below `u_tile0`) | top 9a, its sign-off |
| top routing, DRC, LVS | clean | no router marker; routing, LVS and DRC pass | top 9a, its sign-off |
| top power and IR | 2.0% IR at peak | not judged: sign-off (1.6d) stops on the locked SRAM power entries (`signoff/pending`) | top 9a, its sign-off |
| throughput, 0.5%, four lanes | at most 600 cycles a round | 356.1 cycles (bench `round_cycles`) | bench workload |
| throughput estimate, 0.5% / 1% | | 133 / 216 cycles a round (model) | `runs/model_estimate.rst` |
| tile cells | about 25,000 | 52,439 synthesized, 55,848 placed (without fill) | tile sign-off 7, tile 8 |
| top cells, own logic | about 14,000 | 16,420 synthesized, 30,367 after repair and hold buffers | top 8 |
| tile utilization at RTL freeze | 52% | 52.0% (tile 4); 51.6% with the state encodings kept (tiles 5 to 8) | `scripts/cell_mix.py`, `flow/tile/check_floorplan.py` |
| tile outline | long and narrow, about 4:1 | die 73.008 x 293.760 um, core 71.928 x 291.600 um | tile 4 on |
| top die | eight tiles in a row, channels at most 10 um | 663.984 x 349.920 um, channels 9.936 um | top 4 on |
| SLVT share | at most 25% of cells | 20.4% (tile 6), 20.0% (top 8 with its tiles) | `scripts/cell_mix.py` in `make signoff` |
| scan chains | shift through every chain | 8 of 8 pass on the final netlists of tile 6 and top 8 | `scripts/scan_shift.sh` |
| bench on RTL and netlists | every run passes | 11 of 11 on RTL, synthesis and final netlists of both levels | sign-off bench, gatesim |
| mutants | 26 of 30, 14 of 20 in control | pass at both levels | CI, tile and top sign-offs |
| coverage | 90% of lines and branches | 98.45% of lines, 97.06% of branches | CI |
| four-state reset check | no control output unknown | passes | `tests/xcheck` |
| static IR drop, per placement at 1.25 x peak | within 3% per rail | not rerun to a figure in this pass (running at landing); earlier: worst 0.889% on tile 4 and top 6, with an estimated 13.5 mW for the top's own cells | `scripts/ir_placements.py`, maps in `runs/ir/` |
| power, sustained workload | | 171.6 mW at TT (cells 75.6 mW, SRAMs 96 mW), tile 6 and top 8 | `scripts/power_sustained.sh` |
| flat timing across the hierarchy | setup and hold at SS and FF | tile 8 and top 9a with both SPEFs: setup -229.4 ps on the whole reset bound into `u_tile7` (func SS), hold +2.2 ps (FF); tile 6 and top 8: -312.0 ps, hold -3.1 ps | `scripts/flat_timing.sh`, run by hand in top 9a's worktree |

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
6b82e94 `make signoff` ran to a verdict at both levels: the tile's sign-off 5
(tile 6) says FAIL (its IR miss had no row, and the `rtl` row had gone
stale), the top's sign-off 6 (top 8) says OPEN. Tile 8's sign-off 7 says
OPEN (clocks and electrical, both pending). Tile 9's sign-off 8 says FAIL only
on `clocks`, whose pending row had nothing left under it (now removed); with
the committed rows its one open check is `electrical`. The top's sign-off of top 9a says FAIL only on two checks with no design miss
behind them: `slack`, whose pending row had nothing left under it (the row
is now removed), and `record`, since `runs/signoff.csv` still holds top 8.

What changed in this pass (`runs/tile_route.rst`, `runs/top_route.rst`):

- The tile's tree stage buffers `test_mode` (both modes hold it by case
  analysis, so `repair_design` saw no slew on it) and makes each clock leaf
  that drives an SRAM a BUFx16f. Tile 9, built with it from tile 8's
  placement, meets setup and hold in its sign-off 8, and its clocks check
  passes (port skew was 68.3 ps on tile 8).
- The top's scan inputs sit below `u_tile0`'s scan inputs. Top 9a (on tile
  8's views) meets setup by +34.3 ps, where top 8 missed by 11.8 ps on
  `scan_in[0]`.
- Earlier in this pass: the tile's ECO swaps threshold voltages only, its
  wire estimate is scaled to its extraction (x1.21), and the top repairs
  hold behind its input buffers.

Open (each has its row in `signoff/pending`):

- Tile electrical (tile 9, sign-off 8): 63 ports meet logic with no buffer
  between, since the tile flow buffers only its outputs (tile 8 had 46,
  and that row did not name them), and 4 slew pins at SS at 0.349 ns in
  `u_wm`. An input buffer at each port in the tree stage is the next change.
- The flow's extraction of tile 9 read hold -1.6 ps at FF on four scan
  paths in `ring_clk`, which its ECO (threshold-voltage swaps only) does not
  repair; sign-off 8 passes hold.
- No top has been built on tile 9 yet: the top's figures are top 9a's, on
  tile 8's views.
- The top's `power` and `ir` checks stop before solving: the locked limits
  give `[power.macro_mw]` for the three SRAMs at the top, where they are no
  macros of the layout (they sit inside `scd_tile`, whose own run counts
  them). signoff 1.6d stops the same way. `scripts/ir_placements.py` stands
  in for the IR figure, with an estimate of the top's own power.
- The top's `levels` check stays open while the tile is not PASS.
- Flat timing across the hierarchy misses setup by 229.4 ps on the whole
  1.25 ns reset bound into `u_tile7` (tile 8, top 9a). The tile's view
  turns its latency-free 1,000 ps share into a clocked setup of 568.8 ps at
  `rst_n`, so the top's own check lets the top take about 681 ps where the
  split leaves it 250 ps; top 9a takes 530 ps to `u_tile7`, and the tile
  about 950 ps inside. The split must be met by both flows, with the
  tile's reset tree faster; not yet done. Hold passes (+2.2 ps).
- The per-placement IR script has not been rerun to a figure on the
  current pair.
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
