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

All figures are from commit d4b79f3 unless a row says otherwise; the runs are
listed in `runs/runs.rst`. Nothing is signed off yet: no level has been
routed, and only the function and early checks of `signoff` have run.

| target | specification | measured | run |
|---|---|---|---|
| core clock at SS, tile placed | 1.25 ns, WNS no worse than -62 ps at placement | -53.3 ps after repair_design (-262.5 ps before) | tile 3 |
| core clock at SS, top placed | 1.25 ns | -451 ps, all on the tiles' `rst_n` pins | top 3 |
| throughput, 0.5%, four lanes | at most 600 cycles a round | 356.1 cycles (bench `round_cycles`) | bench workload |
| throughput estimate, 0.5% / 1% | | 133 / 216 cycles a round (model) | `runs/model_estimate.rst` |
| tile cells | about 25,000 | 52,783 synthesized, 56,185 placed | tile 3 |
| top cells, own logic | about 14,000 | 16,292 synthesized | top 2 |
| tile utilization at RTL freeze | 52% | 52.0% (core 71.928 x 291.600 um) | tile 3 |
| tile outline | long and narrow, about 4:1 | die 73.008 x 293.760 um | tile 3 |
| top die | eight tiles in a row, channels at most 10 um | 664.038 x 304.560 um, channels 9.990 um | top 3 |
| SLVT share | at most 25% of cells | 21.1% (tile, placed) | tile 3 |
| bench on RTL | every run passes | 11 of 11 | bench |
| mutants | 85% of 30, 70% of 20 in control | 83% (open) and 75%, see `signoff/pending` | CI run of 64a400a |
| four-state reset check | no control output unknown | passes | `tests/xcheck` |
| static IR drop, setup/hold with parasitics, DRC, LVS | per the specification | not run yet | |


## Status

Closed: the specification and review table, the reference model with its
cases and estimate, the RTL of both levels at full size with `LANES` = 4, the
bench (all eleven runs pass on the RTL), the four-state reset check, the tile
and top flows through global placement on their designed floorplans with
scan chains stitched, and the early sign-off of both levels.

Open (each has its row in `signoff/pending` or below):

- Mutants: the bench catches 25 of the 30 mutants drawn over all modules, one
  short of the bar. No phase claims more than about 100 vertices, so a bucket
  address bit above 128 is never exercised, and the ring config handshake's
  acknowledge shows only as a one-cycle delay that no port can see.
- The top's placed timing misses by 451 ps on the tiles' `rst_n` pins. The
  tile's views come from its unrepaired placement, and the 1.25 ns reset
  bound is not yet shared between tile and top (`runs/top_place.rst`).
- The tile has more than twice the planned cells. The resolver and the seam
  port hold most of the excess (`runs/tile_timing.rst`).
- Searches read the region table rather than the vertex banks, a departure
  from the plan that the specification records (Search hop).
- Decoding quality is not a sign-off figure, but the model shows logical
  failures on several patches at 0.5% over 50 rounds, because a region tries
  only the lowest-ID region it touched in a phase.
- Clock trees, routing, GDS, the hand-off views and the whole sign-off run
  have not been built yet, so no timing with parasitics, IR, DRC or LVS
  figure exists.


## Tools

The project needs the machine's `signoff` command (its sign-off), OpenROAD
and OpenROAD-flow-scripts with the ASAP7 platform (`$FLOW_HOME`), Yosys with
`read_slang`, Verilator 5, Icarus Verilog, GNU make and Python 3 with NumPy.
`.ci/run` installs pytest.

## Test command

    make check

It runs the model's tests, `signoff run --only lock,design,bench` on both
levels with mutants on the top, the tile flow through global placement with
its floorplan and scan check, `signoff run --early` on both levels, and the
four-state reset simulation, and ends with a line `N passed, N failed`.
`.ci/run` calls it.

## Build

    make model          # regenerate tests/cases from the reference model
    make tile-place     # scd_tile: synthesis, floorplan, grid, scan, placement
    make top-place      # scd_top: tile views, synthesis, floorplan, grid, scan, placement
    make xcheck         # four-state reset simulation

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
| `constraints/` | SDC by level and mode |
| `flow/tile/`, `flow/top/` | synthesis settings and own OpenROAD stages |
| `signoff/` | sign-off configurations, locked limits and open items |
| `runs/` | run table, run records and layout pictures |
| `doc/` | specification, interface and design review |
