Sumatra-L2 specification
========================

Sumatra-L2 is a 256 KB, 8-way shared L2 cache with 64-byte lines for the
efficiency cluster of a mobile application processor, built in ASAP7 for
1.0 GHz at the slow corner (SS, 0.63 V, 100 C). The cluster's snoop unit owns
misses and coherence, and the cache answers its reads, line writes, fills,
evictions and invalidates. Eight identical slices, selected by address bits
[8:6], each hold 32 KB in eight 256x128 data macros (one per way) and one
64x256 tag macro. Each slice enables only the data macros of the ways that its
way predictor names and keeps the others disabled with their clocks stopped.

What is seen at the ports and registers, with every encoding, ordering rule,
latency bound and reset rule, is in the interface specification. This
document is the plan of the design behind it.

Partitions
----------

The slice ``l2_slice`` is hardened once and placed eight times
(``u_slice0`` to ``u_slice7``, all R0). The top ``sumatra_l2`` holds the
request router, eight return queues, the response arbiter, the APB registers
and the clock control, and is laid out flat around the eight slice abstracts.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - unit
     - work
   * - ``l2_req_in``
     - port register, two waiting request headers, same-set hold, tag port
       slot, turns with the flush walk
   * - ``l2_way_pred``
     - per-set MRU way, awake mask and tree pseudo-LRU in registers
   * - ``l2_tag_lookup``
     - tag macro access, parity on all eight entries, 8-way 25-bit compare,
       hit way and wake decision, row read-modify-write
   * - ``l2_data_array``
     - data macro enables, beat sequencer with a two-job queue, pin-channel
       registers, way mux, outbound beat FIFO, inbound write buffer
   * - ``l2_capacity``
     - access, hit and miss counts per window, capacity decision, flush walk
   * - ``l2_rsp_out``
     - two-entry response stage
   * - ``l2_bist``
     - March C- controller for the nine macros
   * - ``l2_req_router``
     - top request port register, slice decode, per-slice request paths,
       count of expected responses per slice
   * - ``l2_return_queue``
     - six-beat queue and 16-entry table of expected response kinds, per
       slice
   * - ``l2_rsp_arbiter``
     - round-robin grant at response boundaries, response port register
   * - ``l2_apb_regs``
     - APB registers, clock-domain handshakes, status snapshots
   * - ``l2_clock_ctrl``
     - slice clock gates, outstanding counts, reset distribution

Macros, clock gates, synchronizers and reset stages sit behind the wrappers
``l2_data_ram``, ``l2_tag_ram``, ``l2_clock_gate``, ``l2_sync``,
``l2_reset_sync`` and ``l2_reset_stage``.

Storage
~~~~~~~

The register banks below set the size of both levels. ``LINE_BUFFERS`` is at
its largest accepted value, 4, so the slice cannot grow further by that
setting. Synthesis of the RTL gives the following.

=========  ==================  ========  ===========
level      requirements'       cells     registers
           estimate
=========  ==================  ========  ===========
slice      about 24,000        20,066    8,775
top        about 15,000        35,225    14,405
=========  ==================  ========  ===========

The slice lies below its estimate. Its outbound FIFO and write buffer at four
line buffers, the pin-channel registers and the predictor hold two thirds of
its registers. The top is 2.3 times its estimate. Every valid/ready hop of the
top holds two beats, so the return queues and the request and response paths
hold about 14,400 registers, and the banks that hold their beat for a pin's ready
take a hold multiplexer for each of their about 3,100 registers (section Clock
gating). The top's own cells take 22.0% of the free area outside the slices at
placement, so its size costs area in the bands and channels only.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - bank
     - size
     - registers
   * - slice port register and waiting headers
     - 172 + 2 x 44 bits
     - 260
   * - predictor and pseudo-LRU
     - 64 sets x 23 bits
     - 1,472
   * - pin-channel beat registers
     - 8 ways x 128 bits
     - 1,024
   * - outbound beat FIFO (``LINE_BUFFERS`` = 4)
     - 17 x 136 bits
     - 2,312
   * - inbound write buffer
     - 16 x 128 bits
     - 2,048
   * - tag row and write data
     - 2 x 256 bits
     - 512
   * - slice response stage
     - 2 x 136 bits
     - 272
   * - sequencer, counters, capacity and BIST
     -
     - about 880
   * - top return queues and response kinds
     - 8 x (6 x 137 + 16 x 2) bits
     - 6,832
   * - top request path, edge and crossing registers, APB and clock control
     -
     - about 7,570

Slice pipeline
--------------

Cycle 0 begins with the edge at which the slice accepts the request (the
acceptance edge), and cycle n begins n edges later. Work listed in cycle n is
registered at the edge that ends it.

.. list-table::
   :header-rows: 1
   :widths: 8 12 80

   * - cycle
     - stage
     - work
   * - 0
     - input
     - Request held in ``l2_req_in``. The set's awake mask is read, giving
       the predicted ways P. Same-set hazard and tag port checks. Chip enables
       and clock-gate enables of the tag macro and of the ways of P
       registered for row {set, 0}.
   * - 1
     - enable
     - Tag macro and the data macros of P enabled at row {set, 0}.
   * - 2
     - tag
     - Tag row out. Parity on all eight entries. The 8-way compare gives the
       hit way H, and H is woken if it is not in P. Beat 0 of every way of P
       registered in its pin channel. The ways of P enabled at row {set, 1}.
   * - 3
     - decide
     - 8:1 selection of beat 0 by the registered H into a line buffer. H
       enabled at row {set, 2}. Tag row written back if the request changes
       it.
   * - 4
     - output
     - Beat moved from the line buffer into ``l2_rsp_out``, and on the east
       port from cycle 5.

A predicted hit shows beats 0 to 3 in cycles 5 to 8. Beats 0 and 1 are read
from every way of P in cycles 1 and 2, because H is known only at the end of
cycle 2. Beats 2 and 3 are read from H alone in cycles 3 and 4. A hit outside
P wakes H at the end of cycle 2, reads it at rows 0 to 3 in cycles 3 to 6, and
shows its beats in cycles 7 to 10. With prediction off, P is every enabled
way for all four beats.

