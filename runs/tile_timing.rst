Tile timing by RTL changes
==========================

The first placed tile missed the 1.25 ns clock by 813 ps (``tile_place.rst``).
All of its 400 worst endpoints were ``u_cres/region_state`` registers fed from
other ``region_state`` registers through 33 levels and about 230 um of wire:
the free-ID priority encoder, the window manager's intake and the state write
were one combinational path. A path that deep cannot be sized into 1.25 ns, so
we changed the RTL and re-ran ``make tile-place`` after each group of changes,
reading the worst paths each time. Every change kept the bench passing
bit-exact against the model.

Changes
-------

* Window manager: the lowest event slot and its vertex address are
  registered, and the event word is written one cycle later, so intake takes
  two cycles an event. The event count is registered in its own state.
  Retirement-scan addresses travel down the scan pipeline.
* Resolver: ``free_id`` is registered; the resolution and stall picks are a
  pick cycle and a check cycle; one shared 256-way state lookup serves the
  pick check and the first two hops.
* Lanes: row, column and own address are registered at pop, neighbour
  addresses before issue, and responses at the lane input; the next issue
  candidates are computed ahead of the grant.
* Crossbar: lane grants use the ``growing`` level instead of the late
  sequencer enable.
* Seam port: claims and the settle and remote passes walk their bitmaps with a
  cursor instead of copying them into 336- and 512-bit work registers.
* Ten more register groups sit behind ``scd_cg`` (23 gates in all).

Results
-------

``make tile-place`` at SS, WNS in ps and TNS in ns. The stage began to report
timing after ``repair_design`` from the third build on.

.. list-table::
   :header-rows: 1

   * - build
     - change
     - placed WNS / TNS
     - after repair
     - placed cells
   * - 0
     - starting RTL
     - -704.5 / -929.4
     - not reported
     - 59,720
   * - 1
     - window manager and resolver pipelining, lane addresses
     - -408.7 / -377.8
     - not reported
     - 61,052
   * - 2
     - seam pick registered, touch gating
     - -201.3 / -98.6
     - -105.9 / -6.43
     - 60,407
   * - 3
     - clock gates, lane issue registered
     - -503.2 / -494.0
     - -296.6 / -31.5
     - 60,966
   * - 4
     - lane grants, lane response register, seam cursors
     - -631.7 / -575.1
     - -77.0 / -0.22
     - 58,822
   * - 5
     - shared resolver lookup
     - -172.6 / -41.7
     - -47.1 / -0.48
     - 57,756
   * - 6
     - lane issue precomputed, writeback idle
     - -31.5 / -1.06
     - +21.5 / 0
     - 56,708
   * - 7
     - serial seam search
     - synthesis stopped in ABC, change dropped
     -
     -
   * - 8
     - lint fix on seam transmit registers
     - -85.6 / -10.4
     - -24.4 / -0.85
     - 56,809
   * - 9
     - last RTL of the series
     - -536.9 / -467.9
     - -27.9 / -0.32
     - 56,484
   * - 10
     - part-select writes as loops, ring reset (commit d4b79f3)
     - -262.5 / -23.8
     - -53.3 / -0.33
     - 56,185

Builds 8 to 10 show how far the placed figure moves from run to run while the
reset net and the ``phase_start`` fanout are unbuffered. After repair the
worst path of build 9 was the retirement scan's stall decision into a bank
address (``u_xbar/g_rdata[6].word_q[31]`` to the ``addr_in`` of bank 0, 20
levels, 226 um), and the next one a lane's touch record into the resolver's
recheck queue (29 levels).

Open
----

* The placed figure before repair: an extra reset flop on the six handshake
  outputs fixed the reset-to-output paths in build 5, but the specification
  gates them with the synchronizer output itself, so it was taken out.
* Size: 56,185 placed cells against the specification's plan of about
  25,000. The resolver (11,500 yosys cells) and the seam port (10,300) are the
  largest units. Serialising the seam search crashed ABC and slowed merged
  rounds, so it was dropped.
* Merged-tile rounds take 1 to 10% more cycles than before the changes;
  ``round_cycles`` of the workload went from 330 to 356.
