Farbauti-SCD interface
======================

This note gives what is seen at the ports and registers of both levels, fully
enough to verify from. The decoding rule itself is in ``doc/spec.rst``.

Top ports
---------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - what
   * - ``clk``
     - in
     - 1
     -
     - core clock, 800 MHz
   * - ``ring_clk``
     - in
     - 1
     -
     - ring clock, 50 MHz, asynchronous to ``clk``
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``ring_rst_n``
     - in
     - 1
     - async
     - ring reset, active low
   * - ``syn_tdata``
     - in
     - 128
     - ``clk``
     - syndrome round, AXI4-Stream
   * - ``syn_tvalid``, ``syn_tlast``
     - in
     - 1
     - ``clk``
     -
   * - ``syn_tready``
     - out
     - 1
     - ``clk``
     -
   * - ``cor_tdata``
     - out
     - 64
     - ``clk``
     - corrections, AXI4-Stream
   * - ``cor_tvalid``, ``cor_tlast``
     - out
     - 1
     - ``clk``
     -
   * - ``cor_tready``
     - in
     - 1
     - ``clk``
     -
   * - ``ring_in``
     - in
     - 8
     - ``ring_clk``
     - register ring input
   * - ``ring_out``
     - out
     - 8
     - ``ring_clk``
     - register ring output
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     - static
     - test control
   * - ``scan_in``
     - in
     - 4
     - shift clock
     - scan chain inputs
   * - ``scan_out``
     - out
     - 4
     - shift clock
     - scan chain outputs

Syndrome input
~~~~~~~~~~~~~~

One beat is one round of one patch, with ``syn_tlast`` high.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - [83:0]
     - detection events, bit s for slot s
   * - [99:84]
     - round number
   * - [103:100]
     - patch (0 to 7 address tiles 0 to 7)
   * - [127:104]
     - ignored

The first beat after a core reset that names a patch from 0 to 7 with
``syn_tlast`` high sets the expected round of every patch to its round number
(``FIRST_ROUND``). Every beat, that one included, is then checked against its
patch's expected round E, with d = round - E taken as a signed 16-bit
difference:

.. list-table::
   :header-rows: 1

   * - case
     - outcome
     - counted in
   * - patch 8 to 15, or ``syn_tlast`` low (also before the first beat that
       sets E)
     - dropped
     - ``ING_RANGE``
   * - d < 0 (stale or repeated)
     - dropped
     - ``ING_STALE``
   * - d > 64
     - dropped
     - ``ING_RANGE``
   * - 0 < d <= 64
     - d empty rounds (E to round - 1) go to the tile first, then the beat
     - ``ING_MISSING`` (by d)
   * - d = 0
     - the beat goes to the tile
     -

After a dispatched beat, E becomes round + 1.

Tiles joined by merged seams form a group. A seam counts as merged when the
``CTRL`` of either of its tiles merges it. A merged tile waits for its
neighbours' rounds, so the beats of a group must be at most three rounds
apart: the beat of round n of a patch must come before the beat of round
n + 4 of any other patch of its group. A round that misses this is taken as
lost. Before a beat of round m with 0 <= d <= 64 is dispatched, every other
patch of its group whose E is below m - 3 (signed 16-bit difference) gets
the empty rounds E to m - 4, counted in ``ING_MISSING``, and its E becomes
m - 3. A beat of such a round that comes later is stale.

The input holds two beats. ``syn_tready`` is low while the core is in reset
and while both places are full. The older beat waits while its tile's round
FIFO is full and while another patch of its group is owed empty rounds. Each
owed patch gets its run of empty rounds as one entry once its FIFO has room.
Each tile's FIFO holds two entries, and a beat takes one entry together with
the empty rounds before it. While another patch of its group is owed rounds,
the beat's own empty rounds take an entry of their own ahead of it instead,
because a merged tile that is owed rounds can be waiting in a round that only
they bring.

After a core reset the ingress holds the first well-formed beat until every
tile has raised ``disp_ready`` once (a malformed beat is still dropped at
once), which a tile does only with its banks cleared and its
copy of ``CTRL`` in place (Farbauti-SCD specification, What each reset does).
The groups are then those that ``CTRL`` gives. The first beat is dispatched
about 260 ``clk`` cycles after the reset ends.

Corrections
~~~~~~~~~~~

Each retired round of each tile gives one packet of four beats, with
``cor_tlast`` on the fourth. Packets of different tiles are never interleaved.
The tiles with a packet waiting are served round-robin, from the tile after the
one served last. After a core reset the search starts at tile 0. Packets of one
tile leave in the order in which its rounds retire.

