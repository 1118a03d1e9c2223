Idle power on the routed netlists
=================================

The idle figure is the standard-cell power over the last 10,000 cycles of
``test=idle`` divided by the standard-cell power of the measured phase of
``test=stream_nopred``, both on the routed netlists, and it must be at most
15% (workloads, section Idle). It had been estimated only on the synthesized
slice without parasitics (0.40%). This run measures it on the top's final
netlist with the eight routed slices inside, with the parasitics of each
level.

Inputs
------

The netlists and parasitics were copied into ``build/checks/power_routed``
before the top was routed again, and the check was run on the copies.

====================  ==========================================  ====================
level                 files                                       written (UTC)
====================  ==========================================  ====================
``sumatra_l2``        ``final.v``, ``final.spef``: layout of the  2026-12-25 20:31
                      top as of commit 973bfa9
``l2_slice``          ``final.v``, ``final.spef``: final layout   2026-12-25 15:53
                      of the slice
``l2_slice`` view     ``l2_slice_tt.lib``, from the same slice    2026-12-25 21:36
                      netlist and parasitics
====================  ==========================================  ====================

The SHA-256 sums of the copies are in ``build/checks/power_routed/inputs.sha256``
and match the files they were taken from (``final.v`` of the top begins
``8c14958c``, of the slice ``396286c8``). The figures below come from the
script as of commit baf47d3 and the make recipe as of commit ae7448f:

.. code-block:: text

   make check-idle-power SLICE_FINAL=build/checks/power_routed/slice/final \
     TOP_FINAL=build/checks/power_routed/top/final \
     SLICE_LIB_TT=build/checks/power_routed/slice/l2_slice_tt.lib \
     POWER_DIR=build/checks/power_routed/run3

Method
------

Both runs go first through the RTL, which gives the windows: 11,809 to
21,809 ns for the idle run and 18,058 to 50,839 ns (first READ accepted to
last response beat) for the stream. The netlist runs start from unknown
register values, with the kit's cell models and no delays. They dump the nets
of the top and of each slice in those windows only, and print the same markers
as the RTL runs, which the recipe compares. Both end with ``BENCH PASS``.

Power is computed by the timing tool at the typical corner (TT libraries of
the three threshold flavours, 0.7 V, 25 C), in one session for the top and one
for each slice instance. The top reads its own SPEF and the slice's timing
view, so each slice input loads the top's wire with its own capacitance. Each
slice session reads the slice SPEF and the activity of its own instance, and
its outputs are loaded with the capacitance of the top's wires that they
drive, as the top's SPEF gives it (0.74 to 12.92 fF, 5.32 fF on average),
in place of the 10 fF of the slice SDC. The SDC clocks are made virtual, so
the clock nets take their activity from the dump, gated or not. The memories
are left out (the Macro group).

Cause and fix
-------------

The first run of the check on the routed netlists (``run1``) gave 8.71% but
failed, because parasitics were missing. The top's session held the slices as
black boxes, so 2,028 of its drivers were only partly annotated, and each
slice reported 156 drivers without parasitics:

.. code-block:: text

   parasitics missing: sumatra_l2_tb.dut 0 drivers without and 2028 partly without, ...
   sumatra_l2_tb.dut.u_slice0 156 drivers without and 0 partly without, ...
   FAIL: parasitics or activity incomplete; --estimate accepts the figure as an estimate

The top now reads the slice's typical view, after which every driver of the top
is annotated. The 156 slice drivers are full-adder carry outputs that drive no
net, and the script now leaves out outputs that drive nothing. The recipe also
fails when an RTL run does not pass, when a window is empty or negative, and
when a netlist run's markers differ from the RTL run's. It runs the simulator
and the timing sessions with at most four threads.

A second run (``run2``) kept the SDC's 10 fF on the slice outputs and gave
8.93% (37.148 mW at full load). Loading them with the top's own wires takes
6 to 11 µW off each slice at full load and nothing at idle.

Results
-------

=====================================  ==================  ==================
figure                                 estimate (before)   this run
=====================================  ==================  ==================
netlists                               synthesized slice,  routed top and
                                       RTL top             eight routed slices
parasitics                             none                SPEF of each level
idle standard-cell power               0.054 mW            3.319 mW
full-load standard-cell power          13.720 mW           37.080 mW
ratio                                  0.40%               8.95%
limit                                  15%                 15%
verdict                                estimate            PASS
=====================================  ==================  ==================

==================  ===========  ================  =================
part                idle (mW)    full load (mW)    memories, full
                                                   load (mW)
==================  ===========  ================  =================
top cells           3.1445       6.8277            none
each slice          0.0217       3.779 to 3.784    3.9404
==================  ===========  ================  =================

.. code-block:: text

   idle 3.3187 mW, full load 37.0798 mW, ratio 8.95%, limit 15%
   PASS: idle standard-cell power is 8.95% of full load

The idle figure is almost all the top's own. In the idle window every slice
shows leakage alone, since its clock is stopped at the top. The top's clock
keeps running, and of its 3.14 mW the clock tree buffers take 1.89 mW, the
registers 0.95 mW (almost all at their clock pins), the logic 0.12 mW and the
leakage of the repair and hold buffers 0.19 mW.

The RTL runs took 1 to 2 s each, the netlist runs 13 s (idle) and 688 s
(stream, whose last 32,781 ns were dumped into a 1.28 GB file), and the power
analysis 464 s, for 19 min 28 s in all. The stream's netlist run took 805 s
in ``run2``, while other timing sessions ran beside it.

Failure on bad input
--------------------

The check was run once more on the same routed netlists and dumps, with the
full-load dump given as the idle one too, and it failed as it must (10 min
29 s):

.. code-block:: text

   idle 37.0798 mW, full load 37.0798 mW, ratio 100.00%, limit 15%
   FAIL: idle standard-cell power is 100.00% of full load

``make check-selftest`` now gives the script the same swapped input on its
small power case and a parasitics file that does not exist, beside its earlier
cases of an idle power over the limit and of no parasitics. Each of the four
failed for its expected reason:

.. code-block:: text

   idle_power: failed as it must: FAIL: idle standard-cell power is 49.32% of full load
   idle_power_parasitics: failed as it must: FAIL: parasitics or activity incomplete; --estimate accepts the figure as an estimate
   idle_power_swapped: failed as it must: FAIL: idle standard-cell power is 100.00% of full load
   idle_power_unread: failed as it must: FAIL: missing build/checks/selftest/power_unread/absent.spef

Not covered
-----------

The simulation has no delays, so glitch power is not counted. Only the typical
corner was run. The top's output ports carry the 10 fF of the top SDC. Pins that
the dump does not name (0.2% of the top's and 2.7% of each slice's) take their
activity from the timing tool's propagation. Both runs use
seed 1 only. The DEF files were copied but not used. Sign-off's own power
check was not run.

Layout of commit e595fd9
------------------------

The check ran again, unchanged, on the top routed with the pin keep-outs
(``pin_keepouts.rst``), as built at commit e595fd9 with the slice of commit
47ab136, straight from ``build/`` (``make check-idle-power``, 24 minutes):

.. code-block:: text

   idle 3.3423 mW, full load 37.1088 mW, ratio 9.01%, limit 15%
   PASS: idle standard-cell power is 9.01% of full load

Each slice draws 0.022 mW idle, leakage alone behind its stopped clock, and
3.78 mW at full load; the rest is the top's own cells.