A READ issues only into an empty pipeline: nothing in the enable, tag or
decide stage (cycles 1 to 3), the beat sequencer idle, and four beats free in
the outbound FIFO, which the READ claims at issue. A slice therefore returns
one line every 4 cycles in a stream of predicted hits, with prediction on or
off. A READ that misses keeps one claimed beat for its MISS and releases
three, and the beats read ahead from P are dropped when the compare finds a
miss or a hit outside P.

Beats of WRITE and FILL go into the inbound write buffer as they arrive, and
the request issues only once all four beats are held there, although the
plan allowed the lookup to start with the first beat. After the compare
they enable only the way that they use, H for a WRITE and the victim V for a
FILL. A FILL with a dirty victim reads V at rows 0 to 3 into the outbound FIFO
before it writes its own data into V from the write buffer. A job claims FIFO
space for its whole response when the sequencer starts it, and a header and
its victim's beats land in consecutive cycles, so a response leaves the slice
without a gap. EVICT reads H only when the line is dirty. INVALIDATE touches no
data macro.

Hazards
~~~~~~~

The tag row is read in cycle 1 and written, when at all, at the end of cycle 3,
as a whole row built from the copy read in cycle 1 and the compare of cycle 2.
Which requests write the row is shown below, where a bad entry is one whose
parity fails.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - operation
     - row write
   * - READ
     - never
   * - WRITE
     - on a hit without parity error, which marks the line dirty
   * - FILL
     - always: in place on a hit, the victim on a miss, the bad entries
       written invalid on a parity error
   * - EVICT
     - on a hit without parity error
   * - INVALIDATE
     - on a hit, or on a parity error (bad entries written invalid)
   * - unknown opcode
     - never
   * - flush operation
     - always, the target entry written invalid

The same-set hold and the tag port slot are decided at issue from the opcode
alone, so that they cover every row write. A flush operation, WRITE, FILL,
EVICT or INVALIDATE holds a younger request to its set while it is in the
enable stage, hit or miss, and there is no bypass. This keeps every tag update
in acceptance order, for example an INVALIDATE followed at once by an
INVALIDATE of another line of the set. Unknown opcodes neither write nor hold.

The tag macro has one port. While the tag stage holds one of those operations,
whose row write takes the next cycle, no request of any set issues, which
costs one cycle after each of them. A READ stream writes no rows and a WRITE
stream needs one tag access per four beats, so neither loses throughput.

The beat sequencer issues data macro accesses one per cycle in acceptance
order, so a READ after a WRITE to the same line returns the new data without a
bypass.

Line buffers
~~~~~~~~~~~~

The line buffers are built as two queues: an outbound beat FIFO of
4 x ``LINE_BUFFERS`` + 1 beats (the extra beat takes a header) and an inbound
write buffer of 4 x ``LINE_BUFFERS`` beats. Each outbound beat holds 128 data bits
with its ID and status, and every response passes through the FIFO in order,
single beats included. A beat is released as it moves to ``l2_rsp_out`` or
into a macro. Because write and fill data never share a buffer with outbound
beats, a fill's data cannot hold space that its dirty victim needs.

``LINE_BUFFERS`` is 4, set at the first synthesis. The plan put the slice at
about 24,000 instances, and synthesis (area mapping, no timing) gave the
following.

================  =======
``LINE_BUFFERS``  cells
================  =======
1                 13,650
2                 15,669
3                 17,410
4                 19,249
================  =======

At 1 a READ stream runs at one line per 7 cycles instead of 4. Only the values
2 and 4 were shown to stream at one line per 4 cycles. This is a limitation of
the setting 1, not of the design as built.

Way prediction
--------------

``l2_way_pred`` holds for each set the MRU way (3 bits), the previous way,
which was MRU before it (3 bits), the awake mask (8 bits), the count C of
changes of MRU way made in a row between the same two ways (2 bits) and the
7-bit pseudo-LRU. The awake mask always holds the MRU way and at most one
other way, the previous way. P is the awake mask less the disabled ways, and
may be empty just after a shrink, in which case a hit wakes its way. Reset
leaves every set with way 0 as both MRU and previous way, way 0 alone awake
and C = 0.

The predictor is updated in cycle 3 by every READ or WRITE hit and every FILL,
in acceptance order, with W the way used.

* W is not the MRU way. C grows by one, up to ``ADD_AFTER``, when W is the
  previous way, and is set to 1 otherwise. The MRU way becomes the previous
  way and W the MRU way. The previous way stays awake beside W once C has
  reached ``ADD_AFTER``, and is dropped otherwise.
* W is the MRU way. The second way is dropped and C returns to 0.

``ADD_AFTER`` = 3 and ``DROP_AFTER`` = 1 are the parameters of
``l2_way_pred``. A set that alternates between two ways is thus predicted on
both after three changes of MRU way, and one hit on the MRU way puts it back
to one enable per access. A set whose accesses move among three or more ways
keeps its MRU way alone awake. With ``DROP_AFTER`` above 1, a per-set count
of the uses of the MRU way while a second way is awake delays the drop until
it reaches ``DROP_AFTER``, and C returns to 0 only then. At
``ADD_AFTER`` = 1 neither C nor the previous way is stored, and any change of
MRU way keeps the old way awake.

The threshold is set by the half-capacity workload of the workloads
specification, whose limit is 1.25 data-macro enables per access. Each of its
sets holds three lines, which the cores' reuse visits in no fixed order, so
after a change of MRU way the next hit is seldom in the old MRU way. The run
has N = 42,425 accesses, of which R = 34,922 are READs, and its enables are
E = R + R2 + Hout + 6,735. R2 counts the READs that found two ways predicted,
Hout the READ hits outside P, which enable P and then their own way, and
6,735 the WRITE hits, FILLs, dirty victims and dirty EVICTs, which no
threshold changes. The slice's RTL inside the top's RTL gives the following,
and the routed slice gave the same figures at 1 and 2.

=============  ======  ====================  =====  ===========
``ADD_AFTER``  R2      Hout, of 33,221       E / N  worst slice
                       READ hits
=============  ======  ====================  =====  ===========
1              10,187  6,882 (20.7%)         1.384  1.392
2              2,053   8,851 (26.6%)         1.239  1.250
3              172     8,979 (27.0%)         1.198  1.203
4              33      9,012 (27.1%)         1.195  1.202
=============  ======  ====================  =====  ===========

