Sumatra-L2 design review
========================

The architecture plan was reviewed against the requirements before design
work began. R1 to R16 are the findings of the plan review, and S1 to S3 came
from a later reading of the plan. P1 to P5 come from the review of the
change to the port handshakes, port reset stages and clock-gate enables,
which was reviewed against the requirements and the specification before
its RTL was written. C1 to C7 come from the review of the clock distribution
plan of release 1.2, read against the requirements alone before its scripts
were committed. Each row gives the failing case, the fix now
in the specification, and the bench run or check that covers it. The figures
in the failing cases are estimates from the kit's views, not results of a run.

.. list-table::
   :header-rows: 1
   :widths: 5 9 32 28 26

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - R1
     - serious
     - The kit's data macro model ORs each write into an array that starts
       unknown, so a READ after a FILL returns unknown bits, a WRITE of 0
       over 1 keeps the 1, and March C- fails at its first read of 0.
     - The project's own models of both macros overwrite on a write and give
       an unknown output when chip enable is low. Both levels use them.
     - ``tb/l2_slice_tb.sv +test=smoke``, ``tb/l2_slice_tb.sv +test=bist``
   * - R2
     - serious
     - With the hit way registered at the end of the tag cycle, beat 1 could
       be enabled only a cycle later, so a line took 5 cycles, a read stream
       gave 12.8 GB/s and the port latency reached 16.
     - Beats 0 and 1 are read from every predicted way, beats 2 and 3 from
       the hit way alone, every enabled way for all beats with prediction
       off, and the beats of a response leave back to back.
     - ``tb/l2_slice_tb.sv +test=latency``,
       ``tb/sumatra_l2_tb.sv +test=stream_nopred``
   * - R3
     - serious
     - The slice clock gate closed on a stale idle report a cycle after the
       router woke the slice, so a lone request was lost, and a stopped slice
       missed BIST starts, forced capacity changes and its reset.
     - The clock control keeps a slice clock running for outstanding
       requests, busy, reset, pending controls and pulses, and 4 cycles
       after the last beat. The router opens the gate a cycle early.
     - ``tb/sumatra_l2_tb.sv +test=idle``,
       ``tb/sumatra_l2_tb.sv +test=bist``
   * - R4
     - serious
     - Two INVALIDATEs of different lines of one set in consecutive cycles:
       the second read the row before the first wrote it and wrote the stale
       copy back, so the first line became valid again. EVICT then WRITE in
       one set revived the evicted line the same way.
     - A row-writing opcode or flush operation in the enable stage holds a
       younger request to its set, and one in the tag stage holds every
       request for the cycle of its row write. Both are decided from the
       opcode alone. No bypass.
     - ``tb/l2_slice_tb.sv +test=hazards``,
       ``tb/sumatra_l2_tb.sv +test=hazards``
   * - R5
     - serious
     - Both sides of a slice port registered ready, so a beat sent in the
       cycle after the input stage filled was dropped, and waiting for
       confirmation instead halved the write stream to 8 GB/s.
     - Every valid/ready hop is a two-entry stage whose ready comes from a
       register and is used directly by the sender.
     - ``tb/sumatra_l2_tb.sv +test=write_stream``,
       ``tb/l2_slice_tb.sv +test=random``
   * - R6
     - serious
     - In idle, the top's 8,600 data registers kept clocking, about 18% of
       full-load cell power against the limit of 15%.
     - Every register bank that holds data, at both levels, sits behind a
       clock gate enabled by its load.
     - ``make check-idle-power``, which compares
       ``tb/sumatra_l2_tb.sv +test=idle`` with ``+test=stream_nopred`` on the
       routed netlists
   * - R7
     - moderate
     - With prediction off, or two awake ways in one pin channel, the first
       way-mux level had two valid words and only the unregistered compare
       could choose, about 885 ps at SS.
     - Each pin channel registers the beats of both its macros, and the 8:1
       selection uses the registered hit way a cycle later.
     - sign-off timing of the slice, ``tb/l2_slice_tb.sv +test=stream_nopred``
   * - R8
     - moderate
     - Four-beat return queues could not hold a five-beat response, and the
       ready loop through the crossing register held a west-column slice to
       4 beats in 6 cycles.
     - Six-beat queues with a last-beat flag, framed from a 16-entry table
       of response kinds per slice. The arbiter grants at response boundaries
       and forwards from the first beat.
     - ``tb/sumatra_l2_tb.sv +test=random``,
       ``tb/sumatra_l2_tb.sv +test=capacity``
   * - R9
     - moderate
     - With one line buffer held by a read until its last beat, reads to one
       slice came one line per 8 cycles.
     - Line buffer entries are released beat by beat.
     - ``tb/l2_slice_tb.sv +test=stream_nopred`` at ``LINE_BUFFERS`` = 4.
       At 1 the RTL streams one line per 7 cycles, a limit of that setting.
   * - R10
     - moderate
     - Lines 32 KB apart share a set, and a 64 KB loop alternating two ways
       per set costs about 2 enables per access under per-set MRU, against
       1.25.
     - The half-capacity workload is fixed in the workloads document before
       the predictor policy is tuned, and is not shaped to it. A miss stays
       on the pending list.
     - ``make check-enables`` on ``tb/sumatra_l2_tb.sv +test=half_workload``
       with the routed slice netlist
   * - R11
     - moderate
     - A request could be accepted at the edge at which the synchronous
       reset took effect, and was dropped.
     - ``req_ready``, ``rsp_valid`` and ``apb_pready`` are forced low by the
       synchronized reset, which asserts asynchronously.
     - ``tb/l2_slice_tb.sv +test=resets``,
       ``tb/sumatra_l2_tb.sv +test=resets``
   * - R12
     - moderate
     - After a core reset alone the core copies of the controls returned to
       their defaults while APB read back the old values, and a BIST running
       at the reset never reported done.
     - After either reset the control words are sent again, and a core reset
       clears the BIST status.
     - ``tb/sumatra_l2_tb.sv +test=resets``
   * - R13
     - moderate
     - BIST overwrote the data macros and invalidated the tags with dirty
       lines present, and skipped ways 4 to 7 in half capacity.
     - BIST drains, flushes all eight ways, and tests every way whatever the
       capacity and prediction settings.
     - ``tb/l2_slice_tb.sv +test=bist``, ``tb/sumatra_l2_tb.sv +test=bist``
   * - R14
     - moderate
     - A parity error that cleared a dirty line's valid bit gave a MISS, and a
       later FILL's read-modify-write wrote fresh parity over it, so the
       error vanished with the data.
     - Parity is checked on all eight entries. An erroring request writes
       only the bad entries, and unchanged entries keep their stored parity.
     - ``tb/l2_slice_tb.sv +test=parity``,
       ``tb/sumatra_l2_tb.sv +test=parity``
   * - R15
     - moderate
     - A streaming workload misses in both capacities, so the slice shrank
       and grew every two windows, flushing 256 lines each time.
     - Grow only when the misses exceed the last full-capacity misses by a
       margin, and hold each capacity for a minimum number of windows.
     - ``tb/sumatra_l2_tb.sv +test=capacity``
   * - R16
     - moderate
     - The IR model gave each rail its own 50 um bump array, twice the bumps
       of one array shared by both rails, and about halved the top drop.
     - One 50 um array with the rails alternating. The budget is split 0.3%
       in the slice and 2.1% at the top.
     - sign-off static IR with the power of ``+test=stream_nopred``: the
       slice's passes at 0.142%, and the top's is not yet run
   * - S1
     - serious
     - A flush writeback has no outstanding count, so a slice could report
       idle and have its clock stopped while writeback beats still waited
       behind a stalled response port. They left only when the next request
       woke the slice, or never.
     - Fixed. ``sts_busy`` covers every valid request, line-buffer entry and
       response beat, unsolicited ones included. The top stops a slice
       clock only with busy low and its other conditions met.
     - ``tb/sumatra_l2_tb.sv +test=capacity``,
       ``tb/l2_slice_tb.sv +test=flush``
   * - S2
     - serious
     - A flush operation that checked the whole row skipped a row with a bad
       parity entry elsewhere in it, so a good dirty line in way 4 to 7 was
       not written back and was lost when the ways were disabled.
     - Handled. Flush operations check their target entry alone. A good
       entry is written back if dirty and invalidated. A bad one is written
       invalid and counted as a parity error.
     - ``tb/l2_slice_tb.sv +test=parity``, in which the flush of a good
       dirty line in a row with a bad entry writes it back
   * - S3
     - moderate
     - After a streaming phase the recorded full-capacity misses are the
       highest possible, so a slice in half capacity never grew again, even
       when its workload later needed all eight ways.
     - Implemented. After HOLD[15:8] windows in half capacity (0 never) the
       slice returns to full for the hold period and records the misses
       again before it decides.
     - ``tb/l2_slice_tb.sv +test=flush``, which grows after two retry
       windows. No top bench run changes the retry count.
   * - P1
     - serious
     - With the request port register's gates enabled by its ready register,
       a beat B taken into the skid entry while the main entry stalls on A
       was also written over A, so A was lost and B held twice. Qualifying
       the select by the stall instead left the main entry's gate off when
       it had to take B from the skid entry, so A went out twice.
     - Fixed in the specification. Each entry of a two-entry stage has its
       own enable, formed from registers, and its own select: the main entry
       is clocked when it is empty or its beat moves on and takes the skid
       beat first, the skid entry is clocked when ready is high and the main
       entry stalls.
     - ``tb/sumatra_l2_tb.sv +test=port_stall,writeback_hold``, whose
       first part holds a request behind one waiting on a full table of
       expected responses
   * - P2
     - serious
     - Gating every return queue and crossing register load by the slice
       clock hung the response port for the west column. A flush writeback
       of slice 0 held behind ``rsp_ready`` left two beats in the crossing
       register after the slice stopped its clock, and the queue entry that
       had to take them was never clocked, so the writeback stopped after
       its third beat and every other slice waited behind it.
     - Fixed in the specification. Only loads taken from the slice pin
       depend on the slice clock. The west column's queue entries and the
       crossing register's move from skid to main entry use registers
       alone.
     - ``tb/sumatra_l2_tb.sv +test=port_stall,writeback_hold``, whose
       second part holds a shrink writeback of slice 0 behind ``rsp_ready``
       low for more than 8 cycles
   * - P3
     - minor
     - The interface said the top handshakes fall within the cycle in which
       ``rst_n`` falls, but the clear passes the synchronizer and about
       440 ps of wire to the band, about 0.95 ns untimed, and the slice's
       handshakes fall only at its second edge.
     - Fixed in the interface specification. The rules are stated in time
       and edges, and a beat that moves in those first edges is discarded
       by the reset.
     - ``tb/sumatra_l2_tb.sv +test=resets``, ``tb/l2_slice_tb.sv
       +test=resets``
   * - P4
     - minor
     - The scan rule still said that every register but the reset
       synchronizers is scanned, but the two port reset stages use the
       register with an asynchronous clear, which has no scan version.
     - Fixed in the specification. Both stages are listed as unscanned and
       their input to the handshake gates as untested by scan.
     - make check-scan, which shifts every chain of the final netlists
   * - P5
     - minor
     - The plan said that banks other than the request port register are
       clocked only while a beat is near them, but an east column return
       queue entry is clocked whenever its slice clock runs and the queue
       has room (BIST, flush walks, forced clocks).
     - Fixed in the specification. Idle power stays within the limit, about
       10.1% of full load by estimate.
     - make check-idle-power
   * - C1
     - moderate
     - The plan placed the riser halfway up the centre channel, above the
       centre node, so the root would drive about 290 um (about 88 ps of slew
       at SS on M7) and the trunk could not be repaired. It also put the south
       and north nodes midway between row nodes, inside slices 0 and 2.
     - The specification gives every trunk node's place: the riser halfway
       between the pin and the centre node, the centre, south and north nodes
       in the centre channel. The trunk script stops if a buffer would fall
       inside a slice.
     - make check-clocks (slew at every register and memory clock pin at SS,
       TT and FF, and the trunk's own pins listed); the tree stage's
       ``trunk:`` line
   * - C2
     - moderate
     - Sinks reached mostly through padding, through the trunk and the slice
       tree, or through long wire scale differently from SS to FF, so a tree
       balanced at SS could leave the request edge registers and the slices'
       port and response registers 30 to 60 ps short of hold at FF.
     - The tree, its padding, the trunk and the slice's tree are all of the
       super-low threshold flavour. Hold across the slice edge is timed at FF
       with the slice's FF view in the top's flow and sign-off, and with both
       netlists together in flat timing. No further budget was added.
     - make check-flat-timing (FF, func and scan_shift); sign-off's slack
       check at FF
   * - C3
     - moderate
     - A path across the slice edge that uses 300 ps at the top and 655 ps
       in the slice fails by about 30 ps once the derates on the two levels'
       unshared clock paths are counted.
     - None. The 300 ps are each level's own constraint on the other side.
       The top times every crossing with the slice's view, whose arcs hold
       the slice's real path and derated tree, and flat timing times both
       levels together.
     - make check-flat-timing
   * - C4
     - moderate
     - The plan left the control words' early tap undefined, and a register
       clocked well before the slices has a hold deficit into a near slice
       input and into the next register of its scan chain.
     - The specification defines the tap (the trunk's centre node), its lead
       on the slice pins, and that the hold repair after the tree covers the
       near and scan paths.
     - sign-off's slack check at FF in func and scan_shift; make check-scan
   * - C5
     - minor
     - The Ports section still kept the east-band clock branch short and gave
       the output register 420 ps, while the new tree clocks the output
       registers within 50 ps of the mean.
     - Fixed in the specification, about 340 ps at SS.
     - sign-off's port budget and port skew checks
   * - C6
     - minor
     - Taken as both the maximum and the minimum input delay, the 500 ps
       leaves the request inputs about 400 ps of hold at FF, so lower
       insertion would save no hold buffers.
     - None. The limits give the ports a minimum input delay of 0, so hold at
       FF applies to every input. The ratio of a hold buffer's delay from FF
       to SS is given as about two.
     - make top-port-slack, with the hold buffers on the input paths
   * - C7
     - minor
     - The plan balanced the slice pins against the top's registers and
       gates, which would clock every gated top register an ICG and a leaf
       level (60 to 80 ps at SS) after the slices.
     - Fixed in the specification: the skew group holds the registers,
       those below the gates included.
     - make check-clocks (arrivals by kind of sink); sign-off's port skew
       check
