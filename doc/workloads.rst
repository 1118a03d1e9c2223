Sumatra-L2 workloads
====================

The power, throughput, latency, idle and enable figures of Sumatra-L2 come
from five named runs of the top-level testbench, ``tb/sumatra_l2_tb.sv``,
which acts as the snoop unit and the APB master. Each run is chosen by its
``+test=`` argument and ends with the line ``BENCH PASS``. The runs are fixed
here, the half-capacity workload ahead of the tuning of the way predictor's
policy, and none of them is changed afterwards to suit the design.

Unless a run says otherwise, ``clk`` runs at 1.0 ns and ``pclk`` at 10 ns,
``rsp_ready`` is held high, requests are sent as fast as ``req_ready``
allows, the registers keep their reset values, and write and fill data are
pseudo-random from a fixed seed so that the switching activity is realistic
and repeatable. A run starts after the reset sequence of the integration
notes, when ``req_ready`` is high.

========================  =============================  ====================
figure                    run                            limit
========================  =============================  ====================
``read_gbps``             ``test=stream_nopred``         at least 16
``write_gbps``            ``test=write_stream``          at least 16
hit latency, two kinds    ``test=latency``               interface
                                                         specification
IR drop per rail          ``test=stream_nopred``         3% at 1.25 times
                                                         its power
idle cell power           ``test=idle``                  at most 15% of full
                                                         load
enables per access        ``test=half_workload``         at most 1.25
========================  =============================  ====================

Prediction-off read stream
--------------------------

``test=stream_nopred`` is the power workload. It writes CTRL with PRED_EN = 0
and CAP_MODE = 1 (forced full capacity), then fills the 256 KB region at
address 0 with one FILL per line, 4,096 in all, so that every way of every set
holds a clean line. The measured phase then reads every line of the region in
address order, twice, 8,192 READs and 32,768 response beats.

Consecutive lines fall into consecutive slices, so all eight slices read
together and share the response port, which is busy in every cycle. With
prediction off every reading slice enables all eight data macros for all four
beats, which is the highest macro power per access that the design can reach,
and the full port rate gives the highest cell activity. The IR limit is
stated at 1.25 times this power.

``FIGURE read_gbps`` is 16 bytes times the response beats of the second pass
divided by the time in ns from the first to the last of them. The switching
activity of the whole measured phase is written for power analysis on the
routed netlists. The slice testbench has a run of the same name that does
the same on one slice alone (512 FILLs, then its 512 lines read twice), in
which the slice returns one beat per cycle. Each slice is analysed with the
power of that run, which is the higher one.

Write stream
------------

``test=write_stream`` writes CAP_MODE = 1, fills the same 256 KB region with
FILLs, and then sends a WRITE to every line in address order, 4,096 WRITEs
and 16,384 request beats, back to back. Every WRITE hits and gets one OKAY
beat. ``FIGURE write_gbps`` is 16 bytes times the request beats of the WRITEs
after the first 1,000 beats, divided by the time in ns between the first and
last of them.

Latency
-------

``test=latency`` measures single READ hits with nothing else in flight.
For each of the 64 sets of every slice, the run fills eight lines of the set,
which take the ways in order, so that the set's predictor and replacement
tree are known. It then reads ways 6, 7, 6 and 0, each READ alone, so that
the second way of the awake mask is added and dropped again, and classes each
hit as predicted or not from a model of the predictor that the bench keeps
from the specification (section Way prediction). Each READ has 16 or 18 idle
cycles after its response so that the slice's clock has stopped and must be
started by the request. The run ends each set with a ninth fill. Latency is
counted as the interface specification defines it (section Latency and
throughput). The run prints ``FIGURE predicted_hit_latency`` and
``FIGURE unpredicted_hit_latency`` as the largest value of each kind. The
slice testbench has a run of the same name that measures at the slice port.

The same run then checks same-set throughput in set 63 of each slice: 16 READ
hits back to back must return within 66 cycles, and 16 READ hits that each
alternate with an INVALIDATE, an EVICT or an unknown opcode for an absent line
of the set must return their 80 beats within 82 cycles.

Idle
----

``test=idle`` sends 64 READ and FILL requests spread over the slices, then
nothing for 20,000 cycles, with no APB access. The clocks run and both resets
stay released. The standard-cell power over the last 10,000 cycles, divided
by the standard-cell power of the measured phase of ``test=stream_nopred`` on
the same routed netlists, is the idle figure. Macro power is left out of both.
After the quiet period the run sends a single READ to each slice, 50 cycles
apart, and checks the answers, so that a slice woken from a stopped clock is
tested as well.

Half-capacity workload
----------------------