At 1 the second way is awake for 10,187 READs and catches 2,097 hits that
would otherwise fall outside P. The value 3 is the smallest that keeps every
slice at or below 1.21, and larger values gain little. Its cost is latency.
27.0% of READ hits fall outside P, against 20.7% at 1, and each of them takes
two more cycles, so a READ hit waits 0.54 cycles longer than a predicted one
on average, against 0.41 at 1. A set that truly alternates between two ways
pays for the three changes once and is then predicted on both.

Replacement
~~~~~~~~~~~

A FILL that misses takes the lowest-numbered invalid way that it may use,
else the pseudo-LRU way. Ways 4 to 7 are excluded in half capacity and from the
start of a shrink. The seven bits of a set form a tree: node 0 chooses between
ways 0-3 and 4-7, nodes 1 and 2 between the pairs below them, and nodes 3 to 6
between the ways of the pairs (0,1), (2,3), (4,5) and (6,7). Each bit names
the less recently used half (0 for the lower ways). A READ or WRITE hit or a
FILL in way W sets every node on W's path to name the other half. The victim
is found by following the bits from node 0, which counts as 0 while ways 4
to 7 are excluded. All bits are 0 after reset.

Capacity control
----------------

``l2_capacity`` measures the slice in windows of ``ctl_window`` accepted
requests. Over each window it counts misses and hits in ways 4 to 7, in 16-bit
saturating counters, and it counts the windows spent in the present capacity.
At the end of each window, in automatic mode, it decides as follows.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - capacity
     - decision at the end of a window
   * - full
     - The window's misses are recorded as the full-capacity misses. If at
       least ``ctl_hold_windows`` windows have passed in full capacity and the
       hits in ways 4 to 7 are below ``ctl_shrink_hits``, the slice shrinks.
   * - half
     - If at least ``ctl_hold_windows`` windows have passed in half capacity
       and the misses exceed the recorded full-capacity misses by more than
       ``ctl_grow_margin``, the slice grows. Otherwise, if
       ``ctl_retry_windows`` is not 0 and that many windows have passed in
       half capacity, the slice grows to measure again.

A shrink stops fills into ways 4 to 7 before the first flush operation
issues, runs the flush walk over them
and sets ``sts_half`` when the walk has been placed. A grow enables ways 4 to
7 at once, all invalid since the walk. Either change clears the window
counters and the count of windows in the capacity, and accesses during a walk
count toward no window.

The margin keeps a streaming workload, which misses in both capacities, from
changing capacity every two windows, and the hold keeps each capacity for a
minimum number of windows. The retry rule exists for the opposite case. After
a streaming phase the recorded full-capacity misses are the highest possible,
so a slice in half capacity would never see a miss count above them and would
stay half for ever once its workload needs all eight ways. After
``ctl_retry_windows`` windows in half capacity (HOLD[15:8], 0 disables the
rule) the slice returns to full capacity for the hold period, records the
misses again at the end of every window, and then decides by the full-capacity
rule (S3).

``ctl_capacity_mode`` 1 forces full capacity and 2 forces half. While no flush
walk or BIST runs, a forced grow happens at once, and a forced shrink starts
its walk at once. A change of ``ctl_capacity_mode`` during the flush walk of a
shrink takes effect when the walk ends, once ``sts_half`` has risen, and a
forced change during a BIST applies after the BIST. When the mode
returns to automatic the window counters restart and the recorded
full-capacity misses are kept. They are 0 after reset, and a full window is
always recorded before an automatic shrink can happen.

Flush walk
~~~~~~~~~~

A walk issues flush operations from the input stage, each way over sets 0 to
63 in order, so consecutive operations fall into different sets and do not
stall on the same-set hold. The capacity walk covers ways 4 to 7 and the walk
before BIST all eight ways.

When a request waits and a walk runs, they take strict turns at issue, two
flush operations to one request, and each holds the other off while its turn
lasts. A READ issues only into an empty pipeline, so a waiting READ stops the
walk until the pipeline has emptied. Two operations per turn keep a shrink
under a READ stream short. In the slice bench's flush run (seeds 1 to 10) such
a walk ended in about 1,000 cycles, and a request waited at most 17 to 22
cycles at the port during a walk.

A flush operation reads the row like a request and checks the parity of its
target entry alone (S2). A good, valid, dirty entry is read out at rows 0 to 3
and sent as a flush writeback with ID 63, and the entry is written invalid. A
good clean entry is written invalid. A bad entry is written invalid, one
parity error is counted and nothing is sent. Bad entries elsewhere in the row
do not stop the walk, because a walk that skipped a row with a bad entry left
a good dirty line in a way that was then disabled, and its data was lost.

Memory test
-----------

``l2_bist`` runs March C- when ``ctl_bist_start`` pulses. The slice first
lowers ``req_ready``, waits until every accepted request has been answered,
and runs the flush walk over all eight ways, so that no modified data is lost.
The test then enables every way whatever the capacity and prediction
settings, and runs these elements on the eight data macros in parallel and on
the tag macro alongside them, with solid all-0 and all-1 words.

=======  ==========  ====================
element  direction   operations
=======  ==========  ====================
M0       up          w0
M1       up          r0, w1
M2       up          r1, w0
M3       down        r0, w1
M4       down        r1, w0
M5       up          r0
=======  ==========  ====================

A read and a write at one address take two cycles, so the data macros take
256 x 10 = 2,560 cycles and the tag macro 640 of them. Each read is compared
in the cycle after it, and any mismatch sets the fail flag. The slice then
writes every tag row invalid, raises ``sts_bist_done`` with
``sts_bist_fail``, and accepts requests again. The whole sequence takes about
3,300 cycles plus the writebacks.

Tag parity
----------

Parity is computed on all eight entries in the tag stage, in parallel with the
compare, and registered as an error flag at the end of cycle 2. It does not
take part in the wake decision, so a request that finds an error may wake a
way for nothing, but the parity tree stays off the critical path. The error
flag turns the response into ERROR in cycle 3. For a FILL or INVALIDATE that
finds an error, the row write writes the bad entries invalid and rewrites the
other entries with their stored parity bits. The injection flip is applied
to the write data of the row write, after the parity bits have been formed.

Top
---

