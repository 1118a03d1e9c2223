make signoff from a clean checkout
==================================

Each run below is a fresh clone of the repository with an empty build folder
(a new folder under ``/var/cache`` linked as ``build/``), running
``make signoff SIGNOFF_FLAGS="--release -j N"``: both levels from RTL to GDS
and views, the slice's and the top's whole sign-off runs with the release
bars, and the project's checks.

=====  ========  ============================================  =========================================
run    commit    command                                       result
=====  ========  ============================================  =========================================
1      b36d5e9   ``make signoff``, ``-j 6`` for sign-off       slice SIGNOFF PASS (29 checks); top
                                                               SIGNOFF FAIL on ``record`` alone; the
                                                               checks did not run (154 minutes)
2      7ea4b8d   ``make -j3 signoff``, ``-j 8``                stopped after a minute: the SLVT check
                                                               ran before any layout existed
3      952336f   ``make -j3 signoff``, ``-j 8``                stopped after the top's placement: the
                                                               top was synthesized without the slice's
                                                               view, so its netlist differed
4      aaeb395   ``make -j3 signoff``, ``-j 8``                slice SIGNOFF PASS (29 checks), top
                                                               SIGNOFF PASS (30 checks), every project
                                                               check passed (121 minutes)
5      a6bdd1b   ``make -j3 signoff``, ``-j 8``                slice SIGNOFF PASS (29 checks), top
                                                               SIGNOFF PASS (30 checks), every project
                                                               check passed (163 minutes beside other
                                                               work)
6      3be5d06   ``make -j3 signoff``, ``-j 8``                slice SIGNOFF PASS (29 checks), top
                                                               SIGNOFF PASS (30 checks), every project
                                                               check passed but the clock report's
                                                               mean arrival at the top's registers
                                                               (154 minutes beside other work)
=====  ========  ============================================  =========================================

Run 1. The slice rebuilt to the same views (abstract and timing views equal
by SHA-256 to the signed-off build's) and passed. The top passed 29 checks
and failed ``record``: its wire length was 1.2929e6 um against 1.3264e6 um
recorded, over the 2% that a release allows. Its setup slack was +0.8 ps, its
hold slack +7.8 ps, and the DRC deck, LVS, IR and the rest passed. Its
synthesized netlist and its floorplan were those of the signed-off build, but
its placement was not (60,152 placed instances against 66,212): ``TOP_ENV``
expanded ``SLICE_LIB``, a wildcard, when make started, before a clean build
had made the slice's views, so the top's floorplan and placement ran without
the slice's timing view. Commit 7ea4b8d names the view outright and makes it
a prerequisite of the floorplan.

Run 2. Under ``make -j3`` the project's checks, which read the final layouts
without naming them as prerequisites, started at once and the SLVT check
failed on a missing netlist. Commit 952336f makes each check that reads the
final layouts depend on them.

Run 3. Under ``make -j3`` the top was synthesized beside the slice's layout,
before the slice's slow view existed; the recipe's wildcard then found no
view and the top was synthesized with the slice as a black box (35,287 cells
against 35,329). The run was stopped once its placement was seen to differ.
Commit aaeb395 names the view and makes it a prerequisite of the top's
synthesis.

A rerun of the top's placement stage from the signed-off build's floorplan,
at the same four threads, wrote a placement equal by SHA-256 to the signed-off
one (``placed.def`` 19c55449...), so the stage repeats exactly.

Run 4 (commit aaeb395). The top's synthesized netlist (afaee1de...), its
floorplan, placement, tree and final DEF equal the signed-off build's (DEF
compared without its header lines; ``final.def`` 1887fff7...), and so do the
slice's final DEF and views. Both sign-off runs, with the release bars,
passed, and so did every project check that ``make signoff`` runs. Lines
from its log:

