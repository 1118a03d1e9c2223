Protocol models
===============

The request protocol between the snoop unit and a slice, and the slice pipeline that carries it out, are
checked as two Murphi models in ``model/murphi/``: ``messages.m`` holds whole messages, and ``pipeline.m``
steps the slice one clock cycle at a time. Both are explored exhaustively by rumur on 4 threads. Each model
keeps a few constants that switch off one rule of the design; with a rule switched off the model fails, and
the failing trace is kept as a test in ``tests/cases/``.

Message model
-------------

``messages.m`` holds one set of two ways and three lines, so that a fill must choose a victim. The snoop unit
uses two request IDs and has at most two requests outstanding. It sends READ, WRITE, FILL, EVICT and
INVALIDATE to any line, the slice serves them in acceptance order, and the responses return as single beats
through a queue of six beats (the length of a return queue). The capacity walk puts exactly one flush
operation of way 1 into the acceptance order at any point, after which fills use way 0 alone; its writeback
carries ID 63 with a header beat and four DIRTY beats. Data is a value from 0 to 3 per line.

The snoop unit is modelled as the owner of memory. A WRITE makes a new value current, an INVALIDATE makes
another cluster's value current, and memory takes the data of every DIRTY beat and of every WRITE that
misses, in the order the responses arrive. A FILL carries the memory value. The snoop unit follows each
response beat with a state machine and stops with an error on a beat that its state does not expect: a
response with no request outstanding, an ID other than that of the oldest request, a DIRTY beat outside a
writeback, a header or another response inside a response, or a flush writeback without its header.

The model checks:

* ownership: the slice owes a writeback of a line exactly while it holds the line dirty, sends the data once,
  and never overwrites a dirty line with a FILL;
* data: every READ that hits returns the value current when it was sent, and every READ that misses finds
  memory current;