A request passes the port register and the router register in the west band
and the register at the slice edge, and the slice accepts it at the start of
top cycle 3. The response passes the return queue, the arbiter register and
the output register. Every slice is one column away from one of the two
bands, so each path has exactly one crossing register in the center channel,
on the request side for the east column and on the response side for the west
column.

==============================================  ======
path                                            cycles
==============================================  ======
request port, router and slice-edge registers   3
crossing register                               1
slice, predicted hit (outside P: 7)             5
return queue, arbiter and output registers      3
total at the cache ports                        12
==============================================  ======

The latency is the same for every slice: slices 4 to 7 have the request
crossing register and slices 0 to 3 the response crossing register, giving 12
cycles for a predicted hit and 14 for a hit outside P.

``l2_return_queue`` holds 6 beats of 137 bits (data, ID, status and a
last-beat flag), enough for the longest response (a FILL header with 4 DIRTY
beats) and the beat in flight when its registered ready falls behind the
crossing register, so a slice served alone drains at one beat per cycle. The
queue finds the end of each response from a 16-entry table of the kinds of
the slice's outstanding requests (READ, FILL or other), which the router
writes as each request leaves the port register. Responses with ID 63 are
framed as flush writebacks without the table.
``l2_rsp_arbiter`` grants round robin at response boundaries, forwards from the
first beat, and switches queues without a bubble. The router sends the beats
of a request to one slice in order. A request for a slice whose path is full,
or whose table already holds 16 outstanding requests, holds the request port,
and requests behind it wait.

Clock gating
------------

Every register bank that holds data sits behind an ``l2_clock_gate``
enabled by its load, so that in idle only valid bits, state machines, counters
and synchronizers are clocked. Each gate takes ``scan_en`` on its test
enable.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - gated clock
     - enable
   * - slice clock (top, one per slice)
     - see below
   * - data macro of way w
     - way w has a chip enable registered for the next cycle
   * - tag macro
     - tag access registered for the next cycle
   * - pin-channel register of way w
     - way w was read in the previous cycle
   * - line buffer beat
     - that beat is loaded
   * - input and response stage entries
     - that entry is loaded
   * - predictor set
     - that set is updated
   * - BIST datapath
     - BIST running
   * - top port, router, edge and crossing registers
     - that entry is loaded, or see below
   * - return queue entry
     - that entry is loaded, or see below

A gate's enable is formed from registers of its own level, never from a pin.
At the top a gate's clock arrives ahead of the clock of its registers (by
about 460 ps in the tree of release 1.1, and by about 100 ps on average in
that of release 1.2), so an enable that started at a cache port (500 ps of
input delay) had almost no margin and its slack moved by up to 300 ps with
small placement changes. Where the handshake that decides a
load arrives from a pin, the gate is enabled by what the stage's registers
already know. On the input side the bank then loads the pin's beat whether or
not it is valid, and the pin's valid only sets the entry's valid register,
because the gate opens only when the entry is empty or its beat leaves in that
cycle. On the output side the pin steers a hold multiplexer in front of the
bank, since the held beat must stay until the pin takes it.

.. list-table::
   :header-rows: 1
   :widths: 30 22 48

   * - register bank
     - pin signal
     - gate enable, and what the pin decides
   * - request port register (top), main entry
     - ``req_valid``
     - the main entry is empty or its beat moves on (both known from
       registers). The entry takes the skid beat if the skid entry holds
       one, else the pin's beat, and ``req_valid`` sets its valid register.
   * - request port register (top), skid entry
     - ``req_valid``
     - the ready register is high and the main entry stalls, so the skid
       entry is empty. The entry takes the pin's beat, and ``req_valid`` sets
       its valid register.
   * - input register of ``l2_req_in`` (one entry)
     - ``req_valid``
     - the ready register is high, which it is only while the held beat
       leaves. The register takes the pin's beat, and ``req_valid`` sets its
       valid register.
   * - request edge registers (top), response output register (top),
       response stage of ``l2_rsp_out``
     - ``req_ready`` of the slice, ``rsp_ready``
     - main entry: the skid entry holds a beat or one arrives from the
       register before it, and the pin selects whether the main entry moves
       on. Skid entry: a beat arrives and the ready register is high, and the
       pin selects whether the main entry stalls.
   * - return queue entry of the east column, response crossing register
       of the west column (entries loaded from the slice)
     - ``rsp_valid`` of the slice
     - as the request port register, with the queue's or crossing
       register's room in place of the ready register, and only while the
       slice clock runs, since a beat leaves the slice only then. The entry
       takes the pin's beat (a queue entry at the write pointer, which is
       free), and ``rsp_valid`` sets the valid register or moves the write
       pointer.

Loads that do not come from a pin keep their enable as before. In the west
column the return queue entries load from the crossing register, so they and
the move from the crossing register's skid entry to its main entry do not
depend on the slice clock, which may stop while beats of the slice still wait
at the top.

A pin's valid at the top reaches only the valid and ready registers of its
stage, and its data pins reach the data registers without a select. The
request port register has one gate for every group of 20 registers
(``GATE_GROUP`` of ``l2_pipe_stage``), nine for each entry, all on the same
enable, so that the tree can balance each gate among its leaves and no deep
subtree hangs below a single gate. In idle the main entry of the request port register is
clocked in every cycle while the port is open, 178 registers, which the idle
power check includes. A return queue entry of the east column is clocked in
every cycle in which its slice clock runs and the queue has room, which
includes BIST, a flush walk and ``CTRL.CG_FORCE_ON``. The other banks of the
table are clocked only while a beat is in or next to their stage.

A data macro's enable and its clock-gate enable come from the same register,
so a way is woken one cycle before it is read. ``l2_clock_ctrl`` keeps a
slice's clock running while any of these holds (S1).

* The slice has outstanding requests, counted from the request's first beat
  leaving the slice-edge register to the last beat of its response entering
  the return queue. Responses with ID 63 are not counted.
* ``sts_busy`` is high. It covers every valid request, line-buffer entry and
  response beat in the slice, the unsolicited flush writebacks included, as
  well as the tag initialization walk, a flush walk and BIST. Without the
  writeback beats in it, a slice whose outstanding count was zero could stop
  with writeback beats still inside.
* The synchronized ``rst_n`` is asserted, so that the slice sees its
  synchronous reset.
* A ``ctl_*`` change, BIST start or parity injection is pending. The gate
  opens at least one cycle before a pulse is driven.
