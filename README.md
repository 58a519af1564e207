# Farbauti-SCD

Farbauti-SCD is the surface-code matching decoder of a quantum-control ASIC,
built in ASAP7 at 800 MHz. Eight identical matcher tiles (`scd_tile`, one per
logical-qubit patch of distance up to 13, over a 24-round sliding window) sit
in one row under the top `scd_top`, which dispatches syndrome rounds, wires the
seam links between adjacent tiles, merges the corrections and closes an 8-bit
register ring. Each tile holds eleven SRAM macros (eight vertex banks, a region
table and two bucket queues), 88 in the decoder.

![scd_tile after global placement](runs/tile_place.png)

The specification is `doc/spec.rst`, the ports and registers are in
`doc/interface.rst`, and the design review is `doc/design_review.rst`.

## Targets and results

The RTL is frozen at commit d4b79f3, with one later change to `scd_top.sv`
(see below). The tile's signed-off figures come from tile 4 (flow of 3e0176a)
and its sign-off 4. The top's come from top 7, built with the flow of
5e1f282 on tile 4's views (top 6's placement stages are unchanged in that
flow), and its sign-off 5. The tile flow of this commit (pins at the layer's
width, state encodings kept, a buffer at every output pin and at the clock
pin, ECO in the chain) has not yet finished a layout: tile 5's detailed route
and tile 6's first ECO route were stopped by hand (`runs/tile_route.rst`), and
a top built on tile 6's views from before its ECO (trial 8,
`runs/top_route.rst`) is a trial only.
Runs are listed in `runs/runs.rst`, sign-off summaries in
`runs/signoff_summary.rst`. Nothing is signed off: every miss stands in
`signoff/pending`.

| target | specification | measured | run |
|---|---|---|---|
| core clock at SS, tile routed | 1.25 ns, slack at least 0 | setup -82.1 ps (158 of 11,556 endpoints, all on the 1,000 ps reset bound), hold +7.1 ps | tile sign-off 4 |
| slew and capacitance, tile | Liberty limits | 796 slew misses at SS (worst 0.627 ns against 0.32 ns), 6 capacitance misses (27.8 fF against 23.0 fF) | tile sign-off 4 |
| clock slew, tile | 60 ps | 65.0 ps at TT on 5 of 5,543 clock pins | tile sign-off 4 |
| tile routing, DRC, LVS | clean | clean | tile sign-off 4 |
| tile IR drop at peak | at most 0.4% | 0.200% VDD, 0.225% VSS | tile sign-off 4 |
| tile power at peak | | 21.1 mW at TT on the peak workload, 12.0 mW of it the SRAMs | tile sign-off 4 |
| core clock at SS, top | 1.25 ns | setup -8.6 ps on one endpoint (`syn_tvalid` into an ICG enable), hold passes at SS, TT and FF; 26 slew pins (worst 0.346 ns, `res_data[3]` and `[13]` of every tile); clock slew passes (26.4 ps at TT by the flow's query) | top 7, top sign-off 5 |
| top routing, DRC, LVS | clean | detailed-routed with no router marker; routing and LVS pass (top 7, sign-off 5); DRC (469 of 2,345 windows) passed on top 6 | top sign-offs 4 and 5 |
| throughput, 0.5%, four lanes | at most 600 cycles a round | 356.1 cycles (bench `round_cycles`) | bench workload |
| throughput estimate, 0.5% / 1% | | 133 / 216 cycles a round (model) | `runs/model_estimate.rst` |
| tile cells | about 25,000 | 52,772 synthesized, 57,886 routed (without fill) | tile sign-off 2 |
| top cells, own logic | about 14,000 | 16,420 synthesized, 30,055 after repair and hold buffers | top 6 |
| tile utilization at RTL freeze | 52% | 52.0% (tile 4); 51.6% with the state encodings kept (tile 5) | tile 4 and tile 5 placement, `flow/tile/check_floorplan.py` |
| tile outline | long and narrow, about 4:1 | die 73.008 x 293.760 um, core 71.928 x 291.600 um | tile 4 |
| top die | eight tiles in a row, channels at most 10 um | 663.984 x 349.920 um, channels 9.936 um | top 4 |
| SLVT share | at most 25% of cells | 20.7% (tile), 20.2% (top with its tiles) | `scripts/cell_mix.py` |
| scan chains | shift through every chain | 8 of 8 pass on the final netlists | `scripts/scan_shift.sh` |
| bench on RTL and netlists | every run passes | 11 of 11 on RTL, synthesis and final netlists of both levels | sign-off bench, gatesim |
| mutants | 26 of 30, 14 of 20 in control | top: 26 and 15 (CI); tile: 26 and 18 | CI, tile sign-off 2 |
| coverage | 90% of lines and branches | 98.45% of lines, 97.06% of branches | CI |
| four-state reset check | no control output unknown | passes | `tests/xcheck` |
| static IR drop, per placement at 1.25 x peak | within 3% per rail | worst 0.889% (placement 7, tile VSS), with an estimated 13.5 mW for the top's own cells; the top's own IR check stops on the locked SRAM power entries | `scripts/ir_placements.py`, maps in `runs/ir/` |
| power, sustained workload | | 172.1 mW at TT (cells 76.1 mW, SRAMs 96 mW) | `scripts/power_sustained.sh` |
| flat timing across the hierarchy | setup and hold at SS and FF | tile 4 and top 6 with both SPEFs: setup -376.7 ps (reset bound, func SS), hold -39.6 ps (func and shift FF, into u_tile2); tile 4 and top 7, func FF only: hold -17.0 ps (into `u_tile5/u_wm/events[52]`) | `scripts/flat_timing.sh` (scan_en now launched at the mean register arrival) |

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
mutants and coverage, the four-state reset check, the tile routed to GDS with
clean routing, DRC and LVS, its views (abstract LEF and one Liberty view a
corner, from an SDC without `set_driving_cell`), the top detailed-routed to GDS
with no router marker, and `make signoff` with the project's own checks.
Every check of both levels reports a figure except the top's power and IR,
which stop on the locked limits (below): sign-off 4 of the tile says OPEN,
sign-off 4 of the top says OPEN.

Open (each has its row in `signoff/pending`):

- The signed-off tile (tile 4) misses setup by 82.1 ps on the reset bound,
  breaks the slew and capacitance limits on a few hundred pins and the TT
  clock slew limit on 5 pins, and draws its south M3 pins 0.024 um wide. The
  flow now draws them at M3's 0.018 um width (held by
  `flow/tile/check_floorplan.py`), and its ECO stage, which repairs on the
  tile's own extraction, is in the chain to GDS, with detailed routing in
  fresh sessions. Tile 5, built with that flow, had not finished its detailed
  route when this pass stopped (2 M3 spacing markers from the 41st iteration
  on, the 53rd iteration without progress for over 25 minutes;
  `runs/tile_route.rst`), so the ECO has not yet run on it.
