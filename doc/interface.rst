Sumatra-L2 interface
====================

Sumatra-L2 is a 256 KB, 8-way shared L2 cache with 64-byte lines, split by
address into eight identical slices (``l2_slice``, instances ``u_slice0`` to
``u_slice7``) under one top level (``sumatra_l2``). It stores data for the
cluster's snoop unit, which owns misses and coherence and sends reads, line
writes, fills, evictions and invalidates as ordinary requests. This document
gives what is seen at the ports and registers of both levels. The internal
design is in the specification.

Ports
-----

Top level
~~~~~~~~~

All ports of ``sumatra_l2`` are synchronous to ``clk`` except the APB group,
which is synchronous to ``pclk``, and the two resets.

.. list-table::
   :header-rows: 1
   :widths: 18 6 6 8 62

   * - port
     - dir
     - width
     - edge
     - use
   * - ``clk``
     - in
     - 1
     - south
     - core clock, 1.0 ns
   * - ``rst_n``
     - in
     - 1
     - south
     - core reset, active low, asynchronous assertion
   * - ``pclk``
     - in
     - 1
     - south
     - APB clock, 10 ns, asynchronous to ``clk``
   * - ``presetn``
     - in
     - 1
     - south
     - APB reset, active low, asynchronous assertion
   * - ``req_valid``
     - in
     - 1
     - west
     - request beat valid
   * - ``req_ready``
     - out
     - 1
     - west
     - request beat accepted when high with ``req_valid``
   * - ``req_addr``
     - in
     - 40
     - west
     - byte address, line granular
   * - ``req_opcode``
     - in
     - 4
     - west
     - operation
   * - ``req_id``
     - in
     - 6
     - west
     - request ID, returned with every beat of the response
   * - ``req_data``
     - in
     - 128
     - west
     - write or fill beat, ignored for other opcodes
   * - ``rsp_valid``
     - out
     - 1
     - east
     - response beat valid
   * - ``rsp_ready``
     - in
     - 1
     - east
     - response beat taken when high with ``rsp_valid``
   * - ``rsp_data``
     - out
     - 128
     - east
     - read beat, FILL header or dirty data
   * - ``rsp_id``
     - out
     - 6
     - east
     - ID of the request, or 63 for a flush writeback
   * - ``rsp_status``
     - out
     - 2
     - east
     - response status
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1 each
     - south
     - APB control
   * - ``apb_paddr``
     - in
     - 12
     - south
     - byte address of a 32-bit register
   * - ``apb_pwdata``
     - in
     - 32
     - south
     - write data
   * - ``apb_prdata``
     - out
     - 32
     - south
     - read data, valid with ``apb_pready``
   * - ``apb_pready``
     - out
     - 1
     - south
     - end of the access phase
   * - ``apb_pslverr``
     - out
     - 1
     - south
     - unmapped address, valid with ``apb_pready``
   * - ``scan_en``
     - in
     - 1
     - south
     - scan shift enable
   * - ``scan_mode``
     - in
     - 1
     - south
     - test mode, holds the synchronized resets released
   * - ``scan_in``
     - in
     - 9
     - south
     - chains 0 to 8
   * - ``scan_out``
     - out
     - 9
     - south
     - chains 0 to 8

Slice
~~~~~

Every port of ``l2_slice`` is synchronous to its ``clk`` and is registered
inside the slice, so no path runs combinationally from a slice input to a
slice output. The top drives the inputs and captures the outputs with
registers next to the slice edge.

