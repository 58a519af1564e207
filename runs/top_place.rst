Top through global placement
============================

The top ``scd_top`` is built on the tile's views (``build/scd_tile/views``,
from the tile's ``5_place`` database) with::

    make top-place TOP_TILE_FIRST=
    signoff run signoff/scd_top.toml --early build/scd_top/5_place.odb

The tile itself was not rebuilt for these runs.

Outline
-------

The tile abstract gave 74.142 x 295.920 um. The floorplan stage derives the
die from it:

* channel 9.990 um (the largest whole number of sites under 10 um);
* end columns 5.022 um (the smallest whole number of sites over 5 um);
* width 8 x 74.142 + 7 x 9.990 + 2 x 5.022 = 673.110 um;
* south strip 38 rows plus two rows of margin (10.800 um), sized for 40%
  utilization from the synthesized cell area and the area that the scan
  flops add;
* height 295.920 + 10.800 = 306.720 um.

The plan's estimate of 555 x 280 um assumed a 60 x 240 um tile. The tile
came out at 74 x 296 um, so the die is about 20% wider and 10% taller.

First run: one reset for the whole strip
----------------------------------------

The first placed run missed timing at SS by 1,349 ps, all of it on the
1.25 ns bound from ``rst_n``. One synchronizer in the top's control drove
the clock gates, the synchronous resets and the handshake gates of all eight
dispatch and results links along the 673 um strip, and the raw ``rst_n``
reached the same logic through the tiles' ``disp_ready``:

::

  Startpoint: rst_n (input port clocked by clk)
  Endpoint: u_disp.gen_tile[0].u_slice.u_cg_main.u_icg
       1   13.02   64.32 1729.56 2391.40 v u_tile0/disp_ready (scd_tile)
  ...
                               -1349.36   slack (VIOLATED)

  u_tile0/disp_valid (scd_tile)   868.41 1214.57 -346.16 (VIOLATED)

That report also hid most of the bound: without
``sta_preset_clear_arcs_enabled`` OpenSTA does not pass the clear of a
synchronizer flop to its output, so no path from ``rst_n`` through a
synchronizer was timed at all.

Fix
---

RTL:

* The ingress, the merge and each tile's dispatch and results slices have a
  synchronizer of their own (``u_ingress_rst_sync``, ``u_merge_rst_sync``,
  ``gen_link_reset[t].u_rst_sync``). The top's control keeps its own for the
  status copy. Every ready and valid output is still gated by the
  synchronizer of its own unit.
* The synchronizers are kept as cells of their own (``keep_hierarchy``).
  Without it synthesis merged all nine identical synchronizers into one,
  which then sat 230 um from ``u_tile7``.
* Inside ``scd_slice`` the state takes the ungated ``ready_q`` and
  ``main_valid`` terms. The state takes the reset first anyway, so the
  behaviour is the same, and the reset no longer reaches a register through
  a handshake gate.

Synchronizers may now release one cycle apart. The ingress pushes its first
round at the earliest three cycles after its own release, so no round can
reach a link that is still in reset.

Flow:

* Each link synchronizer is fixed in the highest strip row under its tile's
  ``rst_n`` pin before global placement.
* ``rst_n`` enters at the centre of the south edge, between the syndrome and
  correction pins, instead of beside the clock.
* ``repair_design`` runs with ``scan_en`` and ``test_mode`` freed from case
  analysis, because it leaves a constant net alone. Both nets had been left
  unbuffered (``scan_en`` carried about 61 pF, hence the shift report's
  -378 ns).
* ``repair_timing -setup`` follows ``repair_design``. Its long-wire buffering
  alone took about 130 ps a stage along ``rst_n``.

Constraints (both modes):

* ``sta_preset_clear_arcs_enabled`` is set, as in the tile's SDC, so the
  bound runs through the synchronizers' clear.
* Paths from ``rst_n`` through a tile's handshake outputs, and from
  ``rst_n`` to a tile's handshake inputs, are false for setup. ``rst_n``
  resets the top and every tile at once, and each register at the end of
  such a path is held in reset by its own synchronizer within the bound.
* In shift, ``rst_n`` to ``syn_tready`` and ``cor_tvalid`` is false for setup,
  because the budget of half the shift period leaves nothing for the bound.
  These paths stay bounded in func.
* The func budgets of ``scan_in[3]`` and ``scan_out[3]`` rose from 45% to 50%
  of the ring period (10 ns), as the ``[[timing.port]]`` entry for the scan
  ports asks.

Result
------

.. list-table::
   :header-rows: 1

   * - figure at SS, functional mode
     - first run
     - this run
   * - WNS
     - -1,349 ps
     - -185 ps
   * - TNS
     - -69.3 ns
     - -0.91 ns
   * - worst ``clk`` register path
     - -346 ps
     - +217 ps
   * - worst hold
     - +35 ps
     - +35 ps
   * - cells after synthesis
     - 15,399
     - 16,292
   * - buffers from ``repair_design`` / ``repair_timing``
     - 1,237 / none
     - 936 / 26
   * - worst slack in shift
     - -378,301 ps
     - -185 ps

