Control words on a clock tree of their own
==========================================

After the first sign-off run, the top was built again from the floorplan
(commit f3e89aa) with two changes to the tree stage and the route stage's
gates. The earlier stages were rebuilt once and then held with ``make -o``
while the route stage was repeated, since their inputs had changed only in
the route settings.

Cause and fix
-------------

The first run failed the clock slew limit at the 87 control-word registers
(234 ps at TT against 60 ps). They span a 270 um column of the centre channel,
and a single buffer at their middle drove them all. The tree stage now hangs
a trunk buffer on the early tree net and gives each group of up to twelve
registers, no more than 20 um apart in height, a leaf buffer of its own. A
first version grouped them by count alone and still left 92 ps at the slow
corner on ``u_apb_regs.ctl_parity_inject[0]``; with the height limit that pin
reads 16 ps in the tree stage's estimate. The tree net chosen is the same as
before (``clknet_8_5_0_clk``), with ten groups.

Global routing of this layout left 10 to 12 gcells over capacity at the
middle of the south edge, where the APB pins meet the centre channel. The
route stage now allows 15 such gcells, and detailed routing closed them. It
ended with the same kind of markers as before: 456 between the M8 and M9
straps and 21 on M4 and M6 at slice side pins.

The ECO stage found nothing to repair on the extracted top.

Sign-off
--------

Only the timing checks were run again (``signoff run --only
slack,clocks,electrical``), not the whole run. Every timing item passed:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 1318 s
   FAIL  slack        42 of 46 items passed, 1319 s
           fail pending/setup/func/SS: nothing fails under the pending row sumatra_l2:slack:setup/func/SS: remove the row
   FAIL  clocks       16 of 18 items passed, 1930 s
           fail pending/slew/func/TT: nothing fails under the pending row sumatra_l2:clocks:slew/func/TT: remove the row
   figures: period_ns=1 setup_slack_ns=0.011207 hold_slack_ns=0.004719

The failures are the pending rows of the first run, which were then removed.
The routing, DRC, LVS, IR and other layout checks were not run on this
layout. Its router markers are of the same kinds and places as in the first
run, so the end-of-line markers at the slices' south pins and the V5 markers
at their side pins are expected to remain.

Results
-------

=========================== ==================== ====================
figure                      first run (cc4ea3b)  this run (f3e89aa)
=========================== ==================== ====================
WNS after placement         -76.3 ps             -76.3 ps
WNS after the tree          -96.2 ps             -86.7 ps
WNS at global route         -44.1 ps             -23.6 ps
global route overflow       1                    12
router markers after fill   479                  477
setup WNS, extracted (SS)   -2.8 ps              +19.1 ps
hold WNS, extracted (FF)    +2.9 ps              +6.3 ps
sign-off setup WNS          -5.7 ps              +11.2 ps
sign-off hold WNS           -0.13 ps             +4.7 ps
sign-off clock slew (TT)    234 ps, 87 pins over within the 60 ps limit
cell and macro area         270,667 um2          270,613 um2
=========================== ==================== ====================