* Fewer than 4 cycles have passed since the last beat at either slice port,
  which covers the lag of the registered ``sts_busy``.
* ``CTRL.CG_FORCE_ON`` is 1.

The router opens the gate one cycle before a request reaches the slice.

Clocks and resets
-----------------

Clock distribution
~~~~~~~~~~~~~~~~~~

The clock network is planned so that the cache ports see as little insertion
delay as the slices allow. The port budgets refer to the mean arrival at the
top's registers, and the 5% derates act on the whole insertion, so every
100 ps of insertion costs each input port path about 10 ps of setup at SS and
about 7 ps of hold at FF, which the hold repair pays back with buffers. In
release 1.1 the stock tree of the top started at the middle of the die, went
back out to the slice gates through ten buffers, and then delayed the top's own
registers by a further 280 ps to match the slices' trees (mean 747 ps at SS).

``clk`` enters the top on M5 at the south edge, below the middle of the centre
channel. A trunk, placed by the flow before the tree is built, carries it to
the eight slice clock gates:

* a root buffer at the pin (x = 275.9 um) and a riser buffer in the centre
  channel halfway between the pin and the centre node (y = 114 um),
* a centre node in the centre channel at the middle height of the four row
  nodes (y = 229 um), feeding a south node and a north node, also in the
  centre channel, each at the middle height of two row nodes (y = 89 and
  368 um),
* one row node in the channel below each slice row (the south band for the
  first row), midway between the row's two slice gates (x = 247 um),
* the slice gate, placed two rows below its slice's clock pin (x = 114 and
  381 um) as ``ICGx4`` of the super-low threshold flavour.

Every slice gate is behind five ``BUFx16f`` super-low threshold buffers and
the same wire, so the eight slice clock pins are balanced by construction.
The centre node's net is the longest, 140 um each way to the south and north
nodes. The trunk script stops if a trunk buffer would fall inside a slice.
The tree builder keeps the trunk's buffers and may add delay buffers on its
nets where the balance with the top's registers needs them; on the layout of
release 1.2 it put three on the centre node's net, ahead of the south and
north nodes. The trunk nets carry a
non-default rule of twice the width and spacing on M4 to M7, which halves the
resistance per um of the long wires and keeps the buses that run beside them
in the centre channel and the row channels one track further away, since the
router has no shielding. The trunk buffers are marked so that no later step
resizes or moves them.

A tap beside the centre node feeds the tree of the top's own registers,
which the tree builder builds over the 116 gates of the top and the registers
that are not gated. Each entry of the router's register stages has one gate
for about 180 bits, which the placement spreads towards their loads. Where a
gate's registers span more than 200 um (half perimeter), a single gate would
be clocked early and every other register balanced to its far bits. Before
the tree is built, such a gate is therefore copied beside each part of its
registers, split at the median of the longer side down to 60 um. The layout
has 361 copies of 26 gates, those of the router's edge and crossing stages
of ``g_east[4]`` to ``g_east[7]``, of the edge stages of ``g_west[0]`` to
``g_west[3]`` and of the route stage. The other gates stay single and high in the tree, where they stop
the most buffers while their registers idle. Every gate of the top and every
copy is then made ``ICGx2`` of the super-low threshold flavour, because a gate
at the foot of the tree adds its own delay to the latest branch, to which the
rest is balanced. Only the trunk's buffers are fixed, so the repairs after the
tree resize the gates, the slice gates included: on the layout of a8feb4e the
485 gates and copies range from ``ICGx1`` to ``ICGx8DC`` in all three
flavours, and the eight slice gates are ``ICGx1`` of the low or regular
threshold flavour. The slice clock pins behind the three regular threshold
gates arrive about 10 ps after the other five at SS (239.4 to 250.0 ps, flow
timing after the tree).
The builder keeps the trunk and balances the top's
registers against the slice clock pins through the slices' insertion delay
from their timing views, so that the top's slice-edge registers and the slices'
port registers see the same clock. The tree's buffers and its delay padding
are of the super-low threshold flavour, like the trunk and the slice's tree,
so that the balance moves little from SS to FF.

The 87 control word registers (``u_apb_regs.ctl_*``) drive all eight slices
from the centre channel, up to 400 um away. They hang on a small tree of their
own, a trunk buffer at their middle, a section buffer for every four groups and
one leaf buffer for each group of up to twelve, fed from the centre node of the
trunk, so that they are clocked about 160 ps before the slice clock pins at SS. Their far paths need that lead,
because the slices' short trees make the slice inputs ask for their data
earlier. Their near paths and their scan paths then need hold buffers, which
the hold repair after the tree inserts at FF. ``pclk`` has a small tree in
the south band.

Inside the slice, ``clk`` enters on M5 at the south edge, 99 um from the west
edge, below the line buffers and beside the input stage. The tree builder
builds one tree from the pin with super-low threshold buffers from ``BUFx4``
to ``BUFx16f``. The super-low threshold cross the 127 um from the pin to the
memories in fewer levels than low threshold buffers from ``BUFx4`` do (seven
levels against eight, and about 140 ps less at SS on the same placement), and
the x4 and x6f sizes take the small leaves and the delay steps that balance the
free registers against the gated branches, which toggle every cycle and cost
the most power in x8 and larger. Of the tree's 505 buffers, 216 are ``BUFx4``,
131 ``BUFx6f``, 35 ``BUFx8``, 23 ``BUFx12`` and 100 ``BUFx16f``. None of them
stands in the last 2.16 um of a row, one M5 strap pitch, where the row ends at
a memory or at the core's edge. Past their outermost via stack the rails there
are fed from one side only, and a ``BUFx16f`` with five leaf buffers at the
east end of a pin channel row took the VDD drop over the slice's limit of
0.3%.

The slice has 183 clock gates: 128 predictor set gates, 17 line buffer and
16 write buffer beat gates, 8 way and 8 pin channel gates, and 6 single gates
of the tag, input, write data and response stages. Each gate sits at its bank, with the leaf buffers that the bank needs
below it. Each memory's clock pin is the only load of its way gate or of the
tag gate, and is balanced with the registers.

