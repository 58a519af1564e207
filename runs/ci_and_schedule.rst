CI time and the sign-off schedule
=================================

CI (``make check``, ``scripts/check.sh``) ran its eleven steps one after
another. The top's function run (bench, coverage and mutants) took three
quarters of the time, while the flow steps waited behind it, although none of
them reads its results. ``make signoff`` (``scripts/signoff.sh``) ran flat
timing beside the top's sign-off, and their memory together was more than the
machine has. It also counted an OPEN level as passed. This note gives the
times and peaks that we read from earlier runs, the new schedule of both
scripts, and the tests of their tallies.

CI steps before the change
--------------------------

The CI trial of 5433c1a (11 passed, 0 failed) ran from 07:29:13 to 07:56:15,
27 min 2 s. The times below come from its log and from the file times of its
build folder. Its benches started seven runs at a time, and ``signoff`` runs as
many tools at once as it has cores, so that trial had seven cores. The earlier
trial of f1cea35 ran on a busy machine and was slower (mutants 2,216 s).

.. list-table::
   :header-rows: 1

   * - step
     - before (s)
     - reads
     - group after
     - cores after
   * - ``model``
     - 4 (4.7 pinned to two cores here)
     - sources
     - flow
     - 1
   * - ``tile-function``
     - 38
     - sources
     - flow
     - ``-j 4``
   * - ``top-function``
     - 1,213 (mutants 1,212, with bench 52 and coverage 59 beside them)
     - sources
     - function
     - ``-j 11``
   * - ``tile-place``
     - 202 (synthesis 113, floorplan 5, grid 29, scan 17, placement 37)
     - sources
     - flow
     - 4 threads
   * - ``tile-floorplan-check`` and its self-test
     - 3 together
     - ``5_place.odb``
     - flow
     - 1
   * - ``tile-early``
     - 40
     - ``5_place.odb``
     - flow
     - ``-j 4``
   * - ``top-synth``
     - 57 (tile views 35, synthesis 21)
     - tile views from ``5_place.odb``
     - flow
     - 4 threads
   * - ``top-early``
     - 20
     - ``build/scd_top/1_synth.v``
     - flow
     - ``-j 4``
   * - ``xcheck``
     - 21
     - sources
     - flow
     - 1
   * - ``xcheck-selftest``
     - 20
     - sources
     - flow
     - 1
   * - whole run
     - 1,622
     -
     -
     -

The mutants check starts 50 mutants, as many at once as it has cores, but
only after about 6.7 minutes of work that is not spread over cores: Yosys
reads the RTL, and the prover and follower models are built (07:30:03 to
07:36:43 in the trial). The 788 s of mutant runs after that are bound by cores.

CI schedule
-----------

The function group is the top's function run alone. The flow group holds
every other step in the old order: model, tile function, tile placement, the
floorplan check and self-test, the tile's early run, top synthesis, the top's
early run and the four-state checks. Only one ``make`` runs at a time, since
every make target of the flow writes the tile's RAM views. The two groups run
side by side when the machine has 10 cores or more:

.. list-table::
   :header-rows: 1

   * - group
     - steps
     - cores on 15
     - expected time
   * - function
     - ``top-function``
     - 11 (``-j``)
     - about 6.7 min + 788 s x 7 / 11 = 15 min
   * - flow
     - the other ten, in turn
     - 4 (``-j 4``, OpenROAD at 4 threads)
     - about 7 min

Below 10 cores the flow group runs first and then the function run on every
core, as before, because giving the mutants fewer cores costs more than the
flow takes. ``CHECK_CORES`` overrides the count that ``nproc`` gives.

The commands and pass criteria are unchanged, and ``-j`` is added to each
``signoff run``. Each step writes ``build/ci/NAME.log``, which is printed whole
when the step ends (under a lock, so that two logs never interleave). The
tally lists every step with its status and time, and a step whose group was
killed counts as failed. The last line is still ``N passed, M failed``.

The expected 15 to 16 minutes on 15 cores is an estimate from the trial above
and has not been measured. On 15 cores the old script would also have been
faster than the trial, at about 20 minutes (mutants on 15 cores), so the gain
is about 5 minutes on the full machine and nothing on seven cores.

