Power grid
==========

The decoder has one supply pair, ``VDD`` and ``VSS``, which enters only at the
package bumps over the die. The top carries the current from the bumps down an
M9 and M8 mesh to M7 straps, and the M7 straps land on the tiles' M6 straps and
on the top's own lower grid in the south strip. Each tile spreads it from its
M6 straps to M5 straps and the M1/M2 cell rails. Every figure below was read
from the final databases of tile 11 and top 12 (``build/scd_tile/8_final.odb``,
``build/scd_top/8_final.odb``) with OpenROAD, unless another run is named. The
scripts are ``flow/tile/pdn.tcl`` and ``flow/top/pdn.tcl``.

Tile grid
---------

Coordinates are from the tile's origin, and a first centre is that of the
lowest or westmost strap of the net. Each net has its own straps, so the pitch
is between straps of one net.

.. list-table::
   :header-rows: 1

   * - layer
     - direction
     - width (um)
     - pitch (um)
     - first centre, VSS / VDD (um)
     - count a net
     - extent
   * - M1
     - horizontal (cell rails)
     - 0.018
     - 0.54
     - y 2.160 / 2.430
     - 541 / 540 rows
     - core width, broken at the SRAMs
   * - M2
     - horizontal, on the M1 rails
     - 0.018
     - 0.54
     - y 2.160 / 2.430
     - 541 / 540 rows
     - as M1
   * - M5
     - vertical
     - 0.120
     - 2.16 (0.072 between the pair)
     - x 1.620 / 1.812
     - 33
     - core height, over the SRAMs too
   * - M6
     - horizontal
     - 0.288
     - 4.32 (0.096 between the pair)
     - y 3.240 / 3.624
     - 68
     - x 0 to 73.008, the tile's full width

.. list-table:: Tile via arrays
   :header-rows: 1

   * - between
     - array
     - count, VDD / VSS
   * - M1 and M2
     - one row of 0.018 um cuts at 0.036 um along each rail, up to 1,998 cuts
     - 624 / 625 rail pieces
   * - M2 and M5
     - a stack at each crossing: V2 1 x 3 cuts (0.018 um), V3 1 x 2 (0.018 x 0.024 um),
       V4 1 x 2 (0.024 um), with M3 and M4 landing pads
     - 12,964 / 12,987
   * - M4 (SRAM supply bars) and M5
     - V4 1 x 2 (0.024 um) where an M5 strap crosses an SRAM's M4 bar
     - 2,585 / 2,640
   * - M5 and M6
     - V5 two bar cuts of 0.024 x 0.288 um (the kit's ``Vx_0p864`` cut class)
     - 2,244 / 2,244 (33 x 68)

The tile's supply pins are its M6 straps: 68 ``VDD`` and 68 ``VSS`` rectangles
of 0.288 x 73.008 um in the abstract (``USE POWER`` and ``USE GROUND``), with
centres at y = 3.624 + 4.32k um (``VDD``) and y = 3.240 + 4.32k um (``VSS``),
k = 0 to 67. The abstract obstructs M1 to M6 over the whole outline, so the top
reaches the supplies only from M7.

Top grid
--------

Coordinates are from the die's origin. The tiles stand from y = 56.16 um to
the north edge, so the top's M1 to M6 grid lives in the south strip, the two
end columns and the channels, and M7 to M9 run over everything.

.. list-table::
   :header-rows: 1

   * - layer
     - direction
     - width (um)
     - pitch (um)
     - first centre, VSS / VDD (um)
     - count a net
     - extent
   * - M1, M2
     - horizontal (cell rails)
     - 0.018
     - 0.54
     - y 0.540 / 0.810
     - 648 / 647 rows
     - strip over the die width, end columns
   * - M5
     - vertical
     - 0.120
     - 2.7 (0.072 between the pair)
     - x 0.300 / 0.492
     - 246
     - strip; full height in the channels and end columns
   * - M6
     - horizontal
     - 0.288
     - 5.4 (0.096 between the pair)
     - y 1.053 / 1.437
     - 65 rows
     - strip, channels and end columns, cut by the tiles
   * - M7
     - vertical
     - 0.544
     - 10.8 (0.96 between the pair)
     - x 1.000 / 2.504
     - 62 / 63
     - die height
   * - M8
     - horizontal
     - 1.6
     - 10.0 (3.4 between the pair)
     - y 1.540 / 6.540
     - 35
     - die width
   * - M9
     - vertical
     - 1.6
     - 10.0 (3.4 between the pair)
     - x 1.000 / 6.000
     - 67 / 66
     - y 0.74 to 342.34 (``VSS``), 5.74 to 347.34 (``VDD``)

``VDD`` has one M7 strap more than the pitch gives: pdngen put a strap at
x = 331.984 um, from y = 55.3 to 347.3 um, in the channel between ``u_tile3``
and ``u_tile4``, where the regular ``VDD`` straps fall on the tiles' edges.

.. list-table:: Top via arrays
   :header-rows: 1

   * - between
     - array
     - count, VDD / VSS
   * - M1 to M6
     - as in the tile, with V1 arrays of up to 18,444 cuts along the strip's rails
     - 25,530 / 26,304 stacks from M2 to M5, 4,272 / 4,272 V5 pairs
   * - M6 and M7
     - V6 4 x 7 cuts of 0.032 um at 0.078 um pitch (``-cut_pitch``, since the stock
       arrays break the V6 spacing rule); fewer columns where a strap overhangs a tile's edge
     - 4,977 / 4,772, the tiles' M6 straps included
   * - M7 and M8
     - V7 21 x 7 cuts of 0.032 um at 0.078 um
     - 2,200 / 2,170
   * - M8 and M9
     - V8 14 x 14 cuts of 0.040 um at 0.114 um (``-cut_pitch``, for the same reason)
     - 2,310 / 2,345

The top's database also has supply pins where its rails and straps meet the
die's edge, which pdngen makes of them. They carry no current: the supply
enters only at the bumps.

Bumps and feed points
---------------------

The bumps stand on a 50 um array from the die's origin, the first centre at
(25, 25) um, 13 columns by 7 rows over the 663.984 x 349.920 um die. A bump is
``VDD`` where column + row is even, which gives 46 ``VDD`` and 45 ``VSS``
bumps. Each pad is a 20 um square on M9.

The grid stage finds, for each pad, the M9 straps of the pad's net whose centre
lies within 10 um of the pad's centre (two straps, since M9 has one strap of
each net every 10 um), and puts three feed points on each, at the pad's centre
height and 8 um above and below it. That is 276 points on ``VDD`` and 270 on
``VSS``. The stage writes them to ``build/scd_top/power_sources.toml`` and stops
if ``[power.sources]`` in ``signoff/scd_top.toml`` holds any other list, so the
sign-off and the grid cannot drift apart. The IR solves of
``scripts/ir_placements.py`` turn each point into a square on its strap,
stretched along the strap to the nearest V8 array, because the solver feeds
only at its nodes.