.. code-block:: text

   SIGNOFF PASS l2_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS sumatra_l2: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   figures: ... synth_cells=35329 ... cell_area_um2=11310 wire_length_um=1.3195e+06 power_mw=474.74
            period_ns=1 setup_slack_ns=0.011016 hold_slack_ns=0.01113 ...
   PASS sumatra_l2: SLVT 4.91% of 304267 cells, limit 28%
   PASS: l2_slice, no control output unknown after reset
   PASS: sumatra_l2, no control output unknown after reset
   PASS: 8 chains of l2_slice shift over their traced length
   PASS: 9 chains of sumatra_l2 shift over their traced length
   PASS: worst of 3 runs 1.198 per access (seed1), worst slice 1.203 (sumatra_l2_tb.dut.u_slice5, seed1), limit 1.25
   PASS slices: BIST done in every slice, failed in none
   PASS top: BIST done in every slice, failed in none
   PASS: clock tree reported
   PASS SS func / PASS SS scan_shift / PASS TT func / PASS TT scan_shift / PASS FF func / PASS FF scan_shift
   PASS: 526 edge pin shapes keep every slice via on the cut layers beside them at least the cut spacing
   PASS: idle standard-cell power is 9.08% of full load

The top's figures equal those of the signed-off build's run
(``runs/sumatra_l2/signoff_release.txt``): setup +11.0 ps, hold +11.1 ps,
IR drop 2.02%, power 474.7 mW, no DRC marker in the judged windows.

