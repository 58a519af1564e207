Farbauti-SCD specification
==========================

Farbauti-SCD is the surface-code matching decoder of the quantum-control ASIC.
It decodes one check basis of eight logical-qubit patches of distance up to 13
over a sliding window of 24 measurement rounds. We build it in ASAP7 as two
levels: the partition ``scd_tile`` is one matcher for one patch, hardened once
and placed eight times in a row, and the top ``scd_top`` receives syndrome
rounds, dispatches them to the tiles, wires the seam links between adjacent
tiles, merges the tiles' corrections into one stream and closes the register
ring. The core clock ``clk`` runs at 800 MHz (1.25 ns) at the SS corner
(0.63 V, 100 C). The register ring runs on ``ring_clk`` at 50 MHz,
asynchronous to the core.

This document defines the decoding rule exactly, because the reference model
(``model/``) and the RTL must give the same flip mask bit for bit. Ports, link
formats and registers are in ``doc/interface.rst``.

Decoding rule
-------------

Lattice
~~~~~~~

A patch of distance 13 has 169 data qubits at (x, y), 0 <= x, y <= 12, with
index ``q = 13 y + x``. The tile decodes the checks of one basis. A check is
named by the lower-left corner (px, py) of its plaquette, with px + py even.
The checks are the 72 bulk plaquettes (0 <= px, py <= 11) and the 12
two-qubit plaquettes at py = -1 (px odd) and py = 12 (px even), 84 in all.

The checks are numbered row by row into slots 0 to 83:

* slot ``s = 6 p + k``, with row ``p = py + 1`` (0 to 13) and ``k`` 0 to 5;
* ``py = p - 1`` and ``px = 2 k + ((p + 1) mod 2)``.

Slot 84 of each round is the boundary vertex. Two checks are neighbours when
they share a data qubit, which is the case for the diagonal steps
(px +- 1, py +- 1) that land on an existing check. The data qubit of the edge
from (px, py) to (px + dx, py + dy) is at ``x = px + (dx == 1)``,
``y = py + (dy == 1)``.

Checks with px = 0 lie on the west boundary and checks with px = 11 on the east
boundary, seven on each side. We number them by boundary row ``j`` from 0 to 6:

.. list-table::
   :header-rows: 1

   * - side
     - check of row j
     - boundary qubit
   * - west
     - (0, 2 j)
     - (0, 2 j)
   * - east
     - (11, 2 j - 1)
     - (12, 2 j)

A vertex is a check in one round of the window. Its time neighbours are the
same check in the rounds just before and after it, when those rounds are held.
A vertex on a boundary check also has an edge to the boundary vertex of its
round.

Window and vertex memory
~~~~~~~~~~~~~~~~~~~~~~~~

Rounds are numbered by the tile in the order it takes them in, from 0 after
each core reset. Round n occupies window slot ``w = n mod 24``. The window holds
a contiguous run of at most 24 rounds, from the oldest to the newest.

Vertices live in eight vertex banks of 256 words. Vertex (w, s) is stored at

* bank ``b = (b0(s) + 3 (w mod 8)) mod 8``, with ``b0(s) = ((3 px - py) / 2) mod 8`` for a check and ``b0(84) = 0``;
* row ``r = 85 (w div 8) + s``.

A vertex address is the 11-bit value ``{b, r}``. Space neighbours differ in
bank by 1 or 2 and time neighbours by 3, so a vertex and its six neighbours use
seven different banks. Each bank holds 255 vertices; row 255 is never used and
gives the three pointer codes below. The inverse map is ``s = r mod 85``,
``w mod 8 = 3 (b - b0(s)) mod 8`` and ``w div 8 = r div 85``.

.. list-table:: Vertex word (32 bits)
   :header-rows: 1

   * - kind
     - [31]
     - [30]
     - [29:22]
     - [21:11]
     - [10:0]
   * - free
     - 0
     - 0
     - 0
     - 0
     - 0
   * - event
     - 1
     - 1
     - region ID
     - partner pointer
     - parent pointer
   * - grown
     - 1
     - 0
     - owner region ID
     - claim stamp
     - owner's event address
   * - boundary vertex
     - 0
     - 0
     - [29:22] round number [15:8]
     - [21:14] round number [7:0], [13:11] east remote claims [6:4]
     - [10:7] east remote claims [3:0], [6:0] west remote claims