How the M7 straps land on the tiles
-----------------------------------

The tile pitch is 82.944 um (73.008 um of tile and a 9.936 um channel), which
is a multiple neither of the 50 um bump pitch nor of the 10.8 um M7 pitch. Every
M7 strap runs the die's full height and every tile M6 strap the tile's full
width, so an M7 strap over a tile crosses all 68 M6 straps of its net, wherever
it falls. Each crossing gets a V6 array of 4 x 7 cuts. A tile therefore sees six
or seven M7 straps of each net, and the bumps at a different phase:

.. list-table::
   :header-rows: 1

   * - placement
     - tile at x (um)
     - x mod 50 (um)
     - M7 straps landing, VDD / VSS
     - first strap from the tile's west edge, VDD / VSS (um)
     - pad columns over the tile
   * - 0 (``u_tile0``)
     - 5.184
     - 5.184
     - 7 / 7
     - 8.12 / 6.62
     - 2
   * - 1 (``u_tile1``)
     - 88.128
     - 38.128
     - 7 / 6
     - 0.78 / 10.07
     - 1
   * - 2 (``u_tile2``)
     - 171.072
     - 21.072
     - 7 / 7
     - 4.23 / 2.73
     - 2
   * - 3 (``u_tile3``)
     - 254.016
     - 4.016
     - 7 / 7
     - 7.69 / 6.18
     - 2
   * - 4 (``u_tile4``)
     - 336.960
     - 36.960
     - 7 / 6
     - 0.34 / 9.64
     - 1
   * - 5 (``u_tile5``)
     - 419.904
     - 19.904
     - 7 / 7
     - 3.80 / 2.30
     - 2
   * - 6 (``u_tile6``)
     - 502.848
     - 2.848
     - 7 / 7
     - 7.26 / 5.75
     - 2
   * - 7 (``u_tile7``)
     - 585.792
     - 35.792
     - 7 / 6
     - 0.09 / 9.21
     - 1

Six M7 straps of one net make 408 landings of 28 cuts, seven make 476. In
placement 0 the easternmost ``VDD`` strap overhangs the tile's edge and lands
with 4 x 4 cuts, in placement 7 the westernmost with 4 x 2.

Why one tile grid holds in all eight placements
-----------------------------------------------

- The tile's pins are full-width M6 straps, so no placement can miss them. The
  M7 pitch lets at least six straps of each net land on every tile, with at
  most one strap of difference between placements.
- The M8 and M9 meshes, at 10 um pitch and 1.6 um wide, spread each bump's
  current before it reaches M7, so the M7 straps over a tile sit within a few
  millivolts of each other whatever the bumps' phase.
- The tile's own drop is set inside the tile. Along each of its M6 straps the
  next M7 landing is at most 10.8 um away, and M5 straps every 2.16 um carry
  the current down to the rails, so the tile's drop hardly depends on where
  the landings fall.

