Integration notes
=================

What a chip integrator receives for ``scd_tile`` and ``scd_top``, and the
assumptions behind each view. Figures name the run that gave them
(``runs/runs.rst``).

Hand-off views of scd_tile
--------------------------

``make tile-final`` and ``make tile-views`` write them under
``build/scd_tile/``:

.. list-table::
   :header-rows: 1

   * - view
     - file
     - how it is made
   * - GDS
     - ``8_final.gds``
     - the routed, filled layout; the fakeram macros have no layout in the
       kit and stay empty cells (``flow/tile/gds.sh``)
   * - netlist and parasitics
     - ``8_final.v``, ``8_final.spef``
     - the final netlist with scan, and its extraction
   * - constraints
     - ``scd_tile_func.sdc``, ``scd_tile_shift.sdc``
     - copies of ``constraints/``, by mode
   * - abstract
     - ``views/scd_tile.lef``
     - ``write_abstract_lef`` on the final database. The south signal pins
       on M3 are drawn 0.024 um wide, which M3's width table does not
       allow, so the abstract gives each a centred rectangle at the layer's
       width inside the drawn pin; the GDS keeps the drawn pin.
   * - timing
     - ``views/scd_tile_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - ``write_timing_model`` on the final database with its SPEF,
       propagated clocks and source latency 0, one session a corner
       (``flow/top/tile_views.tcl``)

Assumptions of the timing views
-------------------------------

- Each corner is written in a session of its own, since with several
  corners loaded the fast view takes the slow clock-to-output.
- The views are written from the tile's SDC without its
  ``set_driving_cell`` lines, since the model would count the clock port's
  driver into every arc.
- Setup and hold constraints at the inputs are scalars, taken at the ideal
  input slew. Every signal input therefore carries ``max_transition`` 60 ps
  (216 pins; ``clk``, ``ring_clk`` and the supplies carry none), and a top
  must drive each input within it. Top 11, built before this limit, drove
  ``u_tile7/res_ready`` with a 298 ps edge, and flat timing then found the
  path 83 ps longer than the view allowed.
- ``write_timing_model`` leaves the SDC's derates out of the input
  constraints: at FF the view's hold constraint at ``disp_data[25]`` is
  133.2 ps, where the tile's own derated timing asks 151.8 ps. A top timed
  by these views is optimistic at the tile inputs by 5% of the tile's
  internal clock and data delays; flat timing of top 12 found three tile
  registers up to 2.4 ps short of hold at FF. ``flow/top/tile_views.tcl``
  holds a correction for this (``correct_derates``), switched off until the
  top's scan inputs fit the raised constraints (trial 13 in
  ``runs/top_route.rst``).
- The clock pins give the internal latency as ``min_clock_tree_path`` and
  ``max_clock_tree_path``. At SS on tile 11: ``clk`` 293.9 to 443.4 ps,
  ``ring_clk`` 232.3 to 268.6 ps. The top's register tree is balanced
  against the ``clk`` figures.
- The SRAMs are modelled by run-time copies of the kit's views without
  their placeholder power; their power for IR is the specification's
  estimate (1.0, 1.1 and 1.8 mW an instance at 800 MHz), so every power and
  IR figure that includes them is an estimate.

Hierarchical timing against flat timing
---------------------------------------

The top's sign-off times each tile by its view. ``scripts/flat_timing.sh``
times both levels flat, with the tile's netlist and SPEF in every copy, and
is the check for paths across the tile's edge. Its port budgets count from
the mean register arrival over both levels, which came 15.5 ps earlier than
the top's own on top 11; the top's flow repairs hold at its inputs with
20 ps of allowance for that.

Power and grid
--------------

- The tile's supplies are its M6 straps across its whole width (``VDD``,
  ``VSS`` in the abstract). The top joins them from M7 and carries M8 and
  M9 meshes, fed by the bumps on M9 at 50 um pitch.
- The specification shares the static IR budget as 0.4% for the tile and
  2.0% for the top at peak power, so 2.4% at peak, or 3% at 1.25 times
  peak for the two grids solved together (``scripts/ir_placements.py``, one
  solution for each of the eight tile placements).

Resets and test
---------------

- ``rst_n`` and ``ring_rst_n`` are asserted asynchronously and released
  through two-stage synchronizers in each tile and in the top's link
  gates. The top's SDC bounds them to one core period from its pins.
- ``test_mode`` bypasses the synchronizers so that the tester owns reset;
  ``scan_en`` shifts four chains in each tile (three on ``clk``, one on
  ``ring_clk``) at 100 MHz. At the top each chain runs from ``scan_in[k]``
  through ``u_tile0`` to ``u_tile7`` and then through the top's own flops
  from east to west to ``scan_out[k]``, which sits beside the scan inputs at
  the west end of the south edge.