Sign-off memory
---------------

At f1cea35 the flat-timing step failed with ``a session gave no result``. The
kernel's table at the kill (05:26:31, 50.2 GB resident in all) holds only the
processes of ``make signoff``:

.. code-block:: text

   Out of memory: Killed process 24669 (sta) total-vm:9777564kB, anon-rss:9734320kB

.. list-table::
   :header-rows: 1

   * - process
     - resident (GB)
     - step
   * - ``sta`` (two)
     - 9.97, 9.47
     - flat timing, its two sessions side by side
   * - ``yosys`` (two)
     - 8.43, 8.43
     - top sign-off, mutant prover and follower models
   * - ``python3``
     - 6.99
     - top sign-off, the command itself
   * - ``openroad``
     - 5.43
     - top sign-off
   * - ``bench``, ``verilator``
     - 0.81, 0.61
     - top sign-off

The run of flat timing by hand on top 12 had ended at 05:17, nine minutes
before the kill. Its own schedule put the top's sign-off (30.7 GB at that
moment) beside flat timing (19.4 GB), which is more than the 47 GB of the
machine. The old comment in the script gave each flat-timing session about
5 GB, but at the final size each holds about 10 GB. An earlier kill at
01:08:21 shows the same pair (two ``sta`` at 9.9 and 9.4 GB beside a 10.3 GB
Yosys and a 7.8 GB ``python3``).

Peaks known before the change:

.. list-table::
   :header-rows: 1

   * - step
     - peak (GB)
     - source
   * - ``tile-build``
     - about 10
     - earlier runs, not recorded with their run
   * - ``scd_top`` sign-off, ``-j 8``
     - at least 30.7
     - the kernel's table above, one moment of the run
   * - ``flat-timing``
     - 19.4
     - the kernel's table above
   * - ``flat-timing-selftest`` (one session)
     - about 10
     - half of the above
   * - ``power-sustained``
     - about 16
     - earlier runs, not recorded with their run
   * - ``power-sustained-selftest`` (STA session only)
     - about 10, estimate
     - same netlists and parasitics as one flat-timing session
   * - ``ir-placements`` and its self-test
     - about 3.5
     - two OpenROAD sessions of 3.49 and 3.46 GB at the 01:08 kill, taken to
       be the IR solver runs by hand on placements 0 to 3 and 4 to 7
   * - ``tile-views``, ``scd_tile`` sign-off, ``top-build``, scan and cell mix
     - not measured
     -

Sign-off schedule
-----------------

We plan for at most about 31 GB of known peaks at a time, which leaves 16 GB
for the error of these figures, the page cache and the system. The top's
sign-off therefore runs alone, and the sustained-power bench never overlaps
flat timing.

.. list-table::
   :header-rows: 1

   * - group
     - steps (``|`` side by side, ``,`` in turn)
     - cores
     - planned peak (GB)
   * - 1
     - ``tile-build``
     - 4
     - 10
   * - 2
     - ``tile-views``
     - 4
     - not measured
   * - 3
     - ``scd_tile`` sign-off | ``top-build``, ``scan-shift``,
       ``scan-shift-selftest``, ``cell-mix``, ``cell-mix-selftest``
     - 6 + 4
     - not measured, as before
   * - 4
     - ``scd_top`` sign-off
     - 8
     - at least 30.7
   * - 5
     - ``power-sustained`` |
       ``ir-placements``, ``ir-placements-selftest``, ``flat-timing-selftest``
     - 4 + 8
     - 30 at most (16 + 4 x 3.5)
   * - 6
     - ``flat-timing`` | ``power-sustained-selftest``
     - 2 + 1
     - 29.4 (19.4 + 10)

- Group 3 is unchanged. Its peaks have not been measured, and the first run
  with the sampler will give them.
- The top's sign-off keeps ``-j 8``. More cores let it run more tools at once,
  and the 30.7 GB was seen at 8.
- The self-test of flat timing (one session) may meet the power bench or its
  self-test, but never flat timing's two sessions.