.. list-table::
   :header-rows: 1

   * - beat
     - bits
     - field
   * - 0
     - [15:0]
     - round number
   * - 0
     - [18:16]
     - patch
   * - 0
     - [31:24]
     - pairs committed (saturating at 255)
   * - 1
     - [63:0]
     - flip mask [63:0]
   * - 2
     - [63:0]
     - flip mask [127:64]
   * - 3
     - [40:0]
     - flip mask [168:128]

Every other bit is 0. Bit q of the mask flips data qubit q = 13 y + x.

Tile ports
----------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - what
   * - ``clk``, ``ring_clk``, ``rst_n``, ``ring_rst_n``
     - in
     - 1
     - clocks and resets, as at the top
   * - ``disp_data``, ``disp_valid`` / ``disp_ready``
     - in / out
     - 64, 1 / 1
     - dispatch link
   * - ``res_data``, ``res_valid`` / ``res_ready``
     - out / in
     - 64, 1 / 1
     - results link
   * - ``ring_in`` / ``ring_out``
     - in / out
     - 8
     - ring
   * - ``seam_w_rx_data``, ``seam_w_rx_valid`` / ``seam_w_rx_credit``
     - in / out
     - 64, 1 / 1
     - west seam, receive
   * - ``seam_w_tx_data``, ``seam_w_tx_valid`` / ``seam_w_tx_credit``
     - out / in
     - 64, 1 / 1
     - west seam, transmit
   * - ``seam_e_rx_*``, ``seam_e_tx_*``
     -
     -
     - east seam, the same
   * - ``seam_w_present``, ``seam_e_present``
     - in
     - 1
     - static, tied by the top
   * - ``seam_w_merge``, ``seam_e_merge``
     - out
     - 1
     - ``CTRL`` merge setting of the seam, for the top's ingress
   * - ``scan_en``, ``test_mode``, ``scan_in`` / ``scan_out``
     - in / out
     - 1, 1, 4 / 4
     - test

Every tile port is registered right behind its pin. The links use valid/ready
(a beat moves in a cycle with both high) except the seams, which use
valid/credit.

Dispatch link
~~~~~~~~~~~~~

A round is two beats:

.. list-table::
   :header-rows: 1

   * - beat
     - bits
     - field
   * - 0
     - [63:0]
     - detection events [63:0]
   * - 1
     - [19:0]
     - detection events [83:64]
   * - 1
     - [47:32]
     - round number

``disp_ready`` is low during reset, during the memory clear and the config
transfer after a core reset, and from the second beat of a round until growth
of that round has stopped.

Results link
~~~~~~~~~~~~

The same four beats as a correction packet, with the patch field 0; the top
fills in the tile index.

Seam links
~~~~~~~~~~

A seam link carries one message a beat. The sender starts with four credits
after reset, spends one on each beat, and gets one back for each cycle in which
the receiver's ``*_rx_credit`` is high. The receiver raises its credit for one
cycle when it frees one of its four entries.

.. list-table::
   :header-rows: 1

   * - message
     - [63:62]
     - fields
   * - ``CLAIM``
     - 01
     - [12:8] window slot, [2:0] boundary row
   * - ``MARK``
     - 10
     - [16] busy, [4:0] phase number mod 32

Rows are numbered from the south, 0 to 6, on both sides, so row j of a tile's
east side faces row j of its east neighbour's west side. Messages of one phase
are sent as all ``CLAIM`` messages in any order and then the ``MARK``. A tile
that has left a round (its ``MARK`` was not busy) sends nothing more in it; its
messages for the next round wait in the receiver's entries until the receiver
takes that round.

The top ties the west seam of ``u_tile0`` and the east seam of ``u_tile7``
idle: present low, data, valid and credit low.

Register ring
-------------

The ring runs from ``ring_in`` through the top's node, then tiles 0 to 7, to
``ring_out``, one ``ring_clk`` cycle a node. The idle symbol is 0x00. A frame
is four symbols:

.. list-table::
   :header-rows: 1

   * - symbol
     - bits
     - field
   * - 0
     - [7]
     - start, 1
   * - 0
     - [6]
     - 1 write, 0 read
   * - 0
     - [5:2]
     - hop count: 0 is the top, 1 to 8 tiles 0 to 7
   * - 0
     - [1]
     - acknowledge
   * - 1
     - [7:0]
     - register address
   * - 2
     - [7:0]
     - data [15:8]
   * - 3
     - [7:0]
     - data [7:0]

A node that receives a start symbol with acknowledge clear and hop count 0 is
the target: it sets acknowledge, on a read replaces symbols 2 and 3 with the
register's value, and on a write takes them into the register. Other nodes
pass a frame on with the hop count less one if it is not zero. A frame that
comes back without acknowledge addressed no node. Frames must be separated by
at least one idle symbol. The path from ``ring_in`` to ``ring_out`` is one
``ring_clk`` cycle a node plus the top's output register, ten cycles in all.