The first-run cell count was taken again from a synthesis of the committed
top RTL with the flow's settings. The 893 extra cells are mostly AND2 gates
(482 to 2,162, while AND3 fell from 982 to 111). With one reset for all links,
synthesis shared the reset gating of the broadcast push data among the eight
FIFOs, and now each link group has its own.

What still fails is the tiles' ``rst_n`` pins, and nothing else:

::

  u_tile0/rst_n (scd_tile)   137.16  322.56 -185.39 (VIOLATED)
  u_tile7/rst_n (scd_tile)   137.16  312.50 -175.34 (VIOLATED)
  ...
  u_tile4/rst_n (scd_tile)   137.16  162.46  -25.30 (VIOLATED)
  u_tile0/ring_rst_n (scd_tile)   917.28  899.00   18.28 (MET)

The tile's view gives ``rst_n`` a setup of 1,113 ps on its falling edge,
which is its own reset tree under its own 1.25 ns bound. That leaves the top
137 ps from the port to every tile pin. The port buffer takes about 50 ps,
and the nearest tiles need a further 110 ps, so the top cannot meet it
however the net is buffered. The tile's internal reset distribution must
shrink, or the bound must be shared between the levels. Every path of the
bound that ends in the top meets. The synchronizer clears are reached within
300 ps. The tightest top endpoints are the ``ring_out`` register at +37 ps
(from ``ring_rst_n``) and ``syn_tready`` at +47 ps (from ``rst_n``).

Flow failures
-------------

The flow must stop on a constraint that matches nothing and on an illegal
tile placement. We showed both on scratch copies in ``build/top_flow``:

* A copy of the func SDC with a load on ``no_such_port``, read by
  ``read_constraints``::

    [WARNING STA-0366] port 'no_such_port' not found.
    Error: bad.tcl, 3 build/top_flow/bad.sdc: constraints that match nothing

* Copies of ``4_scan.odb`` with one tile moved on the site grid, each run
  through ``flow/top/place.tcl``. The tile checks now stand in
  ``require_legal_tiles``, which the floorplan and placement stages both run,
  and they test that all tiles share one row::

    overlap (u_tile3 20.034 um west):  Error: place.tcl, 28 channel of -10.044 um before u_tile3
    off_row (u_tile5 0.27 um south):   Error: place.tcl, 28 u_tile5 is off the row of u_tile0

Both runs exited with status 1 and wrote no ``5_place.odb``.

Sign-off
--------

``signoff run signoff/scd_top.toml --early build/scd_top/5_place.odb`` gave
SIGNOFF PARTIAL: lock, placement (taps), exceptions, constrained and sdc
passed. ``signoff run signoff/scd_top.toml --only design,bench`` gave SIGNOFF
PARTIAL with design and all eleven bench runs passing. It measured
``bench_round_cycles`` at 356.1. A build of the previous top RTL with the
same tile RTL measures the same 356.1, so the change in that figure since the
earlier sign-off run (323.0) comes from the tile.

We also ran ``+test=reset_both`` with seeds 1 to 12 on our own Verilator
build. All passed, seed 12 among them, whose ring reset ends exactly on a
``ring_clk`` rising edge. The ring path has no reset-dependent state that a
read in the first ring cycle could meet. The node's frame flops have no
reset, ``CTRL`` reads its reset value 0 (the expected value), and the frame
reaches the top's ``ring_out`` register ten ring edges after the release.
The earlier failures were not reproduced.

Not run
-------

Routing, the clock tree, the flow's own IR analysis and every sign-off check
beyond the early ones and the bench were not run. The figures rest on global
placement, ideal clocks and estimated wires. The shift check in the flow
frees ``scan_en`` because OpenSTA passes no clock through an ICG whose SE is
held at 1.

Run on the tile of commit d4b79f3
---------------------------------

The tile was rebuilt with the pipelined RTL (``tile_timing.rst``), its
outline shrank to 73.008 x 293.760 um, and the die with it to
664.038 x 304.560 um. ``make top-place`` then gave::

    tns max -2844.40
    wns max -450.75
    worst slack min 34.66

    Startpoint: rst_n (input port clocked by clk)
    Endpoint: u_tile0 (rising edge-triggered flip-flop clocked by clk)
                 37.36    6.20  343.73 v u_tile0/rst_n (scd_tile)
                       1250.00 1250.00   max_delay
                       -1357.02 -107.02   library setup time

Every failing endpoint is a tile's ``rst_n`` pin. The top brings ``rst_n`` to
the farthest tile in 344 ps, but the tile's SS view now asks for 1,357 ps of
setup on that pin (1,113 ps in the previous view). The views are written from
the tile's ``5_place`` database, which is not repaired, so inside the tile
``rst_n`` (a 40 fF pin) reaches the synchronizer clears and the gated outputs
over unbuffered nets. Two changes follow: the views must come from a repaired
(later, routed) tile, and the two levels must share the 1.25 ns bound, with
the tile's SDC giving its internal reset paths a part of it and the top the
rest. Neither is done yet; the picture ``top_place.png`` is still from the
previous run.