The steps and their commands are the same as before. From the f1cea35 run,
the tile group took 40 min, the top's sign-off 59 min and the own checks
after it 53 min with the bench already built. In the new order the own checks
should take about 54 min (IR 38.5 min, its self-test 6 min and the flat
self-test 9 min, beside the power bench) and flat timing another 23 min, so
the run is about 24 minutes longer. With a fresh bench build (2,688 s) the
power group sets the pace instead, and the run is about 23 minutes longer.
These are estimates.

From 6fc107f the IR script solves four placements side by side (two
threads each) and the self-test's two bad inputs at once. A trial on tile 12
and the top's placed database solved two placements side by side in 450 s
each, where one alone took about 330 s, so the eight should take about
15 minutes against 44. The power bench (about 55 minutes with its build) is
then the longest step of group 5, and its self-test moves beside flat timing.
These are estimates until make signoff runs with the new order.

Verdicts and the tally
----------------------

A level passes only on ``SIGNOFF PASS`` with exit status 0. ``SIGNOFF OPEN``
with exit 0 is counted as open, and its OPEN checks are printed with their
items (notes left out). FAIL, ERROR, PARTIAL, an unread last line or a
nonzero exit fails. The closing line reads ``N passed, O open, M failed``, and
the script exits 0 only when nothing is open or failed and every step's peak
was recorded.

Peak memory
-----------

``scripts/peak_memory.py`` polls ``/proc`` every 2 s while a step runs and
sums the resident size of its process tree (the step's shell and every
descendant). The maximum goes to ``build/signoff_run/NAME.peak_mb`` (MB of
10^6 bytes), and the step's result line prints it, with the largest
processes at the peak in ``NAME.peak.log``. When it cannot read the process
table or reads a zero for a running tree, it writes no figure, the result line
says ``PEAK MEMORY NOT RECORDED`` with the reason, and the run exits nonzero.

Some limits of the figure:

- Shared pages count once in each process, so the sum is on the high side.
- A peak shorter than the 2 s poll can be missed.
- A process that leaves the tree (a daemon) is not counted.

Tests on stand-ins
------------------

We ran copies of both scripts in a scratch folder, with ``signoff``, ``make``,
``openroad`` and the own scripts replaced by a stand-in that sleeps, takes
memory and prints a chosen verdict. Pinned to two cores:

.. list-table::
   :header-rows: 1

   * - case
     - result
   * - ``check.sh``, all pass, 15 cores
     - ``11 passed, 0 failed``, exit 0; 20 s against 40 s of steps; ``-j 11``
       and ``-j 4`` given
   * - ``check.sh``, 7 cores
     - groups in turn, ``-j 7`` everywhere, 40 s
   * - ``check.sh``, bad inputs: FAIL verdict, exit 0 with a non-verdict last
       line, PASS with exit 1, empty output, failing test and make
     - ``4 passed, 7 failed``, exit 1
   * - ``check.sh``, the function group killed with ``kill -9``
     - ``top-function running``, ``9 passed, 2 failed``, exit 1
   * - ``signoff.sh``, tile PASS and top OPEN
     - ``14 passed, 1 open, 0 failed``, exit 1, the two OPEN checks and their
       items printed; group order as in the table above
   * - ``signoff.sh``, both PASS
     - ``15 passed, 0 open, 0 failed``, exit 0
   * - ``signoff.sh``, FAIL and PARTIAL; ERROR and OPEN with exit 1; empty
       output
     - each such level failed, exit 1
   * - ``signoff.sh``, PASS with exit 1, a non-verdict last line, a failing
       self-test, a killed group, and the sampler given an empty process table
     - ``10 passed, 0 open, 5 failed``, ``peak memory not recorded:
       cell-mix``, exit 1
   * - ``signoff.sh``, Ctrl-C (SIGINT to its process group) during group 3
     - the script, both steps and their samplers stopped