.. list-table::
   :header-rows: 1
   :widths: 34 22 44

   * - quantity
     - target
     - how it is met
   * - mean arrival at the top's registers, SS
     - at most 560 ps
     - trunk of five buffers to the slice pins, slice tree of seven levels
   * - longest path from the slice's clock pin to a sink, SS
     - at most 290 ps
     - slice tree as above
   * - clock slew at every register and memory clock pin, every corner
     - at most 60 ps
     - tree built for 45 ps at the registers at SS
   * - skew within a tree, as built
     - at most 25 ps
     - tree builder's limit
   * - port register from the mean arrival
     - within 50 ps
     - balanced tree, ports' registers at its leaves
   * - clock network power, ``test=stream_nopred``
     - no higher than release 1.1 at either level
     - fewer and larger buffers, shorter wire

There is one skew group a clock and level. At the top the slice clock pins,
taken with their views' insertion delay, are balanced against the top's
registers, those below the gates included, and the control words are left
out on purpose. Inside the slice the registers, the gates' subtrees and
the memories' clock pins are balanced together. The clock report of each
level (``make check-clocks``) measures these figures on the final layout at
SS, TT and FF, and fails where a register's or memory's clock pin has a slew
over 60 ps, sign-off's limit, or an insertion target is missed. The
constraints set no clock-path slew limit, so the inputs of the tree's own
buffers and gates are listed where they are over 60 ps, and not judged.

At the input ports, less insertion means smaller derate terms at both
corners. The ports' minimum input delay is 0 (Clocks and port budgets in the
integration notes), so hold at FF applies to every input, and the hold repair
after the tree therefore needs fewer buffers on the request inputs. Each of
those buffers costs about twice its FF delay at SS, so the setup slack of the
input paths grows by more than the derate alone.

Each reset is asserted asynchronously and released by ``l2_reset_sync`` in
its own domain after two edges. The synchronized ``rst_n`` resets the top
registers synchronously and is registered again where it is used far from the
synchronizer.

.. list-table::
   :header-rows: 1
   :widths: 26 20 54

   * - reset register
     - placed
     - drives
   * - ``u_port_reset_sync`` (``l2_reset_sync``)
     - south edge, beside the ``rst_n`` pin
     - the clear of both port reset stages
   * - ``u_west_reset`` (``l2_reset_stage``)
     - west band, beside ``req_ready``
     - the request port register's reset and the gating of ``req_ready``
   * - ``u_east_reset`` (``l2_reset_stage``)
     - east band, beside ``rsp_valid``
     - the response output register's reset and the gating of ``rsp_valid``
   * - per-slice copy in ``l2_clock_ctrl``
     - south edge of each slice
     - the slice's ``rst_n``, which the slice registers once more

A reset stage is one register with an asynchronous clear from
``u_port_reset_sync`` and the core's synchronized ``rst_n`` on its data
input, so it asserts at once and releases one edge after the later of the two
synchronizers. ``req_ready`` is the request port register's ready register
ANDed with ``u_west_reset``, and ``rsp_valid`` the output register's valid
register ANDed with ``u_east_reset``. Both registers of each pair stand beside
the pin, so no reset release reaches a cache port from across the die within
a cycle. On assertion the fall runs from the ``rst_n`` pin through the clear
of ``u_port_reset_sync``, the wire to the band, the clear of the reset stage
and the AND. The constraints time the clear arcs of these three registers and
bound the path to 1 ns at every corner, so the handshakes fall within 1 ns of
the fall of ``rst_n``. The port synchronizer stands apart from the core's,
whose output reaches every core register of the top through a tree that is
too slow for the bound. The AND stays because the library's scan registers have no
asynchronous clear. The request port register's ready
register also takes the port-open flag of ``l2_clock_ctrl`` on its data input
and resets to 0, so ``req_ready`` needs no gate from the clock control either.

Inside the slice ``req_ready`` and ``rsp_valid`` come straight from the
ready register of ``l2_req_in`` and the valid register of ``l2_rsp_out``.
Every other handshake that crosses a slice edge in either direction also
leaves a register at its own end.

The minimum lengths follow from the longest chain of edges that a reset must
pass while asserted. For ``rst_n`` that is four edges: the top registers and
the per-slice copy, the clock control opening the slice gate, the slice's own
reset register, and the slice registers. The port reset stages clear
asynchronously and add no edge. Eight cycles give twice that. For
``presetn`` it is two edges, the ``pclk`` registers with the synchronizer
stages of the handshakes, and four cycles give twice that.

After ``rst_n`` is released the parts of the design leave reset in this
order, counted from the edge E at which the synchronized ``rst_n`` rises.

=============  ==============================================================
edge           out of reset
=============  ==============================================================
E              top registers (router, return queues, arbiter, clock control)
E + 1          port reset stages, per-slice copies
E + 2          slice registers; each slice starts its tag walk
about E + 67   last slice ends its 64-row walk, ``req_ready`` of every
               slice high
next edge      the clock control sets its port-open flag
next edge      ``req_ready`` at the cache port rises
=============  ==============================================================

``rsp_valid`` is low until the first response. The APB side is not delayed by
the reset stages.

Until the port-open flag is set, only the tag walk holds a slice's
``req_ready`` low, so every slice ready at once marks the end of the walks.
This holds because the core side of ``l2_apb_regs`` takes a BIST or
PARITY_INJECT command only once the flag is set: a command delivered after a
reset (or written while the walks after power-up run) waits in its handshake
until then, and its slices start the BIST after their walks while the port is
open. Control words are taken at once, since none of them lowers
``req_ready``.

The ``pclk`` side holds every control word and sends each write to the core
side by a four-phase handshake with both the request and the acknowledge
passing through ``l2_sync``. The word is held stable while the request is
high and is taken by the core side when the synchronized request rises.
Status snapshots use a second handshake pair, and the refresh after a core
reset a third one from the core side. A core reset also reaches the ``pclk``
side through ``u_core_reset_apb_sync``, an ``l2_reset_sync`` in ``pclk``
cleared by ``rst_n``. Its output asserts at any moment against ``pclk``, so it
passes ``u_core_reset_seen_sync`` (``l2_sync``) before it holds APB accesses
off, and no register that only ``presetn`` resets takes it directly. Reset
behaviour of these handshakes is given in the interface specification,
section Resets.

Scan
~~~~

