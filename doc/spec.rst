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
latency bound and reset rule, is in doc/interface.rst. This document is the
plan of the design behind it.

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
     - two-entry input stage, same-set hazard check, tag port slot check
   * - ``l2_way_pred``
     - per-set MRU way, awake mask and tree pseudo-LRU in registers
   * - ``l2_tag_lookup``
     - tag macro access, parity on all eight entries, 8-way 25-bit compare,
       hit way and wake decision, row read-modify-write
   * - ``l2_data_array``
     - data macro enables, beat sequencer, pin-channel registers, way mux,
       line buffers
   * - ``l2_capacity``
     - access, hit and miss counts per window, capacity decision, flush walk
   * - ``l2_rsp_out``
     - two-entry response stage
   * - ``l2_bist``
     - March C- controller for the nine macros
   * - ``l2_req_router``
     - top request port register, slice decode, per-slice request paths
   * - ``l2_return_queue``
     - six-beat queue per slice
   * - ``l2_rsp_arbiter``
     - round-robin grant at response boundaries, response port register
   * - ``l2_apb_regs``
     - APB registers, clock-domain handshakes, status snapshots
   * - ``l2_clock_ctrl``
     - slice clock gates, outstanding counts, reset distribution

Macros, clock gates and synchronizers sit behind the wrappers
``l2_data_ram``, ``l2_tag_ram``, ``l2_clock_gate``, ``l2_sync`` and
``l2_reset_sync``.

Storage
~~~~~~~

The register counts below set the size of both levels. They give about 5,100
registers per slice and 9,000 ``clk`` registers at the top, in line with the
estimates of 24,000 instances per slice and 15,000 at the top.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - bank
     - size
     - registers
   * - slice input stage
     - 2 x 179 bits
     - 358
   * - predictor and pseudo-LRU
     - 64 sets x 18 bits
     - 1,152
   * - pin-channel beat registers
     - 8 ways x 128 bits
     - 1,024
   * - line buffers (``LINE_BUFFERS`` = 2)
     - 2 x (512 + 50) bits
     - 1,124
   * - tag row and write data
     - 2 x 256 bits
     - 512
   * - slice response stage
     - 2 x 137 bits
     - 274
   * - counters, capacity and BIST
     -
     - about 600
   * - top return queues
     - 8 x 6 x 137 bits
     - 6,576
   * - top request path, edge and crossing registers
     -
     - about 2,400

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
     - mux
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

The sequencer starts the enables of the next READ when its beats can follow
the previous line's without a gap, normally 4 cycles after the previous one,
and 2 cycles later when the previous one woke its way. A slice therefore
returns one line every 4 cycles in a stream of hits.

WRITE and FILL may start their lookup with the first beat, while the other
beats are collected in a line buffer as they arrive, and each beat is written
to its macro only once it is held. After the compare they enable only the way
that they use, H for a WRITE and the victim V for a FILL. A FILL with a dirty victim reads V at rows
0 to 3 into a second line buffer before writing its own data into V, and its
header leaves only when the victim's beats can follow it. With one line buffer
the victim is read and sent before the fill's data is taken. EVICT reads H
only when the line is dirty. INVALIDATE touches no data macro.

Hazards
~~~~~~~

The tag row is read in cycle 1 and written, when at all, in cycle 3. Every
opcode but READ writes it, and so does every flush operation. The input stage
holds a request while an older request or flush operation to the same set is
in the enable or tag stage, or has its row write still to issue. There is no
bypass. This stall keeps every tag update in acceptance order, for example an
INVALIDATE followed at once by an INVALIDATE of another line of the set.

The tag macro has one port, so a row write takes the macro in its cycle 3, and
a request that would read the macro in that cycle waits one more cycle in the
input stage. A READ stream writes no rows and a WRITE stream needs one tag
access per four beats, so neither loses throughput.

The beat sequencer issues data macro accesses in acceptance order, so a READ
after a WRITE to the same line returns the new data without a bypass.

Line buffers
~~~~~~~~~~~~

A line buffer holds 512 data bits with the ID, line address, opcode, status
and a valid bit per beat. Buffers stage read data toward the response, write
and fill data from the request port, and victim, eviction and flush data
toward the response. Each beat is released as it moves on, so a READ stream
runs with one buffer. ``LINE_BUFFERS`` is set after the first synthesis. Two
let a fill's data arrive while its dirty victim is read out.

Way prediction
--------------

``l2_way_pred`` holds for each set the MRU way (3 bits), the awake mask
(8 bits) and the 7-bit pseudo-LRU. The awake mask always holds the MRU way
and at most one other way, the way that was MRU before it. P is the awake
mask less the disabled ways, and may be empty just after a shrink, in which
case a hit wakes its way.

The predictor is updated in the tag stage by every READ or WRITE hit and
every FILL, in acceptance order, with W the way used.