* order: every response carries the ID of the oldest outstanding request, and its beats are not split;
* deadlock: every reachable state has a successor (the checker's stuttering test).

It leaves out tag parity, ERROR responses, BIST, resets, timing, and the return to full capacity after the
walk (one walk per run). Data values wrap after four writes, so a read that returns data exactly four writes
old would pass. A liveness check (every request answered) was tried and did not finish within five minutes,
so deadlock rests on the successor test alone.

Pipeline model
--------------

``pipeline.m`` follows the stages of the architecture plan (section Slice pipeline) with all their tables,
one rule firing per clock cycle. Each firing takes the inputs of the cycle (a request or data beat at the west
port, a flush operation, and ``rsp_ready``, which may drop in any cycle) and computes the next state of every
stage from the present one.

.. list-table::
   :header-rows: 1

   * - unit
     - state in the model
   * - input stage
     - two entries of request beats, ``req_ready`` when fewer than two are held
   * - enable stage
     - one request; reads the tag row of its set, and a READ reads beat 0 of its predicted ways
   * - tag stage
     - one request with the row it read; compare, victim choice, PLRU update; a READ reads beat 1 of its
       predicted ways
   * - row write
     - the whole row written from the stage's copy in the cycle after the compare
   * - tag and data macros
     - set 0 with two ways and four beats per way; one port each
   * - beat sequencer
     - up to three jobs in acceptance order (read a line out, write a line in), one macro access per cycle
   * - pin channel and way mux
     - reads in flight for two cycles, then written to their line-buffer slot
   * - line buffers
     - ``LINE_BUFFERS`` entries (1 or 2) of four beat slots, each slot freed as its beat leaves
   * - output stage
     - two entries, responses in acceptance order

Set 0 holds lines X, Y and, in the start state only, a third line. A start state is any tag row of set 0
with every mix of valid, dirty and line, and either PLRU way. The snoop unit sends two requests per run, each
a READ, WRITE, FILL, EVICT or INVALIDATE of X or Y, or a READ of a line in set 1, which holds nothing. The
predicted ways of each READ are a free choice (way 0, way 1 or both), which covers every predictor policy.
One flush operation of way 1 may enter between requests. A WRITE or FILL sends four data beats, with any
number of idle cycles between them.

The model checks:

* data: every beat of a READ that hits, and every victim, eviction and flush beat, carries the value of the
  last WRITE or FILL of that line in acceptance order;
* the tag row against a reference that applies each request whole at its compare: every hit, miss, victim
  and dirty bit agrees with it, and the rows agree whenever the pipeline is empty;
* order: beats leave the output stage in acceptance order, a response unsplit;
* structure: no macro is read and written in one cycle, no line-buffer slot is taken twice, no more than two
  reads are in flight;
* deadlock: in a cycle with ``rsp_ready`` high and no data beat owed by the port, some state must change
  while a response is outstanding. The pipeline is deterministic for fixed inputs, so an unchanged state is
  a permanent one.

It leaves out runs of three requests (that run passed 19 million states after four minutes without
finishing), lines held in set 1, tag parity, ERROR responses, BIST, resets and capacity changes. Its line
buffers are those of the plan, slots per beat shared by read and write data. The RTL has an outbound beat FIFO
and a separate write buffer at ``LINE_BUFFERS`` = 4 (rules 12 to 16), so the model's buffer rules hold for the
plan, and the RTL's buffers are covered by the slice bench's hazards run. With
prediction off the plan enables every way for all four beats; the model reads beats 2 and 3 from the hit way
alone, which changes power but not function. The ``LINE_BUFFERS`` values 3 and 4 are not checked.

Running the models
------------------

``make -C model/murphi`` generates each verifier with rumur, compiles it with ``cc -O2 -mcx16 -lpthread`` in
``build/model/`` and runs the message model and the pipeline model at ``LINE_BUFFERS`` 2 and 1. It fails on
any error. ``make -C model/murphi variants`` builds the variants below and fails if one of them passes.
The last run gave:

.. list-table::
   :header-rows: 1

   * - model
     - states
     - rules fired
     - seconds
   * - ``messages.m``
     - 10,649,632
     - 24,277,640
     - 81
   * - ``pipeline.m``, ``LINE_BUFFERS`` 2
     - 2,534,424
     - 7,961,220
     - 37
   * - ``pipeline.m``, ``LINE_BUFFERS`` 1
     - 2,310,618
     - 7,177,684
     - 37

The seconds are the checker's own figures on 4 threads. ``make -C model/murphi`` took 3 minutes 58 seconds
with generation and compilation. The variants stop at their first error within 4 seconds each, and
``make -C model/murphi all variants`` from an empty ``build/model/`` took 7 minutes 3 seconds.

Counterexamples
---------------

Each variant below fails, and its trace is written as a request sequence for the real slice. The test files
start empty after reset and use set 5 of slice 0. Where a test needs a victim, it fills all eight ways first,
so its expected header assumes that a fill takes the lowest invalid way and otherwise the tree PLRU way.

.. list-table::
   :header-rows: 1

   * - model and variant
     - failing case
     - test
   * - ``messages.m``, ``FILL_AFTER_ABSENCE`` false
     - FILL X, WRITE X (hit, dirty), FILL X: the second FILL overwrites the dirty line and the write is lost
     - ``murphi_fill_over_dirty.txt``
   * - ``messages.m``, ``VICTIM_GONE_AT_HEADER`` true
     - X is dirty and named as a FILL's victim; the snoop unit fills X again from memory after the header but
       before the DIRTY beats, and a READ of X returns the old value
     - ``murphi_victim_refill.txt``
   * - ``pipeline.m``, ``SAME_SET_HOLD`` false
     - EVICT X and WRITE X accepted in consecutive cycles: the WRITE reads the row before the EVICT writes it,
       hits, and writes X back as valid and dirty (the first case of R4 in the plan review)
     - ``murphi_same_set_hold.txt``
   * - ``pipeline.m``, ``ROW_WRITE_HOLD`` false
     - INVALIDATE X, one idle cycle, READ of another set: the READ's tag read falls in the cycle of the
       INVALIDATE's row write on the tag macro's single port
     - ``murphi_tag_port.txt``
   * - ``pipeline.m``, ``FILL_DATA_AFTER_VICTIM`` false, ``LINE_BUFFERS`` 1
     - FILL X whose victim is dirty: its four data beats fill the only line buffer, and the victim can never be
       read out
     - ``murphi_fill_victim_buffer.txt``

With ``FILL_DATA_AFTER_VICTIM`` false and ``LINE_BUFFERS`` 2 the pipeline also deadlocks, on READ X, the
flush operation of a dirty way 1 and FILL Y: the fill's early data holds one buffer while the read and the
flush writeback wait for the other. No test file is written for it, because a request sequence cannot start
the flush.

The trace that ``make variants`` finds for ``FILL_DATA_AFTER_VICTIM`` at one buffer contains the flush
operation as well. The test follows the trace found with the flush switched off, which is a FILL X with a
dirty victim followed by a READ of X.

Rules for the specification
---------------------------

Writing the models needed the following rules, which the plan leaves open or states loosely. Each is
stated once in the specification or the interface specification, or marked below as not applicable to the
RTL as built, with the reason.

Protocol:

1. A flush operation takes its place in acceptance order. Its writeback leaves between two responses, never
   inside one, and ahead of the response of every request accepted after it.
2. Fills stop using ways 4 to 7 when the capacity walk starts, before its first flush operation is accepted.
3. A WRITE that misses leaves its data with the snoop unit, which must write it to memory itself.
4. The snoop unit applies DIRTY data and the data of missed writes to memory in response order. A READ that
   misses then finds memory current.
5. A FILL to a present line overwrites it and leaves it clean, dirty or not, so the snoop unit must send a
   FILL only for a line that it knows to be absent, with no other request to that line outstanding. A line is
   known absent after a MISS for it, an EVICT or INVALIDATE answer, a FILL header that names it as a clean
   victim, or the last DIRTY beat of its writeback.
6. A dirty victim named in a FILL header has left the slice, but memory holds its data only after the fourth
   DIRTY beat. The snoop unit must not fill that line again, nor answer a read of it from memory, before then.
7. The slice does not need distinct IDs among outstanding requests, because responses return in acceptance
   order. The model keeps them distinct as the snoop unit's own choice.

Pipeline:

8. The tag row is written in the cycle after the compare, as a whole row built from the copy read in the
   enable stage.
9. The same-set hold applies as written in the plan (R4). The flush operation counts as a row-writing request
   of its set, and a READ never does.
10. The tag macro has one port, so a request of any set stays in the input stage while the tag stage holds a
    row-writing request, whose row write takes the next cycle. This costs one cycle after each row-writing
    request.
11. A READ enters the enable stage only when the sequencer has issued every access of older requests, the
    enable and tag stages hold nothing but an INVALIDATE, and slots 0 and 1 of its line buffer are free.
    Together with the next rule this is what the plan means by the sequencer starting the next read's enables
    so that its beats follow without a gap.
12. A READ claims slots 0 and 1 of its line buffer when it enters the enable stage. If the compare finds a
    miss or a hit outside the predicted ways, beats 0 and 1 are dropped as they arrive, and a hit outside the
    predicted ways reads all four beats again from the hit way.
13. Line buffers are handed out in turn. Beat b of a line always uses slot b of its buffer, and a slot is
    freed when its beat moves to ``l2_rsp_out`` or is written into a macro, so a buffer can hold the tail of
    one line and the head of the next (R9).
14. The sequencer issues one macro access per cycle in acceptance order. When the sequencer and the request
    port claim one slot in the same cycle, the sequencer wins.
15. Write data enters a line buffer as soon as its beat reaches the head of the input stage. Fill data waits
    until the compare has given the fill's dirty victim a buffer, so the victim is read and sent first with one
    buffer and in parallel with two.
16. A FILL or flush header enters the output stage only when beat 0 of the victim is in its buffer. A header
    without victim data goes at once. Single-beat responses hold no line-buffer slot.
17. A flush operation never enters between the beats of a WRITE or FILL. When a request waits and a walk
    runs, they take strict turns at issue, two flush operations to one request.

The model's rule 17 was that a flush operation enters only in a cycle in which the west port accepts nothing.
The pipeline model and its variants predate the alternating turns of the RTL and still use that rule, so the
turns are checked by the slice bench's flush run and not by the model.

.. list-table::
   :header-rows: 1

   * - rule
     - where it is stated, or why it does not apply
   * - 1
     - interface specification, section One slice
   * - 2
     - interface specification, section Flush walk of a capacity change
   * - 3 to 6
     - interface specification, section Rules for the snoop unit
   * - 7
     - interface specification, section Different slices
   * - 8 to 10
     - specification, section Hazards
   * - 11
     - specification, section Slice pipeline. The RTL is stricter than the model. A READ issues only into an
       empty pipeline, where the model also lets it follow an INVALIDATE, which costs time only.
   * - 12
     - specification, section Slice pipeline, with the RTL's beat FIFO in place of slots: a READ claims four
       beats at issue and keeps one of them on a miss.
   * - 13
     - Not applicable. The RTL has an outbound beat FIFO instead of slots per beat, and releases each beat as
       it leaves (specification, section Line buffers).
   * - 14
     - The order of macro accesses is in the specification, section Hazards. The slot priority does not apply,
       because write data has its own buffer and the port never claims an outbound beat.
   * - 15
     - specification, sections Slice pipeline and Line buffers. WRITE and FILL issue only once all four beats
       are in the inbound write buffer, so fill data can never hold a buffer that its victim needs.
   * - 16
     - specification, section Slice pipeline, where a job claims FIFO space for its whole response. Not
       applicable for single-beat responses, which pass through the FIFO like any other beat.
   * - 17
     - specification, section Flush walk

Related review findings
-----------------------

The message model covers the writeback part of R13 (every dirty line of the walk is written back once before
it is invalidated) and R2's rule that the beats of one response leave together. It has one capacity walk per
run, so the repeated shrinking and growing of R15 is not modelled.

Test file format
----------------

The test files follow the project's vector format. Expected responses are given as one ``EXPECT`` line for
each run of beats with one status, with one data word per beat (a FILL header is one beat whose data is the
header word). An ``EXPECT`` line without data stands for one beat with data zero.