The boundary vertex word of a round is written at intake with the round's
16-bit number from the dispatch link, which the writeback puts into the
round's result packet, and it collects the neighbours' seam claims for that
round (bits [29:14] are the number, bits [13:7] the east claims and bits [6:0]
the west claims).

A pointer is the vertex address of another region's event vertex, or one of
the codes ``NONE = 0x7FF``, ``BOUNDARY = 0x6FF`` and ``SEAM = 0x5FF``. The
claim stamp is the value of the phase counter in the phase in which the vertex
was claimed. The phase counter is 11 bits wide, is cleared by a core reset and
steps at the start of every growth phase. A vertex is cleared when its round
retires, and a round retires at most 24 intakes after it was taken in, with at
most 31 phases an intake, so a stamp is never met again while its vertex lives.

Regions
~~~~~~~

Every detection event starts a region. A region has:

* an 8-bit region ID, taken at intake;
* a state: ``FREE``, ``GROW`` (unpaired and growing), ``PAIRED`` or
  ``RETIRED`` (its pair was committed when its partner's older round retired);
* its event vertex address and window slot;
* a partner: none, another region, the boundary at (side, row), or the seam at
  (side, row);
* a parent: none, the boundary at (side, row), or another region. The parent
  is an alternative neighbour that a later search can use. It is set once and
  then kept until the region retires.

The region table holds these fields except the state, which the resolver
keeps in registers, and a search follows them there by region ID. The partner
and parent fields of the event vertex word are written as ``NONE`` at intake
and are not read in this version.

Round intake
~~~~~~~~~~~~

A round is taken in only when growth of the previous round has stopped. Then,
in order:

#. If the window holds 24 rounds, the oldest round retires.
#. While fewer region IDs are free than the round has events, the oldest held
   round retires early. Each such retirement is counted in ``EARLY_RETIRE``.
#. The round takes window slot ``w``, and the current bucket is emptied, which
   drops the vertices claimed in the last phase of the previous round. The
   round's events are taken in ascending slot order, and each takes the lowest
   free region ID, state ``GROW``, partner and parent none. Its event word is
   written and its vertex address is pushed into the current bucket.
#. Growth phases run until growth stops.

Growth phase
~~~~~~~~~~~~

Phase k of a round (k = 1, 2, ...) steps the phase counter to stamp c and then
grows every ``GROW`` region by one unit. Each vertex v in the current bucket
whose owner R is in state ``GROW`` tries to claim each of its neighbours n for
R:

.. list-table::
   :header-rows: 1

   * - n holds
     - outcome
   * - free word
     - n becomes grown by R with stamp c, and n is pushed into the next bucket
   * - grown by R, or R's event
     - nothing
   * - grown by S with stamp c (claimed in this phase)
     - the lower of R and S owns n; touches (R, S) and (S, R) are recorded; n
       is not pushed again
   * - grown by S with an older stamp, or the event of S
     - if S is ``RETIRED``, nothing; otherwise touch (R, S) is recorded

When three or more regions claim one vertex in the same phase, every claimer
that does not end as its owner touches the owner, and the owner touches every
other claimer, so each claimer's record holds the lowest ID among the other
claimers. Hardware that handles the claims one at a time records the touches
it sees and then replays each displaced or losing claimer against the final
owner before resolution. So the owner of every vertex and the set of touches
after a phase do not depend on the order in which the lanes work. The tile
replays the losing claimer of each collision of two claims of one phase on a
vertex, at most 16 a phase. Beyond that a claimer keeps only the touches it
saw, and the result can then depend on the lanes' order. No case of the bench
reaches that number. For each region the phase keeps only the lowest-ID region
touched (``touch_min``).

An edge from v to the boundary vertex reads the boundary vertex word of v's
round. On a side whose seam is not merged (see Seams) it records a boundary
touch at (side, row), and each region keeps the lowest (west before east, then
lower row) in ``bdy_min``. On a merged side the edge reaches the seam key
(side, row, window slot) of v. The key is marked reached in this phase, and
also eligible when the word's remote claim bit for that side and row is
already set. Each key belongs to exactly one vertex, so its owner is the
region that reached it.

Local resolution
~~~~~~~~~~~~~~~~

After growth, the regions with a record in this phase are resolved one by one
in ascending region ID. For a region R still in ``GROW``:

#. If ``touch_min`` names a region S that is ``GROW`` or ``PAIRED``, a search
   from R through S runs (below). On success the change is committed, and if R
   also had a boundary touch in this phase and no parent, R's parent becomes
   that boundary touch.
#. If R is still ``GROW`` and ``bdy_min`` is set, R pairs with the boundary at
   ``bdy_min``.
#. If the search failed, S's parent becomes R, unless S already has a parent.

Search
~~~~~~

The search looks for an augmenting path R - S = T - U = W - boundary over the
partner and parent pointers and reads the region table entries of at most four
regions, one a hop:

.. list-table::
   :header-rows: 1

   * - hop
     - reads
     - outcome
   * - 1
     - S
     - S unpaired: pair R - S. S paired with the boundary: pair R - S and drop
       S's boundary. S paired at a seam: fail. S paired with T: hop 2.
   * - 2
     - T
     - T's parent is a boundary: pair R - S, T - boundary (T's parent key).
       Parent none, R, S or a ``RETIRED`` region: fail. Parent U: hop 3.
   * - 3
     - U
     - U unpaired: pair R - S, T - U. U paired with the boundary: the same and
       drop U's boundary. U at a seam: fail. U paired with W: W among R, S, T
       fails, else hop 4.
   * - 4
     - W
     - W's parent is a boundary: pair R - S, T - U, W - boundary. Otherwise
       fail.