* W is another way than the MRU way. W becomes the MRU way, and the old MRU
  way stays awake beside it once the set has changed its MRU way
  ``ADD_AFTER`` times in a row between the same two ways.
* W is the MRU way. The second way is dropped once ``DROP_AFTER``
  consecutive uses of the MRU way have been seen.

A set that alternates between two ways is thus predicted on both, and a run
of hits on one way puts it back to one enable per access. ``ADD_AFTER`` and
``DROP_AFTER`` are the thresholds of this rule and belong to the RTL as
parameters of ``l2_way_pred``. The first version uses 1 for both, which needs
no count per set: a change of MRU way keeps the old way awake, and one hit on
the MRU way drops it. The values that the RTL sets after the half-capacity
workload has been run replace these, and this section is then brought into
line with them.

Replacement
~~~~~~~~~~~

A FILL that misses takes the lowest-numbered invalid enabled way, else the
pseudo-LRU way. The seven bits of a set form a tree: node 0 chooses between
ways 0-3 and 4-7, nodes 1 and 2 between the pairs below them, and nodes 3 to 6
between the ways of the pairs (0,1), (2,3), (4,5) and (6,7). Each bit names
the less recently used half (0 for the lower ways). A READ or WRITE hit or a
FILL in way W sets every node on W's path to name the other half. The victim
is found by following the bits from node 0, which counts as 0 in half
capacity. All bits are 0 after reset.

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

A shrink stops fills into ways 4 to 7 at once, runs the flush walk over them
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

``ctl_capacity_mode`` 1 forces full capacity and 2 forces half. A forced grow
happens at once, and a forced shrink starts its walk at once. When the mode
returns to automatic the window counters restart and the recorded
full-capacity misses are kept. They are 0 after reset, and a full window is
always recorded before an automatic shrink can happen.

Flush walk
~~~~~~~~~~

A walk places flush operations into the input stage, one per cycle in turn
with requests from the port, so that neither can hold off the other. The
capacity walk covers ways 4 to 7 and the walk before BIST all eight ways,
each way over sets 0 to 63 in order, so consecutive operations fall into
different sets and do not stall on the row hazard. A flush operation reads the
row like a request and checks the parity of its target entry alone (S2). A
good, valid, dirty entry is read out at rows 0 to 3 and sent as a flush
writeback with ID 63, and the entry is written invalid. A good clean entry is
written invalid. A bad entry is written invalid, one parity error is counted
and nothing is sent. Bad entries elsewhere in the row do not stop the walk,
because a walk that skipped a row with a bad entry left a good dirty line in a
way that was then disabled, and its data was lost.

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

``l2_return_queue`` holds 6 beats of 137 bits (data, ID, status and a
last-beat flag), enough for the longest response (a FILL header with 4 DIRTY
beats) and the beat in flight when its registered ready falls behind the
crossing register, so a slice served alone drains at one beat per cycle.
``l2_rsp_arbiter`` grants round robin at response boundaries, forwards from the
first beat, and switches queues without a bubble. The router sends the beats
of a request to one slice in order. A request for a slice whose path is full
holds the request port, and requests behind it wait.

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
     - that entry is loaded
   * - return queue entry
     - that entry is loaded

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

``clk`` enters on the south edge and its tree reaches the top's registers and
the eight slice clock gates, which are placed at the south edge of each slice
next to its clock pin. The top tree is balanced against the slices' insertion
delay taken from their timing views, so that the top's slice-edge registers
and the slices' port registers see the same clock within the uncertainty.
``pclk`` has a small tree in the south band.

Each reset is asserted asynchronously and released by ``l2_reset_sync`` in
its own domain after two edges. The synchronized ``rst_n`` forces
``req_ready`` and ``rsp_valid`` low at the top at once and resets every other
top register synchronously. A registered copy per slice drives the slice's
``rst_n``, which the slice registers once more at its edge.

The minimum lengths follow from the longest chain of edges that a reset must
pass while asserted. For ``rst_n`` that is four edges: the top registers and
the per-slice copy, the clock control opening the slice gate, the slice's own
reset register, and the slice registers. Eight cycles give twice that. For
``presetn`` it is two edges, the ``pclk`` registers with the synchronizer
stages of the handshakes, and four cycles give twice that. After ``rst_n`` is
released each slice walks its 64 tag rows, one per cycle, to write them
invalid, and keeps ``req_ready`` low until the walk ends.

The ``pclk`` side holds every control word and sends each write to the core
side by a four-phase handshake with both the request and the acknowledge
passing through ``l2_sync``. The word is held stable while the request is
high and is taken by the core side when the synchronized request rises.
Status snapshots use a second handshake pair, and the refresh after a core
reset a third one from the core side. Reset behaviour of these handshakes is
given in doc/interface.rst.