.. list-table::
   :header-rows: 1
   :widths: 22 6 6 8 58

   * - port
     - dir
     - width
     - edge
     - use
   * - ``clk``
     - in
     - 1
     - south
     - slice clock, gated at the top
   * - ``rst_n``
     - in
     - 1
     - south
     - synchronous reset, active low, synchronized and registered by the top
   * - ``req_valid``, ``req_ready``, ``req_addr``, ``req_opcode``,
       ``req_id``, ``req_data``
     - as top
     - as top
     - west
     - request port, same widths and rules as at the top
   * - ``rsp_valid``, ``rsp_ready``, ``rsp_data``, ``rsp_id``,
       ``rsp_status``
     - as top
     - as top
     - east
     - response port, same widths and rules as at the top
   * - ``ctl_pred_enable``
     - in
     - 1
     - south
     - 1 enables way prediction
   * - ``ctl_capacity_mode``
     - in
     - 2
     - south
     - 0 and 3 automatic, 1 force full, 2 force half
   * - ``ctl_window``
     - in
     - 16
     - south
     - accesses per measurement window, 0 counts as 1
   * - ``ctl_shrink_hits``
     - in
     - 16
     - south
     - shrink threshold, hits in ways 4 to 7 per window
   * - ``ctl_grow_margin``
     - in
     - 16
     - south
     - grow margin, misses per window
   * - ``ctl_hold_windows``
     - in
     - 8
     - south
     - minimum windows in a capacity before an automatic change
   * - ``ctl_retry_windows``
     - in
     - 8
     - south
     - half-capacity windows before a return to full to measure again,
       0 never
   * - ``ctl_bist_start``
     - in
     - 1
     - south
     - one-cycle pulse, starts BIST
   * - ``ctl_parity_inject``
     - in
     - 1
     - south
     - one-cycle pulse, arms a parity flip for the next tag row write
   * - ``ctl_parity_way``
     - in
     - 3
     - south
     - entry whose parity bit is flipped, sampled with the pulse
   * - ``sts_access_count``
     - out
     - 32
     - south
     - accepted requests, every opcode, wraps
   * - ``sts_hit_count``
     - out
     - 32
     - south
     - requests that found their line, wraps
   * - ``sts_miss_count``
     - out
     - 32
     - south
     - requests that did not find their line, wraps
   * - ``sts_parity_errors``
     - out
     - 16
     - south
     - parity errors found, saturates at 65535
   * - ``sts_half``
     - out
     - 1
     - south
     - ways 4 to 7 disabled
   * - ``sts_busy``
     - out
     - 1
     - south
     - slice holds work, see `Slice status`_
   * - ``sts_bist_done``
     - out
     - 1
     - south
     - BIST finished, held until the next start or reset
   * - ``sts_bist_fail``
     - out
     - 1
     - south
     - BIST found a fault, valid with ``sts_bist_done``
   * - ``scan_en``, ``scan_mode``
     - in
     - 1 each
     - south
     - test controls
   * - ``scan_in``
     - in
     - 8
     - south
     - chains 0 to 7
   * - ``scan_out``
     - out
     - 8
     - south
     - chains 0 to 7, tied low in the RTL

The parameter ``LINE_BUFFERS`` (1 to 4, default 4) sets the number of line
buffers. The top does not override it. It changes timing under load but no
rule of this document, except that at 1 a slice returns a READ stream at one
line per 7 cycles instead of 4, answers READ hits that alternate with one-beat
requests at one pair per 8 cycles, and takes a WRITE stream at one WRITE per 8
cycles.

Transfers
---------

Request and response ports
~~~~~~~~~~~~~~~~~~~~~~~~~~

Both ports, at the top and at each slice, are valid/ready ports. A beat moves
at a rising edge of ``clk`` at which valid and ready are both high. The sender
must hold valid and the payload stable until the beat moves, and must not make
valid depend on ready. The receiver may hold ready low for any number of
cycles. Every ready output of the design comes from a register, and every
register stage on the way holds two beats, so each hop moves one beat per
cycle with ready used directly by the sender.

READ, EVICT, INVALIDATE and any unknown opcode are one-beat requests. WRITE and
FILL carry four beats, in order 0 to 3, each with the same ``req_addr``,
``req_opcode`` and ``req_id``. No beat of another request comes between them.
The sender may stall between beats, either by holding ``req_valid`` low or by
meeting ``req_ready`` low. Beat k carries bytes 16k to 16k+15 of the line.
``req_addr[5:0]`` are ignored, since every request addresses a whole line, and
a READ returns beats 0, 1, 2 and 3 in that order. DIRTY beats carry beats 0
to 3 of the line in that order.