A search that would need a fifth hop is not followed. R then stays in ``GROW``
and keeps growing, and S (and so S's partner) joins R's cluster through S's
parent pointer. Searches run one at a time in ascending ID of R, and each
sees the commits of all before it.

Seams
~~~~~

Adjacent tiles can be merged at their common seam for lattice surgery. A seam
is merged when the neighbour is present (static pin ``seam_w_present`` or
``seam_e_present``) and the ring register ``CTRL`` merges it. On a merged side
the boundary is replaced by the seam: a region may pair there only at a seam
key that the neighbour's regions have reached as well. Tiles of a merged group
run their phases in step, and each tile decides only about its own regions,
from information that both tiles of a seam hold. The result of every tile is
therefore a function of the input alone, whatever the arrival times.

After local resolution of phase k, a tile sends on each merged seam one
``CLAIM`` for every key of that side reached in phase k, then a ``MARK`` for
phase k carrying its busy flag. It then waits for the ``MARK`` of phase k from
every merged neighbour that is still in the round. A key is then eligible when
it was marked eligible during growth, or when it was reached in phase k and
the neighbour claimed the same key in phase k. The tile goes through its
eligible keys in ascending order (west before east, then row, then window
slot) and pairs the owner of each with the seam at that key if the owner is
still in ``GROW``. So every region pairs at its lowest eligible key, and the
decision about one region does not depend on any other. Messages of phase k are read only while the tile is in its own
phase k. Last, the neighbour's phase-k claims are written into the remote claim bits of the boundary vertex
words; claims for rounds that this tile does not hold are dropped.

The busy flag of phase k is set when the tile has a region in ``GROW`` after
local resolution. A tile leaves the round after the first phase whose own
``MARK`` is not busy, and every tile of a group takes part in phase 1. A
neighbour whose ``MARK`` was not busy has left the round, and no message of
this round is sent to it or awaited from it afterwards. Regions never return
to ``GROW`` within a round, so a tile that has left never needs its neighbour
again in that round.

The steps of a phase are, in order: growth, local resolution, the busy flag,
``CLAIM`` and ``MARK`` exchange and settle, the remote claim bits, and last
the bucket overflow, stall and phase-limit rules.

Stall and phase limit
~~~~~~~~~~~~~~~~~~~~~

If a phase claimed no vertex and regions remain in ``GROW``, or at the end of
phase 30, every region still in ``GROW`` pairs with the boundary at its home
key: west when its check has px <= 5, else east, at row
``min(6, max(0, (py + 1) div 2))``. Each such pair, and each pair made by the
bucket overflow rule, is counted in ``STALL_PAIRS``. A phase counts as having
claimed no vertex when this tile claimed none.

Growth stops
~~~~~~~~~~~~

Growth of a round stops after the phase in which no region is left in ``GROW``
(an unmerged tile), or after the phase that the tile leaves (a merged tile).

Retirement and corrections
~~~~~~~~~~~~~~~~~~~~~~~~~~

When a round retires, every region whose event lies in it is committed:

* paired with a region P that is not ``RETIRED``: the pair's path enters the
  mask; P becomes ``RETIRED`` when its event lies in a younger round;
* paired with the boundary or a seam at (side, row): the path to that side and
  row enters the mask;
* ``RETIRED``: nothing, its pair was committed with an older round.

A pair with both events in the retiring round enters the mask once. All the
round's regions then become ``FREE`` and all its 85 vertex words are cleared.
A ``RETIRED`` region keeps its ID until its own round retires, and its vertices
block growth until then, so an ID is never reused while a vertex names it.

The path of a region pair runs between the two events' checks, projected onto
one round; events on the same check give an empty path, since they explain a
measurement error. The path of a boundary or seam pair runs from the event's
check to the check of that boundary row and then over its boundary qubit. A
path is walked from (x, y) to the target (xt, yt) one diagonal step at a time:

* if both dx = xt - x and dy = yt - y are non-zero, step (sign dx, sign dy);
* if only dx is non-zero, step (sign dx, +1 when y <= 5, else -1);
* if only dy is non-zero, step (+1 when x <= 5, else -1, sign dy).

Each step flips the data qubit of its edge. The flip mask of a round is the XOR
of the paths committed when it retires. Every retired round gives one result
packet, with its round number, the number of pairs committed and the 169-bit
mask. Retirements happen at intake, so a round's mask leaves the tile when the
24th round after it is taken in, or earlier by an early retirement.

Bucket overflow
~~~~~~~~~~~~~~~

A bucket holds 256 vertices. If a phase claims more, every region still in
``GROW`` at the end of that phase pairs with the boundary at its home key, as at
a stall, and ``BUCKET_OVERFLOW`` counts the phase. The number claimed in a phase
does not depend on the lanes' order, so the outcome is defined.

Decoding quality
~~~~~~~~~~~~~~~~

On one unmerged patch under the model's phenomenological noise, the reference
model's logical failure rate is 3.3% a round at 0.5% physical error rate (95%
Wilson interval 3.2% to 3.4%) and 10.3% a round at 1% (9.9% to 10.7%). Each
figure comes from 160,000 rounds (``runs/decoding_quality.rst``). This is above
the physical error rate, so a decoded patch keeps its logical state for less
time than a bare qubit. Most failures need a measurement error next to a data
error. A round grows until every region is paired, so the first event of a
measurement error is paired in its own round, often into a nearby data-error
pair, and the search of at most four hops from its second event in the next
round often cannot undo it. The rule that a region tries only the lowest-ID
region it touched in a phase is a known weakness that adds to this: trying
every touched region would lower the rate at 0.5% to 2.5%. No RTL change is
made for it in this release.

