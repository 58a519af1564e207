Design review
=============

The plan was reviewed before design work by reviewers who had only the
requirements and the plan, and who worked concrete cases through it. A second
set of cases came later from a reading of the plan. Each finding below was
checked against the plan and the kit's views, and the specification now
carries its fix. The last column names the bench run, model test or flow run
that covers it; the bench runs are the ``+test=`` runs of
``tb/scd_top_tb.sv``.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 40 8 32 20

   * - failing case
     - severity
     - fix
     - covered by
   * - Seam claims gate a round's start, but a neighbour makes claims only
       after it starts the round, so two merged neighbours wait for each other
       at their first round. If claims land in whatever phase the receiver has
       reached, a tile's mask depends on its neighbour's load.
     - high
     - Tiles of a merged group run phases in step. Claims of phase k are
       followed by a mark for phase k, and a phase closes only when every
       merged neighbour's mark has arrived, so each claim is applied in the
       phase it was made in. A tile sends its own mark without waiting.
     - bench ``seams`` (skewed load, masks equal to the model)
   * - Rounds enter whenever a slot is free, so the pairing of an event
       depends on whether its partner arrived back to back, at 800 cycles a
       round, or behind a stalled output.
     - high
     - A round enters only when growth of the previous round has stopped, and
       retirement is decided at intake.
     - bench ``cadence`` and ``backpressure`` against the same expected masks
       as back-to-back feeding
   * - A single-port region table and one pop and one push a cycle on the
       bucket queues make 3, 4 and 5 lanes equally fast.
     - medium
     - The estimate counts the shared ports; the scheduler hands out one
       event a cycle while a lane needs several cycles an event, so lanes
       scale.
     - model estimate (``runs/model_estimate.rst``), bench ``workload``
       (``round_cycles``)
   * - In plain row and column coordinates same-basis neighbours are
       diagonal, and most vertices share a bank with a neighbour; a boundary
       vertex in one fixed bank overfills that bank.
     - low
     - Rotated coordinates for the bank map, and the boundary vertex's bank
       steps by 3 each round, giving 255 vertices a bank.
     - model test of the bank map over all vertices
   * - The end-seam disables live in ring config, which a core reset clears,
       so after a core reset tile 0 waits on its tied-idle west seam.
     - high
     - Static ``seam_w_present`` and ``seam_e_present`` pins tied by the top;
       core copies of config reset by ``rst_n`` only; config re-sent after a
       core reset with ``disp_ready`` low until it arrives; a ring reset alone
       leaves decoding alone.
     - bench ``reset_core`` and ``ring``
   * - Reset released between the beats of one round starts tiles at
       different rounds, and a dropped, repeated or out-of-range round stalls
       a tile for good.
     - high
     - The first round number after reset is every tile's first round; each
       beat is checked against its tile's expected round; stale and
       out-of-range beats are dropped, gaps filled with empty rounds, and each
       case counted.
     - bench ``reset_beat`` and ``malformed``
   * - Vertex slots are cleared only at retirement, so after a reset the first
       growth reads stale region IDs.
     - high
     - After every core reset the window manager clears all banks and the
       region table, with ``disp_ready`` low until done.
     - bench ``reset_core``, ``reset_both``; four-state simulation
       (``tests/xcheck``)
   * - A synchronous reset behind a clock gate whose enable resets to 0 never
       reaches the gated flops.
     - medium
     - Every ``scd_cg`` is held open while its level's reset is asserted; the
       minimum reset length covers synchronizer, latch and one more edge.
     - bench ``reset_both``; four-state simulation
   * - A registered ready or valid still completes a transfer at the first
       edge after reset falls.
     - medium
     - Every ready, valid and credit output is gated by the reset
       synchronizer output, which clears asynchronously, under a
       ``set_max_delay``.
     - bench ``reset_beat`` (reset in every cycle of a transfer)
   * - South band, bank columns, seam window and north row stack to 248 um,
       which fixes the outline at 52% for one cell area only.
     - medium
     - Bank columns start at the south edge, with the interface logic in the
       south end of the channel; the stack is 228 um.
     - tile floorplan run and ``flow/tile/check_floorplan.py``
   * - The fakeram views charge about 2.3 mW a bank against 1.0 mW specified,
       and ``macro_mw`` only adds.
     - medium
     - Run-time copies of the SRAM views without power; ``macro_mw`` adds the
       specification's figures.
     - sign-off power and ir (first full run)
   * - A tile fed on all its M6 pins drops far under 1%, while the top with a
       checkerboard of bumps reads above a 1.6% share.
     - medium
     - Tile 0.4% and top 2.0% at peak; feed points on the straps under each
       20 um bump pad.
     - sign-off ir at both levels; per-placement IR script (first full run)
   * - The SRAM setup is 50 ps, not 15 ps, and the longest hop runs about
       210 um of wire.
     - low
     - Cycle-B budget of 640 ps with about 500 ps in hand.
     - placed timing of the tile at SS
   * - Eight 62 um tiles and seven 10 um channels leave no room for the
       end-seam ties.
     - low
     - The die is sized from the tile's die width, seven channels and at
       least 5 um at each end.
     - top floorplan run

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 40 8 32 20

   * - failing case
     - severity
     - fix
     - covered by
   * - A pair whose ends lie in different rounds leaves the younger end's
       pointers and vertices naming a retired region; a reused ID then
       collides, and the younger end can be paired a second time.
     - high
     - The pair is committed once, when the older end's round retires. The
       younger region becomes ``RETIRED``: searches fail on it and its
       vertices block growth. It keeps its ID until its own round retires, by
       which time every vertex that names it has been cleared.
     - bench ``window``; model tests. Growth that reaches a ``RETIRED``
       region's vertex is not exercised by any run (it needs a merged tile
       and about 48 more rounds), so that part is open.
   * - Every event takes a region entry, so a burst fills the 256-entry table
       before the window holds 24 rounds, and the tile hangs or overwrites
       live regions.
     - high
     - Before intake, while fewer IDs are free than the round has events,
       the oldest round retires early; ``EARLY_RETIRE`` counts it and the
       model follows the same rule.
     - bench ``window``
   * - Two merged tiles can pair one seam event with different partners,
       since claims carry no answer and region IDs are local.
     - high
     - No pair is made across a seam. A region pairs with the seam at a key
       that both tiles reached, and each tile decides only for its own
       regions from information that both hold, so the two halves of a seam
       path always meet.
     - bench ``seams``
   * - A merged tile that finishes a round in fewer phases moves on, while its
       neighbour waits for a mark that never comes.
     - high
     - Every tile of a merged group sends a mark in every phase, idle ones
       too, with a busy flag that spreads along the group; a tile leaves the
       round only when its flag is clear, and nothing more of that round is
       awaited from a tile that has left.
     - bench ``seams`` (idle tile 0 beside a busy tile 1)
   * - The search hop reads a vertex bank but must follow pointers that live
       only in the region table, so a hop needs two memories in series.
     - high
     - Searches run one at a time on the resolver, and a hop reads the
       region table alone: cycle A reads the entry, cycle B selects the next
       region ID as the table address. No hop needs two memories, and the
       single port never gets two reads in a cycle.
     - placed timing of the tile at SS; bench runs