The beats of one response leave back to back. Once the first beat of a
response is valid, ``rsp_valid`` stays high until its last beat has moved, and
no beat of another response comes between them. A stall is seen only as
``rsp_ready`` low.

The snoop unit must take responses without waiting on ``req_ready``, because
the cache lowers ``req_ready`` when its response path is full. ``req_ready``
may depend on ``rsp_ready``, but ``rsp_valid`` never depends on ``req_valid``
in the same cycle.

The top counts, per slice, the requests that have passed its request port
register and whose responses have not begun to enter its return queue. A new
request to a slice with 16 such requests waits in the port register until one
of them is answered, and every request behind it waits as well, whatever its
slice. Flush writebacks are not counted.

Control and status ports of the slice
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ``ctl_*`` inputs carry no handshake. The level inputs are sampled at every
edge of the slice clock and take effect within 2 cycles of a change.
``ctl_bist_start`` and ``ctl_parity_inject`` are high for exactly one edge of
the slice clock per command, so the top keeps that clock running while a
change or a pulse is pending. A change of a level input is pending until 3
edges after it is driven, and a pulse until 2 edges after it is driven. The
``sts_*`` outputs are registered levels that the top samples at any edge. They
hold their value while the slice clock is stopped.

Slice status
~~~~~~~~~~~~

``sts_busy`` is high while the slice holds any of the following: a valid
request in any pipeline stage (input entries included), a valid line-buffer
entry, a response beat not yet taken at ``rsp_ready`` (flush writebacks
included, which have no request behind them), the tag initialization walk, a
flush walk, a pending or running BIST. The top stops a slice clock only while
``sts_busy`` is low, the slice has no outstanding request, its reset is
released, no ``ctl_*`` change or pulse is pending, ``CTRL.CG_FORCE_ON`` is 0,
and at least 4 cycles have passed since the last beat at either slice port.

Operations
----------

Encodings
~~~~~~~~~

=============  =====  ==================================================
opcode         code   beats in
=============  =====  ==================================================
READ           0      1
WRITE          1      4
FILL           2      4
EVICT          3      1
INVALIDATE     4      1
other          5-15   1, answered with one ERROR beat, no state change
=============  =====  ==================================================

======  =====  ==========================================================
status  code   meaning
======  =====  ==========================================================
OKAY    0      read data, FILL header, or completion
MISS    1      the line is not in the cache
DIRTY   2      the beat carries dirty data that must be written back
ERROR   3      tag parity error in the addressed set, or unknown opcode
======  =====  ==========================================================

Address
~~~~~~~

============  =================================
bits          use
============  =================================
addr[5:4]     beat in the line (ignored)
addr[8:6]     slice
addr[14:9]    set, 64 per slice
addr[39:15]   tag, 25 bits
============  =================================

Lines 32 KB apart fall into the same set of the same slice.

Responses
~~~~~~~~~

