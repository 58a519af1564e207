Tile: clock tree to GDS
=======================

The first pass of ``scd_tile`` from the placed scan netlist to GDS, at 4 threads,
from commit 7dc9453 and the stages added after it (``flow/tile/cts.tcl``,
``repair.tcl``, ``grt.tcl``, ``route.tcl``, ``eco.tcl``, ``final.tcl``).
Timing is at SS unless a line says otherwise.

Clock tree
----------

The first three tree runs were stopped or failed, each for a reason of our own:

- ``[ERROR CTS-0118] No phyiscal master cell found for dummy cell
  INVx2_ASAP7_75t_L.`` The Liberty was read after the database. It is now read
  first.
- Before the tree, ``rst_n`` to ``disp_ready`` missed by 474.6 ps against a
  500 ps tile share of the reset bound, because the output external delay
  (375 ps) is taken from the bound too. The handshake outputs keep the whole
  1,250 ps, and the bound into the tile's registers is 1,000 ps (the top keeps
  250 ps for its own reset tree).
- Hold after the tree read -396 ps: the port budgets were set before the tree,
  against a latency of zero. The stages now set ``::clock_tree_built`` and read
  the constraints again once the tree stands, as sign-off does.
- The SRAM clock pins are taken off the clock net for the build and hung on the
  nearest leaf of the register tree after it. A name pattern that also matched
  a gated leaf (``clknet_leaf_29_u_cres/recheck_clk``) put two banks on a gated
  clock. The pattern now matches only leaves of ``clk`` itself (36 of them).

The tree leaves 204 ps of setup skew: ungated leaves sit at about 150 ps, the
registers behind clock gates at up to 413 ps, and the SRAMs on the ungated
leaves at 146 to 231 ps. Setup repair takes the flop-to-SRAM paths that this
costs, and hold repair the short ones.

Routing
-------

Global routing with an adjustment of 0.25 on M2 to M5 had no overflow. The
detailed router started at 36,742 markers, mostly ``eolKeepOut`` and shorts on
M2 and spacing on M3, and converged in ten iterations (51 minutes):

    36742, 11881, 10533, 1257, 428, 123, 28, 3, 3, 0

Wire length 506,654 um, 785,696 vias.

Figures
-------

.. list-table::
   :header-rows: 1

   * - stage
     - parasitics
     - WNS (ps)
     - TNS (ns)
     - hold (ps)
     - note
   * - tree, before repair
     - placement
     - -157.5
     - -21.9
     - -82.9
     -
   * - after setup and hold repair
     - placement
     - +18.9
     - 0
     - +14.9
     - 2,973 hold buffers, +2.7% area
   * - global route, before repair
     - global route
     - -81.9
     - -11.3
     - -36.7
     -
   * - global route, after repair
     - global route
     - -65.7
     - -0.31
     - +8.2
     - 138 hold buffers
   * - routed
     - extracted
     - -82.1
     - -2.60
     - +5.7
     - worst path: ``rst_n`` to ``u_wm/state[6]`` against the 1,000 ps bound

