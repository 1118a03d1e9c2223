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
level                 files (``final.v``, ``final.spef``)         written (UTC)
====================  ==========================================  ====================
``sumatra_l2``        layout of the top as of commit 973bfa9      2026-12-25 20:31
``l2_slice``          slice layout of the dense grid (47ab136)    2026-12-25 15:53
``l2_slice`` view     ``l2_slice_tt.lib``, from the same slice    2026-12-25 21:36
                      netlist and parasitics
====================  ==========================================  ====================

The SHA-256 sums of the copies are in ``build/checks/power_routed/inputs.sha256``
and match the files they were taken from (``final.v`` of the top begins
``8c14958c``, of the slice ``396286c8``). The check was the script as of commit
f355104 and the make recipe as of commit ae7448f:

.. code-block:: text

   make check-idle-power SLICE_FINAL=build/checks/power_routed/slice/final \
     TOP_FINAL=build/checks/power_routed/top/final \
     SLICE_LIB_TT=build/checks/power_routed/slice/l2_slice_tt.lib \
     POWER_DIR=build/checks/power_routed/run2

Method
------

Both runs go first through the RTL, which gives the windows: 11,809 to
21,809 ns for the idle run and 18,058 to 50,839 ns (first READ accepted to
last response beat) for the stream. The netlist runs start from unknown
register values, with the kit's cell models and no delays, dump the nets of
the top and of each slice in those windows only, and print the same markers
as the RTL runs, which the recipe compares. Both end with ``BENCH PASS``.

Power is computed by the timing tool at the typical corner (TT libraries of
the three threshold flavours, 0.7 V, 25 C), in one session for the top and one
for each slice instance. The top reads its own SPEF and the slice's timing
view, so each slice pin loads the top's wire with its own capacitance. Each
slice session reads the slice SPEF and the activity of its own instance. The
SDC clocks are made virtual, so the clock nets take their activity from the
dump, gated or not. The memories are left out (the Macro group), as are the
slices in the top's session.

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

Results
-------

=====================================  ==================  ==================
figure                                 estimate (before)   this run
=====================================  ==================  ==================
netlists                               synthesized slice,  routed top and
                                       RTL top             eight routed slices
parasitics                             none                SPEF of each level
idle standard-cell power               0.054 mW            3.319 mW
full-load standard-cell power          13.720 mW           37.148 mW
ratio                                  0.40%               8.93%
limit                                  15%                 15%
verdict                                estimate            PASS
=====================================  ==================  ==================

==================  ===========  ================  =================
part                idle (mW)    full load (mW)    memories, full
                                                   load (mW)
==================  ===========  ================  =================
top cells           3.1445       6.8277            none
each slice          0.0217       3.788 to 3.793    3.9404
==================  ===========  ================  =================

The idle figure is almost all the top's own. In the idle window every slice
shows leakage alone, since its clock is stopped at the top. Of the top's
3.14 mW, the clock tree buffers take 1.89 mW, the registers and logic
1.07 mW, and the leakage of the repair buffers 0.18 mW.

The RTL runs took about 2 s each, the netlist runs 18 s (idle) and 805 s
(stream, of which the last 32,781 ns were dumped into a 1.28 GB file), and the
power analysis 476 s, for 21 min 43 s in all.

Not covered
-----------

The simulation has no delays, so glitch power is not counted. Only the typical
corner was run. The slices' outputs carry the 10 fF load of the slice SDC
rather than the top's wires that they drive, and the top's output ports the
10 fF of the top SDC. Both runs use seed 1 only. The DEF files were copied but
not used. Sign-off's own power check was not run.