The sampler read 531 MB for a tree holding 300 MB and 200 MB buffers in two
Python processes, and 213 MB for a 194 MB stand-in. Given an empty folder as
its process table it printed ``peak_memory: ... does not list the sampler
itself`` and exited 1, and for a process that had already gone it printed
``ended before the first sample`` and exited 3, both without writing a
figure.

CI trial after the change
-------------------------

``.ci/run`` with an empty HOME on a clean worktree of 91984ce, pinned to 11
cores (``CHECK_CORES=11``: 7 for the top's function run, 4 for the flow)
while the top's ECO ran on the other four: 11 passed, 0 failed, wall time
1,313 s (21.9 min; the trial of 5433c1a took 27 min 2 s on 7 cores).

.. list-table::
   :header-rows: 1

   * - step
     - before (s)
     - after (s)
   * - ``model``
     - 4
     - 6
   * - ``tile-function``
     - 38
     - 56
   * - ``top-function``
     - 1,213
     - 1,313 (``-j 7``, beside the flow group)
   * - ``tile-place``
     - 202
     - 298
   * - ``tile-floorplan-check`` and its self-test
     - 3
     - 5
   * - ``tile-early``
     - 40
     - 85
   * - ``top-synth``
     - 57
     - 108
   * - ``top-early``
     - 20
     - 44
   * - ``xcheck`` and its self-test
     - 41
     - 75
   * - whole run
     - 1,622
     - 1,313

The flow group's steps took longer beside the function run and the top's
ECO, but all of them ended within the function run, whose time is now the
whole run's. On the landing machine with all 15 cores (``-j 11`` for the
function run) it should be shorter still; that was not measured here.

CI on the changed RTL
---------------------

A trial of ``.ci/run`` with an empty ``HOME`` on the tree of 3be84c2 (the
bucket scheduler's change and the ``bucket`` and ``stale`` cases), with
``CHECK_CORES=10`` on cores 5 to 14 while the tile's detailed route of a
``make signoff`` ran beside it: ``11 passed, 0 failed``, wall time 1,700 s.
The top's function run took 1,700 s (bench 106 s, coverage 121 s, mutants
1,697 s at ``-j 6``), the flow group 1,108 s in all. The run is longer than
the 1,313 s above because the function run had six cores instead of seven
and shared the machine with the router, and the bench is longer by the
``bucket`` and ``stale`` cases (82 s of RTL simulation here, on a loaded
machine).

Not run
-------

``make signoff`` has not been run whole with the new script, so the peaks
that the sampler records are still to be measured.

CI trial at 5af7369 on four cores
---------------------------------

A trial of ``.ci/run`` in a fresh clone of 5af7369 (the reset path in the
tile views, the top's reset spine, the tile ECO's upsizing), with an empty
``HOME`` and ``CHECK_CORES=4`` on cores 11 to 14, beside the tile's
sign-off and the top's build of ``make signoff``: ``11 passed, 0 failed``,
wall time 3,339 s. Below ten cores the two groups run one after the other.

.. list-table:: Steps of the trial (s)
   :header-rows: 1

   * - step
     - time
   * - model
     - 11
   * - tile-function
     - 90
   * - tile-place
     - 513
   * - tile-floorplan-check, selftest
     - 2, 3
   * - tile-early
     - 121
   * - top-synth
     - 190
   * - top-early
     - 63
   * - xcheck, selftest
     - 61, 54
   * - top-function (bench 315, coverage 317, mutants 2,227 at ``-j 4``)
     - 2,231

``lock`` was not applicable in the clone, which lies outside the folder in
which ``signoff`` looks for the locked limits; CI runs in the project's own
folder. The bench's runs took 65 s in all, over the 40 s aim
(``bench_time`` in ``signoff/pending``).

make signoff at 5af7369
-----------------------

The run started at 03:28 on a build folder in which the tile was up to date
(tile 13a). Steps until the top's sign-off, with the sampler's peaks:

