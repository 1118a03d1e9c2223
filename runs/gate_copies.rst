Selective clock gate copies and the port register
=================================================

Commit 6563ab9 lays out the top again with three changes to its flow: the
tree builder no longer copies every clock gate, a script copies only the gates
whose registers are spread far apart, and the router's port stage is held
beside the request pins during global placement while placement, the tree,
routing and the ECO stage time the core-side ports 100 ps tighter than their
budgets. Commit 8d2f63b times ``rsp_ready`` 150 ps tighter in the same stages
and lets ``make top-port-slack`` fail below release 1.2's figures (a8feb4e
leaves the reset clear's path from ``rst_n`` out of it). The slice is
unchanged. Sign-off figures are those of clean-checkout run 13 of a8feb4e
(``runs/clean_checkout.rst``).

1. Cause
--------

On the layout of 1b3c31c the tree builder copied each of the top's 116 gates
beside every cluster of its registers (909 copies). That brought the mean clock
arrival at the top's registers to 518.1 ps, within its 560 ps limit, but put
the gating at the foot of the tree: the buffers above the copies toggle while
the gates are off, and ``make check-idle-power`` read 15.70% of full load
against 15% (11.09% on 228a703, which had no copies and missed the mean
arrival at 687.7 ps).

Only a few gates need copies. On the placement of 1b3c31c, 20 of the top's
124 gates clock registers spread over more than 200 um (half perimeter): the
router's per-entry gates of ``g_east[4]`` to ``g_east[7]`` (``u_req_edge``
and ``u_req_crossing``), of ``u_route_stage`` and of one ``u_port_stage``
entry (20 registers over 559 um), and ``u_apb_regs.u_status_select_gate``.
Every other gate spans at most 160 um.

2. Change
---------

``flow/sumatra_l2/gate_copies.tcl`` runs before the tree. It splits the
registers of each gate that spans more than 200 um at the median of the longer
side until each part spans at most 60 um, and puts a copy of the gate, with
the same clock, enable and test enable, at the middle of each part. Every top
gate then takes ``ICGx2_ASAP7_75t_SL`` in place of ``ICGx1_ASAP7_75t_R``.
The tree builder runs without ``-clone_clock_gates``.

The port stage (``u_router.u_port_stage``, 377 cells) is held to a region
20 um wide at the west edge along the request pins during global placement.
``constraints/sumatra_l2.port_margin.sdc`` gives the request inputs and
``rsp_ready`` an input delay of 600 ps and the response outputs and
``req_ready`` an output delay of 650 ps; it is read after the layout
constraints by the placement, tree, routing and ECO stages and by no other
step. From 8d2f63b on it gives ``rsp_ready`` 650 ps (section 4).

3. Trials
---------

Each trial ran from the floorplan of 1b3c31c in a build of its own and was
stopped after the tree (working builds at 8 threads, the last two at 5).
Figures are the flow's timing at SS on estimated parasitics: the mean late
arrival at the top's 14,257 registers, the clock capacitance that toggles
while every gate is off (pins and wire of each net reached from ``clk``
through buffers alone), and ``port_slack.tcl`` after the tree (request inputs, ``rsp_ready``,
to ``req_ready``, response outputs) against the func budgets.

=====================================  =========  ========  ===============================
trial                                  mean       above     port paths after the tree (ps)
                                       arrival    gates
=====================================  =========  ========  ===============================
1b3c31c, every gate copied             516.4 ps   4,977 fF  +13.0, +90.7, +222.3, +136.1
placement of 1b3c31c, 100 um parts     535.9 ps   2,994 fF  +8.1, +45.4, +168.6, +122.5
port register and margin, 100 um       551.3 ps   3,617 fF  +114.8, +111.2, +166.6, +145.8
as above, parts of at least 12         599.7 ps   3,233 fF  +98.8, +103.9, +237.8, +173.0
registers, ``ICGx2_ASAP7_75t_L``
port register and margin, 100 um,      546.9 ps   3,666 fF  +113.7, +115.3, +187.8, +107.3
``ICGx2_ASAP7_75t_SL``
port register and margin, 60 um,       510.6 ps   3,794 fF  +97.6, +102.9, +176.2, +160.5
``ICGx2_ASAP7_75t_SL`` (the flow)
=====================================  =========  ========  ===============================

