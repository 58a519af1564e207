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

