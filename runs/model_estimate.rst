Cycle estimate from the reference model
=======================================

We ran the reference model on eight patches of phenomenological noise (data
qubits and measurements each flip with probability p per round) for 224 rounds,
dropped the first 24 rounds of each tile while its window fills, and replayed
the recorded work of every round through a cycle count of the tile. The table
gives cycles a round per tile over the remaining 1,600 tile rounds::

    python3 -m model.estimate

.. list-table::
   :header-rows: 1

   * - p
     - lanes
     - mean
     - p95
     - max
   * - 0.5%
     - 3
     - 143
     - 467
     - 823
   * - 0.5%
     - 4
     - 133
     - 420
     - 689
   * - 0.5%
     - 5
     - 128
     - 389
     - 645
   * - 1%
     - 3
     - 234
     - 544
     - 1148
   * - 1%
     - 4
     - 216
     - 489
     - 999
   * - 1%
     - 5
     - 208
     - 461
     - 941

At 0.5% with four lanes the mean is 133 cycles against the 600-cycle limit
(750 at three lanes), so the plan stands on this count. Growth is the largest
share (69 of the 133 cycles at four lanes), then retirement (34). A round at
0.5% runs 2.0 growth phases on average and 3.2 at 1%. The spread is wide
because most of the work comes from single events that grow several phases
to the boundary before their partner arrives in the next round. The extra
lanes only help those large phases, which is why the mean moves little from
three to five lanes.

What is counted
---------------

* Two dispatch beats and one cycle for each event written at intake, plus the
  boundary word.
* Retirement of each round: a read and a clear of its 85 vertices, taken as
  twice the largest number of them in one bank (24 cycles), two region-table
  accesses for each of its regions, one cycle for each path step of the
  writeback and four packet beats.
* Growth, simulated cycle by cycle. The current bucket hands out one growth
  event a cycle to an idle lane. A lane issues one bank access a cycle: a read
  of v, then a read and a conditional write for every neighbour (always
  counted as two cycles), and a read of the boundary word for a boundary
  check. Each bank grants one access a cycle, with priority rotating over the
  lanes. A popped vertex whose owner has stopped growing costs its read of v
  only. The phase takes at least one cycle for each vertex pushed into the
  next bucket and two region-table cycles for each touch record.
* Resolution: one region-table read for each region with a record, two cycles
  a search hop, searches spread over the lanes, a search run twice when it
  read a region that an earlier commit of the same phase changed, and two
  cycles for each region whose pairing changed.
* Four cycles of overhead a phase for the bucket swap and the lane pipeline.

What is not counted
-------------------

* The seam exchange. Merged tiles wait for the neighbour's ``MARK`` once a
  phase, which adds the round trip of the seam link to every phase. The
  0.5% workload has no merged seams.
* Back-pressure on the results link and the dispatch FIFOs, and the memory
  clear after reset.
* Overlap between retirement, intake and growth. The parts are added, so the
  figures are upper bounds in that respect.

These are estimates from the model, not measurements. The testbench's
``round_cycles`` figure replaces them once the RTL runs the sustained
workload.