The tree balances every register to its latest branch. With 100 um parts the
latest registers sat below a copy that drove a subtree of up to four levels,
or below a copy of ``ICGx1_ASAP7_75t_R`` at the foot of the tree, 36 ps after
its leaf buffer. A floor on the part size left parts with outlying registers
130 um away, whose subtrees were deeper still (599.7 ps). Parts of 60 um and
the faster gate leave no branch much deeper than the free registers'. The port
register's region moves the placement, which spreads the ``g_east`` entries
further (up to 772 um, 26 gates over 200 um), and the same settings then give
326 to 368 copies.

After placement, on the placement of the flow, the port paths read +233.6 ps
(request inputs), +130.4 ps (``rsp_ready``), +224.6 ps (to ``req_ready``)
and +176.3 ps (response outputs). The worst ``rsp_ready`` path fans out
through an ``OR2x2``, an ``INVx2`` and two ``BUFx3`` of 23 loads each to the
select of the output stage's 140 skid registers, 300 ps of logic.

The trial with the port register, the margin and 100 um parts was routed and
taken through the ECO stage as a check of the tighter port budgets in those
stages: global route -15.3 ps
after repair (against the tighter budgets), 3 gcells over capacity left to
detailed routing (the flow allows 15), 0 violations after detailed routing, and after
the ECO stage +11.5 ps setup and +11.4 ps hold.

4. ``rsp_ready`` and the port check
-----------------------------------

On the layout of 6563ab9 ``rsp_ready`` after placement read +130.4 ps, below
release 1.2's +140.3 ps. The placement stage's repair stops at zero slack
against the tighter budget, and the path was already +30.4 ps inside it. Its
worst path fans out through an ``OR2x2``, an ``INVx2`` and two ``BUFx3`` of
23 loads each to the select of the output stage's 140 skid registers.
Commit 8d2f63b gives ``rsp_ready`` an input delay of 650 ps in the port
margin, 150 ps tighter than its budget, so that repair holds the path above
that figure with some room for the detailed placement that follows.

``make top-port-slack`` now compares each group's worst slack with release
1.2's figure at the same stage and fails below it, after reporting both
stages. The reset clear's path from ``rst_n`` to ``req_ready`` and
``rsp_valid`` is a path group of its own, which the first version took for a
second result and stopped on (a8feb4e). That fall is judged in sign-off's
``reset_fall`` mode, so the check leaves it out. Run on the placement and
tree of 1b3c31c, rebuilt in a build of its own at that commit, it fails as
it should, with the figures that the README gave for that layout:

.. code-block:: text

   FAIL: place inputs slack -114.0 ps, release 1.2 47.3 ps
   FAIL: place rsp_ready slack 121.9 ps, release 1.2 140.3 ps
   PASS: place req_ready slack 218.3 ps, release 1.2 199.8 ps
   FAIL: place outputs slack 149.1 ps, release 1.2 155.3 ps
   FAIL: cts inputs slack 13.0 ps, release 1.2 72.2 ps
   PASS: cts rsp_ready slack 90.7 ps, release 1.2 9.0 ps
   PASS: cts req_ready slack 222.3 ps, release 1.2 160.7 ps
   FAIL: cts outputs slack 136.1 ps, release 1.2 151.2 ps

On the layout of a8feb4e (clean-checkout run 13) every group passes:

================  ===============  ===============  ===============
port paths (ps)   1b3c31c          a8feb4e          release 1.2
                  place / tree     place / tree     place / tree
================  ===============  ===============  ===============
request inputs    -114.0 / +13.0   +250.4 / +101.3  +47.3 / +72.2
``rsp_ready``     +121.9 / +90.7   +192.7 / +150.5  +140.3 / +9.0
to ``req_ready``  +218.3 / +222.3  +232.5 / +184.1  +199.8 / +160.7
response outputs  +149.1 / +136.1  +204.4 / +154.8  +155.3 / +151.2
================  ===============  ===============  ===============

