Sign-off summaries
==================

The last lines of each level's ``signoff run``, with the times cut. Both ran
on the layouts of tile 4 and top 4 (``runs.rst``), with ``--record``.

scd_tile, sign-off 2
--------------------

::

    PASS  lock         2 of 2 items passed
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed
    PASS  size         2 of 2 items passed
    PASS  structure    7 of 7 items passed
    PASS  grid         7 of 7 items passed
    PASS  design       14 of 14 items passed
    PASS  coverage     3 of 3 items passed
    PASS  crossings    6 of 6 items passed
    PASS  equiv        6 of 6 items passed
    PASS  macros       15 of 15 items passed
    PASS  bench        15 of 15 items passed
    PASS  parasitics   3 of 3 items passed
    FAIL  electrical   0 of 13 items passed
    FAIL  slack        44 of 45 items passed
    PASS  corners      11 of 11 items passed
    PASS  lvs          7 of 7 items passed
    FAIL  clocks       14 of 16 items passed
    PASS  constrained  19 of 19 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  sdc          23 of 23 items passed
    PASS  drc          3 of 3 items passed
    PASS  routing      6 of 6 items passed
    PASS  gatesim      22 of 22 items passed
    PASS  power        4 of 4 items passed
    FAIL  rtl          4 of 6 items passed
    PASS  ir           2 of 2 items passed
    PASS  mutants      2 of 2 items passed
    N/A   levels       no macro is a hardened block with a gds and no netlist
    N/A   goals        no [[goal]] has a bound
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL scd_tile (not signed off): 23 passed; failed: rtl, slack, clocks, electrical

scd_top, sign-off 1
-------------------

::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed
    N/A   frozen       the configuration freezes nothing
    ERROR parasitics   0 of 1 items passed
    ERROR slack        0 of 1 items passed
    ERROR clocks       0 of 1 items passed
    ERROR electrical   0 of 1 items passed
    ERROR sdc          0 of 1 items passed
    ERROR constrained  0 of 1 items passed
    ERROR corners      5 of 6 items passed
    ERROR exceptions   0 of 1 items passed
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed
    PASS  placement    4 of 4 items passed
    FAIL  structure    5 of 6 items passed
    FAIL  crossings    1 of 2 items passed
    PASS  design       14 of 14 items passed
    PASS  grid         7 of 7 items passed
    PASS  macros       7 of 7 items passed
    PASS  bench        15 of 15 items passed
    ERROR power        0 of 1 items passed
    ERROR ir           0 of 1 items passed
    PASS  coverage     3 of 3 items passed
    FAIL  equiv        5 of 6 items passed
    PASS  gatesim      22 of 22 items passed
    FAIL  routing      4 of 6 items passed
    FAIL  rtl          5 of 6 items passed
    FAIL  lvs          6 of 7 items passed
    PASS  mutants      2 of 2 items passed
    PASS  drc          3 of 3 items passed
    FAIL  levels       0 of 1 items passed
    PASS  goals        1 of 1 items passed
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       6 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL scd_top (not signed off): 12 passed; failed: equiv, rtl, structure, crossings, routing, power, ir, lvs, corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions, levels

Both runs were made before ``signoff/pending`` held their rows, so they end on
FAIL. The timing, power and IR checks of the top end on ``ERROR run: extraction
found no routed net``, because the top has no detailed routes
(``top_route.rst``). Its DRC ran on 469 of the die's 2,345 windows. The
structure, crossings, equiv and rtl misses of the top have entries in
``signoff/scd_top.toml`` since this run, which no run has judged yet.

Own checks
----------

Run by hand, one at a time, on the same final databases and netlists (logs in
``build/signoff_run``):

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``scripts/scan_shift.sh``
     - PASS, 8 chains (tile 2,036, 1,979, 1,399 and 125 flops; top 17,785,
       17,329, 12,689 and 1,105 through the tiles)
   * - ``scripts/cell_mix.py``
     - PASS: SLVT 20.7% (tile, routed), 20.3% (top with its tiles);
       utilization 52.0% (tile, placed), 75.3% (top, tiles as macros)
   * - ``scripts/flat_timing.sh --top-spef none --tile-spef none``
     - FAIL without parasitics: setup +91.5 ps (func SS), hold -336.0 ps (func
       SS, syndrome inputs against the tiles' later clock), -510.7 ps (shift
       SS, scan_en to SE)
   * - ``scripts/power_sustained.sh``
     - not finished: its Verilator build was killed out of memory
   * - ``scripts/ir_placements.py --tile-power (tile sign-off's power/instances.tsv) --top-power 13.5``
     - PASS, worst 0.889% (placement 7, tile VSS) against 3% at 1.25 times
       peak; placements 0 to 6 between 0.58% and 0.72% on the tile's worst
       rail, the top's rails 0.46% and 0.54%. The top's 13.5 mW is an estimate
       spread by cell area, since the top's own power check has no figure.
       Maps in ``ir/``.