The routed tile was then judged by ``signoff run signoff/scd_tile.toml``:
routing, DRC, LVS, placement, grid, power, IR, gate-level simulation, parasitics,
equivalence and the SDC checks passed; slack (setup -82.1 ps at SS, 158 of
11,556 endpoints, -2.6 ns in all), electrical (796 slew misses at SS, worst
0.627 ns against 0.32 ns, and 6 capacitance misses), clock slew at TT (65 ps
against 60 on 5 pins), structure (unused seam message bits), crossings (the
register ring's handshakes were not yet listed), and ``rtl`` and ``mutants``
(the tile's file list lacked ``scd_reg.sv``) failed.

Sign-off run 2 (``--record``), on the same layout with the file list mended
and the seam bits and ring crossings listed, passed structure, crossings and
mutants, and failed only these (``signoff_summary.rst``):

- slack: setup -82.1 ps at SS, func, ``rst_n`` to ``u_wm/state[6]`` against the
  tile's 1,000 ps share of the reset bound, through the synchronizer clear and
  a reset tree of eight levels;
- electrical: 796 slew misses at SS (worst 0.627 ns against 0.32 ns, on
  ``u_wm`` pins behind a BUFx2 that drives 50 fF), 6 capacitance misses;
- clocks: clock slew of 65.0 ps against 60 ps at TT on 5 pins;
- rtl: 3,508 of 5,508 registers unproved against the RTL. 144 RTL registers
  (``u_seam.state``, ``u_seam.sending`` and others) have no partner in the
  netlist, and 156 netlist registers have none in the RTL, so their cones
  cannot be compared. ``equiv`` from the synthesized to the final netlist and
  gate-level simulation of all eleven runs on both netlists pass.

ECO on the routed tile
----------------------

``eco.tcl`` extracts the routed tile, runs ``repair_design`` and setup and hold
repair on those parasitics, legalizes only new and resized cells, rebuilds the
wires of every net on them, puts the fillers back and routes incrementally. Its
own first attempt repaired nothing: ``extract_parasitics`` does not annotate the
timer, so the stage writes the SPEF and reads it back. The second inserted
167 buffers for slew and 23 for hold and resized 29 cells (286 new or changed
cells). Its incremental detailed route over the old wires started at 1.2
million markers, so the third destroys every signal wire and routes again from
a new global route. That run reached 34,715, 11,617, 10,704, 1,297, 252, 104
and 62 markers in its first seven iterations and was then killed by the kernel
when the machine ran out of memory, with sign-off and the own checks running
beside it.

Later runs of the stage, all on the same routed tile (4 threads):

.. list-table::
   :header-rows: 1

   * - run
     - change
     - outcome
   * - 4
     - incremental global route (``-start_incremental`` before the repair,
       ``-end_incremental`` after it), wires kept except on the 676 touched
       nets; extraction in the same session
     - the first detailed-route pass jumped from 0 to 1,246,863 markers at
       30%, as in the first attempt; stopped by hand
   * - 5
     - extraction in a session of its own (it drops the router's patches
       from the database); twin buffer for the one clock leaf over the TT
       slew limit (64.1 ps on ``u_wm/round_q``, 5 of 11 sinks moved)
     - markers 13,204, 1,723, 1,305 in the first three iterations; then
       ``DRT-0206``: ``res_data[16]``, ``[18]`` and ``[60]``, whose drivers
       repair had resized, lost their port
   * - 6
     - the 426 port nets and their cells held (``setDoNotTouch``)
     - killed out of memory during the first pass, with the top's sign-off
       (its DRC) and a CI trial beside it
   * - 7
     - the same, alone in its memory class
     - ``DRT-0206`` again, on ``res_valid``, a held port net that the router
       had ripped up beside a repaired one

Each of the failing port nets ends on a south pin drawn 0.024 um wide on M3,
a width that M3's width table does not allow (``top_route.rst``, pin access):
the router that routed them from scratch cannot reconnect them in an
incremental pass. The tile's floorplan must draw M3 pins at 0.018 um, which
rebuilds the tile; until then the ECO is not in the chain to GDS (``make
tile-eco`` runs it alone), and the figures above are from the layout without
it. Repair itself reached +25.5 ps of setup (margin 25 ps) and +10.1 ps of
hold (margin 10 ps) on the tile's own extraction in run 7, with 155 buffers
for slew and capacitance and 28 for hold.

Tile 5: pins at the layer's width, state encodings kept
-------------------------------------------------------

Built with the flow of 71a11c2 from synthesis on: the floorplan draws the
south M3 pins 0.018 um wide (``flow/tile/check_floorplan.py`` now holds every
pin to its layer's width; it reports 82 such pins on tile 4 and none on tile
5), synthesis keeps the RTL's state encodings (``flow/tile/synth_names.tcl``),
and the ECO stage is in the chain before the final stage. Figures so far, all
at 4 threads:

- synthesis: 52,450 cells (tile 4: 52,772);
- placement: 55,848 cells, SLVT 20.6%, utilization 51.6% (tile 4: 52.0%);
  after ``repair_design`` setup -91.8 ps;
- tree and repair: setup -3.3 ps, hold +15.0 ps (placement parasitics);
- global route, first try: ``[ERROR GRT-0116] Global routing finished with
  congestion`` after ``[WARNING GRT-0704] Try reduce the layer adjustment
  from 25% to 18%``: 16 gcells over by one vertical track each, all near
  y = 133 um among ``u_seam``'s nets. The stage now takes an adjustment of
  0.20 (M2 to M5), and routed without overflow; after repair on its
  parasitics setup -93.8 ps (the reset bound, which the ECO repairs on
  extraction), hold +10.0 ps;
- detailed route: 36,903 markers after the first pass, 2 (M3 metal spacing)
  from the 41st iteration on; the 53rd iteration stopped printing at 60% and
  had made no progress for over 25 minutes when this pass ended. Its
  database was never written, so the ECO, the final stage and sign-off have
  not run on tile 5.

A run of sign-off's ``rtl`` check alone on tile 5's globally routed database
(a configuration that differs from ``signoff/scd_tile.toml`` only in the
database and GDS, PARTIAL) passed, 7 of 7 items in 351 s, with 37 of 17,449
compare points resting on 20,000 random cycles (``u_wm.event_count``);
on tile 4 the same check left 3,508 next states unproved.

Tile 6: port and clock-pin buffers, ECO in the chain
----------------------------------------------------

Built on a new machine from an empty ``build/`` with the flow of 289d0b4
(``make signoff``, whose first step builds the tile), all at 4 threads.
Synthesis to placement give tile 5's figures exactly (52,450 cells
synthesized; 55,848 placed, SLVT 20.6%, utilization 51.6%; -91.8 ps after
``repair_design``). New in the tree stage (``flow/tile/cts.tcl``):

- ``buffer_ports -outputs``: ``[INFO RSZ-0028] Inserted 108 BUFx4_ASAP7_75t_L
  output buffers.``, so that the top sees one BUFx4 at each output pin
  (tile 4's ``res_data[3]`` and ``res_data[13]`` broke the top's slew limit
  even into a repeater at the pin);
- a BUFx12 at the ``clk`` pin after the tree (``clk pin buffer
  clk_pin_buf713 at (39.47, 3.16) um``), which drives the trunk to the tree's
  root from inside the tile; ``repair_clock_nets`` then put one buffer on
  that 173 um wire.

Figures (SS, func, the stage's own parasitics):

.. list-table::
   :header-rows: 1

   * - stage
     - WNS (ps)
     - TNS (ns)
     - hold (ps)
     - note
   * - tree (6_tree), before repair
     - -105.3
     - -8.7
     - -89.7
     - 132 s
   * - repair (6_cts)
     - +20.3
     - 0
     - +14.7
     - 530 s
   * - global route, after repair
     - -52.4
     - -0.14
     - +9.6
     - no overflow at 0.20
   * - detailed route, extracted (ECO's first look)
     - -99.3
     - -7.25
     - +2.0
     - 454 endpoints, all on the reset bound from ``rst_n``
   * - ECO repair (flow estimate on that extraction)
     - +25.9
     -
     - +10.1
     - 305 buffers, 222 resized, 82 hold buffers; 621 cells, 1,164 nets

Detailed route, capped at 40 iterations: 37,086 markers after the first
pass, 16 after the 24th, 1 from the 37th on (M3 metal spacing between
``u_seam/_04058_`` and VDD at (47.22, 133.67) um, the crowded row of tile 5),
1 h 36 min, 486,174 um of wire, 765,623 vias.

The ECO's detailed route (wires of untouched nets kept, dirty nets'
removed) did not converge: ``Number of violations`` 45,688, 14,424, 11,596,
9,552, 8,671, 7,970, 7,662, 7,262, 7,106 over nine iterations of about seven
minutes each, where the first route stood at 1,979 after four. A first-pass
probe (``-droute_end_iter 1``) put its 14,424 markers in the middle of the
tile (x 20 to 60 um, y 60 to 150 um): shorts, end-of-line keep-outs and
spacing on M2 and M3 between ordinary signal nets. Its sessions also stopped
twice on ``[ERROR DRT-1231] Pin u_xbar/s1_wdata\[42\]$_DFF_P_/SE does not
have access point`` (and ``u_seam/remote\[313\]$_SDFF_PP0_/SE``), scan enable
nets that the retry listed. The same ECO with the global-route stage's layer
adjustment (0.20) set before its incremental route wrote a byte-identical
repaired database, so the guides were not the cause; that probe was stopped.
The ECO run was stopped by hand after nine iterations.

The ECO now removes every signal wire after its incremental global route and
routes the whole tile again on the guides (the dirty nets' new ones and the
rest as the global-route stage left them). That run read 50,596, 22,335 and
21,918 markers after its first three iterations of about 15 minutes each,
where the first route of the same tile read 37,086, 13,050 and 11,852: the
ECO's 305 repair buffers, 82 hold buffers and 222 resized cells crowd the
middle of the tile further, where the first route's last marker also stood.
It was still running when this pass landed, so the ECO, final stage, views
and sign-off of tile 6 are not finished. The next step is room for the
router there (a lower placement density or cell padding in that region),
judged at global route, rather than another router setting.

Tile 6 ECO: threshold-voltage swaps on the routed tile
-------------------------------------------------------

The flow of 6b82e94 repairs setup on the routed tile by LVT-to-SLVT swaps
only. The two variants differ only in their implant layers in the kit's LEF,
so a swap keeps every outline, pin and wire. Tile 6's first route (1 marker)
and its extraction (setup -99.3 ps, TNS -7.25 ns, hold +2.0 ps) were reused;
the flow before the ECO is unchanged.

``repair_timing -sequence vt_swap`` first crashed (signal 11 in
``grt::GlobalRouter::addDirtyNet``) when the global router had not been
opened; the stage opens it with ``global_route -start_incremental``. The
stage also checks every outline after the repair, and that check caught two
moves that the sequence does not cover: the last-gasp pass (21 cells sized
up, pins swapped on 2) and swaps of hold buffers to other buffers (8 cells,
since the SLVT hold buffers are barred). The stage now skips the last gasp,
pin swaps and size-downs and holds the hold buffers. Three runs on the same
extraction:

.. list-table::
   :header-rows: 1

   * - repair
     - swaps
     - WNS (ps)
     - TNS (ns)
     - hold (ps)
   * - ``-repair_tns 100``, critical-cone swaps on
     - 325
     - -34.8
     - -0.55
     - not checked (stopped on the outline check)
   * - ``-repair_tns 0``, SLVT hold buffers allowed
     - 417
     - -52.6
     - -1.46
     - -6.8
   * - ``-repair_tns 100 -skip_crit_vt_swap`` (the stage)
     - 221
     - -30.7
     - -0.20
     - +2.0

The remaining misses are the reset bound from ``rst_n`` (the tree of small
buffers behind the synchronizer) and SRAM write-data inputs behind hold
buffers; swaps alone do not reach them.

The route step reads the swapped database in a new session. Its first two
sessions stopped on ``[ERROR DRT-1231] Pin ... /SE does not have access
point`` (scan-enable nets ``net590`` and ``net615``, listed and ripped by the
retry). The third began at 3,077 markers, where the first route had ended at
one, and reached 0 in 11 iterations: 3,077, 276, 146, 16, 5, 5, 1, 1, 1, 1,
0. A probe that ran the router on the unchanged routed database also stopped
on DRT-1231, so a new session's pin access, not the swaps, causes both.

.. list-table::
   :header-rows: 1

   * - tile 6
     - WNS (ps)
     - TNS (ns)
     - hold (ps)
     - markers
   * - first route, extracted
     - -99.3
     - -7.25
     - +2.0
     - 1
   * - after the swaps and the route step, extracted
     - -30.1
     - -0.17
     - +1.8
     - 0

The extraction after the ECO still shows about 750 slew misses at SS
(worst 0.515 ns on the test-mode reset bypass ``_2211_/A``, most near
0.39 ns against 0.32 ns), as tile 4 did; the ECO does not touch them.

Estimate against extraction
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The grt stage repairs on its own estimate (the kit's wire figures, correlated
on designs routed up to M7), and the routed tile read worse: -99.3 ps against
-52.4 ps, and 748 slew misses against 33 before repair. On tile 6's
databases, the extracted slews of those 748 pins were 4% to 39% above the
estimate (mean 20%), and the wire capacitance of their 73 nets 10% to 34%
above it (mean 21%). The tile routes on M2 to M5 only, so its wires have more
neighbours than the kit's reference designs. Two runs test the cure from the
grt stage on (their records follow when they end): tile 7 keeps the estimate
and repairs to larger margins (slew 30%, capacitance 20%, setup 30 ps), and
tile 8 scales the signal layers' capacitance by 1.21 in every stage after
placement and repairs to slew 15%, capacitance 10% and setup 20 ps. Both
start from tile 6's placement and run in folders of their own.

Tile 7 (margins only) inserted 500 buffers in repair_design at global route
(tile 6: 63) and repaired setup to +30.1 ps, but the hold repair that
follows (``-allow_setup_violations``) put a hold buffer on an SRAM
write-data path (``u_seam/access_addr[8]`` into
``u_xbar/g_bank[4].u_bank/u_ram/wd_in[11]``, whose SRAM clock leaf arrives
70 ps ahead of the launching flop), and the stage ended at -52.4 ps, the
same figure as tile 6. Its detailed route followed tile 6's closely
(markers 38,189, 12,908, 12,873, 2,288 ... 50 after 17 iterations, against
37,086, 13,050, 11,852, 1,979 ... 27), and it was stopped there to give its
cores to tile 8 and the sign-off run of tile 6.

Placement
~~~~~~~~~

The place stage's ``global_placement -timing_driven -incremental`` skips
itself, since the scan stage's quick placement leaves every cell placed
(``[INFO GPL-0156] Identified all instances as placed. Skipping incremental
mode``). Tiles 5 and 6 therefore kept that quick placement. A full
timing- and routability-driven placement of the same netlist (a trial in its
own folder) gave 3.26e5 um of HPWL against 3.14e5 um and the same placed
setup (-513.7 ps against -506.8 ps); the routability pass inflated no cell.
It was stopped after placement and is not in the flow; the place stage still
carries the call that skips itself.

Tile 8: wire estimate scaled to the extraction
----------------------------------------------

Tile 8 is tile 6's placement run on from the tree stage with the settings of
8732e49: the kit's signal-layer capacitance (M2 to M5, and the signal wire
figure of the placement estimate) scaled by 1.21, and the global-route stage
repairing to slew 15%, capacitance 10% and setup 20 ps. It ran in a folder of
its own, at 4 threads, beside tile 6's sign-off; its databases were then
moved into the build folder (the scripts differ from the committed ones only
in the comment above the global-route stage's ``repair_design``).

With the scaled estimate the stages see the loads that the extraction later
finds, so they repair what tile 6 left for the routed tile:

.. list-table::
   :header-rows: 1

   * - stage
     - tile 6 WNS / hold (ps)
     - tile 8 WNS / hold (ps)
     - tile 8 note
   * - before the tree, after ``repair_design``
     - -95.4
     - -195.6
     - 846 buffers in 304 nets (tile 6: 604 in 204)
   * - repair after the tree (6_cts)
     - +20.3 / +14.7
     - +19.8 / +10.1
     -
   * - global route, before repair
     - -65.2 / -24.7
     - -101.6 / -27.5
     - 214 slew misses found at 15% margin, 320 buffers
   * - global route, after repair
     - -52.4 / +9.6
     - -26.6 / +10.0
     - setup repaired to +22.8 ps, then 265 hold buffers; TNS -0.29 ns
   * - detailed route, extracted
     - -99.3 / +2.0
     - +19.2 / +3.4
     - TNS 0
   * - ECO, extracted
     - -30.1 / +1.8
     - +37.7 / +3.4
     - 1 cell swapped to SLVT; no route step

The detailed route went 38,219, 13,543, 12,881, 2,309, 771 ... 6, 1 (from
the 20th iteration) and 0 at the 30th, in 1 h 38 min beside other runs
(487,666 um of wire, 771,455 vias; tile 6: 486,174 um and 1 marker after
40). Since the first route left no marker and the swap changed no outline,
the ECO skipped its route step.

The extraction after the ECO holds 3 slew misses, all on the ``test_mode``
port net (536 ps against 320 ps at SS): the port drives a 226 um wire to the
reset synchronizer's bypass gates (``_2211_``, ``_2212_``, ``_1700_``) with
no buffer, since ``repair_design`` does not buffer an input port. A buffer
at that pin in the tree stage, as at ``clk``, is the fix; it was not run.

Tile 8's sign-off 6, run in a worktree of 8732e49 on this layout, found two
nets open in ``lvs``, ``routing`` and ``parasitics`` (``seq_rdata[183]`` and
``u_xbar/_00320_``): both are the nets of ``u_xbar/_06468_``, the one
inverter that the ECO swapped, and neither had a wire in ``7_eco.odb``,
while both had one in ``7_route.odb``. The incremental global route that the
swap needs removes the wires of the swapped cell's nets, so skipping the
route step was wrong whenever a cell was swapped. The stage of 0d33119 takes
the route step after any swap. That step, run on tile 8's repaired database,
went 58, 2, 1, 0 in four iterations in one session (no DRT-1231 stop), and
the extraction after it reads setup +31.4 ps, hold +3.4 ps, and the same 3
slew pins. The same cause explains tile 6's route step, which began at
3,077 markers after 221 swaps.

Tile 9: the tree stage's port fixes
-----------------------------------

Tile 9 is tile 8's placement (``5_place.odb`` unchanged) rebuilt from the
tree stage with the ``cts.tcl`` of 3ba670f, by ``make tile-final`` in the
main build folder (tile 8's databases and stamps copied in first, so that
only the stages after placement ran). Two changes, each from a miss of tile
8's sign-off 7:

- ``test_mode`` drove 226 um of wire to three gates with no buffer (0.536 ns
  of slew at SS). Both modes hold it by case analysis, so the timer gave its
  net no slew and ``repair_design`` left it alone. The tree stage now lifts
  that case analysis for its ``repair_design``. Log: ``test_mode's pin net:
  1 loads, the farthest 28.8 um from the pin``.
- The SRAMs join the nearest leaf of ``clk`` after the tree is built. The
  BUFx8 leaf with banks 4 and 5 drove 70.3 fF at 128 ps of slew and took
  124 ps, so the registers behind it (``u_xbar/g_rdata[4].word_q``) were
  clocked 68.3 ps after the mean of the port registers. Every leaf that
  carries an SRAM is now a BUFx16f (five leaves).

Stage figures (flow, 4 threads): tree 130 s (after the tree -223.6 ps / hold
-75.1 ps; tile 8 -234.2 / -85.8), repair 457 s (+18.8 / +13.6; tile 8 +19.8
/ +10.1), global route 495 s (+20.6 / +9.1), detailed route 4,476 s beside
two other runs: 38,025, 13,660, 12,466, 2,016, 649 ... 5 from the 17th
iteration and 0 at the 22nd (486,096 um of wire, 768,750 vias). The ECO's
extraction read setup +26.1 ps and hold -1.6 ps at FF; it swapped nothing
and, with no marker left, took no route step. The hold misses are four scan
paths in ``ring_clk`` (``u_ring.u_status.gen_dst_gated.u_dst_data.q[5]`` to
``u_ring.u_hop.held[1]/SI``, -1.6 ps, flop to flop with no cell between),
which the ECO does not repair, since it only swaps threshold voltages. Tile
8's sign-off read hold 4.0 ps better than the flow's extraction; tile 9's
sign-off 8 reads hold +0.6 ps at FF, setup +26.1 ps, and port skew 40.6 ps
(``signoff_summary.rst``).

Tile 10: input buffers, the flow's reset target and the hold-cell ECO
----------------------------------------------------------------------

Tile 10 is tile 8's placement (``5_place.odb`` unchanged) rebuilt from the
tree stage by ``make tile-final`` in the main build folder, with the flow of
this pass. Its changes, each from a miss of tile 9 or of flat timing:

- Tile 9's sign-off 8 found 63 inputs that met logic with no buffer
  (``disp_data[*]`` into ``u_wm``'s gates, ``seam_w_rx_data[*]`` straight
  into ``u_seam``'s registers); the flow buffered only outputs. The tree stage
  now puts a BUFx4 at every input but the clocks (``buffer_ports`` skips
  inputs under case analysis, so ``insert_buffer`` is used on each net). Its
  first run stopped with a segmentation fault inside ``insert_buffer``, which
  crashes while naming the new cell when no ``-buffer_name`` is given; with
  names the log reads ``110 input ports given a buffer at the pin``. Hold
  repair later puts a hold cell between the pin and that buffer on 13 inputs
  (``scan_en``, ``scan_in[0..2]``, nine ``seam_e_rx_data`` bits), which
  sign-off counts as a buffer.
- Flat timing of tile 8 in top 9a read the one-period reset bound 229.4 ps
  short; the tile took about 930 ps of it. The flow (not the sign-off
  constraints) now holds ``rst_n`` to 850 ps in the tile
  (``flow/tile/targets.tcl``). The tree stage read -403.3 ps against it and
  the repair stage's setup repair mended it with 10 buffers and 261 resized
  cells (+21.9 ps, hold +14.7 ps).
- Global route's hold margin went from 10 to 15 ps (tile 9's extraction read
  -1.6 ps of hold). After it, global route read -85.0 ps on
  ``u_xbar/g_bank[4].u_bank/u_ram/addr_in[4]``: hold repair had put
  ``hold4334``, an HB4xp67 of 122 ps at SS, in front of the pin.
- The ECO swaps the driver of any slew miss to its SLVT twin (tile 9's
  ``u_wm/_3228_``, 0.349 ns at SS, came under the limit with that swap in a
  trial session). Tile 10 had no slew miss left for it.
- The ECO removes a hold cell that sits on a path still missing setup after
  the swaps, when its output keeps 6 ps of hold without it. Its first run
  stopped on ``invalid command name "NULL"`` (the database keeps the
  hierarchy's brackets escaped in instance names) and the second on
  ``ODB-0362`` (the hold cells are dont_touch during the swaps); both fixed.

Stage figures (flow, 4 threads): tree 135 s (-403.3 ps against the flow's
850 ps reset target, hold -75.1 ps), repair 547 s (+21.9 / +14.7), global
route 698 s (-85.0 / +14.7), detailed route 4,919 s beside another tile run:
38,428, 13,973, 12,380, 1,960, 835 ... 1 from the 17th iteration to the
40th (485,998 um, 769,615 vias). ECO: extraction read -67.7 ps and hold
+4.5 ps; six threshold-voltage swaps left -27.7 ps on the one endpoint;
``hold cell u_xbar/g_bank[4].u_bank/hold4334 removed (-27.7 ps of setup
slack, 9.4 ps of hold left)`` gave +22.6 ps; the route step went 297, 12, 5,
2, 2, 1, 1, 0. After the ECO and in the final extraction: setup +22.4 ps,
hold +4.5 ps, no slew or capacitance miss, 61,784 cells without fill
(SLVT 18.9%).

A second build of the same flow with the tile's reset target left at the
constraints' 1000 ps ran beside it in a worktree, as a fallback in case the
target cost setup: its final extraction read +22.9 ps and hold +3.8 ps, and
global route -0.9 ps on ``seam_e_rx_credit``. It was not needed and was not
signed off.

Tile 11: tile 10's flow from an empty build folder
--------------------------------------------------

The build machine was replaced between sessions, and with it the build
folder. Tile 11 is the tile built by ``make signoff`` (``scripts/signoff.sh``,
its first step ``make tile-final``) from an empty build folder at 55ee797,
whose tile flow is the one of tile 10. Every figure that both builds report
came out the same: tree stage -403.3 ps / -75.1 ps, global route
-85.0 / +14.7 ps, the same detailed-route marker series (38,428, 13,973,
12,380, 1,960, 835, 442, ... 1 from the 17th iteration to the 37th), the
same ECO (``hold cell u_xbar/g_bank[4].u_bank/hold4334 removed``, six swaps,
+22.6 ps), whose first route session stopped on ``DRT-1231`` at
``u_seam/remote[49]``'s SE pin and whose second went 297, 12, 5, 2, 2, 1,
1, 0; after the ECO, setup +22.4 ps and hold +4.5 ps. The top's placement
stage read the same view figure (443.4 ps of internal clock latency) and the
same reset-path slack (-44.65 ps) as on tile 10. Runs at a fixed thread
count repeat, so tile 11 is taken to be tile 10's layout; its databases were
not compared bit for bit, since tile 10's are gone with the old machine.

Stage times (4 threads, alone on the machine until the route stage, then
beside a top trial): synthesis 146 s, floorplan 7 s, grid 39 s, scan 23 s,
placement 46 s, tree 135 s, repair 510 s, global route 637 s, detailed route
5,038 s, ECO 2,019 s, final 118 s, GDS 12 s: 2 h 25 min in all.
``tile_route.png`` is tile 11's final DEF (``flow/common/picture.py``).

Tile ECO route step without the DRT-1231 retry (attempt)
--------------------------------------------------------

Every ECO route step so far stopped in its first session on
``[ERROR DRT-1231] Pin ... /SE does not have access point`` (tile 11:
``u_seam/remote[49]$_SDFF_PP0_/SE``, net ``net3902``), and a second session,
with that net's wires removed, routed clean. The pin access pass of the first
session reports an access point for every pin (``#stdCellPinNoAp = 0``), so
the stop comes later, in the router, on a scan enable net that still has its
first-route wires. We tried to remove the cause by routing every scan enable
net afresh in the route step (the 95 nets that reach an SE pin of a scan
flop), before the router starts:

.. list-table::
   :header-rows: 1

   * - run (tile 11's repaired database, route step only)
     - DRT-1231
     - markers by iteration
   * - probe in a folder of its own
     - none
     - 3,705, ... (stopped after the 1st optimization pass)
   * - ``make tile-final``, scan enable nets afresh
     - none
     - 3,705, 411, 157, 18, 1, then 1 through 35 stubborn-tile passes
   * - the same, and the first route's marker net afresh
     - none
     - 3,715, 409, 157, 18, 1, then 1 through 5 stubborn-tile passes
   * - tile 11 (retry session with ``net3902`` afresh)
     - in session 1
     - 297, 12, 5, 2, 2, 1, 1, 0

The change removes the stop, but the route then settles on one marker that
the router does not clear: the first route's own last marker (M3 spacing
between ``u_seam/_04160_`` and VDD at 45.06, 133.67 um) sits where the M5
strap's via stack lands on the M2 rail (``VIA23``, ``VIA34`` and ``VIA45`` at
x 44.95 to 45.07 um), and the net crosses that stack with seven pins on both
sides. Routing that net afresh as well did not help. Both runs were stopped.

A second attempt, in a folder of its own, routed the scan enable nets afresh,
stopped the router after 20 iterations, removed the wires of the nets named
by the markers left and routed again in the same session: pass 1 ended at one
marker (``VDD u_seam/_04160_``, the same spot), pass 2 started at 16 and
ended at the same marker after 20 iterations. It was stopped there.

The flow therefore went back to tile 11's route step (the retry session).
``make tile-final`` then rebuilt ``7_eco.odb`` byte for byte as tile 11's
(session 1 stopped on the same SE pin, session 2 went 297, 12, 5, 2, 2, 1, 1,
0), and the final stage found its inputs unchanged. The retry stays in the
flow and in ``signoff/pending``.

What the stop pins down: the SE pin of ``SDFHx1_ASAP7_75t_L`` is drawn on M2
inside the cell (a 1.02 um bar at the cell's lower edge, with V1 down to two
M1 pieces), the only scan flop pin on a routing layer. ``u_seam/remote[49]``
is placed flipped (``MX``) at 31.698, 139.050 um, and its net ``net3902``
has 42 pins. A route session that starts from the first route's wires
reaches that pin only once the net's own wires are gone, and the router's
pin access pass reports no pin without an access point, so the stop comes
from the router's own bookkeeping of pins that already have wires.

Tile 12: the changed bucket scheduler (make signoff at d736f89, cut short)
-------------------------------------------------------------------------

Tile 12 is the tile built by ``make signoff`` from an empty build folder at
d736f89, with the bucket scheduler's clear at intake (76dbc26) and tile 11's
flow. Synthesis gave 52,512 cells, 73 more than tile 11, and the rest of the
flow then lands elsewhere, since placement starts from a different netlist.
We stopped the run while the tile was in its detailed route (11,891
markers after the third iteration), so that the work could land, and tile 12
has no ECO, GDS or sign-off.

.. list-table::
   :header-rows: 1

   * - stage
     - tile 11
     - tile 12
   * - tree, setup against the flow's reset target / hold
     - -403.3 / -75.1 ps
     - -465.9 / -69.2 ps
   * - repair after the tree
     - +21.9 / +14.7 ps, 510 s
     - -64.2 / +14.8 ps, 1,346 s, 2,763 hold buffers
   * - global route, after its repair
     - -85.0 / +14.7 ps
     - -279.4 / +8.2 ps (-193.7 ps before its repair), 1,898 s
   * - detailed route, markers after the first iteration
     - 38,428
     - 39,782

At the repair stage the worst paths are the reset bound, ``rst_n`` into
``u_seam/remote[131]`` and its neighbours, which the flow times against a
target of 850 ps, tighter than the constraints' 1,000 ps. At global route
the worst path runs from ``u_seam/access_addr[9]`` through seven BUFx2 in
series and four hold buffers into ``u_xbar/g_bank[2].u_bank/u_ram``'s
``addr_in[3]``::

     1    1.7   45.9   91.7 1019.8 ^ hold4433/Y (HB4xp67_ASAP7_75t_L)
     4    5.4  108.8  120.2 1195.6 ^ hold4434/Y (HB4xp67_ASAP7_75t_L)
     1    2.6   52.7   99.8 1664.8 v u_xbar/hold4387/Y (HB4xp67_ASAP7_75t_L)
     1   14.5  212.1  182.4 1894.5 v u_xbar/g_bank[2].u_bank/hold4388/Y (HB4xp67_ASAP7_75t_L)
               163.2   19.7 1914.2 v u_xbar/g_bank[2].u_bank/u_ram/addr_in[3] (fakeram7_256x32)
                            -279.4   slack (VIOLATED)

The four hold buffers take 494 ps of a path that misses by 279 ps, and the
SRAM's clock pin sees a 319 ps slew from ``clkbuf_leaf_4_clk`` (seven loads,
108.9 fF). The flow's ECO repairs setup by threshold-voltage swaps only,
which gave tile 11 about 90 ps, so tile 12 is not expected to close in this
flow as it stands.

Tile 12: why global route reads -279.4 ps (scratch analysis)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

We read copies of tile 12's ``6_cts.odb`` and ``7_grt.odb`` in OpenROAD
sessions of our own, with the flow's scripts and SDC; the sessions reproduce
the flow's -64.2 ps (6_cts) and -279.4 ps (7_grt). Nothing was detailed
routed or extracted, so every figure below is a global-route estimate.

- The stage's setup repair ends at +20.2 ps, and its hold repair, run with
  ``-allow_setup_violations``, takes it to -279.4 ps. The log's "Inserted 11
  hold buffers" undercounts: ``7_grt.odb`` holds 760 more HB cells than
  ``6_cts.odb``. 58 of the 69 failing endpoints (TNS -8,839.8 of -8,923.6 ps)
  fail through 82 of these cells, up to six in series, 50 of them at SRAM
  pins (bank 2: 40). The other 11 are the reset bound (worst -20.9 ps).
- Bank 2 needs that hold delay because its clock is late. ``cts.tcl`` hangs
  the SRAMs on the nearest leaf matching ``^clkbuf_leaf_\d+_clk$``, which
  matches only the clock-gate tree's five leaves, not the register tree's
  (``clk_regs``). Bank 2 sits 88.8 um from its leaf; the wire gives it a
  321 ps slew and puts its clock 77 ps after the registers' mean at FF.
- Between 6_cts and global route the clock group falls from -20.6 to
  -193.7 ps: the trunk from the clock pin buffer to both tree roots (150 um,
  routed mostly on M2 and M3) grows from 31.8 to 60.0 fF and 44.5 to
  275.3 ps, and since the two roots branch after it, the launch clock gains
  93 ps more than the capture clock on the failing paths.

Candidate changes tried at the global-route stage of the scratch copy:

.. list-table::
   :header-rows: 1

   * - change
     - setup WNS (ps)
     - hold SS / FF (ps)
   * - as built (``7_grt.odb``)
     - -279.4
     - +18.0 / +8.3
   * - remove hold cells on failing paths that keep 15 ps of hold
     - -167.4
     - +18.0 / +8.3
   * - hold repair without ``-allow_setup_violations``
     - -62.7
     - +18.0 / -40.4
   * - repeater on the trunk beside both roots, all SRAMs on the nearest
       register-tree leaves, then the stage's own repair
     - -46.7
     - +24.4 / +12.1
   * - the same and one hold cell removed
     - -24.0
     - +24.4 / +12.1

So the flow's next change is in the tree stage: SRAM clock pins on
``clkbuf_leaf_*_clk_regs`` leaves and a repeater on the clock trunk. Not
tried: rerunning the tree and repair stages with them, detailed route,
extraction, shift mode and TT.

Tile 13: SRAM clocks on the register tree, a repeater on the clock trunk
------------------------------------------------------------------------

Tile 13 is tile 12's RTL and flow with the two tree-stage changes of 52e804f,
built by ``make signoff`` from an empty build folder (a worktree at 52e804f,
started 20:35), with the stages up to global route also built in the main
build folder at the same commit. Both gave the same figures at every stage
up to global route.

- ``cts.tcl`` hangs each SRAM's clock pin on the nearest
  ``clkbuf_leaf_<n>_clk_regs`` leaf (449 of them), where its old pattern
  matched only the clock-gate tree's five leaves. Every SRAM is now within
  45.6 um of its leaf (bank 2: 3.7 um, was 88.0 um).
- A BUFx12 repeater (``clk_trunk_buf``, at 36.29, 150.26 um) sits at the centre
  of the two tree roots (``clkbuf_regs_0_clk`` and ``clkbuf_0_clk``), so the
  pin buffer drives the long trunk into one input.

.. list-table::
   :header-rows: 1

   * - stage
     - tile 12 setup / hold (ps)
     - tile 13 setup / hold (ps)
   * - tree (``6_tree``), before repair
     - -465.9 / -69.2
     - -465.9 / -36.9
   * - repair (``6_cts``)
     - -64.2 / +15.0 (2,763 hold buffers)
     - -64.2 / +14.8 (2,755 hold buffers)
   * - global route, before repair
     - -193.7 / not kept
     - -84.6 / -17.3
   * - global route, after repair
     - -279.4 / +8.2
     - -31.4 / +14.8 (310 hold buffers)
   * - ``clk`` group at global route, after repair
     - -279.4
     - -25.3

Every stage figure is taken against the flow's 850 ps reset target, which is
tighter than the constraints' 1000 ps, and every path that misses at global
route after repair starts at ``rst_n`` except the ``clk`` group's worst
(``u_cres/pwb_rdata[25]`` into ``u_cres/u_table/u_ram/addr_in[2]``, one
HB4xp67 on it, the launch clock through the clock-gate tree 23 ps later than
the SRAM's). On the trunk, ``clk_trunk_buf`` now takes 122 ps behind the pin
buffer's 150 um wire at SS.

Detailed route took 8,018 s (2 h 14 min beside the main build's global route
at first): 39,262, 12,498, 11,842, 1,169, 264, 86, 33, 19, 19 and 0 markers
in ten iterations, 489,190 um of wire and 773,027 vias.

The ECO stage then stopped in its slew swaps:

::

    7_eco_before:
    worst slack max -22.2
    worst slack min 5.7
    ...
        final |       0 |      35 |        0 |      0 |     0 |    +0.0% |    9.104 | ...
    hold cells removed: 0
    Error: eco.tcl, 228 eco: no pin g_lane[3].u_lane/result_other[37]$_DFFE_PP_/SE in the database

The slew report prints the brackets of generated names bare, and the
database keeps them escaped (``g_lane\[3\].u_lane/...``); the old fallback
only removed backslashes, which no earlier tile needed. From 50bd92a the
stage finds the pin through the timer (``get_pins``, then
``sta::sta_to_db_pin``), tried by hand on this database. ``make signoff`` at
52e804f went on with views of the routed database, so it was stopped, and
``make signoff`` was started again at 50bd92a on the same build folder at
00:13, where every stage up to detailed route was up to date.

The ECO at 50bd92a ran in 2,682 s. Its Vt swaps (35) took the stage's setup
from -22.2 to +9.1 ps against the 850 ps reset target, no hold cell was
removed, and the slew swaps changed ten drivers (nine BUFx2 in ``u_seam``
and ``wire935``) to SLVT. One pin stayed over the limit:

::

    _1909_/A                              320.000  343.976  -23.976 (VIOLATED)

Its driver, ``g_lane[2].u_lane/_3991_`` (AO32x1 on ``push_entry[34]``), is
SLVT already, so the stage had no swap for it and went on. The route session
started at 1,296 markers and reached 0 in seven iterations (1,296, 80, 30, 9,
8, 8, 0) in its first session, with no ``DRT-1231`` stop. The final
database reads +13.3 ps of setup (flow reset target) and +5.7 ps of hold.

Tile sign-off 13 (``runs/signoff_summary.rst``) fails only on that pin:
setup +22.7 ps, hold +0.4 ps at FF (``scan_in[2]`` into
``g_lane[2].u_lane/result_other[27]``'s SI), 21.90 mW, IR 0.117%.
``tile_route.png`` is tile 13's final DEF (``flow/common/picture.py``).

Tile 13a: a larger driver for the last slew pin
-----------------------------------------------

Tile 13a is tile 13's routed database (``7_route.odb``) with the ECO stage of
a30cec8, run by ``make tile-final`` on tile 13's build folder. The stage
now ends its slew work with one more step: a driver of a pin over the limit
that is SLVT already takes the next drive strength of its function. The
larger cell is a site or more wider, so the fillers of its row within 5 um
of it are removed, every other cell is locked while ``detailed_placement``
legalizes it, the gaps are filled again, and the wires of its nets are
removed so that the router connects the new pins. The outline check skips
the fillers and the upsized cells; every other cell must keep its master's
outline and place.

A scratch session on tile 13's final database with its SPEF put an AO32x2
in place of the AO32x1 on ``push_entry[34]`` and read 0.227 ns at
``_1909_/A`` where the AO32x1 gave 0.344 ns (0.32 ns allowed). The net runs
87 um, from (23.8, 45.4) to (23.4, 132.6) um.

The stage ran in 2,449 s (tile 13: 2,682 s):

::

    slew swaps: 10
    slew: g_lane\[2\].u_lane/_3991_ AO32x1_ASAP7_75t_SL -> AO32x2_ASAP7_75t_SL
    cells upsized for slew: 1, fillers removed beside them: 19
    SLVT share after the swaps: 19.0% of 61671 cells
    markers left by the first route: 0, cells swapped: 47
    ...
    7_eco_after:
    worst slack max 12.2
    tns max 0.0
    worst slack min 5.7

The detailed placer moved no cell (maximum displacement 0.0 um) and put 18
fillers back. The route session went 1,347, 80, 30, 9, 8, 8, 0 markers in
its first session, with no ``DRT-1231`` stop, and the ECO's extraction
reported no pin over the slew limit. The Vt swaps were the same 35 as tile
13's, from -22.2 to +9.1 ps. The final stage reads +12.2 ps of setup
against the flow's 850 ps reset target and +5.7 ps of hold.

The views of tile 13a (``make tile-views``, 268 s) carry the reset path
inside the tile as a comment, from a30cec8 on:

::

    /* rst_n to the tile's registers at SS, with the derates and the setup time: 829.3 ps (u_seam/remote[189]$_SDFF_PP0_/D) */
    /* rst_n to the tile's registers at FF, with the derates and the setup time: 586.9 ps (u_wm/next_slot[3]$_SDFFE_PN0P_/D) */

Tile 13b: tile 13a rebuilt from an empty build folder
-----------------------------------------------------

The build machine was replaced, so ``make signoff`` started from an empty
build folder at 08:12, on 69daeda. The flow is tile 13a's with one change in
the ECO and final stages (71d3729, committed before the ECO began): the SPEF is read once for each corner
(``read_spef -corner``), as the top's stages do. Read once, the fast corner
keeps reduced parasitics that differ from its own. On tile 13b's routed
database with the functional constraints (a scratch session, both ways):

.. list-table::
   :header-rows: 1

   * - corner
     - hold, read once (ps)
     - hold, read for each corner (ps)
   * - SS
     - +37.7
     - +37.7
   * - FF
     - +5.7
     - +7.3
   * - TT
     - +20.5
     - +20.9

So the change moves the flow's FF hold by 1.6 ps and does not explain why
tile sign-off 13a read +0.5 ps where the flow read +5.7 ps. The two look at
different paths: the flow's worst FF hold is an SRAM address input
(``u_xbar/g_rdata[4].word_q[31]`` into bank 4), sign-off's is ``scan_in[2]``
into a lane's scan input in the shift mode, whose case analysis (clock gates
held open by ``test_mode``) the flow's functional session does not apply.
The comment in ``flow/tile/eco.tcl`` gives the two figures side by side and
should not be read as the cause of that gap.

Every stage up to detailed route gave tile 13's figures (tree -465.9 /
-36.9 ps, repair -64.2 / +14.8 ps, global route -31.4 / +14.8 ps), and the
ECO made the same 35 Vt swaps, 10 slew swaps and one upsizing, with the same
route sequence (1,347, 80, 30, 9, 8, 8, 0 markers, first session). The stage
times, on a machine with nothing else of the flow beside it:

.. list-table::
   :header-rows: 1

   * - stage
     - time (s)
   * - synthesis, floorplan, grid, scan, placement
     - 134, 5, 29, 23, 50
   * - tree, repair
     - 125, 617
   * - global route
     - 884
   * - detailed route
     - 3,965
   * - ECO
     - 1,440
   * - final, GDS
     - 131, 10
   * - ``make tile-final`` in all
     - 7,416 (peak 15.3 GB)

::

    7_eco_after:
    worst slack max 12.2
    tns max 0.0
    worst slack min 7.2

Tile 14: merged-seam RTL, merge outputs, hold buffers in the ECO
-----------------------------------------------------------------

Tile 14 is the first tile on the RTL of the merged-seam changes (2d07816 and
f13e07b): the seam port's phase gate and the two new south-edge outputs
``seam_w_merge`` and ``seam_e_merge``. ``make signoff`` started from an empty
build folder at 06:38 on f13e07b. An earlier start at 06:26 stopped at the
place stage, whose ``check_setup`` found the two outputs unclocked behind a
clock gate with its enable tied high; they are plain flops since f13e07b.

The stages up to detailed route gave figures close to tile 13's:

.. list-table::
   :header-rows: 1

   * - stage
     - time (s)
     - setup / hold (ps, SS / FF, the stage's parasitics)
   * - synthesis, floorplan, grid, scan, placement
     - 198, 10, 54, 34, 72
     -
   * - tree, repair
     - 138, 588
     - -431.7 / -35.8 before repair, +11.3 / +14.9 after (tile 13: -64.2 / +14.8)
   * - global route
     - 695
     - -15.1 / +15.0 (tile 13: -31.4 / +14.8)
   * - detailed route
     - 4,379
     - 35,618 markers after the first pass, 0 at the 14th iteration
   * - ECO (Vt swaps only, first run)
     - 1,446
     - +25.9 / -2.3

The ECO kept a hold miss that the route had made:

::

    Startpoint: u_ring.u_hop.address[6]$_DFFE_PP_ (ring_clk)
    Endpoint: u_ring.u_status.gen_dst_gated.u_dst_data.q[56]$_SDFF_PN0_ (ring_clk)
    Corner: FF
         3    2.5   20.5   32.8  193.6 v u_ring.u_hop.address[6]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)
         1    1.4   18.4   41.1  234.7 v hold1245/Y (HB4xp67_ASAP7_75t_L)
                                  -2.3   slack (VIOLATED)

This is a scan input of the ring-clock chain, so the path is real in the
shift mode. The ECO, which only swapped threshold voltages, could not add
delay there, and ``make signoff`` was stopped in the views step.

The ECO now adds hold buffers (1ede3e5, ``flow/tile/eco.tcl``, Hold
buffers). Paths under 8 ps of hold get buffers from ``repair_timing -hold``,
with the nets at the ports held so that the views keep their port timing.
The fillers within 5 um and one row of each new cell are removed, every
other cell is locked while the new ones are legalized, the gaps are filled
again and the new cells' nets lose their wires for the ECO's router. The
first try stopped on ``RSZ-3009`` (the resizer inserts no buffer before a
dont_touch load, and the miss's load is an HB4xp67 that the swaps hold), so
the hold cells are released before the repair.

::

    [INFO RSZ-0046] Found 30 endpoints with hold violations.
            0 |       0 |       0 |            0 |    +0.0% |  -2.312 |  -6.282 | u_ring.u_status.gen_dst_gated.u_dst_data.q[56]$_SDFF_PN0_/SI
        final |       0 |       3 |            0 |    +0.0% |   8.217 |   0.000 | u_xbar/g_bank[4].u_bank/u_ram/wd_in[2]
    hold buffers: 12, fillers removed beside them: 723
    7_eco_after:
    worst slack max 25.4
    worst slack min 8.0

Ten of the twelve HB4xp67 stand at the ring node and two on bank write
data. The ECO's route went 191, 19, 12, 0 markers in one session, and the
stage took 1,502 s. The final stage reads setup +25.4 ps and hold +8.0 ps.

The views of the ECO'd tile differ from those of the first ECO in one arc
beyond 1 ps: the setup of ``ring_rst_n`` to ``ring_clk`` grew from 285.7 to
369.5 ps at SS. Top 17 had been started on the first views and was in its
detailed route. The new views (``tile_views.tcl`` run by hand into a scratch
folder, then copied in) were put in place at 09:43, so the top's synthesis
to route used the first views, and its ECO, final stage and sign-off the new
ones. ``make top-final`` on this tree would build the top again from
synthesis, since the views are inputs of every top stage.

Tile sign-off 15 (``--record -j 6``, started at 09:38 on 1ede3e5) was
stopped once ``slack`` had failed. Its FF hold missed by 1.9 ps in both
modes on a scan input:

::

    Startpoint: scan_in[1] (input port clocked by clk)
    Endpoint: g_lane[1].u_lane/target_addr[38]$_DFFE_PP_
         1    0.5991    0.0125    0.0338    0.2525 v hold1129/Y (HB4xp67_ASAP7_75t_L)
         1    3.9772    0.0108    0.0173    0.2698 v in_buf_scan_in_1_189/Y (BUFx4_ASAP7_75t_L)
                                       -0.0019   slack (VIOLATED)

The port budgets refer to the register whose clock arrival is nearest the
mean (``at_mean_arrival``), and that register is chosen when the SDC is
read. The ECO read the SDC before the SPEF, so it chose on the estimated
clock wires. A scratch session on tile 14's final database, the same
constraints read on either side of the SPEF:

.. list-table::
   :header-rows: 1

   * - SDC read
     - reference register of ``clk``
     - ``scan_in[1]`` hold at FF (ps)
   * - before the SPEF (as the ECO did)
     - ``g_lane[2].u_lane/response_tag[0]``
     - +17.0
   * - after the SPEF
     - ``g_lane[0].u_lane/result_other[42]``
     - -1.8

This also fits tile 13b, whose flow read +7.2 ps where sign-off read
+0.45 ps on ``scan_in[2]``. The ECO now reads the constraints again after
the SPEF (4a1bc49), in its repair and its after steps, so that its hold
repair sees the port paths as sign-off does. The final stage's reports
still read the SDC first.

``tile_route.png`` is now tile 14's final DEF (``flow/common/picture.py``);
``top_final.png`` is top 18's (``runs/top_route.rst``, Top 18).