``test=half_workload`` stands for the cluster's normal use when the slices are
in half capacity. It measures the data-macro enables per access with
prediction on.

Setup
~~~~~

The run writes CTRL with PRED_EN = 1 and CAP_MODE = 2 and waits until
STATUS[7:0] reads 0xFF. Half capacity is forced, so that the figure depends on
the predictor alone and not on the capacity policy, which ``test=capacity``
covers. The other registers keep their reset values.

Footprint
~~~~~~~~~

============  ============================  ========  ======================
region        address                       size      stands for
============  ============================  ========  ======================
S             0x00_0000_0000                32 KB     code and read-mostly
                                                      data shared by all
                                                      cores
P0 to P3      0x00_0001_0000 + 0x4000 c     16 KB     data and stack of
                                                      core c
============  ============================  ========  ======================

The footprint is 96 KB, 1,536 lines, which is 75% of the 128 KB half
capacity, so it fits in four ways with one way per set to spare, as the
working set of an efficiency cluster in a light phase should. Because the
regions are aligned to 32 KB, every set of every slice holds exactly three of
the lines, one of S and one of each of two private regions (P0 and P2 for sets
0 to 31, P1 and P3 for sets 32 to 63). The set conflicts are therefore certain
and evenly spread, rather than left to chance.

Request stream
~~~~~~~~~~~~~~

Four cores issue requests. The run takes 8 requests from core 0, then 8 from
core 1, and so on in turn, because an L2 cache sees its cores' miss streams
interleaved in short bursts. Each core chooses its next line as follows.

======  =====================================================================
share   choice
======  =====================================================================
50%     temporal reuse: one of the core's 8 most recently used lines, the k-th
        most recent (k = 0 to 7) with a weight of 2 to the power -k
35%     sequential: the line after the core's previous sequential line, in S
        with a probability of 0.6 and in its own private region otherwise,
        wrapping at the end of the region
15%     random: a line drawn evenly from S and the core's private region
======  =====================================================================

Reuse comes from lines that fall out of a core's first-level cache and are
fetched again, and from write-backs of lines that the core has just used.
Sequential lines come from instruction fetch and from walks over arrays, and
the random share stands for pointer chasing.

A line of S is read (READ). A line of a private region is read with a
probability of 0.7 and written (WRITE) with a probability of 0.3, because
only private data is modified. In addition, every 64th request of the whole
stream is coherence traffic, alternately an INVALIDATE of a random line of S
(another cluster writes shared data) and an EVICT of a random line of a
random private region (the snoop unit moves a line out). These keep a low
rate of misses and refills after the cache has warmed up.

A READ or WRITE that misses is followed, as the same core's next request, by
a FILL of that line with the data of the testbench's memory image, and a WRITE
that missed is then sent again. Dirty victims and EVICT data are written back
to the memory image. The stream has 40,000 requests before the FILLs are
added. It is generated once by a script in model/ with the generator's seed
at 1, which sets the lines chosen, their opcodes, the order of the requests,
the coherence traffic and the data. The script runs the reference model to
place the FILLs. The stream is kept in tests/cases/ as
``half_workload.txt``, so that every run and every netlist sees the same
requests. The run includes the warm-up, since the 1,536 cold misses are
under 5% of the accesses.

Counting enables
~~~~~~~~~~~~~~~~

An enable is a cycle in which a data macro has chip enable high with row bits
[1:0] = 0, which counts each line access of a way once, read or write. The
enables of all 64 data macros over the run are summed and divided by the
accesses, the sum over the slices of the change in ACCESS_s, which counts
every accepted request, FILLs included. The project's enables script counts
them at the macro pins of the routed slice netlists, and also reports each
slice alone. The limit is 1.25.

For reference, the enables of each access are as follows, with p the number
of predicted ways (1, or 2 with the second way awake).

==============  ===========================================================
request         enables
==============  ===========================================================
READ hit        p, plus 1 when the hit way is outside the prediction
READ miss       p
WRITE           1 on a hit, 0 on a miss
FILL            1, plus 1 to read a dirty victim
EVICT           1 when the line is dirty, else 0
INVALIDATE      0
==============  ===========================================================

The case that the plan review raised is a loop over 64 KB, in which lines
32 KB apart alternate between two ways of each set. Every access then finds
its way outside the MRU prediction and costs about 2 enables. This workload
has three lines per set touched in the order that its reuse pattern gives,
and whatever figure it yields stands. If per-set MRU prediction cannot meet
1.25 on it, the figure stays on the pending list with its cause.

Check and further streams
~~~~~~~~~~~~~~~~~~~~~~~~~

