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
4      aaeb395   ``make -j3 signoff``, ``-j 8``                running at the time of this record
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
floorplan and its placement equal the signed-off build's.