Scan
~~~~

Every register except those of the reset synchronizers is scanned. A slice has
8 chains on ``clk``, stitched by location after a first global placement, of
about 640 registers each. The top has 9 chains. Chain k (k from 0 to 7) runs
through chain k of every slice in order and then through about 1,100 of the
top's ``clk`` registers, about 6,250 registers in all. Chain 8 holds the
``pclk`` registers. No chain ends on the first stage of a synchronizer.
``scan_mode`` holds both synchronized resets released and ``scan_en`` opens
every clock gate. In the ``scan_shift`` mode ``clk`` and ``pclk`` run at
10 ns, so a top chain shifts in about 63 us.

Floorplan
---------

Slice
~~~~~

The slice is a 2:1 rectangle at 54% utilization. The macros take 12,792 um2
(eight 16.72 x 84.0 um data macros, 1,404.5 um2 each, and one 33.25 x 46.8 um
tag macro, 1,556.1 um2), and the standard cells are taken as 3,500 um2 until
synthesis gives their area. The core is then (12,792 + 3,500) / 0.54 =
30,170 um2, which at 2:1 gives 245.7 x 122.85 um (4,550 sites by 455 rows,
30,185 um2, 53.97%). The die adds 1.08 um on the west and east sides and
0.54 um on the north and south sides, giving 247.86 x 123.93 um, still 2:1.
When synthesis gives the cell area A, the core becomes
sqrt((12,792 + A) / 1.08) high and twice as wide.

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
``u_slice0`` to ``u_slice3`` and the east column ``u_slice4`` to
``u_slice7``, each from south to north. The channel between the columns, the
three channels between rows and the channel along the north edge are 12 um
wide. Row r serves the crossing of its east-bound request bus and response bus
through the channel on its north side.

========================  =====  =============================================
region                    size   content
========================  =====  =============================================
west band                 20 um  request pins and port register, router,
                                 request edge registers of the west column
center channel            12 um  crossing registers, request edge registers of
                                 the east column, response edge registers of
                                 the west column
east band                 32 um  response edge registers of the east column,
                                 return queues, arbiter, response port
south band                24 um  APB registers, clock control, reset
                                 synchronizers, clock, reset, APB and scan
                                 pins
========================  =====  =============================================

The outline is 20 + 247.86 + 12 + 247.86 + 32 = 559.72 um wide and
24 + 4 x 123.93 + 4 x 12 = 567.72 um high, 0.318 mm2. The east band is the
widest because it holds the 6,576 return queue registers. The top routes
signals on M1 to M7, and the ``ctl_*`` and ``sts_*`` buses of the upper rows
run north to south over the slices on M7.

Power grid and IR drop
----------------------

Inside the slice the standard-cell rows have M1 rails, followed on M2. M5
straps run north to south and cross the macros' M4 supply stripes, to which
they connect, and M6 straps run east to west over the whole slice. The M6
straps are the slice's supply pins. The first pitch is one VDD and VSS pair
every 10.8 um on M5 and on M6.

At the top, one bump array at a 50 um pitch covers the block, 11 by 11 bumps
over the outline, with VDD and VSS alternating in a checkerboard, so the
nearest bumps of one rail are 71 um apart. A VDD and VSS strap pair runs under
every bump column on M9 and along every bump row on M8, and each bump lands on
its own rail's strap. M7 strap pairs run north to south every 21.6 um and
connect to the slices' M6 pins and to the top's own M1 to M6 grid in the bands
and channels.

The limit is 3% per rail at 1.25 times the power of the prediction-off
streaming workload. Static drop scales with current, so the limit is 2.4% at
that power itself. It is split into 0.3% inside a slice, from its M6 pins to
the rails, and 2.1% from the bumps to the slice pins and the top's cells,
because the slice grid is short and dense while the top grid carries the
whole block's current between bumps 71 um apart. With every macro of a slice
enabled, the macros of one slice draw 8 x 3.0 + 3.5 = 27.5 mW, and a disabled
data macro 0.15 mW. The figure is checked by sign-off on the routed layouts
with the power of ``test=stream_nopred``, and the strap pitches above are
first values that the power grid script may tighten.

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
next to the request pins. The output register launches with the clock latency
of the east band and must reach its pins within 420 ps, so the east-band clock
branch is kept short and the output registers sit next to the response pins.
APB inputs and outputs have 4 ns of the 10 ns ``pclk`` period, which the
south band meets easily.

The slice's own constraints give its ports 300 ps for input and output delay,
which leaves the slice and the top each about 670 ps for the pin wire and the
register next to it. The data buses that cross between ``clk`` and ``pclk``
are held stable by their handshakes and are constrained to a maximum delay of
1.0 ns, datapath only, so that they settle before the synchronized request
can be seen.