- Tile 6 (flow of 289d0b4, built from an empty `build/`) adds a BUFx4 at
  each of its 108 outputs and a BUFx12 at its clock pin. It routed to 1
  marker in 40 iterations, and its extraction read setup -99.3 ps on the
  reset bound, which the ECO's repair brought to +25.9 ps by the flow's
  estimate. The ECO's detailed route, with the untouched wires kept, did not
  converge (7,106 markers after nine iterations of about seven minutes) and
  was stopped; the ECO now removes every signal wire and routes the whole
  tile again, a run that read 21,918 markers after three iterations (the
  first route: 11,852) and had not finished when this pass landed. The
  middle of the tile is too crowded for the router once the ECO's cells are
  in.
- A top trial on tile 6's views from before its ECO (trial 8, not signed
  off) had no slew or capacitance violator at SS, so the tile's output
  buffers cure the top's slew misses; its setup read -71.5 ps after its ECO
  on the syndrome inputs, whose paths carry four hold buffers each while the
  tree put 16 delay buffers at the clock root to meet the tiles' insertion
  delay (436.4 ps inside the tile at SS).
- Top 7 misses setup by 8.6 ps at SS on one endpoint (`syn_tvalid` into the
  enable of `u_sin.u_slice.u_cg_main.u_icg`) and the slew limit on 26 pins,
  all on the tiles' `res_data[3]` and `res_data[13]`, whose drivers inside
  the tile are too slow even for the repeater the top puts at the pin. Its
  clock slew (192.1 ps on top 6) and hold (-22.4 ps on top 6) now pass, after
  the tree stage split the wide clock leaves and moved their buffers, and the
  ECO stage (repair on extraction, detailed routing in fresh sessions) joined
  the chain. Top 7 was built on tile 4's views, not on a tile of the current
  tile flow.
- The top's `power` and `ir` checks stop before solving: the locked limits
  give `[power.macro_mw]` for the three SRAMs at the top, where they are no
  macros of the layout (they sit inside `scd_tile`, whose own run counts
  them). `scripts/ir_placements.py` stands in for the IR figure, with an
  estimate of the top's own power.
- Sign-off's `rtl` check could not pair 144 of tile 4's RTL registers with
  the netlist's, because synthesis re-encoded the state machines. Synthesis
  now keeps the encodings (`flow/tile/synth_names.tcl`), and `rtl` passes on
  tile 5's globally routed database (a PARTIAL run of that check alone); the
  finished tile 5 has not been judged. The top's `levels` check stays open
  while the tile is not PASS.
- Flat timing across the hierarchy (tile 4 and top 6) misses setup by 376.7
  ps on the whole 1.25 ns reset bound into `u_tile7`, and hold by 39.6 ps at
  FF on the path from `u_disp`'s slice through `disp_data` into
  `u_tile2/u_wm/events[71]`, whose capture clock arrives later inside the
  tile than the tile's view lets the top see (the top's sign-off reads no
  hold worse than -8.0 ps at FF).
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