.. list-table::
   :header-rows: 1

   * - step
     - result
     - time (s)
     - peak (MB)
   * - tile-build, tile-views
     - up to date
     - 4, 2
     - 23, 19
   * - scd_tile (``-j 6``)
     - SIGNOFF FAIL (``rtl``)
     - 3,548
     - 18,166
   * - top-build
     - passed
     - 6,691
     - 11,334
   * - scan-shift, selftest
     - passed
     - 377, 82
     - 5,630, 1,572
   * - cell-mix, selftest
     - passed
     - 7, 2
     - 542, 94
   * - scd_top (``-j 8``)
     - SIGNOFF FAIL (``slack``, ``levels``)
     - 6,555
     - 35,916

The top's sign-off ran with a scratch ECO trial beside it (4 cores, up to
about 10 GB) until 06:53 and with flat timing and the IR placements from
06:43, so its peak of 35.9 GB is above the 30.7 GB seen before and its DRC
took 6,546 s (top sign-off 12: 3,511 s). ``make signoff`` was stopped at
07:16, when the sign-off ended. Flat timing (started by hand at 06:43 with
the script's command on cores 0 to 3) ended in 2,646 s, and the IR
placements (cores 4 to 7) in about 1,250 s; their peaks were not sampled,
and the machine's free memory fell to 7 GB while both ran beside the DRC
and the ECO trial.

CI trial at 82002e3 on ten cores
--------------------------------

A trial of ``.ci/run`` in a fresh clone of 82002e3 (top 18's flow and
records), with an empty ``HOME`` and ``CHECK_CORES=10``, beside the last
own check (the sustained-power self-test) for its first nine minutes:
``11 passed, 0 failed``, wall time 1,282 s. The later commits of this
landing change records, the README and ``signoff/pending`` only.

CI trial at fc83049 on ten cores
--------------------------------

A trial of ``.ci/run`` in a fresh clone of fc83049 (the ingress repair, its
bench cases and top 19's flow), with an empty ``HOME`` and
``CHECK_CORES=10``, beside top 19's route and ECO stages: ``11 passed,
0 failed``, wall time 1,305 s. The top's function run (bench, mutants and
coverage) took all of it, and the other group's steps 522 s together.

make release at a66ea19
-----------------------

The whole schedule under the release bars, from 02:33 to 06:06 (3 h 33 min),
on a build folder in which every stage was current, with nothing else on the
machine but our own light work (records, and from 05:09 the strap-current
solve of ``scripts/ir_maps.py``, about 3.5 GB, beside the sustained-power
bench). Step times and the sampler's peaks:

.. list-table::
   :header-rows: 1

   * - group
     - step
     - time (s)
     - peak (MB)
   * - 1 to 2
     - ``tile-build``, ``tile-views`` (up to date)
     - 3, 2
     - 22, 19
   * - 3
     - ``scd_tile`` (``-j 6``) | ``top-build`` (up to date), ``scan-shift``, selftest, ``cell-mix``, selftest
     - 2,530 | 2, 405, 83, 6, 3
     - 17,687 | 7, 5,742, 1,566, 599, 94
   * - 4
     - ``scd_top`` (``-j 8``)
     - 4,444
     - 36,347
   * - 5
     - ``power-sustained`` | ``ir-placements``, selftest, ``flat-timing-selftest``
     - 4,280 | 968, 510, 656
     - 18,465 | 16,629, 6,929, 9,405
   * - 6
     - ``flat-timing`` | ``power-sustained-selftest``
     - 1,511 | 638
     - 19,236 | 10,972

The top's sign-off alone held 36.3 GB at its peak, more than the 30.7 GB that
the schedule plans for; the schedule keeps it alone. Group 5 held about
35 GB at its peak (sustained power and the IR placements together), and group
6 about 30 GB. The top's DRC took 4,435 s of the top's 4,444 s (top sign-off
19: 3,002 s beside the IR placements and flat timing).

CI trial at 52e4438 on twelve cores
-----------------------------------

A trial of ``.ci/run`` in a fresh clone of 52e4438 (release 1.0's records;
the last change that CI reads is the tile configuration's ``patience`` at
a66ea19), with an empty ``HOME`` and ``CHECK_CORES=12``, alone on the
machine: ``11 passed, 0 failed``, wall time 1,291 s. The top's function run
(bench, mutants and coverage) took 1,289 s of it.