5. Results
----------

The layout of a8feb4e (clean-checkout run 13) passed sign-off at both levels
and every project check of ``make signoff``. Its tree stage copied 26 of the
124 gates into 361 copies (the router's edge and crossing stages of
``g_east[4]`` to ``g_east[7]``, 597 to 772 um, the edge stages of
``g_west[0]`` to ``g_west[3]``, 210 to 338 um, and the route stage, 539 and
593 um), and 485 gates took ``ICGx2_ASAP7_75t_SL``, which the repairs after
the tree then resized (``ICGx1`` to ``ICGx8DC`` on the final layout, the
eight slice gates included). On the tree database (run
12's, equal to run 13's) the
probes read a mean arrival of 519.8 ps and 3,852 fF toggling while every gate
is off.

===================================  ================  ================  ==============
figure                               1b3c31c (run 10)  a8feb4e (run 13)  limit
===================================  ================  ================  ==============
idle standard-cell power, full load  15.70%            14.80%            at most 15%
top's own cells idle                 6.59 mW           6.34 mW
full load                            44.09 mW          45.05 mW
top clock network power              6.018 mW          6.451 mW          5.380 mW
mean clock arrival at registers, SS  518.1 ps          521.6 ps          at most 560 ps
clock cells, clock wire (SS report)  1,339, 33,014 um  1,850, 46,892 um
top setup at SS, hold at FF          +14.7, +11.8 ps   +42.6, +5.1 ps    at least 0
===================================  ================  ================  ==============

.. code-block:: text

   idle 6.6670 mW, full load 45.0459 mW, ratio 14.80%, limit 15%
   PASS: idle standard-cell power is 14.80% of full load
   sumatra_l2.func.SS: summary clk: registers mean 521.6 ps (late 557.7), longest path 585.6 ps, depth 18, 1850 clock cells, 46892.3 um of wire, worst judged slew 44.5 ps (0 pins over 60.0, 43 more of the tree's cells), port-register skew 18.4 ps
   SIGNOFF PASS sumatra_l2: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

The idle ratio is back within its limit, by 0.20 points, more through the
higher full load than through the top's idle cells, which fell by 0.25 mW.
The clock network power rose instead of falling. Split by sign-off's power
per instance over the cells of its clock group (``clk`` and ``pclk``), with
the tree's buffers sorted by a walk from ``clk`` through buffers on the final
database, it is:

=====================================  =====  =====
part of the top's clock network        cells  mW
=====================================  =====  =====
buffers between ``clk`` and the gates  357    4.470
buffers below a gate                   1,027  1.180
clock gates and their copies           485    0.800
total                                  1,869  6.451
=====================================  =====  =====

The free-running buffers draw most of it. They reach the 361 copies, each at
the middle of its part of the registers, and the 98 single gates, with super-low
threshold ``BUFx8`` to ``BUFx16f``, and the tree has 511 more clock cells
and 13,900 um more clock wire than that of 1b3c31c. The gates themselves,
resized by the repairs to ``ICGx1`` up to ``ICGx8DC``, draw 0.8 mW. No
buffer split of 1b3c31c's tree was made, since its build was not kept, so
the comparison rests on the totals. The clock power target is not met and
stays in ``signoff/pending``. Fewer, larger parts, or low threshold buffers
above the gates, would each lower it at some cost in mean arrival; neither
was tried.

6. Runs
-------

``runs/runs.csv`` rows ``gate_copies_*`` but ``gate_copies_top`` are the
trials of section 3, in the order of the table (commit column ``1b3c31c+``
for uncommitted variants of its flow, ``6563ab9`` for the flow as committed,
run at other thread counts than the make flow's). ``gate_copies_top`` is the
layout of a8feb4e from clean-checkout run 13, whose placement, tree and
routing equal, DEF for DEF, those of run 12 of 8d2f63b. The mean arrival and
the capacitance were read by ``runs/sumatra_l2/mean_arrival.tcl`` and
``runs/sumatra_l2/ungated_cap.tcl`` on each tree database, neither part of
the flow. Clean-checkout runs 11 to 13 are in ``runs/clean_checkout.rst``.
