Registered port handshakes and register-formed gate enables
===========================================================

The top's worst paths ran from the core reset synchronizer to ``req_ready``
on the west edge and ``rsp_valid`` on the east edge in one cycle, ahead of a
550 ps output delay, and from ``req_valid`` to the request port's clock-gate
enables, whose clock arrives about 460 ps before their registers' clock.
Their slack moved by up to 300 ps between placements. The specification now
registers the release of the core reset once more in each port band
(``u_west_reset``, ``u_east_reset``), takes ``req_ready`` and ``rsp_valid``
from a register beside the pin gated only by that band's reset stage, and
forms every clock-gate enable from registers, with the pins on hold
multiplexers (specification, Clock gating and Clocks and resets; review
findings P1 to P5). The RTL is commit a7673bd, merged at c3676ca.

``make top-port-slack`` reports the worst path from or to each group of cache
ports after placement and after the tree, in the flow's own timing (SS,
estimated parasitics), beside the top's worst path. Before is the RTL of
commit 084b7dd (the same flow and slice views, placed and tree built in a
build of its own); after is commit c3676ca with the slice of 7f98c34.

=========================== ============ ============ ============ ============
path group                  before,      before,      after,       after,
                            placement    tree         placement    tree
=========================== ============ ============ ============ ============
request inputs to registers +88.0 ps     -76.3 ps     +16.4 ps     +0.6 ps
``rsp_ready`` to registers  +179.1 ps    +22.6 ps     +134.4 ps    +30.2 ps
to ``req_ready``            -46.0 ps     -109.7 ps    +107.5 ps    +49.4 ps
to response outputs         +65.5 ps     -46.8 ps     +128.1 ps    +109.7 ps
worst path of the top       -46.0 ps     -110.0 ps    -6.1 ps      +0.6 ps
=========================== ============ ============ ============ ============

Before, the worst paths were the reset synchronizer's paths to ``req_ready``
and ``rsp_valid`` and ``req_valid`` to ``u_router.u_port_stage.u_main_gate``.
After, no reset path reaches a port, ``req_ready`` starts at ``u_west_reset``
beside its pin, and the output paths gain 60 to 160 ps. The target of at
least 100 ps on every port path at placement and after the tree is not met
on the input side:

.. code-block:: text

   req_valid (input)  u_router.u_port_stage.main_held[145]/D    16.4  (placement)
   req_addr[18] (input)  u_router.u_port_stage.main_held[156]/D  0.6  (tree)

After placement, ``req_valid`` now steers the hold multiplexers of all 178
bits of the port register's two entries, a select tree of four levels. After
the tree, the port register's gated clock has a subtree of five levels below
its gate, and its registers are clocked 100 ps before the mean arrival at SS,
to which the input delays refer, while at FF they come later than it, so the
tree stage's hold repair put eight hold buffers (about 230 ps at SS) on each
``req_addr`` path. The worst path of the top is therefore still a port path,
not a register path inside a band.

Two changes followed (commit af153af, merged at 691d57a). The input-side
hold multiplexers went: a gate formed from the ready register opens only when
the entry is empty or its beat leaves, so the pin's data loads
unconditionally and ``req_valid`` only sets the valid register. And the
request port register's gates were cloned, one for each 20 registers, 18 in
all, so that the tree balances them at its leaves. The top synthesizes to
35,225 cells instead of 40,352.

=========================== ============ ============
path group                  placement    tree
=========================== ============ ============
request inputs to registers +52.9 ps     +7.1 ps
``rsp_ready`` to registers  +159.5 ps    +52.2 ps
to ``req_ready``            +162.2 ps    +127.3 ps
to response outputs         +181.2 ps    +138.0 ps
worst path of the top       +20.1 ps     -0.0 ps
=========================== ============ ============

Every output path now has more than 100 ps at both stages, and the top's
worst path after placement is a control word to ``u_slice3``. The inputs
still fall short after the tree:

