Slew on the inverted scan_mode: the cause, and the ECO stage's repair
======================================================================

The top's sign-off run of commit b17f897 failed on seven pins over the slew
limit at SS, all on net ``_16618_``, driven by ``_37413_`` (INVx1, about
80 um and 19 fF of wire), where sign-off read 349 ps against 320 ps. The
flow's ECO stage saw no violation there, and from commit 1e29307 on it
upsized ``_37413_`` to INVx3 by a hand-set list. The reason that the flow
missed the net was taken to be a disagreement between the two timers.

Cause
-----

``_37413_`` inverts ``scan_mode`` (``load_slew1``, a BUFx5 on the port, drives
it). The functional constraints hold ``scan_mode`` at 0 by case analysis, and
every stage of the top's flow reads them with ``scan_mode`` held (the tree,
route and ECO stages free ``scan_en`` alone), so the whole fanout of ``scan_mode`` is a constant to the flow's timer: it has no
slew, and no repair looks at it. Sign-off judges slew and load with the test
controls free, as a net held in one mode still switches when the mode changes.
The slice's flow frees both test controls in every stage, and its nets were
never concerned.

The routed top of the signed-off build (layout of 1e29307) was read in the
router's timer with sign-off's own SS and FF parasitics, one a corner, and the
functional constraints with ``scan_en`` freed; then ``scan_mode`` was freed too,
and ``_37413_`` was put back to INVx1. Slew at ``_37413_/Y``, rise, fast and
slow corner:

=============================== =============== =================================
``_37413_``                     ``scan_mode``   slew at ``_37413_/Y`` (FF : SS)
=============================== =============== =================================
INVx3 (as signed off)           held at 0       0 : 0 ps (constant; no slew)
INVx3                           free            59.2 : 126.9 ps
INVx3, the flow's extraction    free            59.1 : 129.6 ps
INVx1 (as routed before the ECO) free           145.4 : 348.6 ps, 7 pins over 320
=============================== =============== =================================

With ``scan_mode`` free, the router's timer reads 348.6 ps at SS where sign-off
read 349 ps, and the same 7 pins over the limit (``load_slew17/A`` 349.9 ps);
its own extraction reads within 3 ps of sign-off's parasitics on this net. The
timers agree; the flow had the net held constant.

The worst slew of the top with ``scan_mode`` free is at ``ctl_words_leaf_9/A``:
210.4 ps with sign-off's parasitics, 170.9 ps with the flow's extraction. That
net is why the ECO stage keeps its repair margin of 12%.

Change
------

The ECO stage (``flow/sumatra_l2/eco.tcl``) now counts slew and load
violations, reports them, and runs ``repair_design`` with ``scan_mode`` free
(``with_scan_mode_free``), and holds it again for setup and hold, which sign-off
judges in each mode with its own case analysis. The hand-set upsizing list is
gone. The earlier stages still hold ``scan_mode`` while they repair, so that the
placement and tree of the signed-off layout stand; the ECO stage is the first
that sees its fanout.

ECO stage on the routed top of the signed-off build, before and after the
change (the flow's extraction, setup at SS, hold at FF):

======================= =================================== ===================================
                        hand-set list (layout of 1e29307)   ``scan_mode`` free
======================= =================================== ===================================
before the repair       setup -18.4 ps, hold +6.4 ps,       setup -18.4 ps, hold +6.4 ps,
                        0 slew violations                   7 slew violations
``repair_design``       13 cells resized, 13 buffers        18 cells resized, 20 buffers in
                        in 13 nets (after the upsize)       17 nets
after the repair        setup +11.4 ps, hold +11.4 ps,      setup +11.4 ps, hold +11.4 ps,
                        0 slew, 0 load violations           0 slew, 0 load violations
======================= =================================== ===================================

``signoff run signoff/sumatra_l2.toml --only slack,electrical`` on the layout
that the changed stage wrote (``runs/sumatra_l2/signoff_scan_mode_slack.txt``)
passed both groups: no pin over a slew or load limit in either mode at any
corner (worst slew 210.3 ps at ``ctl_words_leaf_9/A``), setup +11.0 ps at SS
and hold +11.1 ps at FF, as on the layout of 1e29307.