Microarchitecture
-----------------

Tile units
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - unit
     - module
     - job
   * - window manager
     - ``scd_wm``
     - takes rounds from the dispatch link, retires rounds, writes event words,
       allocates region IDs, clears the memories after reset
   * - bucket scheduler
     - ``scd_bsch``
     - keeps the current and next bucket in the two bucket queues and hands
       growth events to the lanes
   * - region growth lanes
     - ``scd_lane``
     - claim neighbours, push them into the next bucket, record touches and
       reached seam keys
   * - bank crossbar
     - ``scd_xbar``
     - connects lanes, window manager, seam port and writeback to the eight
       vertex banks, one access a bank a cycle
   * - collision resolver
     - ``scd_cres``
     - owns the region table and the region states, orders resolution, runs
       the searches one at a time, commits pairs
   * - pairing writeback
     - ``scd_pwb``
     - walks the paths of a retiring round and sends its result packet
   * - seam port
     - ``scd_seam``
     - sends claims and marks, receives the neighbours' and settles
   * - ring node
     - ``scd_ring``
     - config and status registers in the ``ring_clk`` domain

``LANES`` is 4 (accepted 3 to 5) and is set in ``scd_pkg``. It stays 4 for
the first release.

Size
~~~~

A tile is about 52,000 cells at ``LANES`` = 4: 52,439 standard cells
(6,064 um2) in the synthesis of tile 11, and 58,371 placed in tile 11 without
taps and fill. The top's own logic is about 16,000 cells (16,420 synthesized,
top sign-off 12). The decoder, top 12 with eight copies of tile 11, has about
500,000 placed instances: 525,096 besides fill and decap, of which 34,810 are
taps and 88 are SRAM macros.

The first estimate was 25,000 cells a tile and 14,000 for the top. Two units
hold most of the difference, and both sizes come from the function they
carry:

* The resolver keeps the 2-bit state of all 256 regions in registers rather
  than in the region table, because the resolution pick, the search hops, the
  lanes, the seam port and the writeback all read a state by region ID within
  one cycle (each reader has its own 256-way select). The lowest free ID and
  the next flagged or growing region come from 256-bit priority encoders. The
  state registers with their select and write decode, three such encoders,
  the flagged bits, the tie-recheck queue and the four search entries make the
  resolver the largest unit.