A request hits when a valid entry of an enabled way of its set holds its tag.
In half capacity only ways 0 to 3 are enabled. Single-beat OKAY, MISS and
ERROR responses carry ``rsp_data`` = 0.

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - request
     - hit
     - miss
   * - READ
     - 4 beats OKAY, line data
     - 1 beat MISS
   * - WRITE
     - 1 beat OKAY, line written and marked dirty
     - 1 beat MISS, data dropped
   * - FILL
     - header OKAY (victim valid = 0, way = the line's way), line overwritten
       in place and left clean, no data beats
     - header OKAY describing the victim, then 4 beats DIRTY with the
       victim's data if the victim was valid and dirty, and the line written
       clean
   * - EVICT
     - 4 beats DIRTY if the line was dirty, else 1 beat OKAY, and the line
       invalidated
     - 1 beat MISS
   * - INVALIDATE
     - 1 beat OKAY, line invalidated, dirty data discarded
     - 1 beat MISS

A tag parity error in any of the eight entries of the addressed set's row
overrides the table. Every opcode then answers one beat ERROR and changes no
line. INVALIDATE and FILL write each bad entry invalid with good parity and
leave the other entries as stored. READ, WRITE and EVICT write nothing, so the
set answers ERROR until an INVALIDATE or FILL to any line of the set has
cleared it. A FILL that answers ERROR drops its data.

A FILL that misses takes the lowest-numbered invalid way among the enabled
ways. If there is none, it takes the way named by the set's tree pseudo-LRU
(specification, section Replacement), restricted to ways 0 to 3 in half
capacity. A checker that does not model the pseudo-LRU must accept any enabled
way that holds a valid line when no enabled way is invalid, and read the way
from the header.

FILL header and flush writeback
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The header beat of a FILL and of a flush writeback has status OKAY and this
layout.

=============  ==========================================================
bits           field
=============  ==========================================================
[5:0]          zero
[39:6]         victim line address bits [39:6], slice bits [8:6] equal to
               this slice, zero when [40] is 0
[40]           victim valid
[41]           victim dirty, zero when [40] is 0
[44:42]        way filled, or way flushed
[127:45]       zero
=============  ==========================================================

A clean valid victim gives a header with [40] = 1 and [41] = 0 and no data
beats, so the snoop unit learns that the line has left the cache.

A flush writeback is unsolicited. It carries ID 63, a header with [40] = 1,
[41] = 1 and the flushed line's address and way, then 4 beats DIRTY with the
line's data. The capacity flush walk and the flush before BIST send them.

Counters
~~~~~~~~

``sts_access_count`` counts every accepted request, the unknown opcodes
included, and no flush operation. ``sts_hit_count`` and ``sts_miss_count``
count the requests with a valid opcode that found or did not find their line,
FILL included. A request that answers ERROR counts as an access only.
``sts_parity_errors`` counts one for every request or flush operation that
finds a parity error, whatever the number of bad entries. An unknown opcode
is answered ERROR without a parity check, so it never counts a parity error.

Tag parity
~~~~~~~~~~

Each 32-bit tag entry holds the tag in [24:0], valid in [25], dirty in [26],
parity in [27] (even parity, parity = XOR of [26:0]) and zero in [31:28].
Parity is checked on all eight entries of every row that a request reads.
Entries that a row write does not change keep their stored parity bits, so a
bad entry is never repaired as a side effect.

A pulse on ``ctl_parity_inject`` arms the slice. The next tag row write of the
slice outside a running March test, whatever its cause (request, flush
operation or tag initialization walk), stores entry ``ctl_parity_way`` of that
row with its parity bit inverted, and disarms the slice. A second pulse while
armed only updates the way. The usual test is an injection into an idle slice
followed by a FILL to the chosen set.

Flush operations check the parity of their own entry alone. A good entry is
written back if valid and dirty and is then written invalid, whatever the
other entries of the row show. A bad entry is written invalid without a
writeback, and one parity error is counted.

Order and interaction
---------------------

One slice
~~~~~~~~~

A slice answers its requests in the order in which it accepted them, and each
request sees the state and data left by every request that the slice accepted
before it and by none accepted after it. The same holds for the flush
operations of a walk, which the slice places into this order among the
requests. A flush writeback leaves between two responses, never inside one,
and ahead of the response of every request placed after its flush operation.
A read after a write to the same line therefore returns the new data. Requests to one set may stall in the slice's input stage behind older
requests that write the tag row, which costs time and changes no outcome.

The outcome of any sequence follows from the response table and this table of
line states. "Old" is the data held before the request, "new" the data that a
WRITE or FILL carries.

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - request
     - line absent
     - line clean
     - line dirty
   * - READ
     - MISS, stays absent
     - old data, stays clean
     - old data, stays dirty
   * - WRITE
     - MISS, stays absent
     - OKAY, new data, dirty
     - OKAY, new data, dirty
   * - FILL
     - header, new data, clean
     - header, new data, clean
     - header, new data, clean, old dirty data lost
   * - EVICT
     - MISS
     - OKAY, absent
     - 4 DIRTY with old data, absent
   * - INVALIDATE
     - MISS
     - OKAY, absent
     - OKAY, absent, old dirty data lost

Pairs on one line, first request accepted before the second, with the line
present and clean (data A) before the first, and WRITE and FILL carrying B and
then C. Each entry is the second request's response.

.. list-table::
   :header-rows: 1
   :widths: 14 17 17 17 17 18

   * - first \\ second
     - READ
     - WRITE C
     - FILL C
     - EVICT
     - INVALIDATE
   * - READ
     - A
     - OKAY
     - header, [40] = 0
     - OKAY
     - OKAY
   * - WRITE B
     - B
     - OKAY, C dirty
     - header, [40] = 0, B lost
     - 4 DIRTY, B
     - OKAY, B lost
   * - FILL B
     - B
     - OKAY
     - header, [40] = 0
     - OKAY
     - OKAY
   * - EVICT
     - MISS
     - MISS
     - header for the way taken, [40] = 0
     - MISS
     - MISS
   * - INVALIDATE
     - MISS
     - MISS
     - header for the way taken, [40] = 0
     - MISS
     - MISS

With the line absent before the first request, every opcode but FILL misses
and changes nothing, and a FILL makes the line present and clean, after which
the rows above apply.

Requests to different lines X and Y of one set interact only as follows, in
acceptance order. Requests to different sets of one slice do not interact.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - first request, to X
     - effect on a later request to Y
   * - READ or WRITE hit
     - the pseudo-LRU turns away from X's way, which changes the victim of a
       later FILL of Y
   * - FILL that misses
     - may take Y's way as its victim, with Y's dirty data in its response,
       after which Y misses
   * - EVICT or INVALIDATE hit
     - X's way becomes invalid and a later FILL of Y takes it if it is the
       lowest-numbered invalid way
   * - any request that meets a parity error
     - Y's request answers ERROR as well until an INVALIDATE or FILL clears
       the row
   * - any request that misses, READ included
     - none

Rules for the snoop unit
~~~~~~~~~~~~~~~~~~~~~~~~

The snoop unit owns memory and must keep it current as follows.

* A WRITE that misses leaves its data with the snoop unit, which writes it to
  memory itself.
* The data of DIRTY beats and of missed WRITEs is applied to memory in
  response order. A READ that misses then finds memory current.
* A FILL to a present line overwrites it and leaves it clean, dirty or not.
  The snoop unit sends a FILL only for a line that it knows to be absent, with
  no other request to that line outstanding. A line is known absent after a
  MISS for it, an EVICT or INVALIDATE answer, a FILL header that names it as a
  clean victim, or the last DIRTY beat of its writeback.
* A dirty victim named in a FILL header has left the slice, but its data
  reaches memory only with the fourth DIRTY beat. Until then the snoop unit
  must neither fill that line again nor answer a read of it from memory.

Different slices
~~~~~~~~~~~~~~~~

Requests to different slices are unordered. Their responses may reach the
response port in any order, whatever their order at the request port, and no
state is shared between slices. Responses from one slice keep their order
through the top. Request IDs are not checked. The snoop unit may reuse an ID
while it is outstanding, and it tells such responses apart by slice order.

Flush walk of a capacity change
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

When a slice goes from full to half capacity, it stops fills into ways 4 to 7
and walks their 256 entries as flush operations placed among the requests.
Which requests come before a given flush operation depends on timing, so the
order is free, with these outcomes for a line L in ways 4 to 7.

* A request placed before L's flush operation is served normally, and the
  writeback, if L is then dirty, carries the data that it leaves.
* A request placed after it misses. If L was dirty, its writeback (ID 63)
  leaves the slice before the request's MISS.
* A FILL during the walk takes a way from 0 to 3. A FILL that hits L in way 4
  to 7 before its flush overwrites it in place, and the walk then invalidates
  it without a writeback.

Fills stop using ways 4 to 7 before the walk's first flush operation is
placed. Every dirty line of ways 4 to 7 is written back exactly once. The order of the
writebacks among themselves is free. ``sts_half`` rises after the last flush
operation has been placed, and requests after that use ways 0 to 3 only.

Capacity change
~~~~~~~~~~~~~~~

A change from half to full capacity enables ways 4 to 7 again, all invalid,
with no walk. Requests placed before the change see half capacity, later ones
full. The change decides only which ways a FILL can take and which ways are
read, so a checker needs no model of its timing. The capacity policy and its
APB settings are in the specification, section Capacity control.

BIST
~~~~

A start reaches a slice as a ``ctl_bist_start`` pulse. The slice then lowers
``req_ready``, answers every request already accepted, writes back every
dirty line of all eight ways with flush operations, runs the March test on its
nine macros, writes every tag row invalid, raises ``sts_bist_done`` and
``sts_bist_fail`` as found, and raises ``req_ready`` again. Requests accepted
before the start see the lines as they were. Later requests wait and then find
every line invalid. A WRITE or FILL whose last beat moves after ``req_ready``
falls counts as a later request. A request that meets the start in the top's
request path may fall on either side, so the snoop unit quiesces a slice
before a BIST when it needs the outcome. A start during a capacity flush walk
is held until the walk ends. A start during a BIST is ignored. A forced
capacity change during a BIST applies after it. BIST keeps the capacity state.

Reserved ID 63
~~~~~~~~~~~~~~

ID 63 marks flush writebacks. The snoop unit must not issue it. A request with
ID 63 is still served normally, but its responses can be taken for a flush
writeback, so this use is illegal and its outcome is not specified further.

Latency and throughput
----------------------

Cycle 0 is the clock cycle that begins with the acceptance edge, the rising
edge of ``clk`` at which ``req_valid`` and ``req_ready`` are both high. Cycle
n begins n edges later. The latency of a response is the number of the cycle
in which ``rsp_valid`` of its first beat is first high. A receiver samples
that beat at the end of cycle n, so a bench that numbers the acceptance edge
t0 and the first edge at which it samples ``rsp_valid`` high t1 reports
t1 - t0 - 1. Latency is measured with ``rsp_ready`` high and no other request
in the cache, and with the slice clock free to stop before the request.

=================================  ===========  =====  ============  =====
READ hit                           slice port   bound  cache ports   bound
=================================  ===========  =====  ============  =====
in a predicted way                 5            6      12            14
in a way outside the prediction    7            8      14            16
=================================  ===========  =====  ============  =====

The design values are those of an idle cache. The latency run reports the
largest value seen of each kind against the bound. With prediction off every enabled way is
predicted. With prediction on, a READ hit is predicted exactly when its way
is in the set's awake mask, less the disabled ways, when the READ issues. The
mask holds the way of the set's last READ hit, WRITE hit or FILL, and the way
used before it only once the set has changed between those two ways three
times in a row, with no two consecutive uses of one way. The rule is given
in the specification, section Way prediction. A READ of the line used last in
its set is therefore a predicted hit, and a READ whose line is in neither of
the last two ways used in the set is a hit outside the prediction. No bound
applies to the other opcodes or under contention.

Each slice port and each cache port moves one beat per cycle in each
direction, 16 bytes per ns (16 GB/s). A slice returns one line every 4
cycles for back-to-back READ hits in predicted ways, with prediction on or
off. A hit outside the prediction holds the next READ 2 cycles longer. A READ
holds no younger request, so READ hits to one set that alternate with EVICT
or INVALIDATE requests for absent lines of that set, or with unknown opcodes,
are answered at one beat per cycle. The cache
sustains 16 GB/s at the response port for a READ stream spread over the
slices and at the request port for a WRITE stream. The top bench reports
``FIGURE read_gbps`` and ``FIGURE write_gbps`` as bytes per ns over at least
1,000 beats of steady state.

APB registers
-------------

The APB port follows APB3 with wait states. An access has a setup cycle
(``apb_psel`` high, ``apb_penable`` low) and an access phase that lasts until
``apb_pready`` is high. ``apb_prdata`` and ``apb_pslverr`` are valid with
``apb_pready``. Registers are 32 bits wide at word addresses, and writes
replace the whole word. No register has a field above bit 15 except STATUS
and the counters, which are read-only, so ``apb_pwdata[31:16]`` is never
stored. An address not in the map is answered with ``apb_pslverr`` high and
read data 0, and one with ``apb_paddr[1:0]`` not zero with ``apb_pslverr``
high and read data that is not defined. A write to either has no effect. A
write to a read-only register is ignored without error.
Reserved bits read 0 and ignore writes.

.. list-table::
   :header-rows: 1
   :widths: 14 16 12 58

   * - address
     - name
     - access
     - fields (reset value)
   * - 0x000
     - CTRL
     - RW
     - [0] PRED_EN (1), [2:1] CAP_MODE (0), [3] CG_FORCE_ON (0)
   * - 0x004
     - WINDOW
     - RW
     - [15:0] accesses per window (1024)
   * - 0x008
     - SHRINK
     - RW
     - [15:0] shrink threshold, hits in ways 4 to 7 per window (16)
   * - 0x00C
     - GROW
     - RW
     - [15:0] grow margin, misses per window (64)
   * - 0x010
     - HOLD
     - RW
     - [7:0] hold windows (4), [15:8] retry windows (16)
   * - 0x014
     - BIST
     - W, reads 0
     - [7:0] start mask, one bit per slice
   * - 0x018
     - PARITY_INJECT
     - W, reads 0
     - [7:0] slice mask, [10:8] way
   * - 0x020
     - STATUS
     - RO
     - [7:0] half, [15:8] bist_done, [23:16] bist_fail, [31:24] busy,
       bit s for slice s
   * - 0x100 + 0x10 s
     - ACCESS_s
     - RO
     - ``sts_access_count`` of slice s
   * - 0x104 + 0x10 s
     - HIT_s
     - RO
     - ``sts_hit_count`` of slice s
   * - 0x108 + 0x10 s
     - MISS_s
     - RO
     - ``sts_miss_count`` of slice s
   * - 0x10C + 0x10 s
     - PARITY_s
     - RO
     - [15:0] ``sts_parity_errors`` of slice s

CTRL, WINDOW, SHRINK, GROW and HOLD drive the slices' ``ctl_*`` level inputs
of every slice (PRED_EN to ``ctl_pred_enable``, CAP_MODE to
``ctl_capacity_mode``, HOLD[7:0] to ``ctl_hold_windows``, HOLD[15:8] to
``ctl_retry_windows``). CG_FORCE_ON keeps every slice clock running. A write
to BIST sends a ``ctl_bist_start`` pulse to each slice whose mask bit is 1.
A write to PARITY_INJECT sends a ``ctl_parity_inject`` pulse with
``ctl_parity_way`` = [10:8] to each slice in the mask.

Reads of RW registers return the value last written on the APB side. A write
completes (``apb_pready`` high) only when the core side has taken the word, so
a request accepted at the cache port after ``apb_pready`` is handled under the
new value. A read of STATUS or of a counter takes a snapshot of the whole word
at one ``clk`` edge and completes when the snapshot is held. With no reset
pending, every access completes within 10 ``pclk`` cycles of its setup cycle.

Resets
------

``rst_n`` resets the ``clk`` domain and ``presetn`` the ``pclk`` domain. Each
is asserted asynchronously and released through a synchronizer in its own
domain. At the cache ports ``req_ready`` and ``rsp_valid`` fall
asynchronously, within 1 ns of the fall of ``rst_n``, and stay low until one
or two edges after the release of the synchronized ``rst_n``. A transfer that meets
a ``clk`` edge in that first nanosecond may be taken and is then discarded
by the reset. At the slice ports they are low from the second ``clk`` edge
after the slice's ``rst_n`` input falls, and a beat that moves at either of
the first two edges is discarded. While the synchronized ``presetn`` is
asserted, ``apb_pready`` is low. A core reset reaches the ``pclk`` side
through a reset synchronizer and then a two-flop synchronizer, both in
``pclk``, so ``apb_pready`` is low after the third ``pclk`` edge that follows
the fall of ``rst_n`` (the fourth when the fall meets the first edge's setup
window) until the refresh after its release is done. An access that completes
at one of those first edges returns its outcome from before the reset. ``rsp_id`` and ``rsp_status`` are reset to 0 at
both levels, so they are known once ``rst_n`` has been asserted for its
minimum length. ``rsp_data`` has no reset and is unknown until the first
response.

===========  ===================  =============================================
reset        minimum assertion    note
===========  ===================  =============================================
rst_n        8 ``clk`` cycles     ``clk`` must run during the assertion
presetn      4 ``pclk`` cycles    ``pclk`` must run during the assertion
slice rst_n  4 ``clk`` cycles     ``clk`` must run during the assertion
===========  ===================  =============================================

When both are asserted, each must meet its own minimum, and they may be
released in either order. ``scan_mode`` high holds both synchronized resets
released.

Core reset alone
~~~~~~~~~~~~~~~~

Every ``clk`` register returns to its reset value: pipelines, line buffers,
return queues, predictor, capacity state (full), counters (0) and BIST status
(done and fail 0). Requests accepted and not fully answered get no further
beats, and a response beat under way is cut off. The macros have no reset.
After the release each slice writes every tag row invalid, so every line is
absent and dirty data is lost. ``req_ready`` rises when that walk ends, within
100 ``clk`` cycles of the release of ``rst_n``, and a request accepted in the
first cycle of ``req_ready`` is served normally. A BIST running at the reset is
abandoned and not restarted.

The ``pclk`` registers keep their values. After the release, the core side
asks the ``pclk`` side to send every control word again (CTRL, WINDOW, SHRINK,
GROW, HOLD), so the core side agrees with what APB reads back. Until that
refresh is done, APB accesses wait with ``apb_pready`` low. Requests are
accepted before the refresh ends and are served under the reset values until
each word arrives.

APB reset alone
~~~~~~~~~~~~~~~

Every ``pclk`` register returns to its reset value and an access in progress
is abandoned. The ``clk`` domain keeps serving requests. After the release the
``pclk`` side sends every control word again with its reset value, and the
core side changes its copies as they arrive. Counters, BIST status and cache
contents are not touched, except through the new control values (for example,
a slice forced to half capacity returns to automatic control). APB accesses
wait until that refresh is done.

Handshake in flight
~~~~~~~~~~~~~~~~~~~

Control words, BIST and PARITY_INJECT commands and status snapshots cross
between the domains by four-phase request and acknowledge handshakes, with
both signals synchronized. A handshake that a reset meets ends as follows.

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - in flight
     - ``rst_n`` alone
     - ``presetn`` alone
   * - control word write
     - Delivered after the reset if not yet acknowledged, and the write then
       completes. Restored by the refresh if already acknowledged.
     - The core side may or may not have taken it. The refresh then sets the
       reset value.
   * - BIST or PARITY_INJECT write
     - Delivered after the reset if not yet acknowledged: the core side takes
       it when the tag walks have ended, one edge before ``req_ready`` at the
       cache port rises, and the BIST then runs while the other slices take
       requests. Lost with the reset if already acknowledged.
     - Taken or not, and not sent again.
   * - status read
     - The snapshot is taken after the reset and returns post-reset values,
       unless the read completes before ``apb_pready`` is held low.
     - Abandoned.
   * - refresh after ``rst_n``
     - Started again after the new release.
     - The ``pclk`` side sends every word after its own release in any case.

A command delivered twice (the core side acted on it, then was reset before
the ``pclk`` side saw the acknowledge) acts twice, which is harmless because
every control word is a level and a repeated BIST simply runs again.

Test mode
---------

With ``scan_en`` high the registers form scan chains and every clock gate is
open. The design has 8 chains per slice and 9 at the top. Chain k of the top
(k from 0 to 7) runs through chain k of ``u_slice0`` to ``u_slice7`` in order
and then through the top's ``clk`` registers, and chain 8 holds the ``pclk``
registers. In the RTL ``scan_out[k]`` is ``u_slice7.scan_out[k]`` for k below
8 and ``scan_out[8]`` is 0, since the chains are stitched after placement.
Functional behaviour is not defined while ``scan_mode`` is high.
