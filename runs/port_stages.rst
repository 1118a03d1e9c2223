Port reset stages, clock gate copies and the slice tree
=======================================================

Commit 1b3c31c lays out both levels again from the RTL of 0184010. The slice's
tree takes ``BUFx4`` and ``BUFx6f`` again and keeps every tree buffer out of
the row ends (5795585). The top holds each port reset stage beside its port,
and its tree may copy a clock gate beside each cluster of the gate's
registers. Figures after placement and after the tree are ``make
top-port-slack`` (the flow's timing at SS on estimated parasitics); sign-off
figures are those of clean-checkout run 10 (``runs/clean_checkout.rst``).
From 6563ab9 on, the top's flow copies only the gates whose registers span
more than 200 um, holds the port register beside the request pins and times
the ports tighter in its layout stages (``runs/gate_copies.rst``).

1. Output port paths
--------------------

On the top of 228a703 the worst path to ``req_ready`` started at
``u_west_reset.stage`` and the worst path to ``rsp_valid`` at
``u_east_reset.stage``. Timing-driven placement had put both stages beside
the port reset synchronizer, at (274.7, 123.4) and (276.1, 123.4) um, so each
path crossed 280 um to its pin through six ``BUFx3`` with slews up to 121 ps:

.. code-block:: text

   u_west_reset.stage$_DFF_PP0_/QN (DFFASRHQNx1)        49.7   49.7
   load_slew46828 .. rebuffer48115 (6 x BUFx3)          272.6  322.5
   _37355_/Y (AOI21x1)                                   59.6  382.1
   output40861/Y (BUFx3)                                 46.7  428.8
   req_ready                                    required 420.0  slack -8.8

Each stage is now held during global placement to an 8 um box at its port's
pin (``flow/sumatra_l2/place.tcl``), where the specification places it. After
placement the stages stand at (10.1, 276.8) and (566.0, 253.0) um. The clear's
fall from ``rst_n`` now crosses the die before the stage instead of after it,
and keeps its bound: in run 10's ``reset_fall`` mode the two ports fall
799.3 and 922.1 ps after ``rst_n`` at SS against at most 1 ns (612.9 and
617.4 ps on 228a703).

================================  ============  ============  ============
figure                            release 1.2   228a703       1b3c31c
================================  ============  ============  ============
to ``req_ready``, placement       +199.8 ps     -8.8 ps       +218.3 ps
to ``req_ready``, tree            +160.7 ps     -6.1 ps       +222.3 ps
response outputs, placement       +155.3 ps     -19.5 ps      +149.1 ps
response outputs, tree            +151.2 ps     +2.7 ps       +136.1 ps
================================  ============  ============  ============

After the tree the worst path to ``req_ready`` starts at
``u_router.u_port_stage.ready_q``. The response outputs miss release 1.2's
figures by 6.2 and 15.1 ps. Their worst paths now start at the output
register (``u_arbiter.u_output_stage.g_main[0].main_q[104]`` after placement,
``main_q[7]`` after the tree), whose output drives an ``INVx1`` and the port's
``BUFx2``: 58 and 93 ps at slews of 104 and 91 ps. Repair acts only on a
miss, so a path with +136 ps keeps these cells. Timing the cache ports 100 ps
tighter in the flow alone did not keep a usable tree (section 4).

2. Mean clock arrival at the top
--------------------------------

``make check-clocks`` of clean-checkout run 9 (228a703) read a mean arrival of
687.7 ps at the top's registers at SS against at most 560 ps, with the tree 25
levels deep and 53,606 um of clock wire. The tree builder balances every
register against the latest one. On that layout the latest were the far bits
of the router's per-entry register stages. One clock gate serves each entry of
about 180 bits, and the placement spreads those bits towards their loads, up
to 750 um apart (``u_router.u_route_stage.g_skid[0]``: 187 bits from x = 1.4
to 540 um, its gate at x = 46.5 um). The builder clocked such a gate early and
hung a long branch below it, and then delayed every other register, and the
slice clock pins behind their gates, to match. Tree-stage runs on one
placement (trunk, tree and the sampled arrival of 2,036 registers at SS, no
repair) showed the spread:

=====================================  ==================  ==============
tree                                   registers, late     slice pins
=====================================  ==================  ==============
as in 228a703                          676.8 to 699.6 ps   468.9 ps
leaf clusters of 16, 24 or 32          597 to 709 ps       370 to 498 ps
gates copied (``-clone_clock_gates``)  581.1 to 597.7 ps   370.6 ps
=====================================  ==================  ==============

The cluster size moves the result both ways and is no cure. With gate copies
the builder puts a copy of a gate beside each cluster of its registers, and no
branch below a gate spans the die. The flow takes that option. On the final
layout of 1b3c31c the tree has 909 gate copies, a latency of 302.4 to
513.3 ps at the tree stage against 470.2 to 680.8 ps, the slice pins at
288.4 ps against 461.9 ps, and 36,265 um of clock wire against 54,261 um.

The copies cost idle power. Each copy moves a gate to the bottom of the tree,
so the buffers above it keep toggling when the gate is off. ``make
check-idle-power`` of run 10 reads the top's own standard cells at 6.59 mW
idle against 4.79 mW on 228a703 (combinational switching 2.63 against
1.39 mW), and the ratio of idle to full load at 15.70% against at most 15%
(11.09% on 228a703). The check fails, and the row ``idle_power`` of
``signoff/pending`` holds it. Sign-off's clock network power at
``stream_nopred`` rose as well, from 5.231 to 6.018 mW. The idle power was
not broken down by cell, so the cause above is read from the tree's
structure, not measured. Copying only the router's wide gates, by script
after the tree, would keep the lower tree without copying the 800 or so gates
whose registers already sit together. The flow does that from 6563ab9 on
(``runs/gate_copies.rst``).

3. Slice power
--------------

The slice tree with ``BUFx4`` and ``BUFx6f`` had failed sign-off's IR drop at
0.301% against 0.3% (``runs/bist_reset.rst``). A row that ends at a memory or
at the core's edge carries its rails past its outermost via stack, so that
stretch is fed from one side only, and the stack can stand up to one M5 strap
pitch (2.16 um) from the row end. In the pin channel between ways 0 and 1 the
last VDD stack stands at x = 72.852 um and the row ends at 74.898 um; the tree
had put ``clkbuf_2_0__f_clk`` (``BUFx16f``) and five ``BUFx6f`` there. The
tree stage now moves every tree buffer out of the last 2.16 um of its row and
legalizes again, after the tree and after repair, and stops if one is left
(56 buffers moved on this placement, at most 0.5 um each).

=====================================  ============  ============  ============
slice, sign-off at ``stream_nopred``   limit         228a703       1b3c31c
=====================================  ============  ============  ============
clock network power                    2.711 mW      2.812 mW      2.557 mW
standard-cell power                    9.85 mW       9.87 mW       9.63 mW
IR drop, VDD                           0.3%          0.191%        0.187%
setup at SS, hold at FF                0 ps          +84.3, +9.2   +71.6, +8.2
=====================================  ============  ============  ============

The slice's figures are those of run 10 (standard cells are the total,
57.73 mW, less 48.10 mW of macros).

