Integration notes
=================

The decoder is handed over as two levels. ``scd_tile`` is a hardened block with
its own abstract and timing views, and ``scd_top`` places eight copies of it in
one row and carries the decoder's ports, the power grid from the bumps down,
and its own logic in a strip under the tiles. These notes give what an
integrator needs to place, connect and time them, and what each view assumes.
Figures name the run that gave them (``runs/runs.rst``): tile 14 and top 19 are
the current databases, tile sign-off 19 and top sign-off 20 their sign-off
runs, both in the second run of ``make release``. Figures of older runs
(tile sign-off 16, top 18, tile 11, top 12) are named as such. The power grid is described in ``doc/power_grid.rst``.

Hand-off views
--------------

``make handoff`` copies the views into ``build/handoff/scd_tile/`` and
``build/handoff/scd_top/``, with ``sources.txt`` (the file that each came from),
``verdicts.txt`` (the verdict of each level's sign-off) and ``SHA256SUMS``.
Each view is the file that sign-off ran on:

.. list-table::
   :header-rows: 1

   * - view
     - ``scd_tile``
     - ``scd_top``
     - taken from
   * - GDS
     - ``scd_tile.gds``
     - ``scd_top.gds``, the tiles' layout merged in
     - ``[files] gds`` of each level's configuration
   * - netlist
     - ``scd_tile.v``
     - ``scd_top.v``
     - ``8_final.v`` beside the configuration's database
   * - parasitics
     - ``scd_tile_SS.spef``, ``_TT``, ``_FF``
     - ``scd_top_SS.spef``, ``_TT``, ``_FF``
     - sign-off's own extraction of each corner, ``build/signoff/LEVEL/parasitics/``
   * - constraints
     - ``scd_tile_func.sdc``, ``scd_tile_shift.sdc``
     - ``scd_top_func.sdc``, ``scd_top_shift.sdc``
     - the ``[[mode]]`` SDC of each level's configuration (``constraints/``)
   * - abstract
     - ``scd_tile.lef``
     -
     - the ``lef`` of ``[[macro]] scd_tile`` in ``signoff/scd_top.toml``
   * - timing
     - ``scd_tile_SS.lib``, ``_TT``, ``_FF``
     -
     - the ``lib`` of the same ``[[macro]]`` (slow, typical, fast)

The target stops, and writes nothing, when a view is missing, when a view is
older than the database it was made from (for the top's GDS also older than the
tile's GDS), when a level's sign-off report is missing or says neither PASS nor
OPEN, or when a file that the sign-off report lists as an input (databases,
GDS, LEF, Liberty, SDC) has changed since. ``HANDOFF_DIR``, ``HANDOFF_SIGNOFF``,
``HANDOFF_TILE_CONFIG`` and ``HANDOFF_TOP_CONFIG`` move its output, the sign-off
folder and the two configurations. Its runs and the failures it was made to
show are in ``runs/handoff.rst``. Both levels are handed over from the release
run's sign-offs, tile sign-off 19 and top sign-off 20, which say SIGNOFF PASS.

Notes on the views:

- The GDS of the tile is the routed and filled layout. The fakeram macros have
  no layout in the kit and stay empty cells (``flow/tile/gds.sh``), so the GDS
  is complete only with the SRAMs' own layout, which the kit does not have.
- The three SPEF files of a level are one extraction: ASAP7's extraction rules
  have one corner, so sign-off writes the same parasitics for SS, TT and FF. They
  equal the flow's ``8_final.spef`` but for the hierarchy divider and the
  escaping of a few clock-net names.
- The south signal pins on M3 are drawn at the layer's 0.018 um width, the only
  one that M3's width table allows, and the abstract's pins are the layout's.
  The abstract step would narrow any wider pin to a centred rectangle of the
  layer's width (``flow/top/tile_views.tcl``); on tile 11 it found none.
- The Liberty views are written by ``write_timing_model`` on the final
  database with the flow's extraction, propagated clocks and source latency 0,
  one session a corner (``flow/top/tile_views.tcl``). Their assumptions follow
  below.

Placement and orientation
-------------------------

The tile is 73.008 x 293.760 um (core 71.928 x 291.600 um). The top's die is
663.984 x 349.920 um, and the tiles stand in one row, all R0, with their north
edges on the die's north edge, above a 56.160 um strip for the top's own
logic. Channels are 9.936 um and the end columns 5.184 um, both multiples of
0.432 um (the common grid of the sites and of the M3 and M5 tracks), so the
tiles' south pins stay on the top's tracks. The tiles' y origin is a multiple of
2.16 um, where the rows and the M4 tracks meet, for the seam pins.

.. list-table::
   :header-rows: 1

   * - instance
     - origin (um)
     - orientation
   * - ``u_tile0`` to ``u_tile7``
     - x = 5.184 + 82.944 k, y = 56.160 (k = 0 to 7)
     - R0

The top has no rows in the channels, so nothing but wires lies between two
tiles. The end columns hold rows for the ties of the idle end seams.

Pin map
-------

Every tile pin is on the die's edge and 0.2 um deep.

.. list-table::
   :header-rows: 1

   * - edge
     - layer
     - pins
     - span (um)
   * - south
     - M3 (0.018 um) and M5 (0.024 um), alternating
     - 164 signal pins, about 0.31 um apart
     - x = 11.061 to 61.932
   * - east
     - M4 (0.024 um)
     - 132 ``seam_e_*`` pins
     - y = 87.228 to 102.924
   * - west
     - M4 (0.024 um)
     - 132 ``seam_w_*`` pins, mirrored to the east
     - y = 87.228 to 102.924
   * - none (supplies)
     - M6
     - ``VDD`` and ``VSS``, 68 straps each across the full width
     - ``doc/power_grid.rst``

From west to east along the south edge, starting on M3: ``disp_data[0]`` to
``[63]`` (x 11.052 to 30.480), ``disp_valid``, ``disp_ready``, ``ring_in[0]``
to ``[7]``, ``ring_out[0]`` to ``[7]``, ``seam_w_merge``, ``seam_w_present``,
``scan_en``, ``test_mode``, ``scan_in[0]`` to ``[3]``, ``ring_rst_n``,
``ring_clk``, ``clk`` (x 39.420, M3), ``rst_n``, ``scan_out[0]`` to ``[3]``,
``seam_e_present``, ``seam_e_merge``, ``res_valid``, ``res_ready``,
``res_data[0]`` to ``[63]`` (x 42.516 to 61.920). These are the pin
positions of tile 14's floorplan.

The seam pins sit in the seam window between the second and third vertex
bank of each column (y = 87.36 to 105.84 um); the lowest three of each edge
stand just below it, beside the second bank's corner. Each east pin stands at the same height as the west pin
that the east neighbour needs facing it: ``seam_e_tx_*[k]`` faces the
neighbour's ``seam_w_rx_*[k]`` and ``seam_e_rx_*[k]`` its ``seam_w_tx_*[k]``,
for all 132 pairs (checked on the abstract of tile 11), so the channel wires
are straight. The order along the edge is not the plain bit order. The data
pins fill 0.048 um tracks from y = 87.228 um up, and the valid and credit pins
stand apart:

.. list-table::
   :header-rows: 1

   * - y (um)
     - east edge
     - west edge
   * - 87.228 to 88.716
     - ``seam_e_rx_data`` 62, 60, ..., 0
     - ``seam_w_tx_data`` 62, 60, ..., 0
   * - 88.764 to 90.252
     - ``seam_e_tx_data`` 62, 60, ..., 0
     - ``seam_w_rx_data`` 62, 60, ..., 0
   * - 90.300 to 91.788
     - ``seam_e_tx_data`` 1, 3, ..., 63
     - ``seam_w_rx_data`` 1, 3, ..., 63
   * - 91.836 to 93.324
     - ``seam_e_rx_data`` 1, 3, ..., 63
     - ``seam_w_tx_data`` 1, 3, ..., 63
   * - 96.492, 96.588
     - ``seam_e_tx_valid``, ``seam_e_tx_credit``
     - ``seam_w_rx_valid``, ``seam_w_rx_credit``
   * - 102.828, 102.924
     - ``seam_e_rx_valid``, ``seam_e_rx_credit``
     - ``seam_w_tx_valid``, ``seam_w_tx_credit``

The floorplan script meant the data pins to stand 0.096 um apart in bit order,
but its ``lsearch`` takes each bit-indexed name as a pattern and finds none of
them, so every data pin was asked for at y = 90.252 um and the pin placer
spread them over the nearest free tracks as above. The mirroring holds either way,
since both edges are treated alike. The top ties the west seam of ``u_tile0``
and the east seam of ``u_tile7`` idle.

Port budgets
------------

Every budget counts from the mean clock arrival at the level's own registers
(``at_mean_arrival`` in the SDC), as the setup share of the period left to the
outside. Minimum delays are 0. Every input is driven by a ``BUFx4_ASAP7_75t_L``
and every output loaded with 10 fF, at both levels and in both modes
(``constraints/`` and ``[[timing.port]]`` in ``signoff/*.toml``).

.. list-table::
   :header-rows: 1

   * - level
     - ports
     - func
     - shift (10 ns)
   * - tile
     - links, seams, ``seam_*_present``, ``scan_in`` and ``scan_out`` 0 to 2 (``clk``)
     - 30%: 375 ps
     - 30%: 3,000 ps
   * - tile
     - ``ring_in``, ``ring_out``, ``scan_in[3]``, ``scan_out[3]`` (``ring_clk``)
     - 30%: 6,000 ps
     - 30%: 3,000 ps
   * - top
     - ``syn_*``
     - 50%: 625 ps
     - 50%: 5,000 ps
   * - top
     - ``cor_*``
     - 40%: 500 ps
     - 50%: 5,000 ps
   * - top
     - ``ring_in``, ``ring_out``
     - 45%: 9,000 ps
     - 50%: 5,000 ps
   * - top
     - ``scan_in`` 0 to 2 / 3
     - 10%: 125 ps / 2,000 ps
     - 50%: 5,000 ps
   * - top
     - ``scan_out`` 0 to 2 / 3
     - 50%: 625 ps / 10,000 ps
     - 50%: 5,000 ps

Every tile port is registered right behind its pin, and so is its partner
across the channel or in the top's strip, so the tile's 30% leaves the outside
several times its clock-to-output and wire. Inside the top, the tiles are timed
by their Liberty views against these budgets; the flat check of both levels is
``scripts/flat_timing.sh``. The top's flow repairs hold at its clocked inputs
with 20 ps of allowance below the budget, since the mean register arrival over
both levels came 15.5 ps earlier than over the top's own registers on top 11.
The scan inputs are idle in ``func`` (``scan_en`` is 0), but the tile views
time them as in shift, with a hold constraint near the tile's clock insertion.
The delay that meets it at FF takes about 216 ps at SS, so in ``func`` the
tester holds them for all but a tenth of the period.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - func
     - shift
     - uncertainty, setup / hold
   * - ``clk``
     - 1.25 ns
     - 10 ns
     - 40 / 10 ps
   * - ``ring_clk``
     - 20 ns, asynchronous to ``clk``
     - 10 ns
     - 40 / 10 ps

The tile's clock pins carry its tree's insertion delay in the views as
``min_clock_tree_path`` and ``max_clock_tree_path`` (tile 14, rising edge):

.. list-table::
   :header-rows: 1

   * - pin
     - SS (ps)
     - TT (ps)
     - FF (ps)
     - mean register arrival at SS, TT, FF (ps)
   * - ``clk``
     - 336.9 to 401.3
     - 256.7 to 307.0
     - 210.9 to 255.6
     - 370.4, 282.6, 232.8
   * - ``ring_clk``
     - 233.9 to 300.5
     - 190.3 to 243.1
     - 164.4 to 210.2
     - 285.8, 229.8, 197.2

The ranges are those of tile 14's views. The mean arrivals are tile
sign-off 19's (its port skew items, equal to tile sign-off 16's), and its port registers lie within
31.0 ps of them (``clk``, SS), against the specification's port skew of
62.5 ps. The tile's budgets count from that mean, so the top must bring each
tile's clock pin early by the tile's insertion delay: the tile's registers
then see the clock at the same time as the top's own port registers, and the
budgets of both sides add up to the period. The top's flow builds one tree for
the eight tile pins and balances it against the top's register tree with the
midpoint of the view's range as the tile's insertion (``flow/top/cts.tcl``).
The seam links join the port registers of two tiles directly, so the top must
also hold the eight ``clk`` pins within the specification's port skew of
62.5 ps of one another. On top 19 (OpenSTA by hand on the final database
with the flow's SPEF, the tile views of the corner and propagated clocks,
one corner a session) the pins see:

.. list-table::
   :header-rows: 1

   * - pin
     - SS (ps)
     - FF (ps)
     - largest difference, neighbours ``u_tile3`` and ``u_tile4`` at SS (ps)
   * - ``u_tile0/clk`` to ``u_tile7/clk``
     - 327.0 to 357.0 (west four 344.2 to 357.0, east four 327.0 to 334.3)
     - 214.0 to 235.1
     - 24.2
   * - ``u_tile0/ring_clk`` to ``u_tile7/ring_clk``
     - 313.8 to 342.3
     - 202.0 to 221.3
     - 26.8 (20 ns period)

With the tile's mean of 370.4 ps the tiles' registers see ``clk`` at 697 to
727 ps at SS. The mean arrival over the ``clk`` pins of the top's registers in
the same session (4,966 clock pins that OpenSTA's ``all_registers`` gives) is
755.4 ps (457.8 ps at FF), 28 to 58 ps later. Top 19's ECO added buffers on
wide nets of the top's register tree after the tree stage had balanced it
(``runs/top_route.rst``, Top 19); whether they account for all of the
difference was not checked. Top 18 had
315.6 to 338.0 ps at the pins, 16.0 ps between neighbours and a top mean of
711.1 ps; top 12 had 307.4 to 360.3 ps and 48.8 ps between neighbours.

Resets
------

``rst_n`` and ``ring_rst_n`` are active low, asserted asynchronously and
released through two-stage synchronizers in each tile and in the top's link
gates. A reset must stay asserted for at least four cycles of its own clock:
5 ns for ``rst_n`` and 80 ns for ``ring_rst_n``. The assertion must reach every
synchronizer within one core period: the tile's SDC allows 1,000 ps of it from
its pin, and the top's SDC bounds both resets to 1,250 ps from its own pins.
Tile 14 takes 797.0 ps from ``rst_n`` to its registers at SS (the comment in
its SS view), and the top's flow holds its reset tree to the rest, 453.0 ps
to every tile's ``rst_n`` pin. ``rst_n`` fans out from the middle of the south edge along a spine of
buffers under the tiles' pins (``flow/top/place.tcl``), one a tile, and each
drives its tile, that tile's link synchronizer and the next buffer outward. Every ready, valid and credit output of a
tile is gated low by its reset synchronizer, whose clear must reach those
outputs within one core period of the assertion (1,250 ps in the tile's SDC), so
that no neighbour transfers after it. ``test_mode`` bypasses the synchronizers
in ``shift`` so that the tester owns reset. The tile's ``shift`` SDC then gives
``rst_n`` and ``ring_rst_n`` port budgets like data, and the top keeps its
1,250 ps bound.

Scan chains
-----------

Each tile has four chains, stitched by location: three on ``clk``, which run
north up the west half of a vertical strip and back down its east half so that
both ends lie near the south pins, and one on ``ring_clk``. At the top, each
chain runs from ``scan_in[k]`` through ``u_tile0`` to ``u_tile7`` in that order
and then through the top's own flops from east to west to ``scan_out[k]``,
which sits beside the scan inputs at the west end of the south edge. Chain
lengths on tile 11 and top 12 (``scripts/scan_shift.sh`` in ``make signoff``,
every chain shifted):

.. list-table::
   :header-rows: 1

   * - chain
     - clock
     - tile flops
     - top's own flops
     - top chain with the tiles
     - inverting, tile / top
   * - 0
     - ``clk``
     - 2,091
     - 1,497
     - 18,225
     - yes / yes
   * - 1
     - ``clk``
     - 1,764
     - 1,497
     - 15,609
     - no / yes
   * - 2
     - ``clk``
     - 1,508
     - 1,497
     - 13,561
     - no / yes
   * - 3
     - ``ring_clk``
     - 125
     - 105
     - 1,105
     - yes / yes

``scan_en`` = 1 and ``test_mode`` = 1 select the ``shift`` mode, in which both
clocks run at 10 ns.

Supply hookup
-------------

The tile's supplies are its M6 straps, 68 a net at 4.32 um pitch across its
whole width, shown as ``VDD`` and ``VSS`` pins in the abstract. A top connects
them from M7 with V6 arrays where its straps cross them; the abstract obstructs
M1 to M6, so nothing else can reach them. The top's M7 straps, at 10.8 um pitch
over the full height, land six or seven times a net on every tile whatever its
offset. The top is fed only at its bumps on M9 (50 um checkerboard). The
specification shares the static IR budget as 0.4% for the tile and 2.0% for
the top at peak power, so 2.4% at peak, or 3% at 1.25 times peak for the two
grids solved together (``scripts/ir_placements.py``, one solution for each of
the eight tile placements, maps in ``runs/ir/``).

Blockages
---------

- The tile's abstract obstructs M1 to M6 and the threshold-implant layers over
  its whole outline. Over a tile the top may route only on M7 and above.
- Top signals stay on M2 to M7 (clocks M4 to M7); M8 and M9 carry only the grid
  (``[routing]`` in the top's limits).
- Tile signals stay on M1 to M5, and its grid tops out at M6.
- The top's rows are cut under the tiles and in the channels, with 0.54 um of
  halo above and below the tiles.

Assumptions of the timing views
-------------------------------

- The fakeram macros have no layout, and their timing has a typical view only.
  The tile's SDC gives them 10% early and late derates in its place. Every
  figure that rests on the SRAMs' timing is therefore an estimate: every path
  through an SRAM at SS and FF, the tile views' arcs that include such paths,
  and the power and IR figures, whose SRAM share is the specification's
  estimate (1.0, 1.1 and 1.8 mW an instance at 800 MHz).
- Each corner is written in a session of its own, since with several corners
  loaded the fast view takes the slow clock-to-output.
- The views are written from the tile's ``func`` SDC without its
  ``set_driving_cell`` lines, since the model would count the clock port's
  driver into every arc. A view has no modes, and it still gives the scan
  inputs setup and hold constraints to ``clk`` (hold 179.8 ps at ``scan_in[0]``
  in the FF view), so a top timed by the views times its scan paths into the
  tiles in ``func`` too.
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
  therefore adds to each input constraint the difference between the tile's
  timing with and without its derates (``correct_derates``), pin by pin and
  edge by edge.
- The setup constraint of a view at ``rst_n`` (518.9 ps for the assertion
  in tile 13a's SS view) is taken against the clock of the register at the
  end of the reset path, which the reset bound's ``-ignore_clock_latency``
  then drops at the top. Each view therefore also gives the reset path
  inside the tile, with the derates and the setup time, as a comment in its
  second line, and a top that bounds its reset tree must allow 1,250 ps less
  that path, as flat timing does.
- The SRAMs are modelled by run-time copies of the kit's views without
  their placeholder power (``build/scd_tile/ram_views/``).

Hierarchical timing against flat timing
---------------------------------------

The top's sign-off times each tile by its view. ``scripts/flat_timing.sh``
times both levels flat, with the tile's netlist and SPEF in every copy, and
is the check for paths across the tile's edge.
