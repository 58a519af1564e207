Top: clock tree and routing
===========================

The first pass of ``scd_top`` past placement, at 4 threads, with the tile's
views written from the routed tile (``build/scd_tile/8_final.odb`` and its
SPEF, before the tile's ECO stage).

Clock tree
----------

The tree builder reads a macro's insertion delay from its Liberty
``max_clock_tree_path`` and puts macros on one tree with the clock gates. On
this top that gave 1,802 delay buffers and 3 to 10 ns of latency, so the tiles'
clock pins leave the net while the top's trees are built. Each clock then
reaches the eight tile pins through a binary tree of BUFx12 under the strip
(the pins arrive within 1 ps of each other), and BUFx4 stages go in front of
whichever side is earlier. The tile's latency is the midpoint of its view's
minimum and maximum, and the balance is struck on the mean of SS and FF,
because the tile's tree scales less between corners than the top's buffers.
In a run on views of the tile's globally routed database:

.. list-table::
   :header-rows: 1

   * - clock
     - SS, top / tile (ps)
     - FF, top / tile (ps)
   * - ``clk``
     - 692 / 657
     - 407 / 453
   * - ``ring_clk``
     - 612 / 574
     - 371 / 392

Hold repair added 3,580 buffers, mostly on scan-enable and scan-in paths,
which are repaired with ``scan_en`` free.

Global routing
--------------

The first global route overflowed and stopped after 50 extra iterations::

    [ERROR GRT-0116] Global routing finished with congestion.
    overflow 52,286 (M2 28,417, M4 12,208, M6 5,356, M3 4,477)

The tiles block M1 to M6, so every east-west wire of the top runs in the south
strip, which was 38 rows (10.8 um) high: about 500 usable horizontal tracks
against some 1,000 dispatch and result link wires and the syndrome bus. The
strip is now at least 200 rows; with its row edge on the 2.16 um grid it is
206 rows (56.16 um), and the die 663.984 x 349.920 um. Global routing then
finished with no overflow (usage 5.6%) in about a minute.

Pin access
----------

Detailed routing stopped in pin access::

    [ERROR DRT-0073] No access point for u_tile0/clk (scd_tile).
    (and for the clk pins of u_tile1, 2, 4, 5, 6, 7 and u_tile3/disp_data[0])

The tile origins were on the site grid but not on the M5 track grid. Channels
and end columns are now multiples of 0.432 um (channel 9.936 um, end columns
5.184 um), which puts every tile origin on the site, M3 and M5 grids. After
that one pin is left::

    [ERROR DRT-0073] No access point for u_tile0/disp_data[0] (scd_tile).

All eight tiles are one class for pin access now, so the error names the
first. Scratch sessions on the tree database, each running ``pin_access``
alone, gave the same error after moving the tiles by 0.048, 0.096, 0.432 or
0.864 um in x or 0.27 to 1.08 um in y, after removing every supply shape and
every top cell within 2 to 3 um of the pin, after renaming the net, setting it
special or disconnecting it, with other M3 track offsets at the top, and with
``-min_access_points 1``. Moves off the M5 grid brought the ``clk`` failures
back. ``disp_data[0]`` is the westmost south pin of the tile (M3,
11.049 to 11.073 um, 0.2 um deep) under an obstruction that covers M1 to M6.
The cause was not found in that pass. Those scratch sessions also read the
edited tile LEF before ``read_db``, which replaces the libraries with the ones
stored in the database, so the LEF edits among them never reached the router.

Cause and fix
~~~~~~~~~~~~~

Scratch sessions that read the technology, the cells and an edited tile LEF
and then the tree database as DEF (so that the edited master is the one used)
settled it, each with ``pin_access`` alone:

.. list-table::
   :header-rows: 1

   * - tile abstract
     - pin access
   * - as written (M3 pins 0.024 um wide)
     - DRT-0073 on ``u_tile0/disp_data[0]``
   * - ``disp_data[0]`` alone narrowed to 0.018 um
     - DRT-0073 on ``u_tile0/disp_data[10]``, the next M3 pin by name
   * - every M3 signal pin narrowed to 0.018 um
     - every one of the 2,224 pins has access

The tile's south pins are placed with a size of 0.024 x 0.2 um on both M3
and M5. M3's minimum width is 0.018 um and its width table allows 0.018,
0.09, 0.162 um and so on, so no legal M3 wire can end on a 0.024 um pin, and
the top's router finds no access point; the router reports only the first
pin of the tile master that fails, which is why one pin was named. The
abstract is now written with every signal pin narrowed to its layer's width,
centred in the drawn pin (82 M3 pins, see ``flow/top/tile_views.tcl``); the
tile's GDS keeps the drawn pins. The floorplan's pin size is unchanged in
this pass, since a change there rebuilds the tile; it is listed as open
work.

The route stage still keeps the global routes should detailed routing stop,
writes ``7_route.incomplete`` with the router's message, and lets the final
stage and sign-off run.

Detailed routing
----------------

With the narrowed abstract the top routes. Two runs, both at 4 threads on the
tile of ``tile_route.rst``:

.. list-table::
   :header-rows: 1

   * - run
     - flow
     - router
     - extracted timing (final stage)
   * - top 5
     - RTL d4b79f3; setup and hold repair on global-route parasitics before
       detailed routing (SS and FF scenes), incremental global route after
       each repair
     - 0 markers after 7 iterations, 24.5 min
     - setup +38.7 ps (SS), hold -58.0 ps (SS) and -36.2 ps (FF)
   * - top 6
     - as top 5, with the scan chains run through the tiles in the RTL and
       the top's own flops stitched after ``u_tile7``
     - 0 markers, stage 30.2 min
     - setup +29.0 ps (SS), hold -29.8 ps (SS) and -15.3 ps (FF)

The repair after global routing brought the estimate of top 6 from -82.0 to
-80.2 ps of setup and from -21.7 / -55.0 to -17.0 / -4.2 ps of hold (SS /
FF); after detailed routing and extraction setup reads +29.0 ps. The hold
misses are on the syndrome inputs: their budgets count from the mean clock
arrival of the top's registers, and the ingress slice's clock arrives up to
83 ps after that mean (top 5's report), because the top's register tree is
delayed to match the tiles' insertion delay.

Top 6 is the layout signed off in top sign-off 4.

ECO on the routed top
---------------------

``flow/top/eco.tcl`` (``make top-eco``) extracts in a session of its own,
splits clock leaves whose register sinks see more than 54 ps at SS into
groups at most 30 um wide with a twin buffer each, repairs on the extracted
parasitics, legalizes only new cells and routes incrementally. On top 6 it
added 18 twin buffers and changed 195 cells, and rerouted 387 nets. The
router stopped in its first pass with ``DRT-1231`` on a scan enable pin of
``u_disp.gen_tile[6].u_slice`` (a net the repair had not touched); after the
stage removed that net's wires and called the router again in the same
session, it ended after 64 iterations at 1,481 markers, 857 of them shorts
against the grid. Its timing on that layout: setup +19.4 ps, hold -9.3 ps
(SS) and -12.7 ps (FF). The stage is not in the chain to GDS.

ECO routing in fresh sessions
-----------------------------

The ECO stage now writes the repaired, globally routed database
(``7_eco_repaired.odb``) and runs detailed routing in a new OpenROAD session.
Should the router stop on a pin without an access point, that session lists
the nets it names in ``7_eco_retry.txt`` and ends with code 3; the next
session removes their wires as well and routes again. Run on top 6 as it was
(trial "ECO on top 6", tile 4's views, flow extraction in each stage):

- repair: 205 slew violations (74 buffers), 136 hold endpoints (145 hold
  buffers), 18 twin clock buffers; 247 new or changed cells, 470 nets to route
  again;
- route session 1: ``[ERROR DRT-1231] Pin
  u_disp.gen_tile\[6\].u_slice.out_data\[17\]$_SDFF_PN0_/SE does not have
  access point``, again the scan enable pin of the first ECO; one net listed;
- route session 2: 0 markers (``[INFO DRT-0199] Number of violations = 0``).
- After: setup +36.7 ps, hold -38.9 ps at SS on one endpoint
  (``u_disp.gen_tile[0].count[0]$_SDFFE_PN0P_/SI``, a scan path whose capture
  leaf a twin had split; the twin's new nets had no parasitics during the
  repair, ``EST-0027``), -27.6 ps at FF.

So the retry in a fresh session routes clean where the in-session retry ended
at 1,481 markers. Twins made in the ECO are timed without parasitics, so the
clock leaves are now split in the tree stage instead (below).

Clock leaves and tile output repeaters (trials on top 6's placement)
--------------------------------------------------------------------

Top 6 broke the 60 ps clock slew limit at TT on 75 register clock pins
(192.1 ps). The tree builder left leaves whose sinks lie up to 195 um apart
along the strip (``clknet_4_15__leaf_clk_regs``, 7 sinks), and leaf buffers
far from all their sinks (``clkbuf_2_2__f_ring_clk_regs`` at x = 478 um,
its four ``u_tctl.ring_out`` registers at x = 614 to 618 um). The tree stage
(``flow/top/cts.tcl``) now cuts each leaf's register sinks into groups at
most 40 um wide along x, gives every group but the nearest a twin of the leaf
buffer on the same parent net, and moves the buffer to the centre of the
group it keeps when it stands more than 20 um from it. Each trial ran the
tree, route, ECO and final stages on top 6's placed database with tile 4's
views; the figures are the flow's own extraction and a TT clock slew query
with the same views and SPEF (which gives 192.1 ps on 75 pins for top 6, as
sign-off did).

.. list-table::
   :header-rows: 1

   * - trial
     - tree stage
     - route stage (after repair on global routes)
     - ECO
     - final, flow extraction
   * - A0
     - leaves split along x, the top's own tile trees included
     - stopped after the tree: tiles 0 to 3 clocked at 355 ps and 4 to 7 at
       780 ps at SS, setup -215.9 ps; the split broke the tiles' balanced
       binary trees
     -
     -
   * - A
     - leaves into registers only (tile trees, buffers and inverters
       excluded); 53 leaves split
     - setup -73.4 ps, hold +15.6 (SS) / +15.0 ps (FF); 0 router markers
     - 6 twins, 233 cells, 462 nets; 0 markers in one session
     - setup +41.2 ps, hold +21.9 (SS) / +8.9 ps (FF); TT clock slew 104.7 ps
       on 4 pins (the ``ring_out`` registers, leaf buffer 140 um away); 79
       slew pins
   * - B
     - as A, and leaf buffers moved to their sinks: 26 leaves, 27 twins, 10
       buffers moved (up to 146.6 um)
     - setup -65.3 ps, hold -14.6 (SS) / -2.7 ps (FF); 0 router markers
     - 0 twins, 180 cells, 348 nets; DRT-1231 in session 1 (the same SE pin),
       0 markers in session 2
     - setup +1.9 ps, hold -0.3 ps (SS) / +10.5 ps (FF); TT clock slew 29.7 ps
       worst, no pin over 60 ps; 81 slew pins

The remaining slew pins are almost all on nets from the tiles' ``res_data``
outputs to the merger's link slices (``u_cmg.gen_link[7].u_slice.in_data[13]``
from ``u_tile7/res_data[13]``, 434 ps at SS against 320 ps): the tile drives
its outputs with cells sized for its view's load, and repair at the top
cannot resize a cell inside the tile. The tree stage now puts a BUFx4 just
below every tile output pin whose farthest load is more than 20 um away (255
repeaters on top 6's placement). Trial C ran the whole flow of 5e1f282 from
the tree stage on, again on top 6's placement with tile 4's views:

- tree stage: 255 repeaters, 27 twins; setup -187.6 ps, hold +15.9 ps on
  placement parasitics (as trial B);
- route stage: 0 router markers; the global-route estimate read -487.6 ps of
  setup after repair, but the extraction of the routed database (the ECO's
  first step) reads +44.5 ps, on ``scan_in[2]`` into ``u_tile0``;
- ECO: 0 twins, 80 slew violations and 109 hold buffers, 121 new or changed
  cells, 239 nets; 0 markers in the first route session;
- final, flow extraction: setup +1.0 ps, hold +3.5 ps (SS) and +9.7 ps (FF);
  TT clock slew 26.4 ps worst, no pin over 60 ps; 26 slew pins at SS, worst
  0.346 ns against 0.32 ns (top 6: 153, worst 0.447 ns).

The 26 slew pins left in trial C are all on the nets of two tile outputs,
``res_data[3]`` and ``res_data[13]``, of every tile; on ``u_tile0`` and
``u_tile7`` the pin is over the limit even at the input of the repeater just
below it, so the tile's own driver of those two outputs is too slow for any
load. That is for the tile's flow to mend (a buffer at each output pin);
``signoff/pending`` keeps the row.

The flat timing script's hold miss (``signoff_summary.rst``) ends inside
``u_tile2`` behind a clock gate whose clock reaches the register 363.7 ps
after the tile's clock pin at FF in flat timing. A likely cause, not yet
checked: the tile's views are written with an ideal driver on the clock port,
so the charge of the tile's internal clock trunk (the first stage inside the
tile takes 174.6 ps in flat timing) is not seen as it is behind the top's
leaf buffer; a root buffer at the tile's clock pin would make the view's
latency independent of the driver.

The top has not yet been built with this flow against the current tile, and
the trials are not signed off.

Top 7: trial C as the top's layout
----------------------------------

Top 6's synthesis, floorplan, grid, scan and placement stages are unchanged
in the flow of 5e1f282 (the placed database is byte-identical), so trial C is
what that flow builds with tile 4's views; it is top 7 from here on, with
GDS merged with tile 4's layout by the final stage's recipe. Top sign-off 5
judged it (``signoff_summary.rst``): clock slew, hold, routing, LVS pass;
setup misses by 8.6 ps at SS on one endpoint (``syn_tvalid`` into the enable
of ``u_sin.u_slice.u_cg_main.u_icg``), which the flow's extraction read as
+1.0 ps; 26 slew pins on ``res_data[3]`` and ``res_data[13]``. A first run of
sign-off 5 failed ``clocks`` only because the pending row for the clock slew
miss no longer had a miss under it; the row was removed and the run started
again.

Trial 8: the top on tile 6's routed views, before the tile's ECO
----------------------------------------------------------------

To see the top with tile 6's output and clock-pin buffers while the tile's
ECO ran, the flow of this commit (top ECO repairing setup to 25 ps) built
the top in a folder of its own (``make top-final TOP_BUILD=build/top_trial
TOP_TILE_BUILD=...``) on views written from tile 6's detailed-routed
database and its extraction (before the ECO, so not the tile that ships).
Stages at 4 threads: views 108 s, synthesis to grid 38 s, placement 286 s,
tree 475 s, route 1,544 s, ECO 1,511 s, final 45 s; no GDS, since the tile
has none yet.

- Tree stage: 255 tile-output repeaters; the tree put 16 BUFx4 delay buffers
  in series at the root of ``clk`` (``clkdelay_top_clk1966`` to ``1981``,
  about 400 ps at SS) to meet the tiles' insertion delay: the tile's pin sees
  clk at 343 ps and its registers at 436.4 ps inside the tile (SS), the
  top's registers at 812.4 ps. Tile 6's clock-pin buffer and its 173 um
  trunk are part of that internal figure; how much of the chain they cause
  was not separated.
- Route: 0 markers after 8 iterations; ECO: extraction read setup +9.0 ps
  and hold -27.6 ps (SS); repair put in 11 buffers and 89 hold buffers; the
  route sessions stopped twice on ``DRT-1231`` (scan enable pins), the third
  ended with 0 markers.
- After the ECO (flow's extraction, SS): setup -71.5 ps (TNS -125.1 ps),
  hold -4.2 ps; FF setup +223.6 ps, hold +6.0 ps. The worst paths are the
  syndrome inputs: ``syn_tdata[72]`` into ``u_sin.u_slice.skid_data[72]``
  carries four HB4 hold buffers (about 450 ps), and its capture register
  sees the clock 67 ps before the register that its input budget refers to;
  ``syn_tvalid`` into the ICG enable of ``u_sin.u_slice.u_cg_main`` at
  -52.4 ps.
- Slew and capacitance at SS (OpenSTA on the final netlist and SPEF with
  the trial's SS view, the SDC of mode func): no violator, where top 7 had
  26 slew pins on ``res_data[3]`` and ``[13]``; worst setup -67.3 ps, hold
  -7.3 ps in that session.

So the tile's output buffers cure the top's slew misses; the syndrome input
paths now bind, between hold buffers and the deeper tree. Not signed off.

Top 8: hold repair behind the input buffers
-------------------------------------------

Trial 8's syndrome inputs missed setup by 71.5 ps because the ECO's hold
repair put two of its four HB4 buffers on the 150 um net from the port to
the input buffer (``hold5927`` and ``hold5864``, 117 ps and 168 ps at SS into
5.4 fF and 10.2 fF). The stages of 6b82e94 hold every input-port net while
hold is repaired (``repair_hold`` in ``flow/top/common.tcl``, used in the
tree, route and ECO stages), so the buffers go behind the input buffers.

Top 8 is the first top on a finished tile of the current tile flow (tile 6
after its threshold-voltage ECO), built by ``make signoff`` at 4 threads
beside the tile's sign-off (so slower than trial 8): placement 515 s, tree
660 s, route 1,871 s, ECO 1,048 s, final 57 s, GDS 20 s. Both detailed
routes ended with no marker.

.. list-table::
   :header-rows: 1

   * - flow extraction
     - SS setup (ps)
     - SS hold (ps)
     - FF setup (ps)
     - FF hold (ps)
   * - trial 8, after its ECO
     - -71.5
     - -4.2
     - +223.6
     - +6.0
   * - top 8, before its ECO
     - +2.9
     - -33.8
     - +47.3
     - -14.0
   * - top 8, after its ECO
     - -0.6
     - +16.5
     - +47.3
     - +11.2

An OpenSTA query of our own on the final netlist and SPEF (SS, func) found
no slew or capacitance violator and read setup +3.9 ps. Sign-off 6 read
-11.8 ps on one endpoint, ``scan_in[0]`` into ``u_tile0``
(``signoff_summary.rst``).

Top 9a: scan inputs beside u_tile0, on tile 8
---------------------------------------------

Top 8's one setup miss was ``scan_in[0]`` into ``u_tile0`` (-11.8 ps at SS
in func): the scan inputs sat with the other test pins at x = 438.7 um, and
``u_tile0``'s ``scan_in`` pins are at x = 42.8 um, so three BUFx16f
repeaters took 238 ps. The floorplan of 3ba670f places ``scan_in[*]`` on the
south edge within 6 um of ``u_tile0``'s ``scan_in[0]`` pin
(``PPL-0067 ... region 36.78u-48.78u``).

Top 9a was built with that floorplan on tile 8's final views, in a worktree
of 5028bda with the new ``floorplan.tcl`` (4 threads): tree 338 s, route
1,631 s (10,535, 2,056, 1,677, 63, 7, 6, 6, 0), ECO 833 s (its route step
358, 28, 17, 0), final 46 s. Flow extraction after the ECO: SS setup
+39.2 ps, hold +16.1 ps; FF setup +72.9 ps, hold +15.0 ps.

Its sign-off (``signoff_summary.rst``) reads setup +34.3 ps and hold
+15.0 ps. A top on tile 9's views was started and stopped unfinished at this
landing, so no top has yet been built on tile 9.

Top 10: on tile 10's views, with the flow's reset target
---------------------------------------------------------

Top 10 is built by ``make top-final TOP_TILE_FIRST=`` in the main build
folder on tile 10's views, with the flow of f7aec10. Its one change is the
flow's bound on the reset path to each tile's ``rst_n`` pin
(``set_flow_reset_target`` in ``flow/top/common.tcl``), read after the
constraints in the place, tree, route and ECO stages. The tile's view gives
the tile's part of the reset bound as a setup of 407.4 ps at ``rst_n`` (tile
8's view: 568.8 ps), taken against the tile's internal clock, which the
bound's ``-ignore_clock_latency`` then drops; the flow therefore bounds the
path to the tile pins by 1,250 ps less the view's longest internal clock
path, ``flow reset bound to the tiles' rst_n pins: 806.6 ps (1250 ps less
the view's 443.4 ps of clock latency)``.

Stage figures (flow, 4 threads, beside the tile's sign-off): synthesis
27 s, floorplan 5 s, grid 13 s, scan 29 s, placement 83 s (the reset path
to ``u_tile7`` arrives at 443.9 ps against 399.2 ps allowed, -44.7 ps), tree
483 s, route 1,986 s (markers 10,310, 2,154, 1,574, 48, 10, 9, 9, 0), ECO
1,303 s (its route step went 481, 40, 34, 0 in a second session, after the
first stopped in pin access on ``net976``), final 55 s, GDS 17 s. The ECO
read setup -33.3 ps against the flow's reset target, on the path to
``u_tile7/rst_n``; the final reports, with the constraints alone, read SS
setup +9.3 ps and hold +15.8 ps, FF setup +48.3 ps and hold +15.0 ps.

The tree stage's hold repair inserted 3,546 hold buffers and ended at
-112.8 ps at SS (top 9a: 3,503 buffers and +15.2 ps), with
``RSZ-0064 Unable to repair all hold checks within margin``; the misses are
``scan_en`` into ``u_disp``'s SE pins, which the flow times with
``scan_en`` free. The route stage's and the ECO's hold repair left them too
(-102.9 ps). The cause was not found before landing. Sign-off holds
``scan_en`` constant in both modes, so its hold checks do not see this path;
flat timing's shift sessions, which free ``scan_en``, do (-95.2 ps).

Sign-off 10 (``signoff_summary.rst``) finds one net over the electrical
limits: ``wire5176/Y`` drives 24.9 fF (23.04 fF allowed) and
``u_sin.push_valid[6]/D`` sees 0.499 ns of slew at SS. Flat timing with both
SPEFs reads -14.3 ps on the reset bound (tile 8 and top 9a: -229.4 ps): the
top takes 402 ps to ``u_tile7``'s pin and the tile 836 ps inside it.

Trial on the rebuilt tile's tree-stage views: scan_en pin buffer and a second ECO round
---------------------------------------------------------------------------------------

The build machine was replaced between sessions, so both levels are rebuilt
from an empty build folder (tile 11 and top 11, below). While the tile
routed, a top was built in a separate worktree on views written from the
rebuilt tile's tree-stage database (``6_cts.odb``, placement parasitics), to
try the top's flow changes before the real top ran. Its figures depend on
those early views and say nothing about the final top's timing.

**scan_en hold.** With the flow of 55ee797, the trial's tree stage inserted
3,538 hold buffers and ended at -110.1 ps at SS (FF -57.2 ps) with
``RSZ-0064 Unable to repair all hold checks within margin`` on
``u_disp.gen_tile[5].gen_entry[1].u_entry.q[47]$_DFF_P_/SE``, as top 10 did
(-112.8 ps). The path reported in a session on that database::

     6   15.0   46.8   26.8  702.0 v scan_en (in)
                64.1    0.0  702.0 v u_disp.gen_tile[5].gen_entry[1].u_entry.q[47]$_DFF_P_/SE (SDFHx1_ASAP7_75t_L)
                            -106.3   slack (VIOLATED)

``scan_en``'s port net drives six loads directly: the placement stage's
``buffer_ports`` skips inputs under case analysis, and ``repair_hold`` in
``flow/top/common.tcl`` holds every port net, so no hold buffer could go in
front of those SE pins. The tree stage now puts one BUFx4 at the pins of
``scan_en`` and ``test_mode`` (``buffer_test_ports`` in ``flow/top/cts.tcl``;
``scan_en: 6 loads moved behind a buffer at its pin``; ``test_mode`` already
had one load, a buffer). On the same placement the tree stage then inserted
3,535 hold buffers and ended at +14.8 ps (SS) and +14.4 ps (FF) of hold,
setup unchanged (-185.3 ps on the trial's views, on ``scan_out``).

**Second ECO round.** The ECO's repair now uses slew and capacitance margins
of 20% (10% before), and its route step counts the slew and capacitance
violators on the flow's extraction of the routed result; if any remain, a
second round repairs that result with its own SPEF. In the trial (route
2,004 s, markers 10,310, 2,141, 1,626, 66, 13, 13, 0), round 1 repaired 21
slew nets and 109 hold endpoints (132 new or changed cells, 262 nets; route
756, 48, 35, 0), and its routed result still had two violators::

    u_sin.push_valid[6]$_SDFF_PN0_/D      320.00  413.37  -93.37 (VIOLATED)
    wire5270/Y                            320.00  396.50  -76.50 (VIOLATED)
    eco: 2 slew and 0 capacitance violators after round 1; round 2

These are the load pin of top 10's sign-off miss and a buffer that round 1
itself had placed, so the net was made worse by the ECO's own route, after
its repair had read the pre-ECO parasitics. Round 2 resized one cell and
added two buffers (7 cells, 13 nets; route 158, 2, 1, 0) and ended with
``after repair: 0 slew and 0 capacitance violators``. The ECO took 1,734 s
(top 10: 1,303 s). The trial's final report read SS setup -23.6 ps (on
``scan_out[2]``, with the tree-stage views), hold +15.1 ps (SS) and
+15.0 ps (FF).

Top 11: both levels from an empty build folder
----------------------------------------------

Top 11 is the top built by ``make signoff`` at 55ee797 plus b51647a's tree
stage (the run read each stage's script when the stage started; the
commits between them change only records), on tile 11's views (tile 11 is
tile 10's layout again, ``tile_route.rst``). Its flow changes against top 10
are the two tried above: the pin buffer on ``scan_en`` and ``test_mode`` in
the tree stage, and the ECO's 20% margins with the second round.

Stage figures (4 threads, beside the tile's sign-off): synthesis 31 s,
floorplan 7 s, grid 12 s, scan 38 s, placement 112 s (reset path to
``u_tile7``: -44.65 ps against the flow's target, as top 10), tree 511 s
(``scan_en: 6 loads moved behind a buffer at its pin``; hold +14.7 ps at SS,
+14.4 ps at FF, where top 10 ended at -112.8 ps with RSZ-0064), route
1,976 s (markers 10,412, 2,003, 1,667, 71, 6, 5, 5, 0), ECO 1,342 s, final
52 s, GDS 17 s.

ECO round 1 read, on the routed top's extraction, setup +5.2 ps at SS
(the worst endpoint ``u_tile7/rst_n`` against the flow's reset target, which
top 10's ECO had left at -33.3 ps) and hold -16.0 ps (SS) and -10.6 ps (FF);
it repaired 19 slew nets with 25 buffers and inserted 158 hold buffers
(183 new or changed cells, 357 nets). Its setup repair could not rebuffer the
reset chain (``RSZ-0075 makeBufferedNet failed for driver wire818/Y`` and
the other repeaters on it). The first route session stopped in pin access
(``DRT-1231`` at ``u_cmg.gen_link[2].u_slice.out_data[50]``'s SE pin); the
second went 795, 62, 59, 0. After it: setup +3.0 ps, hold +15.9 ps (SS) and
+6.3 ps (FF), ``after repair: 0 slew and 0 capacitance violators``, so no
second round ran. The final stage's reports, with the constraints alone:
SS setup +8.1 ps and hold +15.9 ps, FF setup +46.8 ps and hold +6.3 ps
(``u_disp.gen_tile[3].u_slice.out_data[41]`` into
``u_cmg.u_out.main_valid``), no slew, capacitance or fanout violator.

Top 12: tile input slew, scan_out pins and an input hold allowance
------------------------------------------------------------------

Top 11's flat timing (``scripts/flat_timing.sh`` in ``make signoff``) read
three misses that the top's sign-off, which times each tile by its view,
did not:

- setup -17.4 ps at SS from ``gen_link_reset[7].u_rst_sync/stage2`` through
  ``u_tile7/res_ready`` into ``u_tile7/u_pwb/u_mask_cg.u_icg/ENA``. The
  top's ``_27127_`` (NOR2x1) drove the 23 fF net to ``res_ready`` with a
  298 ps edge::

       1   23.1280    0.2894    0.1313    1.1663 ^ _27127_/Y (NOR2x1_ASAP7_75t_L)
                      0.2981    0.0289    1.1952 ^ u_tile7/res_ready (scd_tile)

  The view's setup constraint at ``res_ready`` is a scalar, 249.5 ps, taken
  at the ideal input slew of an SDC without driving cells. Flat, the tile's
  input buffer took 84 ps from the pin at that edge, and the path from the
  pin to the gate's enable less the gate's clock latency from the tile's
  clock pin, plus its setup time, came to 332.8 ps: 83 ps more than the
  view allows. A query on top 11 (SS, its SPEF) found 1,744 signal inputs
  of the tiles, 200 of them over 50 ps, 153 over 80 ps and 19 over
  150 ps.
- setup -10.5 ps at SS on ``scan_out[2]`` in func: ``output382`` sat beside
  the chain's last flop at x = 49 um and drove 455 um of wire to the pin at
  x = 504 um (460.7 ps). At sign-off this was the top's worst func setup
  path (+3.5 ps). Each chain runs from ``u_tile7`` through the top's flops
  from east to west, so it ends at the west end of the strip, while the
  floorplan put ``scan_out`` beside the other test pins.
- hold -2.5 ps at SS in shift on ``syn_tdata[69]``: the mean register
  arrival that the port budgets count from is 664.4 ps across both levels
  and 679.9 ps over the top's own registers, so a port path with the
  flow's 15 ps of hold margin kept only +13.0 ps at sign-off, and less flat.

Changes (f1cea35):

- ``flow/top/tile_views.tcl`` gives every signal input of each Liberty view
  a ``max_transition`` of 60 ps (216 pins; clocks and supplies keep none),
  so that the top's repair and its sign-off hold the drivers to an edge
  near the one the view was written for.
- ``flow/top/floorplan.tcl`` puts ``scan_out*`` just east of the scan
  inputs, at the chains' west end.
- ``flow/top/common.tcl`` (``set_port_hold_allowance``): the tree, route and
  ECO stages repair hold against a minimum input delay 20 ps below the
  budget's 0 on the 134 clocked inputs of ``clk`` and the 9 of
  ``ring_clk``; the committed SDC, which sign-off reads, is unchanged.

Stage figures (4 threads): views 132 s (three sessions), synthesis 24 s, floorplan
5 s, grid 12 s, scan 35 s, placement 75 s (``repair_design``: 387 slew
violations, 825 buffers), tree 416 s (3,644 hold buffers; hold +14.9 ps at
SS and +14.7 ps at FF; setup -59.5 ps at SS on ``u_tile7``'s reset pin
against the flow's reset target of 806.6 ps), route 1,688 s (44 slew nets,
78 buffers, 203 hold buffers; markers 10,343, 2,014, 1,449, 41, 8, 8, 0),
ECO 1,974 s, final 49 s, GDS 17 s.

ECO round 1 read setup +12.1 ps and hold -34.7 ps (SS) and -22.5 ps (FF) on
the routed top's extraction; it repaired 28 slew nets with 30 buffers and
inserted 219 hold buffers (250 new or changed cells). The first route
session stopped in pin access (``DRT-1231`` at
``u_cmg.gen_link[6].u_slice.out_data[12]``'s SE pin), the second went 943,
59, 34, 1, 1, 0. After it: setup -18.7 ps against the flow's reset target,
hold +28.1 ps (SS) and +4.5 ps (FF), and one slew violator::

    u_tile2/ring_in[4]                     60.00  102.86  -42.86 (VIOLATED)

so a second round ran: 6 slew nets (5 buffers), 2 cells upsized on the
reset chain (``RSZ-0075 makeBufferedNet failed`` on its repeaters again), 6
hold buffers, 13 new or changed cells; route 107, 4, 4, 0. After it: setup
+22.0 ps, hold +31.8 ps (SS) and +14.9 ps (FF), ``after repair: 0 slew and
0 capacitance violators``. The final stage's reports, with the constraints
alone: SS setup +54.3 ps and hold +33.6 ps, FF setup +261.1 ps and hold
+14.9 ps (top 11: +8.1, +15.9, +46.8 and +6.3 ps); 30,744 cells besides
fill and decap.

Top sign-off 12 (``signoff_summary.rst``): SIGNOFF OPEN with 27 checks
passed and only ``power`` and ``ir`` open; setup +54.3 ps at SS (top 11:
+3.5 ps), hold +14.9 ps at FF (top 11: +6.3 ps), ``electrical`` passes with
the 60 ps limit at every tile input. Flat timing on top 12: setup
+15.2 ps (top 11: -17.4 ps), SS hold +28.4 ps (top 11: -2.5 ps); hold
-2.4 ps at FF into ``u_tile5/u_wm/events[25]`` from ``u_tile5/disp_data[25]``,
where the tile's view leaves out the derates (trial 13, next section).

Trial 13: tile views with the derates in their input constraints
----------------------------------------------------------------

Flat timing of top 12 left hold -2.4 ps at FF (TNS -10.6 ps) on paths from
the top's dispatch registers into ``u_tile5/u_wm/events[25]`` and two
registers of ``u_tile4``, which top sign-off 12, timing the tile by its FF
view, passes. In a session of the tile alone at FF (its SPEF and the
views' SDC), the path from ``disp_data[25]`` to ``u_wm/events[25]`` asks
151.8 ps of hold after the clock pin's edge for falling data, and 133.2 ps
with the SDC's derates removed (``unset_timing_derate``), which is the FF
view's value. ``write_timing_model`` leaves the derates out: the view is
optimistic at each input by 5% of the tile's clock and data delays behind
it, for setup as for hold (``res_ready`` at FF: setup 111.3 ps in the
view, 135.4 ps derated).

``flow/top/tile_views.tcl`` gained a correction, written in a worktree
and run there as trial 13 (tile 11's databases copied in, top built with
``make top-final`` in a build folder of its own): for each signal input and
edge, the constraint is taken from the pin's arrival and slack at its input
buffer with and without the derates, and the difference is added to the
view's constraints (427 of them at each corner; at most 38.7 ps at SS,
29.5 ps at TT, 24.1 ps at FF; at FF ``disp_data[25]`` hold 133.2 to
151.8 ps). Trial 13 is top 12's flow on these views.

Stage figures: views 173 s, tree 362 s (3,645 hold buffers; setup -88.5 ps
at SS against the flow's reset target, hold +14.9 / +14.7 ps), route
1,528 s, ECO 2,516 s (round 1 read setup -35.9 ps and hold -41.1 ps (SS)
and -25.0 ps (FF); the ECO ended at setup -35.5 ps against the flow's
targets, hold +31.8 / +15.0 ps, 0 slew and capacitance violators). The
final stage's report, with the constraints alone: SS setup -24.6 ps on
``scan_in[0]`` into ``u_tile0`` (and -14.9 ps on ``scan_in[2]``), SS hold
+31.8 ps, FF setup +265.0 ps, FF hold +15.0 ps. The hold repair had put
216 ps of delay cells between ``input196`` and ``u_tile0/scan_in[0]``
(HB4xp67 twice, BUFx4 twice), against the raised hold constraint of that
pin (SS view: 166.2 to 202.5 ps for falling data), and its setup
constraint rose as well (-114.0 to -78.1 ps), so the port's func window
(0 to 625 ps of input delay) no longer fits.

Flat timing of trial 13 (1,166 s): FF hold +6.3 ps in both modes (the
tile's own worst, ``u_tile1/u_bsch.pop_pointer[4]``; top 12: -2.4 ps), SS
hold +28.4 ps, and setup -39.4 ps at SS in func into
``u_tile0/u_xbar/g_rdata[0].word_q[24]/SI``, the first flop of the chain
behind ``scan_in[0]``.

The correction does what it was written for, but with it the top misses
setup on its scan inputs in func, so it is committed switched off
(``correct_derates`` in ``flow/top/tile_views.tcl``) and top 12 stays the
top of record. No sign-off was run on trial 13. The scan inputs' func
budget and the hold allowance on them come next.

Why ``scan_in[0]`` no longer fits, read from trial 13's views and its
final report (not run further): at FF the corrected view asks 201.5 ps of
hold at ``u_tile0/scan_in[0]`` after the tile's clock pin (179.8 ps before
the correction), since the pin feeds the first scan flop of a chain almost
directly while the tile's clock tree is about 440 ps deep (443.4 ps at SS).
The hold repair, working against that constraint and the flow's 20 ps
allowance below the minimum input delay of 0, inserted four cells that take
216 ps at SS. In func the port's budget is 625 ps of the 1,250 ps period
(the ``scan_*`` entry of ``signoff/scd_top.toml``, beyond the
specification), which with the raised setup constraint (-78.1 ps at SS)
leaves 226 ps from the port to the tile's pin at SS, of which the input
buffer takes 34 ps. Both ends of that window are this project's choices: a
narrower func budget for the idle scan inputs, or no hold allowance on
them, would let the correction be switched on.

Top 13: derate correction on, scan inputs' func budget at a tenth of the period
-------------------------------------------------------------------------------

Top 13 is top 12's flow with the two changes that trial 13 called for
(f05a9a3): ``correct_derates`` is on in ``flow/top/tile_views.tcl``, and
``scan_in[0]`` to ``[2]`` get a func input budget of 125 ps (a tenth of the
period, was 625 ps) in ``constraints/scd_top_func.sdc``, with ``scan_in[3]``
at 2,000 ps of its 20 ns ``ring_clk`` period. In func the chains carry no
data, since ``scan_en`` is held at 0, but the tile's view has no modes and
times each scan input against its first scan flop, whose hold constraint is
about the tile's clock insertion (201.5 ps at FF). The delay that meets it
takes about 216 ps at SS, which the old window of 625 ps could not hold
beside the raised setup constraint. With the tester holding the scan inputs
for all but 125 ps of the cycle in func, the path gets the rest. The
``scan_*`` entry of ``signoff/scd_top.toml`` gives the same budget
(``input_pct`` 0 to 10).

It was built with ``make top-final TOP_TILE_FIRST=`` at 335d797 on tile
11's views. The views' correction raised 427 constraints at each corner, by
up to 38.7 ps at SS and 24.1 ps at FF. Stage figures (4 threads): tree
474 s, route 1,921 s, ECO 2,333 s in two rounds.

- ECO round 1 inserted 159 hold buffers. Its route session, with the scan
  enable nets routed afresh, went 3,463, 540, 275, 16, 1, 0 markers and did
  not stop on ``DRT-1231``.
- Round 2 ran for two slew violators on ``u_tile2/ring_in[6]`` and ``[4]``
  and inserted 16 hold buffers; route 2,833, 482, 251, 15, 0.

The final stage's reports, with the constraints alone: SS setup +28.1 ps
(``rst_n`` into ``u_cmg.grant[1]``, top 12 +54.3 ps on the same reset
bound), SS hold +31.9 ps, FF setup +265.3 ps and FF hold +15.0 ps.

Top sign-off 13 on this layout was cut off by a machine stop about half an
hour in (``signoff_summary.rst``), and the build folder went with the
machine, so no record of its power, IR or DRC figures was kept. Flat timing
and the per-placement IR script were not run to the end on top 13 either
(the IR script had finished placement 0 at 0.773%).

Top 14: the reset bound into the tiles on tile 13's views
---------------------------------------------------------

Top 14 was built by ``make signoff`` at 50bd92a on tile 13's views. Its
tree stage read -153.5 ps at SS, every miss on the flow's reset bound to the
tiles' ``rst_n`` pins, and its route stage -176.9 ps; its ECO was stopped
with the session. Top 13 had met the same bound on tile 11's views with
+28.1 ps. The tree stage's report:

::

    flow reset bound to the tiles' rst_n pins: 824.4 ps (1250 ps less the view's 425.6 ps of clock latency)
         1   13.84   41.52   30.25   30.25 v rst_n (in)
         1   24.16   19.17   33.68   63.93 v wire1192/Y (BUFx16f_ASAP7_75t_SL)
         2   20.48   23.23   83.55  147.48 v wire1191/Y (BUFx16f_ASAP7_75t_SL)
         3   26.68   21.96   68.10  215.58 v wire1001/Y (BUFx16f_ASAP7_75t_SL)
         2   24.01   25.25   90.18  305.76 v load_slew998/Y (BUFx16f_ASAP7_75t_SL)
         3   25.22   21.29   72.69  378.45 v wire996/Y (BUFx16f_ASAP7_75t_SL)
         2    5.37   18.46   79.78  458.23 v wire994/Y (BUFx12f_ASAP7_75t_SL)
                     18.89    1.85  460.09 v u_tile7/rst_n (scd_tile)
                            824.40  824.40   max_delay
                           -517.79  306.61   library setup time
                                    -153.48   slack (VIOLATED)

Two causes, read from this report and the database:

- The bound was too tight. The view's setup constraint at ``rst_n``
  (517.8 ps) is the path inside the tile less the clock arrival at the
  register where it ends. The flow added back the view's longest clock path
  (425.6 ps), which on tile 13 is 115 ps later than the clock of that
  register, since its SRAMs and the trunk repeater moved the latest clock
  pins. The path inside the tile, computed in the view session with the
  derates and the setup time, is 828.2 ps, so flat timing allows the top
  421.8 ps to the pins where the flow asked for 306.6 ps.
- The path took 460 ps for 300 um. The buffers that ``repair_design`` put
  on ``rst_n`` follow its Steiner tree: from the port at x 325 um the path
  runs to ``wire1192`` at x 270 um, ``wire1191`` at x 165 um, and back east
  through x 245, 377, 489 and 615 um to ``u_tile7``'s pin at x 626 um,
  about 650 um of wire.

The fixes (46ce1f8):

- Each tile view carries the reset path inside the tile as a comment
  (``flow/top/tile_views.tcl``), and ``set_flow_reset_target`` bounds the
  top's path to 1,250 ps less that path, with the pin's setup constraint
  added back since the timer takes it off the bound.
- ``build_reset_spine`` in ``flow/top/place.tcl`` splits the tiles' part of
  the net off before ``repair_design``: a BUFx12f below each tile's
  ``rst_n`` pin drives that tile, its link synchronizer and the next buffer
  outward, and a BUFx16f root beside the port, on the port's net, drives the
  first buffer on each side. The port buffer keeps the top's own
  synchronizers. The first trial put the root on the port buffer's net,
  which global placement had pulled away from the port, and read -262.7 ps
  (206 ps on each of two wires to the root); the port buffer is now placed
  at the port and the root takes the port's net.

Trial on tile 13's views (scratch folder, place and tree stages of
46ce1f8 on top 14's scan database): placement met every path, the reset
into the tiles with +142.2 ps and ``syn_tready`` (``rst_n`` through the
ingress synchronizer) with +21.2 ps. The tree stage read SS setup
+21.9 ps, SS hold +14.9 ps and FF hold +14.7 ps (top 14: -153.5, +14.9 and
+14.7 ps).

Top 15: the reset spine and the tile's own reset path, on tile 13a's views
--------------------------------------------------------------------------

Top 15 was built by ``make signoff`` at 5af7369 (flow of 46ce1f8) on tile
13a's views, from synthesis, beside the tile's sign-off, in 6,691 s (peak
11.3 GB): synthesis 48 s, floorplan 9 s, grid 28 s, scan 80 s, placement
166 s, tree 694 s, route 3,588 s, ECO 1,967 s, final 78 s, GDS 26 s. The
stages ran beside a CI trial until 04:30, which slowed the route (top 14:
2,884 s).

::

    flow reset bound to the tiles' rst_n pins: 420.7 ps at the pins (1250 ps less the tile's 829.3 ps), set as 939.6 ps with the pin's 518.9 ps setup
    reset spine: 4 buffers west and 4 east of the root, 9 loads left on the port buffer

.. list-table:: Top 15's stages at SS and FF (flow constraints, 4 threads)
   :header-rows: 1

   * - stage
     - SS setup (ps)
     - SS hold (ps)
     - FF hold (ps)
     - top 14 SS setup (ps)
   * - placement
     - +0.0 (WNS at the flow's target, no miss)
     - +35.4 (worst min)
     -
     - -159.6
   * - tree (3,643 hold buffers)
     - +21.9
     - +14.9
     - +14.7
     - -153.5
   * - global route, after repair (216 hold buffers)
     - +7.2
     - -17.4
     - -10.6
     - not read
   * - ECO, after round 1 (26 slew nets, 135 hold buffers)
     - +28.3
     - +4.3
     - -0.4
     - not reached
   * - final
     - +28.3
     - +4.3
     - -0.4
     - not reached

The route went 10,653, 1,985, 1,457, 38, 7, 7, 0 markers and the ECO's
route 3,684, 533, 335, 1, 0, in its first session. The one FF hold miss the
flow leaves is a scan path between two of the top's own scan flops:

::

    Startpoint: u_cmg.gen_link[1].u_slice.out_data[56]$_SDFF_PN0_
    Endpoint: u_tctl.u_status.hold[12]$_DFF_P_
                 42.92    1.85  444.88 v u_tctl.u_status.hold[12]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)
                         10.00  476.54   clock uncertainty
                        -35.42  441.12   clock reconvergence pessimism
                          4.17  445.29   library hold time
                                 -0.41   slack (VIOLATED)

The ECO ran one round only, since its second round runs for slew and
capacitance violators and there were none; a hold miss alone does not start
one. The sign-off judges this path in the shift mode.

Top sign-off 15 (``signoff_summary.rst``) fails ``slack`` on exactly that
path, -0.4 ps at FF in both modes, and flat timing of tile 13a and top 15
finds the same path and nothing else short. Flat timing reads the reset
bound through the hierarchy with +126.4 ps at SS (into
``u_tile0/u_seam/remote[189]``; top 10 on tile 10: -14.3 ps).

A scratch trial of the top ECO at 1ecb51f, from top 15's routed database in
a folder of its own on cores 11 to 14, repeated round 1 to the same figures
and then started round 2 on the hold miss:

::

    eco: 0 slew and 0 capacitance violators and -0.4 ps of hold after round 1; round 2
    eco round 2 on 7_eco_round1
    [INFO RSZ-0046] Found 8 endpoints with hold violations.
            0 |       0 |       0 |            0 |    +0.0% |  -0.412 |  -0.412 | u_tctl.u_status.hold[12]$_DFF_P_/SI
    [INFO RSZ-0032] Inserted 8 hold buffers.

We stopped it in round 2's route step at 06:53, when flat timing and the IR
placements had started beside the top's sign-off and the machine had 7 GB
of memory left. Round 2's route step was then run alone from its repaired
database (``ECO_STEP=route ECO_ROUND=2``, 07:29 to 07:58): 3,174, 441, 238,
0 markers, and on the flow's extraction

::

    SS max: worst slack 28.2 ps, total negative slack 0.0 ps
    SS min: worst slack 21.6 ps, total negative slack 0.0 ps
    FF max: worst slack 236.7 ps, total negative slack 0.0 ps
    FF min: worst slack 15.0 ps, total negative slack 0.0 ps
    after repair: 0 slew and 0 capacitance violators

This scratch database was not taken through the final stage or a sign-off.

Top 16: top 15's flow with the ECO's second round
-------------------------------------------------

Top 16 was built by ``make signoff`` (started at 08:12 on 69daeda, from an
empty build folder) on tile 13b's views, which equal tile 13a's (the reset
path comments read 829.3, 669.4 and 586.9 ps at SS, TT and FF). Its flow is
top 15's with the ECO of 1ecb51f, where a hold miss on the flow's extraction
after round 1 starts round 2. It ran beside the tile's sign-off until 10:52
and alone after that.

.. list-table::
   :header-rows: 1

   * - stage
     - time (s)
     - top 15 (s, beside other runs)
   * - synthesis to placement
     - 182
     - 166 (placement alone)
   * - tree
     - 412
     - 694
   * - route
     - 1,713
     - 3,588
   * - ECO
     - 1,838 (two rounds)
     - 1,967 (one round)
   * - final, GDS
     - 52, 19
     - not kept
   * - ``make top-final`` in all
     - 4,217 (peak 11.3 GB)
     - 6,691

Every stage gave top 15's figures up to the end of the ECO's round 1
(-0.4 ps at FF on ``u_tctl.u_status.hold[12]``'s scan input). Round 2 then
did what the scratch trial had done:

::

    eco: 0 slew and 0 capacitance violators and -0.4 ps of hold after round 1; round 2
    [INFO RSZ-0046] Found 8 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 8 hold buffers.
    (route: 3,174, 441, 238, 0 markers)
    after repair:
      SS max: worst slack 28.2 ps, total negative slack 0.0 ps
      SS min: worst slack 21.6 ps, total negative slack 0.0 ps
      FF max: worst slack 236.7 ps, total negative slack 0.0 ps
      FF min: worst slack 15.0 ps, total negative slack 0.0 ps
    after repair: 0 slew and 0 capacitance violators

Top 17: the merged-seam RTL and the tiles' merge outputs
--------------------------------------------------------

Top 17 is top 16's flow on the RTL of the merged-seam changes: the ingress
(``scd_sin``) with its group rule and registered round checks, the
dispatcher's run entries (``scd_disp``), and the tiles' ``seam_w_merge`` and
``seam_e_merge`` wired to the ingress. It was started by hand at 08:52
(``make tile-views`` and ``make top-final``, 4 threads) on the views of tile
14's first ECO, beside the tile's ECO runs:

.. list-table::
   :header-rows: 1

   * - stage
     - time (s)
   * - views, synthesis, floorplan, grid, scan, placement
     - 243, 44, 7, 18, 48, 96
   * - tree
     - 512
   * - route
     - 2,187
   * - ECO (two rounds)
     - 2,950
   * - final, GDS
     - 63, 21

The tile changed under it twice (``runs/tile_route.rst``, Tile 14): its
views were replaced at 09:43, during the top's route, with those of the
tile's first hold ECO, and at 10:30, during the top's ECO, with those of the
second. So synthesis to route used the first views, and the ECO (09:45 to
10:33) the second; the third were written from 10:28 to 10:30, and which
of them the ECO's last sessions read was not checked. The final stage and
sign-off read the third views, and the GDS holds the final tile. The views differ in the ``ring_rst_n`` setup arc (285.7 to
369.5 ps at SS) and, in the third, the arcs of the scan inputs that got hold
buffers. A build from this tree would start again at synthesis, on the third
views.

::

    routed, before repair:
      SS min: worst slack 7.5 ps, total negative slack 0.0 ps
      FF min: worst slack -9.3 ps, total negative slack -65.0 ps
    eco: 1 slew and 0 capacitance violators and 12.9 ps of hold after round 1; round 2
      SS max: worst slack 32.3 ps, total negative slack 0.0 ps
      SS min: worst slack 22.6 ps, total negative slack 0.0 ps
      FF min: worst slack 15.0 ps, total negative slack 0.0 ps
    u_tile1/rst_n                          60.00   60.99   -0.99 (VIOLATED)
    eco: 1 slew and 0 capacitance violators and 15.0 ps of hold remain after round 2

One slew miss is left: ``u_tile1/rst_n`` at 60.99 ps against the 60 ps that
the tile views give every signal input, on the reset spine. The ECO's
``repair_design`` runs on wire-load estimates (``EST-0027``, no estimated
parasitics) and did not touch it in either round.