Every register except those of the reset synchronizers and the two port
reset stages is scanned. These use the library's register with an
asynchronous clear, which has no scan version. ``scan_mode`` holds them
released, so the reset-stage input of the ``req_ready`` and ``rsp_valid``
gates is not tested by scan. A slice has
8 chains on ``clk``, stitched by location after a first global placement, of
about 1,060 registers each. The top has 9 chains. Chain k (k from 0 to 7) runs
through chain k of every slice in order and then through about 1,750 of the
top's ``clk`` registers, about 10,200 registers in all. Chain 8 holds the
``pclk`` registers. No chain ends on the first stage of a synchronizer.
``scan_mode`` holds both synchronized resets released and ``scan_en`` opens
every clock gate. In the ``scan_shift`` mode ``clk`` and ``pclk`` run at
10 ns, so a top chain shifts in about 102 us.

Floorplan
---------

Slice
~~~~~

The slice is a 2:1 rectangle at 54% utilization. The macros take 12,792 um2
(eight 16.72 x 84.0 um data macros, 1,404.5 um2 each, and one 33.25 x 46.8 um
tag macro, 1,556.1 um2). The plan took the standard cells as 3,500 um2 and
gave a core of 245.7 x 122.85 um and a die of 247.86 x 123.93 um. The
floorplan script now sizes the core from the synthesized netlist, with each
register counted at its scan register's size and 5% added for the buffers and
repair that placement adds, so that the placed design sits at the target.

The synthesized slice gives 4,270.3 um2 of cells on that count, so the core
must hold (1.05 x 4,270.3 + 12,792) / 0.54 = 31,992 um2. At 2:1 in whole rows
of 0.27 um and sites of 0.054 um that is 468 rows of 4,680 sites, a core of
252.72 x 126.36 um. The die adds 1.08 um on the west and east sides and
0.54 um on the north and south sides, giving 254.88 x 127.44 um, still 2:1.
Utilization is 53.43% at the floorplan, 54.18% after placement and 56.0% at
sign-off, after the clock tree and hold repair.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - region
     - content
   * - north row
     - the eight data macros, 84 um tall against the north edge, as four
       facing pairs (MY then R0) from x = 47 um, each pair with a 12 um pin
       channel between its macros and 2 um between pairs, ending near
       x = 235 um. The pin channels hold the pin-channel registers, the first
       way-mux level and the duplicated hit and wake registers.
   * - north-west corner
     - the tag macro, MY, so that its pins face east toward a 13 um column
       with the parity and compare logic
   * - west band, below the tag macro
     - input stage, hazard check and predictor, next to the request pins
   * - south band, about 37 um
     - second way-mux level, line buffers, capacity unit, BIST, and the
       response stage at the east end next to the response pins

The macros keep a 1 um halo. Request pins are on the west edge below the tag
macro, response pins on the east edge, and ``clk``, ``rst_n``, ``ctl_*``,
``sts_*`` and scan pins on the south edge. Side pins use M4 and M6 and south
pins M5. The slice routes signals on M1 to M6.

Top level
~~~~~~~~~

The top places two columns of four slices, R0. The west column holds
``u_slice0`` to ``u_slice3`` from south to north and the east column
``u_slice4`` to ``u_slice7`` from north to south. The channel between the
columns, the three channels between rows and the channel along the north edge
are the widest whole number of sites or rows within 12 um, 11.988 um between
the columns and 11.88 um between rows. Row r serves the crossing of its east-bound request bus and response bus
through the channel on its north side.

========================  =========  =========================================
region                    size       content
========================  =========  =========================================
west band                 15.012 um  request pins, port register and west
                                     reset stage, router, request edge
                                     registers of the west column
center channel            11.988 um  crossing registers, request edge
                                     registers of the east column, response
                                     edge registers of the west column
east band                 40.014 um  response edge registers of the east
                                     column, return queues, arbiter,
                                     response port and east reset stage
south band                20.25 um   APB registers, clock control, reset
                                     synchronizers, clock, reset, APB and
                                     scan pins
========================  =========  =========================================

The outline is 15.012 + 2 x 254.88 + 11.988 + 40.014 = 576.774 um wide and
20.25 + 4 x 127.44 + 4 x 11.88 = 577.53 um high, 0.333 mm2. The east band is
the widest because it holds the return queues and the arbiter, about 7,600
registers, which spilled into the row channels when the band was 25 um wide.
The top routes signals on M1 to M7, and the ``ctl_*`` and ``sts_*`` buses of
the upper rows run north to south over the slices on M7.

Power grid and IR drop
----------------------

Inside the slice the standard-cell rows have M1 rails, followed on M2. M5
straps run north to south and cross the macros' M4 supply stripes, to which
they connect, and M6 straps run east to west over the whole slice. The M6
straps are the slice's supply pins. One VDD and VSS pair runs every 2.16 um on
M5 and every 5.4 um on M6. The first grid, a pair every 10.8 um on both
layers, dropped 1.38%, most of it in the M2 rails and the via stacks between
M5 straps.

At the top, one bump array at a 50 um pitch covers the block, 12 by 12 bumps
over the outline (72 of each rail), with VDD and VSS alternating in a
checkerboard, so the nearest bumps of one rail are 71 um apart. M8 and M9
carry a VDD and VSS pair every 5 um, and each 16 um bump lands on three
straps of its own rail. M7 carries a pair every 2.7 um over the slices, down
onto their M6 pins, and every 10.8 um in the bands and channels, where it
feeds the top's own rails.

The limit is 3% per rail at 1.25 times the power of the prediction-off
streaming workload. Static drop scales with current, so the limit is 2.4% at
that power itself. It is split into 0.3% inside a slice, from its M6 pins to
the rails, and 2.1% from the bumps to the slice pins and the top's cells,
because the slice grid is short and dense while the top grid carries the
whole block's current between bumps 71 um apart. With every macro of a slice
enabled, the macros of one slice draw 8 x 3.0 + 3.5 = 27.5 mW, and a disabled
data macro 0.15 mW. The figure is checked by sign-off on the routed layouts
with the power of ``test=stream_nopred``.

Timing
------

All paths close at 1.0 GHz at SS with 30 ps setup uncertainty and 5% OCV,
and hold closes at FF as well.

Tag cycle
~~~~~~~~~