``make check-enables`` runs the workload with every slice as its routed
netlist inside the top's RTL, once for each testbench seed of
``ENABLES_SEEDS`` (1, 2 and 3). The testbench's ``+seed`` sets only the phase
of ``pclk`` against ``clk``. The requests, their order and their data come
from the stream file, so the three runs replay the one stream and give the
same counts, which shows that the figure does not depend on where the APB
clock's edges fall. The check fails when a run does not end with
``BENCH PASS``, when a dump cannot be counted, or when any run or any slice
of any run is over 1.25.

The generator's seed is what changes the stream. Three further streams,
generated with seeds 4, 5 and 6 (``ENABLES_STREAMS``), are kept beside the
workload's stream as ``half_workload_seed4.txt`` to
``half_workload_seed6.txt``, and the reference model's tests regenerate all
four files and compare them. The check runs each further stream on the same
netlists with the testbench's seed at 1, in a folder of its own that holds a
copy of the stream under the workload's file name, because the testbench
opens that name in the folder where it runs. The log of each run must show
the stream's own number of requests.

The further streams are reported beside the workload and are not held to the
limit. The requirement holds the half-capacity workload to 1.25, the workload
is its committed stream, and that stream was fixed before the predictor's
threshold was chosen on it. The further streams show how far the figure
depends on that one draw of the generator. A further stream over 1.25 is
printed as ``OVER``, together with each of its slices over the limit, and the
check's verdict line gives the number of further streams over the limit. A
further stream that does not run, whose log lacks its request count or whose
dump cannot be counted fails the check.

The figures below are from ``make check-enables`` at commit 6cdee20 on the
routed slice netlist of release 1.1 (the layout of commit a6bdd1b, sha256
9151c0afbda15bdd..., the same netlist as that of commit 691d57a), with the
predictor at ``ADD_AFTER`` = 3. The run is recorded in the record of the way
predictor threshold on the half-capacity workload, section Further streams
on the release 1.1 slice.

===========  =========  ========  ========  ==========  ====================
stream       generator  accesses  enables   per access  slices, worst
             seed
===========  =========  ========  ========  ==========  ====================
workload     1          42,425    50,808    1.198       1.190 to 1.203
                                                        (``u_slice5``)
further      4          42,451    49,841    1.174       1.168 to 1.183
                                                        (``u_slice4``)
further      5          42,439    51,010    1.202       1.197 to 1.207
                                                        (``u_slice2``)
further      6          42,442    49,835    1.174       1.167 to 1.180
                                                        (``u_slice1``)
===========  =========  ========  ========  ==========  ====================

The workload's figure is the same at testbench seeds 1, 2 and 3. Seed 5 of
the generator gives 0.004 more than the workload, in total and in its worst
slice, and stays 0.043 under the limit.

Running the workloads and their figures
---------------------------------------

Each workload is a run of a bench; the make targets below run it and turn its
activity into the figure. The figures of this revision come from the final
routed netlists of the layouts named beside them.

=======================  ===============================  ================================  ==========================
workload                 how to run                       figure                            layout, run
=======================  ===============================  ================================  ==========================
``test=stream_nopred``   the top's sign-off run (bench,   read stream 16.0 GB/s; power      top 1e29307, sign-off
                         power and IR checks), or         474.7 mW, of which the slices     ``--release`` run
                         ``make bench-top`` for the run   57.9 mW each; IR drop at 1.25
                         alone                            times that power 1.78% on VDD
                                                          and 2.02% on VSS (limit 2.1%
                                                          at the top)
``test=write_stream``    the top's sign-off run, or       write stream 16.0 GB/s            top 1e29307
                         ``make bench-top``
``test=half_workload``   ``make check-enables``           1.198 data-macro enables per      routed slice of 691d57a
                                                          access on the workload's stream,  (release 1.1), section
                                                          every slice 1.190 to 1.203,       Check and further streams
                                                          equal at testbench seeds 1 to 3.
                                                          Further streams (generator seeds
                                                          4 to 6) 1.174 to 1.202, not held
                                                          to the limit
``test=idle``            ``make check-idle-power``        idle standard-cell power 9.08%    top 1e29307,
                                                          of full load at TT (3.90 mW       ``runs/sumatra_l2/``
                                                          against 42.96 mW)                 ``netlist_checks.rst``
``test=latency``         ``make bench-top``,              12 and 14 cycles at the cache     top and slice RTL of this
                         ``make bench-slice``             ports, 5 and 7 at the slice port  revision (sign-off bench)
=======================  ===============================  ================================  ==========================

Power is the sign-off power check's figure for the measured phase of
``test=stream_nopred`` at the typical corner, with each slice counted at the
power of its own run and the macros at the per-macro figures of the
requirements, so it is an estimate. The idle figure leaves macros and glitches
out, as stated above.