Run 5 (commit a6bdd1b, the ECO stage that repairs slew and load on
``scan_mode``'s fanout, ``runs/sumatra_l2/scan_mode_slew.rst``). A first start
of this run was stopped when the machine ran out of memory in the top's
floorplan stage, with two whole-layout DRC runs beside it; its build folder
was emptied and the run started again. The slice's final DEF and views equal
those of 691d57a; the top's synthesis, floorplan, placement, tree and route
equal the signed-off build's, and its final DEF differs only by the ECO
stage's repair (seven more nets), and equals DEF for DEF the one that the
changed stage wrote on the signed-off build's route. Both sign-off runs, with
the release bars, passed, and so did every project check; ``make handoff``
then wrote both manifests with the verdict SIGNOFF PASS
(``runs/handoff_manifests.txt``). Lines from its log:

.. code-block:: text

   SIGNOFF PASS l2_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS sumatra_l2: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   figures: ... synth_cells=35329 ... cell_area_um2=11311 wire_length_um=1.3195e+06 power_mw=474.74
            period_ns=1 setup_slack_ns=0.010988 hold_slack_ns=0.01113 ...
   PASS sumatra_l2: SLVT 4.91% of 304274 cells, limit 28%
   PASS: l2_slice, no control output unknown after reset
   PASS: sumatra_l2, no control output unknown after reset
   PASS: 8 chains of l2_slice shift over their traced length
   PASS: 9 chains of sumatra_l2 shift over their traced length
   PASS: worst of 3 runs 1.198 per access (seed1), worst slice 1.203 (sumatra_l2_tb.dut.u_slice5, seed1), limit 1.25
   PASS slices: BIST done in every slice, failed in none
   PASS top: BIST done in every slice, failed in none
   PASS: clock tree reported
   PASS SS func / PASS SS scan_shift / PASS TT func / PASS TT scan_shift / PASS FF func / PASS FF scan_shift
   PASS: 526 edge pin shapes keep every slice via on the cut layers beside them at least the cut spacing
   PASS: idle standard-cell power is 9.08% of full load

Items of the top's report: IR drop 1.78% VDD and 2.02% VSS (limit 2.1%), no
pin over a slew or load limit (worst slew 210.3 ps at SS against 320 ps),
port-register skew 22.7 ps (limit 50), clock slew 31.8 ps at TT (limit 60),
routing with no open, short or rule violation over 84,652 nets, and the DRC
deck clean in its 673 windows (the default seed's, as in the release run).

Run 6 (commit 3be5d06, release 1.2: the rebuilt clock network of both
levels, ``runs/clock_network.rst``). A fresh clone with an empty build folder,
beside a run of the landing checks, DRC stand-ins and two trial builds of the top. Its final
DEF of each level (without header lines), its final netlists and its slow
views equal by SHA-256 those of the build in which the release was measured
(``runs/sumatra_l2/port_paths.rst``, ``runs/clock_network.rst``). Both sign-off
runs, with the release bars, passed. Every project check passed except
``make check-clocks``, which failed on the mean arrival at the top's registers,
a target of this release that is not met and stands in ``signoff/pending``;
make stopped there with an error. ``make handoff`` then wrote both manifests
with the verdict SIGNOFF PASS (``runs/handoff_manifests.txt``). Lines from its
log:

.. code-block:: text

   SIGNOFF PASS l2_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS sumatra_l2: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   PASS sumatra_l2: SLVT 5.71% of 296665 cells, limit 28%
   PASS: l2_slice, no control output unknown after reset
   PASS: sumatra_l2, no control output unknown after reset
   PASS: 8 chains of l2_slice shift over their traced length
   PASS: 9 chains of sumatra_l2 shift over their traced length
   PASS: worst of 3 runs 1.198 per access (seed1), worst slice 1.203 (sumatra_l2_tb.dut.u_slice5, seed1), limit 1.25; further streams not held, 0 of 3 over the limit
   PASS slices: BIST done in every slice, failed in none
   PASS top: BIST done in every slice, failed in none
   PASS: idle standard-cell power is 11.44% of full load
   PASS SS func / PASS SS scan_shift / PASS TT func / PASS TT scan_shift / PASS FF func / PASS FF scan_shift
   PASS: ACTIVE.LUP.1 on l2_slice: every device within 30 um of a tap
   PASS: ACTIVE.LUP.1 on sumatra_l2: every device within 30 um of a tap
   PASS: 526 edge pin shapes keep every slice via on the cut layers beside them at least the cut spacing (V3 34, V4 34, V5 34 nm) away; closest req_addr[18], V3 at 36.0 nm
   sumatra_l2.func.SS: summary clk: registers mean 568.9 ps (late 607.0), longest path 639.0 ps, depth 19, 1578 clock cells, 54733.8 um of wire, worst judged slew 41.5 ps (0 pins over 60.0, 60 more of the tree's cells), port-register skew 26.1 ps
   sumatra_l2.func.SS: FAIL: clk: mean arrival at the registers 568.9 ps over the limit of 560 ps
   l2_slice.func.SS: PASS: clock report at SS
   make: *** [tools/checks.mk:421: check-clocks] Error 1

Run 7 (commit e11ec41: the BIST-across-reset mend, the slice's clock tree with
``BUFx4`` and ``BUFx6f``, the top flow of 06d698e). ``make -j3 signoff
SIGNOFF_FLAGS="--record -j 8"`` in a fresh clone with an empty build folder.
The slice's sign-off failed its IR drop, and the run was stopped during the
top's sign-off (``runs/l2_slice/signoff_e11ec41_clean.txt``,
``runs/bist_reset.rst``). Its slice and top layouts equalled, DEF for DEF, those
of the working builds of the same commit. Sign-off's lock check had nothing to
judge in the clone, whose folder has no locked copy beside it.

.. code-block:: text

   FAIL  ir           1 of 2 items passed, 1446 s
           fail drop/VDD: 0.301 % (at most 0.3), 2.11 mV at rebuffer3796 (74.655, 56.43)
   SIGNOFF FAIL l2_slice (not signed off): 26 passed; failed: ir; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Run 8 (commit 228a703: the slice's configuration of 06d698e again). The same
command in a fresh clone. The slice's sign-off passed (27 checks), but the
top's floorplan stage was killed by the kernel for want of memory while a
working build of the top and a timing session ran beside it on the same
machine, and make stopped with exit 2; the run gives no verdict for the top.

.. code-block:: text

   SIGNOFF PASS l2_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   make: *** [flow/top.mk:52: build/sumatra_l2/floorplan/floorplan.odb] Killed

Run 9 (commit 228a703), the same command in a fresh clone, with nothing else
of the size of a top layout on the machine, started at 04:46 UTC. Its slice and
top layouts equal, DEF for DEF, those of the working build of 228a703, and its
slice's netlist and parasitics those of the hand-off manifest of 06d698e. The
slice's and the top's sign-off passed. Every project check passed but ``make
check-clocks``, which failed on the mean clock arrival at the top's registers,
687.7 ps at SS against at most 560 ps, and make ended with exit 2 after
4 hours 6 minutes. The run's largest process took 25.8 GB. The design of
228a703 is therefore not signed off (``runs/port_stages.rst``, section 2).

.. code-block:: text

   SIGNOFF PASS l2_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS sumatra_l2: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
   PASS sumatra_l2: SLVT 5.84% of 301220 cells, limit 28%
   PASS: idle standard-cell power is 11.09% of full load
   sumatra_l2.func.SS: summary clk: registers mean 687.7 ps (late 732.1), longest path 753.4 ps, depth 25, 1619 clock cells, 53605.5 um of wire, worst judged slew 42.5 ps (0 pins over 60.0, 46 more of the tree's cells), port-register skew 24.3 ps
   sumatra_l2.func.SS: FAIL: clk: mean arrival at the registers 687.7 ps over the limit of 560 ps

Run 10 (commit 1b3c31c: the port reset stages beside their ports, the top's
clock gate copies and the slice's tree of ``BUFx4`` to ``BUFx16f`` kept off the
row ends, ``runs/port_stages.rst``). The same command in a fresh clone,
started at 16:56 UTC, with trial layouts and a timing session of another build
beside it for its first 90 minutes. Its slice and top layouts equal, DEF for
DEF, those of the working build of 1b3c31c. The slice's sign-off passed (27
checks) and the top's sign-off passed (28 checks). Every project check that make reached passed but
``make check-idle-power``, which read the idle standard-cell power at 15.70% of
full load against at most 15%. make stops at a failed check, so it did not
start the clock report, which waits for both sign-off runs; ``make -k
check-clocks`` in the same clone and build then ran it on the run's sign-off
extraction, and it passed (mean arrival at the top's registers 518.1 ps at SS,
the slice's longest clock path 223.5 ps). The run took 3 hours 14 minutes and ended with
exit 2; its largest process, the top's floorplan stage, took 25.8 GB.
Sign-off excerpts are in ``runs/l2_slice/signoff_1b3c31c_clean.txt`` and
``runs/sumatra_l2/signoff_1b3c31c_clean.txt``.

.. code-block:: text

   SIGNOFF PASS l2_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS sumatra_l2: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
   PASS sumatra_l2: SLVT 7.33% of 291211 cells, limit 28%
   PASS: 9 chains of sumatra_l2 shift over their traced length
   PASS: worst of 3 runs 1.198 per access (seed1), worst slice 1.203 (sumatra_l2_tb.dut.u_slice5, seed1), limit 1.25; further streams not held, 0 of 3 over the limit
   PASS top: BIST done in every slice, failed in none
   PASS SS func / PASS SS scan_shift / PASS TT func / PASS TT scan_shift / PASS FF func / PASS FF scan_shift
   idle 6.9201 mW, full load 44.0894 mW, ratio 15.70%, limit 15%
   FAIL: idle standard-cell power is 15.70% of full load
   make: *** [tools/checks.mk:217: check-idle-power] Error 1
   sumatra_l2.func.SS: summary clk: registers mean 518.1 ps (late 555.4), longest path 589.1 ps, depth 17, 1339 clock cells, 33013.6 um of wire, worst judged slew 44.0 ps (0 pins over 60.0, 16 more of the tree's cells), port-register skew 22.2 ps
   sumatra_l2.func.SS: PASS: clock report at SS

Items of the top's report: setup +14.7 ps at SS (func and reset_fall), hold
+11.8 ps at FF, IR drop 1.77% VDD and 2.02% VSS (limit 2.1%), power 475.1 mW,
clock network 6.018 mW, port-register skew 15.2 ps, clock slew 30.7 ps at TT,
the fall of ``req_ready`` and ``rsp_valid`` after ``rst_n`` 799.3 and 922.1 ps
at SS, the DRC deck clean in its 673 windows, and no open, short or rule
violation over 73,205 signal nets. The landing checks (``.ci/run``) on a clean
clone of 5171f6d, which has the flow of 1b3c31c, passed 8 of 8.

Run 11 (commit 6563ab9: clock gates copied only where their registers span
more than 200 um, the port register beside the request pins, the ports timed
100 ps tighter in the layout flow, ``runs/gate_copies.rst``). The same
command in a fresh clone. The slice's sign-off passed (27 checks) and the
top's layout finished, its placement and tree equal to those of the trial of
the same flow. The run was ended by a stop of the machine's session during
the top's sign-off, so it gives no verdict for the top, and no project check
ran.

Run 12 (commit 8d2f63b: ``rsp_ready`` timed 150 ps tighter in the layout
flow, ``make top-port-slack`` failing below release 1.2's figures). The same
command in a fresh clone, stopped by hand after the top's routing stage.
``make top-port-slack``, run on its placement and tree, stopped with an error
at ``req_ready``, where the reset clear's path from ``rst_n`` is a path group
of its own, so the check was mended (a8feb4e) and the run started again. Its
placement and tree equal those of run 13.

Run 13 (commit a8feb4e: the flow of run 12 with the mended port check). The
same command in a fresh clone, started at 15:17 UTC, with the landing checks
and a rebuild of the top of 1b3c31c to its tree beside it in its first hour. Its placement, tree and routing equal, DEF for DEF, those of run 12,
and its slice's sign-off figures those of run 10. Both sign-off runs passed
(the slice's 27 checks, the top's 28) and every project check passed, and
make ended with exit 0 after 2 hours 22 minutes. Sampled every 60 s, the
machine's used memory peaked at 37 GB, and the largest process, one of the
sign-off runs, took 29.5 GB. ``make top-port-slack`` in the same clone and
build then passed both stages. Sign-off excerpts are in
``runs/l2_slice/signoff_a8feb4e_clean.txt`` and
``runs/sumatra_l2/signoff_a8feb4e_clean.txt``.

.. code-block:: text

   SIGNOFF PASS l2_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS sumatra_l2: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
   PASS sumatra_l2: SLVT 7.56% of 296106 cells, limit 28%
   PASS: 9 chains of sumatra_l2 shift over their traced length
   PASS: worst of 3 runs 1.198 per access (seed1), worst slice 1.203 (sumatra_l2_tb.dut.u_slice5, seed1), limit 1.25; further streams not held, 0 of 3 over the limit
   PASS top: BIST done in every slice, failed in none
   PASS SS func / PASS SS scan_shift / PASS TT func / PASS TT scan_shift / PASS FF func / PASS FF scan_shift
   idle 6.6670 mW, full load 45.0459 mW, ratio 14.80%, limit 15%
   PASS: idle standard-cell power is 14.80% of full load
   sumatra_l2.func.SS: summary clk: registers mean 521.6 ps (late 557.7), longest path 585.6 ps, depth 18, 1850 clock cells, 46892.3 um of wire, worst judged slew 44.5 ps (0 pins over 60.0, 43 more of the tree's cells), port-register skew 18.4 ps
   sumatra_l2.func.SS: PASS: clock report at SS

Items of the top's report: setup +42.6 ps at SS (func and reset_fall), hold
+5.1 ps at FF, IR drop 1.77% VDD and 2.02% VSS (limit 2.1%), power 475.9 mW,
clock network 6.451 mW, port-register skew 17.9 ps, clock slew 28.8 ps at TT,
the DRC deck clean in its 673 windows, and no open, short or rule violation
over 78,100 signal nets. The top's clock network power is over release 1.2's
5.380 mW (``runs/gate_copies.rst``, section 5).
