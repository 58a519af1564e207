Runs
====

Every run below was made with 4 threads. Timing is at SS (0.63 V, 100 C) in
mode ``func`` with 5% OCV and 40 ps setup uncertainty; hold is the worst of SS
and FF where both were run. Runs 1 to 3 of each level stopped at placement,
with ideal clocks and placement parasitics. Area is the standard-cell area with
taps; the eleven SRAMs of a tile add 4,261.3 um2.

.. list-table::
   :header-rows: 1

   * - run
     - RTL
     - stage reached
     - WNS (ps)
     - TNS (ns)
     - hold (ps)
     - overflow
     - DRC
     - area (um2)
     - record
   * - tile 1
     - a8edda8
     - global placement
     - -812.8
     - -662.7
     - -4.2
     - not run
     - not run
     - 6,898.5 (59,798 cells)
     - ``tile_place.rst``
   * - tile 2 (timing series, ten builds)
     - between a8edda8 and d4b79f3
     - global placement
     - -704.5 to -31.5, and -27.9 after repair
     - -929.4 to -0.32
     - -2.8 to +1.6
     - not run
     - not run
     - 56,484 to 61,052 cells
     - ``tile_timing.rst``
   * - tile 3
     - d4b79f3
     - global placement, then repair_design
     - -262.5 placed, -53.3 after repair
     - -23.8 placed, -0.33 after repair
     - +0.6
     - not run
     - not run
     - 6,651.6 (56,185 cells)
     - ``tile_timing.rst``
   * - top 1
     - ddcaf15
     - global placement and repair
     - -1,349
     - -69.3
     - +35
     - not run
     - not run
     - 15,480 cells after synthesis
     - ``top_place.rst``
   * - top 2
     - 12d2df2
     - global placement and repair
     - -185
     - -0.91
     - +35
     - not run
     - not run
     - 16,292 cells after synthesis
     - ``top_place.rst``
   * - top 3
     - d4b79f3
     - global placement and repair
     - -451
     - -2.84
     - +35
     - not run
     - not run
     - 2,907.5 placed in the strip
     - ``top_place.rst``
   * - tile 4
     - d4b79f3 (flow 3e0176a)
     - routed, GDS; sign-off 2
     - -82.1 extracted (+18.9 after the tree, -65.7 at global route)
     - -2.60
     - +7.1
     - 0
     - 0 router markers, DRC passes
     - 7,166.6 (57,886 cells)
     - ``tile_route.rst``
   * - tile ECO 1
     - d4b79f3
     - ECO repair and new detailed route, stopped
     - not reached
     - not reached
     - not reached
     - 0
     - 62 markers at the sixth iteration, then killed (out of memory)
     - 286 new or changed cells
     - ``tile_route.rst``
   * - top 4
     - d4b79f3 (flow 3e0176a)
     - global route; detailed routing stops in pin access
     - +193.6 on placement estimates after the tree and repair
     - 0
     - -70.3 (SS), -48.4 (FF), placement estimates
     - 52,286 with a 38-row strip, 0 with 206 rows
     - not routed
     - 29,718 cells
     - ``top_route.rst``
   * - tile ECO 4 to 7
     - d4b79f3
     - ECO repair and incremental detailed route, stopped
     - +25.5 on the tile's own extraction after repair (run 7), not routed
     - not reached
     - +10.1 after repair (run 7), not routed
     - 0
     - 1,246,863 markers (run 4); ``DRT-0206`` on port nets (runs 5 and 7);
       killed out of memory (run 6)
     - 295 new or changed cells (run 7)
     - ``tile_route.rst``
   * - top 5
     - d4b79f3 (route stage of 03a14c8, earlier scan stitching)
     - routed, GDS; sign-off 2
     - +38.7 extracted (-73.0 at global route)
     - 0
     - -58.0 (SS), -36.2 (FF), extracted
     - 0
     - 0 router markers, DRC passes
     - 29,999 cells
     - ``top_route.rst``
   * - top 6
     - d4b79f3 and the scan-chain change of ``scd_top.sv``
     - routed, GDS; sign-off 4
     - +29.0 extracted (-82.0 at global route, -80.2 after repair there)
     - 0
     - -29.8 (SS), -15.3 (FF), extracted
     - 0
     - 0 router markers
     - 30,055 cells
     - ``top_route.rst``
   * - top ECO 1
     - as top 6
     - ECO repair and incremental detailed route on top 6, not in the chain
     - +19.4 extracted
     - 0
     - -9.3 (SS), -12.7 (FF)
     - 0
     - 1,481 markers after 64 iterations (857 shorts against the grid)
     - 195 new or changed cells, 18 twin clock buffers
     - ``top_route.rst``
   * - top ECO 2
     - as top 6
     - ECO on top 6 with detailed routing in fresh sessions (tile 4's views)
     - +36.7 extracted (flow)
     - 0
     - -38.9 (SS, one scan endpoint), -27.6 (FF)
     - 0
     - 0 markers in the second route session (DRT-1231 in the first)
     - 247 new or changed cells
     - ``top_route.rst``
   * - top trial A
     - as top 6
     - tree (leaves split along x), route, ECO, final on top 6's placement
       with tile 4's views; not signed off
     - +41.2 extracted (flow); -73.4 after repair at global route
     - 0
     - +21.9 (SS), +8.9 (FF)
     - 0
     - 0 markers
     - 30,229 cells
     - ``top_route.rst``
   * - top trial B
     - as top 6
     - as A, leaf buffers moved to their sinks; not signed off
     - +1.9 extracted (flow); -65.3 after repair at global route
     - 0
     - -0.3 (SS), +10.5 (FF)
     - 0
     - 0 markers in the second route session (DRT-1231 in the first)
     - 180 ECO cells; TT clock slew 29.7 ps
     - ``top_route.rst``
   * - top trial C
     - as top 6
     - as B, with repeaters on long tile outputs (flow of 5e1f282); not
       signed off
     - +1.0 extracted (flow); +44.5 routed before the ECO
     - 0
     - +3.5 (SS), +9.7 (FF)
     - 0
     - 0 markers
     - 30,337 cells; TT clock slew 26.4 ps; 26 slew pins
     - ``top_route.rst``
   * - top 7
     - d4b79f3 and the scan-chain change of ``scd_top.sv``
     - trial C's layout, GDS with tile 4; top sign-off 5
     - -8.6 (sign-off, one ICG enable); +1.0 flow extraction
     - -0.009
     - hold passes at SS, TT and FF (sign-off)
     - 0
     - 0 router markers; routing and LVS pass
     - 30,337 cells
     - ``top_route.rst``, ``signoff_summary.rst``
   * - tile 5
     - d4b79f3 (state encodings kept in synthesis)
     - detailed route, not finished (2 markers from iteration 41)
     - -93.8 at global route after repair
     - -0.71
     - +10.0 at global route
     - 0 (after a first try at 0.25 adjustment: 16 gcells over)
     - 2 markers when stopped
     - 55,848 cells placed
     - ``tile_route.rst``
   * - tile 6
     - d4b79f3 (flow of 289d0b4: output and clock-pin buffers)
     - detailed route (40 iterations); ECO not finished
     - -99.3 on the routed tile's extraction; +25.9 after the ECO's repair (estimate)
     - -7.25 extracted
     - +2.0 extracted, +10.1 after the ECO's repair
     - 0 at 0.20 adjustment
     - 1 marker after 40 iterations; the first ECO route stood at 7,106 after 9
     - 55,848 cells placed (utilization 51.6%)
     - ``tile_route.rst``
   * - top trial 8
     - d4b79f3 and the scan-chain change of ``scd_top.sv``
     - ECO and final netlist on tile 6's pre-ECO views; no GDS
     - -71.5 (flow extraction after the ECO; syndrome inputs)
     - -0.125
     - -4.2 at SS, +6.0 at FF
     - 0
     - 0 router markers
     - 30,372 cells
     - ``top_route.rst``
   * - tile 6, threshold-voltage ECO
     - d4b79f3 (flow of 6b82e94)
     - ECO, final stage, GDS and views
     - -30.1 (flow extraction after the ECO)
     - -0.17
     - +1.8
     - 0 at 0.20 adjustment
     - 0 markers after the ECO's route step (11 iterations)
     - 55,848 cells placed, 221 swapped to SLVT
     - ``tile_route.rst``
   * - top 8
     - d4b79f3 and the scan change (flow of 6b82e94)
     - GDS on tile 6's final views; sign-off 6 OPEN
     - -11.8 (sign-off, ``scan_in[0]`` into ``u_tile0``); -0.6 flow extraction
     - -0.012
     - +16.5 at SS, +11.2 at FF (flow extraction); sign-off passes
     - 0
     - 0 router markers; DRC passes on 469 sampled windows
     - 30,367 cells
     - ``top_route.rst``
   * - tile 8
     - d4b79f3 (flow of 8732e49: wire estimate x1.21, global-route margins)
     - ECO (1 swap and its route step), final stage, GDS and views; sign-off 7
     - +31.4 (flow extraction after the ECO), +19.2 before it
     - 0
     - +3.4
     - none reported
     - 0 markers after 30 iterations, and after the ECO's route step (58, 2, 1, 0); without that step 2 nets were open
     - 55,848 cells placed
     - ``tile_route.rst``
   * - top 9a
     - d4b79f3 and the scan change (flow of 3ba670f, in a worktree)
     - GDS on tile 8's final views; sign-off FAIL only on its stale slack row and record
     - +34.3 (sign-off); +39.2 flow extraction
     - 0
     - +15.0 (sign-off, FF); +16.1 SS, +15.0 FF flow extraction
     - 0
     - 0 router markers after 8 iterations and after the ECO's route step; DRC passes
     - 3,579.4 um2 of cells
     - ``top_route.rst``
   * - top 10
     - d4b79f3 and the scan change (flow of f7aec10: reset target to the tiles' pins)
     - GDS on tile 10's final views; sign-off 10 started (electrical fails on one net)
     - +9.3 flow extraction with the constraints; -33.3 against the flow's reset target
     - 0
     - +15.8 SS, +15.0 FF flow extraction (scan_en free in the flow: -102.9)
     - 0
     - 0 router markers after 8 iterations and after the ECO's route step
     - see sign-off 10
     - ``top_route.rst``
   * - tile 9
     - d4b79f3 (flow of 3ba670f: test_mode buffered, SRAM leaves BUFx16f)
     - GDS and views; sign-off 8 FAIL only on its stale clocks row, electrical open
     - +26.1 (flow extraction; no swap)
     - 0
     - -1.6 at FF flow extraction; +0.6 at sign-off
     - none reported
     - 0 markers after 22 iterations
     - tile 8's placement
     - ``tile_route.rst``
   * - tile 10
     - d4b79f3 (flow of f7aec10: input pin buffers, flow reset target 850 ps, ECO hold-cell removal and slew swaps)
     - GDS and views; sign-off 9 SIGNOFF PASS
     - +22.4 (sign-off and flow extraction; -67.7 before the ECO)
     - 0
     - +4.5 flow extraction; +6.3 at sign-off (FF)
     - none reported
     - 1 marker after 40 iterations, 0 after the ECO's route step; DRC passes
     - 7,170.2 um2 of cells (58,371 placed)
     - ``tile_route.rst``
   * - tile 11
     - d4b79f3 (flow of tile 10, from an empty build folder by ``make signoff`` at 55ee797)
     - GDS and views; sign-off 10 SIGNOFF PASS
     - +22.4 (sign-off and flow extraction)
     - 0
     - +4.5 flow extraction; +6.3 at sign-off (FF)
     - none reported
     - as tile 10 (the same marker series); DRC passes
     - 7,170.2 um2 of cells, 485,997 um of wire (as tile 10)
     - ``tile_route.rst``
   * - top 11
     - d4b79f3 and the scan change (flow of b51647a: scan_en pin buffer, ECO margins and second round)
     - GDS on tile 11's final views, in ``make signoff``; sign-off 11
     - +3.5 (sign-off, func SS); +8.1 flow extraction
     - 0
     - +6.3 (sign-off, FF); +13.0 at SS
     - none reported
     - 0 markers after route and ECO; DRC and LVS pass
     - 3,568.8 um2 of cells; sign-off 11 OPEN (power, ir)
     - ``top_route.rst``, ``signoff_summary.rst``
   * - top 12
     - d4b79f3 and the scan change (flow of f1cea35: 60 ps input limit in the tile views, scan_out beside the chains' end, 20 ps input hold allowance)
     - GDS on tile 11's views; sign-off 12
     - +54.3 (sign-off, func SS; reset bound into ``u_cmg.grant[1]``); +22.0 flow extraction against the flow's reset target
     - 0
     - +14.9 (sign-off, FF); +33.6 at SS
     - none reported
     - 0 markers after route and both ECO rounds; DRC and LVS pass
     - 3,611.1 um2 of cells; sign-off 12 OPEN (power, ir)
     - ``top_route.rst``, ``signoff_summary.rst``
   * - top 13
     - d4b79f3 and the scan change (flow of 335d797: derate correction in the tile views, scan inputs' func budget 125 ps)
     - GDS on tile 11's corrected views; sign-off 13 cut off by a machine stop after 25 passed checks
     - +28.1 (final report and sign-off, func SS; reset bound into ``u_cmg.grant[1]``)
     - 0
     - +15.0 (sign-off, FF); +31.9 at SS
     - none reported
     - 0 markers after both ECO rounds; LVS passed, DRC not finished
     - not kept (the build folder was lost with the machine)
     - ``top_route.rst``, ``signoff_summary.rst``
   * - tile 12
     - 76dbc26 (bucket scheduler cleared at intake; flow of tile 11, ``make signoff`` at d736f89)
     - detailed route, stopped in its fourth iteration
     - -279.4 (global route, after repair; -193.7 before it)
     - -8.9
     - +8.2 (global route)
     - none reported
     - 39,782, 13,575, 11,891 markers after the first three iterations
     - not measured
     - ``tile_route.rst``
   * - tile 13
     - 76dbc26 (flow of 50bd92a: SRAM clocks on the register tree, clock trunk repeater, ECO pin lookup)
     - GDS; tile sign-off 13 FAIL on one slew pin (``make signoff`` at 50bd92a)
     - +22.7 (sign-off, SS; -31.4 at global route against the flow's 850 ps reset target)
     - 0
     - +0.4 (sign-off, FF, ``scan_in[2]``); +30.0 at SS
     - none reported
     - 0 markers after route and ECO; DRC and LVS pass
     - 7,157.7 (sign-off ``cell_area_um2``)
     - ``tile_route.rst``, ``signoff_summary.rst``
   * - top 14
     - 76dbc26 (flow of 50bd92a, on tile 13's views, in ``make signoff``)
     - detailed route; its ECO stopped with the session
     - -176.9 (route stage, SS; -153.5 at the tree stage, the flow's reset bound into ``u_tile7``)
     - -635.1 (route stage)
     - +15.0 (route stage, FF)
     - none reported
     - 0 markers after route (10,521, 1,988, 1,565, 77, 7, 7, 0)
     - not measured
     - ``top_route.rst``
   * - tile 13a
     - 76dbc26 (tile 13's route with the ECO of a30cec8: a larger driver for the last slew pin)
     - GDS and views; tile sign-off 13a FAIL on ``rtl`` only, which passed alone on the same files
     - +22.7 (sign-off, SS); +12.2 flow extraction against the 850 ps reset target
     - 0
     - +0.5 (sign-off, FF, ``scan_in[2]``); +30.0 at SS
     - none reported
     - 0 markers after the ECO's route (1,347 to 0 in seven iterations); DRC and LVS pass
     - 7,157.8 (sign-off ``cell_area_um2``)
     - ``tile_route.rst``, ``signoff_summary.rst``
   * - top 15
     - 76dbc26 (flow of 46ce1f8: reset spine, the tile's own reset path in the flow's bound; on tile 13a's views, ``make signoff`` at 5af7369)
     - GDS; top sign-off 15 FAIL on ``slack`` (one hold path) and ``levels``
     - +28.3 (sign-off, func SS, ``rst_n`` to ``syn_tready``); flat timing +22.7
     - 0
     - -0.4 (sign-off and flat timing, FF, one scan path); +4.3 at SS
     - none reported
     - 0 markers after route (10,653 to 0) and the ECO's route (3,684 to 0); DRC and LVS pass
     - 3,601.7 (sign-off ``cell_area_um2``), 282,415 um of wire
     - ``top_route.rst``, ``signoff_summary.rst``
   * - tile 13b
     - 76dbc26 (flow of 71d3729: tile 13a's, with the SPEF read for each corner in the ECO; ``make signoff`` from an empty build folder)
     - GDS and views; tile sign-off 14 SIGNOFF PASS (28 checks)
     - +22.7 (sign-off, SS); +12.2 flow extraction against the 850 ps reset target
     - 0
     - +0.45 (sign-off, FF, ``scan_in[2]``); +7.2 flow extraction
     - none reported
     - 0 markers after the ECO's route (1,347 to 0 in seven iterations); DRC and LVS pass
     - 7,157.8 (sign-off ``cell_area_um2``)
     - ``tile_route.rst``, ``signoff_summary.rst``
   * - top 16
     - 76dbc26 (flow of 1ecb51f: the ECO's second round on a hold miss; on tile 13b's views)
     - GDS; top sign-off 16 SIGNOFF PASS (29 checks)
     - +28.2 (sign-off, func SS, ``rst_n`` to ``syn_tready``); flat timing +22.7
     - 0
     - +15.0 (sign-off, FF); flat timing +7.2
     - none reported
     - 0 markers after route and both ECO rounds' routes (3,174 to 0 in round 2); DRC and LVS pass
     - 3,602.6 (sign-off ``cell_area_um2``), 282,455 um of wire
     - ``top_route.rst``, ``signoff_summary.rst``
   * - tile 14
     - f13e07b, merged seams (flow of 4a1bc49: the ECO's hold buffers, with the constraints read again after the SPEF)
     - GDS and views; tile sign-off 16 SIGNOFF PASS (28 checks), and tile sign-off 17 SIGNOFF PASS (28 checks) on the same layout with the ingress repair of cbc7902 and its bench cases; in ``make release``, tile sign-off 18 SIGNOFF FAIL (``rtl`` out of time) and tile sign-off 19 SIGNOFF PASS under the release bars (29 checks)
     - +25.8 (sign-off, SS); +25.8 flow extraction
     - 0
     - +8.0 (sign-off, FF); +7.2 ECO extraction, +8.0 final stage
     - none reported
     - 0 markers after the ECO's route (200 to 0 in four iterations); DRC and LVS pass
     - 7,195.1 (sign-off ``cell_area_um2``), 492,980 um of wire
     - ``tile_route.rst``, ``signoff_summary.rst``
   * - top 17
     - f13e07b, merged seams (flow of top 16; on three successive views of tile 14)
     - GDS; top sign-off 17 SIGNOFF FAIL (28 passed, ``electrical`` failed on ``u_tile1/rst_n`` slew)
     - +32.3 (sign-off, func SS)
     - 0
     - +15.0 (sign-off, FF)
     - none reported
     - 0 markers after route and both ECO rounds; DRC and LVS pass
     - 4,277.9 (sign-off ``cell_area_um2``), 308,145 um of wire
     - ``top_route.rst``, ``signoff_summary.rst``
   * - top 18
     - f13e07b, merged seams (flow of c150b8c: HB cells only in the hold repair, the ECO's slow-edge step, the tree balance at the fork net; from synthesis on tile 14's signed-off views)
     - GDS; top sign-off 18 SIGNOFF PASS (29 checks)
     - +39.5 (sign-off, func SS); +39.5 ECO extraction
     - 0
     - +4.1 (sign-off, FF, ``ring_in[7]``); +12.8 ECO extraction
     - none reported
     - 0 markers after route and the one ECO round; DRC and LVS pass
     - 4,296.6 (sign-off ``cell_area_um2``), 308,190 um of wire
     - ``top_route.rst``, ``signoff_summary.rst``
   * - top 19
     - cbc7902, ingress repair (flow of ebbee21: the tree stage's fork and path copies, the ECO's group buffers on wide clock nets, constraints read after the SPEF; from synthesis on tile 14's views)
     - GDS; top sign-off 19 SIGNOFF PASS (29 checks) after a first run failed ``crossings``; top sign-off 20 SIGNOFF PASS under the release bars (30 checks, ``make release``)
     - +57.8 (sign-off, func SS); +58.4 ECO extraction
     - 0
     - +14.7 (sign-off, FF); +14.7 ECO extraction
     - none reported
     - 0 markers after route and both ECO rounds (round 1's first route session stopped on DRT-1231 and the retry routed clean); DRC and LVS pass
     - 4,372.1 (sign-off ``cell_area_um2``), 313,668 um of wire
     - ``top_route.rst``, ``signoff_summary.rst``

The tile's placed figure before repair is dominated by unbuffered nets (the
reset tree and the ``phase_start`` fanout), so the figure after
``repair_design`` is the one the clock-tree stage starts from. The goal of
this stage, a WNS no worse than -62 ps, holds after repair in tile 3.

The sign-off summaries of the last runs are in ``signoff_summary.rst``.

Other records: ``model_estimate.rst`` (cycles a round from the model),
``rtl_yosys_reading.rst`` (the RTL as Yosys reads it), ``tile_checks.rst``
(flow checks seen to fail on bad inputs).