* The seam port holds the reached and remote seam keys of both sides
  (336 bits each) and settles them by walking a 512-bit work set with a cursor
  and a 512-bit priority encoder, beside its receive FIFOs.

.. list-table:: Tile cells by unit at ``LANES`` = 4
   :header-rows: 1

   * - unit
     - synthesized
     - area (um2)
     - placed
   * - collision resolver
     - 11,179
     - 1,330.9
     - 11,456
   * - seam port
     - 10,170
     - 1,141.6
     - 10,203
   * - bank crossbar
     - 7,376
     - 886.8
     - 7,709
   * - four lanes
     - 14,551
     - 1,626.1
     - 14,653
   * - window manager
     - 3,599
     - 403.2
     - 3,759
   * - pairing writeback
     - 3,362
     - 385.2
     - 3,379
   * - rest of the tile (bucket scheduler, ring node, handshakes)
     - 2,202
     - 290.5
     - 3,019 with port and repair buffers
   * - hold buffers and clock tree
     -
     -
     - 4,193
   * - tile
     - 52,439
     - 6,064.4
     - 58,371

``LANES`` is the sizing parameter. Each lane is about 3,600 cells, and the
crossbar grows with the lane count:

.. list-table:: Synthesized tile by ``LANES``
   :header-rows: 1

   * - ``LANES``
     - cells
     - area (um2)
     - crossbar cells
   * - 3
     - 48,223
     - 5,618.2
     - 7,078
   * - 4
     - 52,439
     - 6,064.4
     - 7,376
   * - 5
     - 56,742
     - 6,546.0
     - 8,026

All three were synthesized with the tile flow's settings, and only the one at
4 lanes was placed. The outline is sized for 4 lanes. On it, 5 lanes would
add 481.6 um2 of synthesized cells, 2.3% of the core, above the 52%
utilization at which the outline was fixed. The runs are recorded in
``runs/`` (Tile size at three, four and five lanes).

Memories
~~~~~~~~

All eleven memories of a tile are ASAP7 fakeram macros behind wrappers, single
port and without write mask. Read data is valid in the cycle after an enabled
access and is registered in that cycle.

.. list-table::
   :header-rows: 1

   * - memory
     - wrapper
     - macro
     - count
     - contents
   * - vertex bank
     - ``scd_sram_vtx``
     - ``fakeram7_256x32``
     - 8
     - vertex words
   * - region table
     - ``scd_sram_reg``
     - ``fakeram_256x64``
     - 1
     - region fields
   * - bucket queue
     - ``scd_sram_bkt``
     - ``fakeram7_256x34``
     - 2
     - growth events

Search hop
~~~~~~~~~~

A search runs on the resolver, one at a time in ascending ID of R, so the
sequential order of the decoding rule holds exactly. A hop is two cycles. In
cycle A the region table takes the region ID as its address and returns the
entry, which is registered beside the table. In cycle B the entry's partner
and parent are compared with the regions already on the path, the next
region's state is looked up in the resolver's state registers, and the next
region ID is selected and muxed back to the table address. Four hops
return within ten cycles. Resolution starts only once the bucket has drained
and the lanes are idle, and no search uses a vertex bank.

This departs from a hop over the vertex banks. Such a hop reads a vertex word
and would need the pointers there, and a search through the crossbar would
cross the long axis of the tile twice a hop. With searches one at a time the
region table's single port is never asked for two reads in a cycle, and the
hop stays at the north end of the tile.

.. list-table:: Cycle B at SS, ps
   :header-rows: 1

   * - step
     - plan
   * - clock to Q
     - 60
   * - read data to the resolver (up to 40 um)
     - 30
   * - state lookup and region compare
     - 150
   * - next-ID select
     - 110
   * - address mux
     - 60
   * - wire to the table (up to 40 um)
     - 30
   * - SRAM setup (50 ps) with 10% derate
     - 55
   * - total
     - 495

The period less 40 ps of uncertainty and the OCV derate leaves about 1,150 ps.

Throughput
~~~~~~~~~~