A ring reset ends at the second or third rising edge of ``ring_clk`` after
``ring_rst_n`` rises, when the nodes' synchronizers release. Until then every
node holds its frame state and its output at 0 and passes nothing on, so a
frame may start at the fourth rising edge at the earliest. ``ring_out`` is 0
from the second rising edge of ``ring_clk`` after ``ring_rst_n`` falls until
the reset ends.

Tile registers
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - what
   * - 0x00
     - ``CTRL``
     - RW
     - 0
     - [0] merge the west seam, [1] merge the east seam
   * - 0x01
     - ``ROUNDS_RETIRED``
     - RO
     - 0
     - rounds retired
   * - 0x02
     - ``EARLY_RETIRE``
     - RO
     - 0
     - early retirements
   * - 0x03
     - ``STALL_PAIRS``
     - RO
     - 0
     - pairs made by the stall and phase-limit rule
   * - 0x04
     - ``BUCKET_OVERFLOW``
     - RO
     - 0
     - phases whose bucket overflowed
   * - 0x05
     - ``SEARCH_FAIL``
     - RO
     - 0
     - searches that needed a fifth hop or failed

Other bits of ``CTRL`` and other addresses read 0 and ignore writes. A node
acknowledges every frame addressed to it.

``CTRL`` lives in the ring domain and is reset by ``ring_rst_n``. Its core copy
is reset by ``rst_n`` only and is sent by a four-phase handshake after each
write and after each core reset. The core has the new value within 8
``ring_clk`` cycles after the last symbol of the write frame comes back at
``ring_out``, and the first intake after that uses it. A ring reset during that
transfer leaves the old or the new value in the core, so write ``CTRL`` again
after a ring reset. Both tiles of a seam must be given the same merge setting,
and only when every round given before has been taken in by both tiles and no
beat waits at the input. Otherwise the pair can wait on each other.

The counters live in the core domain, are cleared by a core reset and saturate
at 0xFFFF. A handshake that repeats continuously copies them into the ring
domain, so a read returns a value at most 9 ``ring_clk`` cycles old. From a
core reset until the first copy after it, which comes at most 9 ``ring_clk``
cycles after the reset ends, reads return the values from before the reset. A
ring reset clears the ring-domain copies, so the counters read 0 until the
first copy after it, at most 7 ``ring_clk`` cycles after the reset ends.

Top registers
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - what
   * - 0x00
     - ``ING_STALE``
     - RO
     - 0
     - stale or repeated beats dropped
   * - 0x01
     - ``ING_RANGE``
     - RO
     - 0
     - out-of-range or malformed beats dropped
   * - 0x02
     - ``ING_MISSING``
     - RO
     - 0
     - empty rounds inserted
   * - 0x03
     - ``FIRST_ROUND``
     - RO
     - 0
     - round number of the first beat after a core reset

Other addresses read 0, and the node ignores every write. A node acknowledges
every frame addressed to it.

The counters saturate at 0xFFFF and are cleared by a core reset. All four
registers are copied into the ring domain as the tile counters are, with the
same age and the same delay after a core reset. A ring reset clears the
ring-domain copies, so the counters and ``FIRST_ROUND`` read 0 until the first
copy after it, at most 7 ``ring_clk`` cycles after the reset ends.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - resource
     - requests
     - outcome
   * - vertex bank
     - lanes, window manager, seam port and writeback on one bank in a cycle
     - served one at a time, the order is free; the decoding rule makes the
       result independent of it
   * - vertex word
     - two lanes claim one vertex in one phase
     - the lower region ID owns it, and both touches are recorded, in either
       order
   * - region table
     - touch records, searches, commits and intake on one entry
     - read-modify-write in turn, never overlapped; touch records keep a
       minimum, so their order is free
   * - bucket queues
     - pushes from several lanes in a cycle
     - one a cycle, the others wait; the order inside a bucket is free
   * - searches
     - two searches of a phase touch one region
     - run one at a time in ascending ID of the searching region, each
       seeing the commits of all before it
   * - seam
     - claims of one phase
     - order free; ``MARK`` follows them
   * - ring and core
     - ``CTRL`` written while rounds are decoded
     - the core takes the new value at the next intake
   * - corrections
     - several tiles with a packet waiting
     - round-robin, never interleaved
   * - reset and transfer
     - a reset asserted during a beat of any link
     - the beat is not taken; the side in reset shows ready, valid and credit
       low from the reset's assertion
