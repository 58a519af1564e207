Top through global placement
============================

This is the first run of the top flow on the real tile (the tile's
``5_place`` database of this session) and the top RTL as it stood. We ran
``make top-place`` with the tile views written by ``make tile-views``.

Outline
-------

The tile abstract gave 74.142 x 295.920 um. The floorplan stage derives the
die from it:

* channel 9.990 um (the largest whole number of sites under 10 um);
* end columns 5.022 um (the smallest whole number of sites over 5 um);
* width 8 x 74.142 + 7 x 9.990 + 2 x 5.022 = 673.110 um;
* south strip 38 rows plus two rows of margin (10.800 um), sized for 40%
  utilization from the synthesized cell area (2,287 um2) and the area that
  the scan flops add (335 um2);
* height 295.920 + 10.800 = 306.720 um.

The plan's estimate of 555 x 280 um assumed a 60 x 240 um tile. The tile
came out at 74 x 296 um, so the die is about 20% wider and 10% taller.

Placement
---------

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - top cells after synthesis
     - 15,480
   * - scan flops, chains 0 to 2 (clk)
     - 1,497 each
   * - scan flops, chain 3 (ring_clk)
     - 105
   * - buffers from repair_design
     - 1,237 in 469 nets
   * - bump feed points (VDD / VSS)
     - 234 / 234
   * - WNS / TNS at SS, functional mode
     - -1,349 ps / -69.3 ns
   * - worst hold at SS
     - +35 ps

The worst paths are all on the reset bound (1.25 ns from ``rst_n``):

::

  Startpoint: rst_n (input port clocked by clk)
  Endpoint: u_disp.gen_tile[0].u_slice.u_cg_main.u_icg
  rst_n (in)                          118.09
  input201/Y (BUFx12_ASAP7_75t_L)     214.62
  ...
  slack (VIOLATED)                  -1349.36

``rst_n`` reaches the clock gates and slices of all eight dispatch links
along the 673 um strip, so the bound of one core period is not met by
buffering alone. Among register paths in ``clk`` the worst is the top's reset
synchronizer output into the tiles' ``disp_valid``, which runs unregistered
along the strip:

::

  u_tile0/disp_valid (scd_tile)   868.41 1214.57 -346.16 (VIOLATED)
  u_tile7/disp_valid (scd_tile)   868.41 1126.57 -258.15 (VIOLATED)

Both need an RTL change (a registered copy of the reset near each tile's
slice) rather than a flow setting. The figures rest on global placement,
ideal clocks and estimated wires.

Early sign-off
--------------

``signoff run signoff/scd_top.toml --early build/scd_top/5_place.odb`` gave
SIGNOFF FAIL: lock, placement (taps), constrained and exceptions passed, and
sdc failed on port delays that no ``[[timing.port]]`` entry of the limits
covers (the scan ports in ``func``, and every port in ``shift``). With those
delays removed, ``constrained`` fails instead (inputs and outputs without a
delay), so the limits need budgets for these ports before either check can
pass.

Not run
-------

Routing, the clock tree, the flow's own IR analysis and every sign-off
check beyond the early ones were not run. The shift-mode check in the flow
frees ``scan_en`` because OpenSTA passes no clock through an ICG whose SE is
held at 1.