4. Request inputs
-----------------

The request inputs are not restored. After placement they read -114.0 ps
(228a703: +123.2 ps, release 1.2: +47.3 ps), after the tree +13.0 ps (+8.0 and
+72.2 ps); ``rsp_ready`` reads +121.9 and +90.7 ps (+172.1 and +22.6 ps;
release 1.2 +140.3 and +9.0 ps). After placement the worst input path runs
again to the slice-select bits of one port register entry
(``u_router.u_port_stage.g_main[7].main_q[144..146]``), drawn across the die
towards their loads. After the tree the worst runs from ``req_data[123]`` to
``g_skid[6].skid_q[123]`` through eleven hold buffers (330 ps at SS), five of
them ahead of the port buffer, which the hold repair at FF put there. The
skid register's gate copy is also clocked 67 ps before the reference register
at SS, which the path loses.

Top flows tried from placement on the slice of 5795585, each in a build of
its own and stopped after the tree stage, since each tree was too deep for
the mean arrival (request inputs, ``rsp_ready``, to ``req_ready`` and response
outputs after the tree; tree latency at SS):

- ports 100 ps tighter in the flow, outputs only: +11.1, +33.7, +187.2,
  +138.0 ps; 397.5 to 607.5 ps.
- inputs and outputs 100 ps tighter: +92.6, +97.8, +149.2, +196.3 ps; 428.5
  to 642.1 ps.
- as above, with the port register held to a box in the west band within
  20 um of the request pins: after placement +233.9, +130.4, +225.2,
  +182.5 ps; after the tree +100.1, +108.4, +126.1, +169.4 ps; 412.5 to
  624.1 ps, the latest register behind a gate copy of
  ``u_router.g_east[6].u_req_edge`` at the west edge (x = 7.6 um) reached at
  643 ps.
- the port register box alone: after placement +204.4, +82.8, +225.5,
  +128.6 ps; after the tree +1.5, +8.3, +167.6, +93.9 ps; 390.8 to
  607.2 ps.

The third brings every port path but ``req_ready`` after the tree to its
figure, on a tree whose depth the next layout must bring down by other means
than a change of placement. From 6563ab9 on it is the flow, with gate copies
only where a gate's registers span more than 200 um (``runs/gate_copies.rst``).

5. Runs
-------

``runs/runs.csv`` rows ``port_stages_slice`` (5795585) and
``port_stages_top`` (1b3c31c) are the working builds, whose final DEFs equal
those of run 10. The flows tried in section 4 are the rows
``port_stages_outputs_tight``, ``port_stages_ports_tight``,
``port_stages_region_tight`` and ``port_stages_region``, in that order (commit
column ``1b3c31c+``, uncommitted variants of its flow). The first three read
their slack against the tighter port budgets that they ran with.