.. code-block:: text

   req_data[81] (input)  u_router.u_port_stage.g_main[4].main_q[81]/D   7.1

The port register's gates now sit at the leaves, but they are clocked 95 ps
before the tree's mean arrival at SS (704 against 799 ps), to which the input
delays refer, and 52 ps after it at FF (488 against 436 ps), so the tree
stage's hold repair still puts eight hold buffers on each input (93 ps at FF,
about 230 ps at SS). In the paths read, the port register's gates are of the
low threshold flavour and the return queues' gates of the regular one, one
reason why the two corners place the mean differently. The target of 100 ps on the
input paths after the tree is not met. A tree that clocks the port register
at the mean arrival at both corners, for example by building the return
queues' subtrees of the same flavour, is the next step.

Third and fourth attempts: the port register's clock
----------------------------------------------------

Both attempts change only the tree stage of the top, on the placement of the
layout of commit 1e29307, in a build of their own; the tree stage's
``cts:`` notes and ``make top-port-slack`` (after the tree) give the figures.
Neither was taken into the flow: the design and the flow of 1e29307 stand.
The script changes of the last runs are kept in
``runs/sumatra_l2/port_clock_chains.patch`` (against commit b36d5e9,
generated by ``git diff`` of that build's work tree).

The cause, measured first. Taken midway between early and late, the request
port register is clocked within 12 ps of the mean arrival at both corners
(``g_main[0]``: 746.7 ps against 758.3 at SS, 458.8 against 466.8 at FF).
The input budgets refer to the mean, but the timer reads the reference
register late and the port register early at SS (804.3 against 703.8 ps),
and the other way round at FF (436.4 against 488.1 ps): the 5% derates on
about 760 ps of insertion take about 83 ps of setup from each input at SS and
about 54 ps of hold at FF, where the minimum input delay is 0. Hold repair
then puts buffers on each input that cost about 2.4 times their fast-corner
delay at SS (eight BUFx2, 93 ps at FF, about 230 ps at SS). The insertion is
set by the slices: the top's tree reaches their clock pins at about 485 ps
and their own trees add the rest.

=================================== ========== ========== ========== ==========
run (tree stage only)               request    ``rsp_     worst      worst
                                    inputs     ready``    setup      hold
=================================== ========== ========== ========== ==========
1e29307 as built                    +7.1 ps    +52.2 ps   -0.0 ps    +10.0 ps
a: gates re-hung, FF target         -2.4 ps    +13.9 ps   +1.3 ps    +10.0 ps
b: chains, +25/-25, one pass        +19.8 ps   +75.5 ps   +2.4 ps    +9.8 ps
c: chains, +25/-25, two passes      +2.0 ps    +2.1 ps    +0.3 ps    +10.0 ps
d: two flavours, +40/-40            +4.8 ps    +64.3 ps   -5.0 ps    +1.4 ps
e: as d, counts corrected           -51.9 ps   -13.9 ps   -62.0 ps   +1.1 ps
=================================== ========== ========== ========== ==========

Attempt 3 (run a) hung each of the 18 gates of the request port register on
the tree net nearby whose arrival at FF would bring its registers to the mean
at FF. It moved them 16 to 55 ps earlier at FF, and about 1.6 times that at
SS, with the hold demand measured against the late arrival rather than the
early one, so the hold buffers stayed (five BUFx4 on ``req_id[4]``) and the
inputs lost what the earlier clock cost at SS.

Attempt 4 (runs b to e) fed each gate from an earlier tap through a chain of
small buffers whose delay grows more from FF to SS than the tree's does
(regular threshold, about 27 ps at SS and 12 ps at FF each, a ratio of 2.25
against the tree's 1.62), so that its registers come later than the mean at
SS and earlier at FF. Run b, with nominal steps and both port bands, put the
west registers 41 to 69 ps late at SS but also up to 31 ps late at FF, and
moved the east band's output registers, which launch ``rsp_data`` as well as
capture ``rsp_ready``. Run c, with a second pass on each gate's measured
step, scattered the offsets (-36 to +35 ps at SS, -27 to +18 ps at FF) and
took ``rsp_data`` to +8.6 ps. Runs d and e added a fast flavour to the chain
to set the two corners apart; run d's count formula was wrong (two
coefficients swapped) and run e's corrected one showed that no tap within
150 um allows both counts to be positive, so the chains fell back to the slow
flavour alone and overshot (registers 155 to 398 ps late at SS).

Why the chains cannot work here: a register 40 ps after the mean at SS and
40 ps before it at FF, fed from a tap at (T_SS, T_FF), needs a chain whose
delay ratio (798 - T_SS) / (427 - T_FF) is 3.1 for a tap at 561/350 ps and
falls to 2.3 only for taps near the root, with chains of about 28 buffers a
gate. The slowest flavour of the library gives 2.25. The port paths' margin
is therefore bounded by the derates on the insertion delay, not by skew; a
fix needs less insertion at the port bands (a shallower top tree, or slices
whose own trees are shorter) or a different hold budget at the inputs. The
best figure remains +7.1 ps for the request inputs and +52.2 ps for
``rsp_ready``, on the layout of 1e29307.

Fifth and sixth attempts: the planned clock distribution
--------------------------------------------------------

Release 1.2 rebuilds the clock network of both levels (specification, Clock
distribution; ``runs/clock_network.rst``). The slice's tree of super-low
threshold buffers brings its clock pin to its registers in 222 ps at SS
instead of 345 ps, and the top's trunk brings the slice clock pins to about
340 ps instead of 485 ps, so the top's own registers sit at a mean of 555 ps
at SS instead of 747 ps (both midway between early and late, as the port
budgets take them). ``make top-port-slack`` after the tree, in the flow's own
timing (SS, estimated parasitics), on the layout of commit 3be5d06:

=================================== ============ ============ ============
run                                 request      ``rsp_       worst path
                                    inputs       ready``      of the top
=================================== ============ ============ ============
1e29307 (release 1.1) as built      +7.1 ps      +52.2 ps     -0.0 ps
5: trunk, control words on the      +55.8 ps     +95.7 ps     +16.3 ps
   trunk's centre node (f465df7)
6: as 5, with the inputs' hold      +6.0 ps      +9.6 ps      +6.0 ps
   buffers taken out and repaired
   again after setup repair
5 with the control words' sections  +72.2 ps     +9.0 ps      +9.0 ps
   (3be5d06, the release layout)
=================================== ============ ============ ============

Attempt 5 removed most of the derate terms: the request inputs' worst path
now carries three hold buffers where release 1.1 carried eight, and the port
register is clocked at 505 ps (early, SS) against 747 ps. The hold repair of
the tree stage still places them by the fast corner, at about twice their FF
delay at SS. Attempt 6 took the 919 hold buffers between the cache inputs and
their first registers out after setup repair and let hold repair insert them
again, because setup repair had left up to six more on one skid register than
hold at FF needed (+77 ps of hold slack there). The second hold repair put as
many back with setup no longer repaired after it, and the inputs fell to
+6.0 ps, so the step was taken out of the flow again.

On the release layout the request inputs reach +72.2 ps and ``rsp_ready``
+9.0 ps: a hold buffer of the smallest size on the ready select, which fans
out to the twenty hold multiplexers of the output stage's skid entry, has
118 ps of slew and 86 ps of delay at SS. The target of 100 ps is therefore
not met. The request inputs' remaining margin is set by the three hold
buffers that the inputs need at FF with a minimum input delay of 0, and
``rsp_ready``'s by where the tree stage's repairs place their buffers on its
fanout, which changes from one tree to the next (+95.7 ps and +9.0 ps on two
trees of the same plan).