A tile must retire one round in at most 600 cycles on average over the
sustained workload at 0.5% physical error rate with four lanes (750 with three),
against an 800-cycle QEC round. The model's estimate and the bench's
measurement are recorded in ``runs/``.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - name
     - what
   * - ``clk``
     - core clock, 1.25 ns in ``func``, 10 ns in ``shift``
   * - ``ring_clk``
     - ring clock, 20 ns in ``func``, 10 ns in ``shift``, asynchronous to ``clk``
   * - ``func``
     - ``scan_en`` = 0, ``test_mode`` = 0
   * - ``shift``
     - ``scan_en`` = 1, ``test_mode`` = 1

``rst_n`` and ``ring_rst_n`` are asserted asynchronously and released through a
two-stage synchronizer in each level. Core-domain flops take a synchronous
reset from the synchronizer output, because no ASAP7 scan flop has an
asynchronous reset. Every clock gate is held open while its level's reset is
asserted, so that the flops behind it see the reset. ``test_mode`` bypasses the
synchronizers so that the tester owns reset.

Minimum reset length
~~~~~~~~~~~~~~~~~~~~

The synchronizer takes two edges, the clock gate's latch one more, and the
synchronous reset one further edge, so a reset must stay asserted for at least
four edges of its own clock:

.. list-table::
   :header-rows: 1

   * - reset
     - minimum
   * - ``rst_n``
     - 4 ``clk`` cycles (5 ns)
   * - ``ring_rst_n``
     - 4 ``ring_clk`` cycles (80 ns)

What each reset does
~~~~~~~~~~~~~~~~~~~~

A core reset alone clears the core logic of both levels: the window, every
region, the phase counter, the ingress state and the core copies of the ring
config. The window manager then writes the free word into all 256 rows of the
eight banks and clears the region table (256 cycles, banks in parallel), and
the ring node sends the whole config again. ``disp_ready`` stays low until both
are done. Rounds in flight inside the decoder are lost, and the first round
number seen after the reset starts every tile's window again. A core reset ends
at the second or third rising edge of ``clk`` after ``rst_n`` rises.
``syn_tready`` rises with it, so the first beat can be taken at the third or
fourth rising edge. The ingress holds the first well-formed beat until every
tile has raised ``disp_ready``, so that its groups follow the new copies of the
config.

A ring reset alone returns the ring-domain registers to their reset values,
the copies of the status counters and of ``FIRST_ROUND`` included, and leaves
decoding untouched. The counters and ``FIRST_ROUND`` then read 0 until the
next status copy from the core arrives (Farbauti-SCD interface, Tile
registers). The core keeps its copy of the config until the ring sends a new
one, which happens at the next write of ``CTRL`` or the next core reset.

No port accepts a transfer while the logic behind it is in reset. Every ready,
valid and credit output is gated by its level's reset synchronizer output,
which clears asynchronously.

Floorplan
---------

The tile is long and narrow, about 4:1, with its long axis north to south. Its
long edges face the adjacent tiles. The eight vertex banks stand in two columns
along the long edges from the south edge up, four on the west side (mirrored,
pins facing east) and four on the east side (pins facing west), so the lanes
and the crossbar sit in the central channel. Each column is split at mid-height
by a seam window of about 18 um, where the seam pins sit on the long edges with
the seam port behind them. The region table and the two bucket queues stand
across the north end. Dispatch, results, ring, clock, reset and scan pins,
and the static seam pins (``seam_*_present`` in, ``seam_*_merge`` out), sit
on the south edge, with the window manager, writeback and ring node behind
them. West seam pins are in mirrored order to the east ones, so that
``seam_e_tx_*[k]`` of one tile faces ``seam_w_rx_*[k]`` of the next at the same
height.

Utilization is the standard-cell area (taps included) plus the macro area over
the core area, on the globally placed scan netlist before the clock tree. It is
52% at RTL freeze, and the outline is then fixed.

The top places the eight tiles in one row, all R0, with channels of at most
10 um, and its own logic in a strip under the tiles' south edges. Tile signals
use M1 to M5 and the tile grid may use M6; top signals use M1 to M7; M8 and M9
carry power.

Power grid
----------

The tile has M1/M2 rails, M5 straps over the logic and the macros, and M6
straps across its whole width, which are its supply pins. The top adds M7
straps on a die-fixed pitch, M8 and M9 meshes, and bumps on M9 at 50 um pitch
in a checkerboard (VDD where column + row is even). The static IR limit is 3%
per rail at 1.25 times peak power, so 2.4% at peak, shared as 0.4% for the
tile and 2.0% for the top. SRAM power for IR is 1.0 mW (256x32), 1.1 mW
(256x34) and 1.8 mW (256x64) each, uniform over the footprint.