The tag stage is the critical path: tag macro clock-to-output, 25-bit
compare, wake decision, and the hit and wake registers duplicated in each pin
channel. Of the 1,000 ps period, 30 ps go to uncertainty, and the 5% late
derate leaves 970 / 1.05 = 924 ps of nominal path delay, taken as 900 ps after
the uncommon clock path. The budget is as follows.

===========================================  =======
step                                         ps
===========================================  =======
macro clock to output                        218
tag compare, 25 bits and valid               150
hit vector to wake decision                  100
wire to the farthest pin channel, buffered   150
register setup                               30
margin                                       252
total                                        900
===========================================  =======

The parity tree (27 bits per entry) runs beside the compare into its own
register and has a cycle's slack. The enables of P are registered at the end
of cycle 0 from the predictor's registers, which keeps the 64:1 read of the
predictor off the tag cycle. SLVT cells go first to this path, within the
limit of 28% of cells.

Ports
~~~~~

At the top, requests arrive 500 ps after the clock and responses must leave
550 ps before the next one. The port register must take a request within
470 ps of the clock edge less the uncertainty, so it sits in the west band
next to the request pins, held during global placement to a region 20 um wide
along them. The output register is clocked within 50 ps of the
mean arrival and must reach its pins within 1,000 - 550 - 30 - 50 ps less the
derates on its clock path, about 340 ps at SS, so the output registers sit
next to the response pins. Placement, the tree, routing and the ECO stage
time the cache ports 100 ps tighter than these budgets, so that their paths
keep 100 ps of slack, and ``rsp_ready`` 150 ps tighter, because it fans out
to the select of every skid register of the output stage.
APB inputs and outputs have 4 ns of the 10 ns ``pclk`` period, which the
south band meets easily.

The slice's own constraints give its ports 300 ps for input and output delay
on each side of the boundary, because the top drives and captures every slice
port from a register beside the slice edge. This leaves the slice and the top
each about 670 ps for the pin wire and the register next to it.

The data buses that cross between ``clk`` and ``pclk`` are held stable by
their handshakes and are constrained to a maximum delay of 1.0 ns, datapath
only, so that they settle before the synchronized request can be seen.

The fall of ``req_ready`` and ``rsp_valid`` after ``rst_n`` is timed in a
mode of its own, ``reset_fall``, which reads the func constraints and then
gives both ports an output delay of 1 ps, enables the clear arcs and bounds the
path from the ``rst_n`` pin to each port to 1.0 ns. A bound to the ports in
the func mode would also count their 550 ps output delay. The layout flow
times the func mode alone, so it bounds the same path to 1,550 ps against
that output delay.

Slice results
-------------

The README gives the sign-off figures of the current layouts of both levels
and says which run made each; the run records are in ``runs/``. Power and drop
rest on the macros' estimated power from the requirements and on their
typical-only timing views, so they and the macro path timing are estimates.
The slice's frame:

==================================  =====================================
figure                              value
==================================  =====================================
die                                 254.88 x 127.44 um
core                                252.72 x 126.36 um
power straps                        M5 every 2.16 um, M6 every 5.4 um
hit latency at the slice port       5 predicted, 7 outside P
==================================  =====================================

The top is routed to GDS on a slice abstract that is redrawn near the slice's
edges from its routed DEF: side pins that carry their own stub, M3 and M5
closed beside the side pins, M4 and M6 closed round the south pins and in
strips along the side edges but for a band round each pin, and M2 closed
across the ends of the rows.

Verification
------------

The slice testbench has the runs smoke, stream_nopred, latency, hazards,
flush, bist, bist_edge, resets, parity and random, and the top testbench the
runs stream_nopred, write_stream, latency, random, hazards, capacity, parity,
bist with bist_stream, resets with reset_apb and bist_reset, port_stall with
writeback_hold, idle and half_workload. The design review names the run that covers
each finding.

At seed 1 the slice testbench catches all 30 mutants of the sign-off mutant
check that are spread over every module, and 19 of the 20 in control logic.
The survivor removes the reset of the decide stage's valid bit
(``rtl/l2_tag_lookup.sv`` line 227). It cannot reach a port when the reset
lasts its specified minimum, because everything that reads that bit in the
first reset cycle is itself reset or overwritten at the same edge. It stays
listed as a survivor for that reason.

At seed 1 the top testbench catches 28 of the 30 mutants spread over every
module and 17 of the 20 in control logic. The two survivors of the first
group change no value at a port or in a register that this specification or
the interface specification defines, for the reasons below. Each was also
written into a copy of the RTL in every slice, and every run of the top
testbench at seed 1 in the simulator gave the same requests, responses and
APB accesses in the same cycles as the design.

Mutant 8 lets the BIST's shift register of expected read values
(``data_value``, ``rtl/l2_bist.sv`` line 156) shift during reset instead of
clearing. Its last stage is compared with the pin-channel data, and the result
sets the fail flag only when the matching stage of the shift register of read
steps (``data_check``) is set. That register is still reset. A read step
enters both registers at the same edge and moves through them together, so
the expected value that meets a set check bit was always shifted in after the
reset, by the same edges in the design and in the mutant. The value left by
the reset is never compared, and ``sts_bist_fail`` and ``sts_bist_done`` do
not change. The bist run checks that a core reset during the March test
leaves both status bits 0. That check fails when ``data_check`` keeps its
value through the reset, and this mutant passes it.

Mutant 21 sets node 6 of set 2's pseudo-LRU to 1 at reset instead of 0. The
tree decides a victim only for a FILL that finds no allowed way invalid. After
a reset the tag walk leaves every way invalid, and a way becomes valid only
through a FILL that takes it, which writes every node on that way's path. In
full capacity a victim from the tree therefore needs all eight ways filled
since the reset, so every node, node 6 included, has been written before it is
read. In half capacity node 0 counts as 0 and the walk reads only nodes 1, 3
and 4, which the FILLs of ways 0 to 3 have written. A FILL that answers ERROR
makes no way valid. The reset value of the tree thus never decides a victim,
and the same holds for every node and set.

RTL freeze
----------

The RTL is frozen at this revision. The slice outline is 254.88 x 127.44 um
and the top outline 576.774 x 577.53 um, both as derived under Floorplan, and
they join the sign-off limits with the freeze. A later change to the RTL needs
a reason from a run record, a review finding or a failing test.