The solves of both grids together bear this out (next section). Over the
eight placements the worst tile cell lies between 0.571% and 0.843% on ``VDD``
and between 0.599% and 1.009% on ``VSS`` at 1.25 times peak, against the 3%
limit. Placement 7 is the worst on both rails: the last bump column stands at
x = 625 um and ``u_tile7`` reaches 658.8 um, so the east third of that tile is
fed from the west only.

IR drop between the levels
--------------------------

The specification's static limit is 3% per rail at 1.25 times peak power, for
both grids solved together. At peak that is 2.4%, shared as 0.4% for the tile
and 2.0% for the top. The solver's network is linear, so a drop at 1.25 times
peak is 1.25 times the drop at peak.

.. list-table::
   :header-rows: 1

   * - what
     - VDD
     - VSS
     - run
   * - tile alone at peak, fed at its M6 pins (limit 0.4%)
     - 0.132%
     - 0.128%
     - tile sign-off 19, on tile 14 at 21.75 mW (TT, peak burst)
   * - top alone at peak, each tile drawing its sign-off power (limit 2.0%)
     - 0.348% (2.44 mV, at ``clkbuf_tiles_clk``)
     - 0.516% (3.61 mV, at ``u_tile7``)
     - top sign-off 20, on top 19 at 175.67 mW (TT, peak burst)
   * - both grids at 1.25 times peak, worst tile cell over the eight placements (limit 3%)
     - 0.736% (placement 7)
     - 0.939% (placement 7)
     - ``scripts/ir_placements.py`` on tile 14 and top 19, in ``make release`` at a66ea19
   * - both grids at 1.25 times peak, worst cell of the top's own logic
     - 0.585% (placement 7)
     - 0.802% (placement 7)
     - the same

At peak the worst tile cell sees 0.939 / 1.25 = 0.75% on ``VSS``. The top's
own sign-off reads 0.516% on ``VSS`` with every tile drawing its power at
its pins, and the tile alone 0.128%, so the two levels stay within their
0.4% and 2.0% shares. The two worst points are not the same cell, so the
split between the levels is an estimate. The top's own cells see at most
0.802 / 1.25 = 0.64% at peak. The peak power in these solves is the
sign-off power of each level over the peak burst: 21.740 mW a tile and
1.693 mW for the top's own cells. Each tile includes 12.0 mW of SRAM power
taken from the specification's figures, so every IR figure here is an
estimate. Tile sign-off 12 read 0.351% for the tile alone on tile 11; we
have not looked into the difference from the 0.117% to 0.132% of tiles 13a
and 14.
The maps of both rails in all eight placements and the table of worst drops by
placement, rail and level are in ``runs/ir/`` (``worst_drop.rst``), drawn from
the solver's results by ``python3 scripts/ir_maps.py --run LABEL``, where the
label names the run that made them.

Current density
---------------

ASAP7's technology LEF (``asap7_tech_1x_201209.lef``) gives no
``DCCURRENTDENSITY``, ``ACCURRENTDENSITY`` or other electromigration rule for any
layer or cut, and nothing else in the kit's platform folder names a current
limit, so no density can be judged against the kit. We record the peak densities so that they can be checked
once a limit is known. They come from ``scripts/ir_maps.py --currents 7``, which
solves placement 7 again with the solver's current output (tile 14 and top 19,
in ``make release`` at a66ea19, both grids at 1.25 times peak, the sign-off
power tables as above; at the digits shown, these rows are unchanged from
tile 14 and top 18):

.. list-table::
   :header-rows: 1

   * - rail
     - grid
     - layer
     - width (um)
     - peak current (mA)
     - density (mA/um)
   * - VDD
     - tile
     - M2 (M1: 0.733)
     - 0.018
     - 0.016
     - 0.864
   * - VDD
     - tile
     - M5
     - 0.120
     - 0.073
     - 0.610
   * - VDD
     - tile
     - M6
     - 0.288
     - 0.195
     - 0.676
   * - VDD
     - top
     - M7
     - 0.544
     - 1.272
     - 2.338
   * - VSS
     - tile
     - M2 (M1: 0.604)
     - 0.018
     - 0.016
     - 0.872
   * - VSS
     - tile
     - M5
     - 0.120
     - 0.131
     - 1.093
   * - VSS
     - tile
     - M6
     - 0.288
     - 0.282
     - 0.980
   * - VSS
     - top
     - M7
     - 0.544
     - 0.771
     - 1.417

The narrowest wires of each rail are the 0.018 um cell rails on M1 and M2,
whose peak is in ``u_tile7``: 0.864 mA/um on ``VDD`` at about (598, 194) um
and 0.872 mA/um on ``VSS`` at about (607, 341) um, both on M2. The narrowest
straps are the tile's 0.12 um M5 straps, at 0.610 and 1.093 mA/um. The top's
M7 peak (2.338 mA/um on ``VDD``) is on the strap over ``u_tile3``, which in this
solve draws its whole power at its M6 pins, so that figure is shaped by the
lumped load. The full table, with the top's M1 to M9 and the place of each
peak, is ``runs/ir/current_density.rst``. Only placement 7 was solved for
currents.
