Repairs at the ports: BIST start, core reset into APB, reset fall
===================================================================

Three faults were found by testing the design at its ports against the
interface specification and by reading its crossings. Each has a test that
fails on the design before the repair and passes after it, and all three
went into one new layout of both levels.

Faults and tests
----------------

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - fault
     - cause and repair
     - test, before and after
   * - A READ taken at the edge after ``ctl_bist_start`` was issued inside
       the flush walk, after the flush of its own line, and answered MISS
     - ``l2_req_in`` reported ``stopped`` from the port register and header
       queue alone, while ``req_ready`` (``ready_q``) falls one edge after
       the pulse. ``stopped`` now also needs ``ready_q`` low (commit
       3aed8a6).
     - slice bench ``+test=bist_edge``: fails on the previous request input
       (READ of L at P+1 answered MISS after the first flush writeback at
       P+11), passes at ``LINE_BUFFERS`` 4 and 1; top bench
       ``+test=bist_stream``: fails at one phase in 16 (slice 3 answered a
       READ with OKAY between its flush writebacks), passes
   * - The core reset reached the APB access registers, which only
       ``presetn`` resets, straight from ``u_core_reset_apb_sync``, so a
       fall in their setup window could split them and hang APB
     - ``u_core_reset_seen_sync`` (``l2_sync`` in ``pclk``) now stands
       between the reset synchronizer and ``apb_busy`` (commit a16dd6f)
     - ``make check-reset-data``: 130 findings in ``u_apb_regs`` on the
       synthesized top before, none after, none on the final netlist
   * - ``req_ready`` and ``rsp_valid`` are promised to fall within 1 ns of
       ``rst_n``, but the clear-to-output arcs on that path were untimed
     - the port reset stages take their clear from ``u_port_reset_sync``
       beside the ``rst_n`` pin (commit 288b2b6); sign-off times the fall in
       its ``reset_fall`` mode and the layout flow bounds it (commit
       06d698e)
     - on a global route of the previous structure, with the clear arcs
       timed: 1,211 ps to ``req_ready`` and 1,067 ps to ``rsp_valid``; after,
       see below

The top bench's reset check follows the changed APB rule: ``apb_pready`` may
be seen high at the first three ``pclk`` edges after ``rst_n`` falls, where
it allowed only the first, because the core reset now passes a two-flop
synchronizer before it holds accesses off.

Layout runs
-----------

The slice was laid out once, on the request input of commit 3aed8a6. Its
global route left three gcells one track over on M3 (capacity 14 and 22,
usage one more) in the tag compare column, where M5 above was 9.7% used.
The flow's stop limit was two; it is now four (commit 4aa84c3), and detailed
routing closed the spots with no violation.

The top took four runs. The first (the APB repair alone, commit a16dd6f,
with the new slice) placed ``u_core_reset_sync`` at (407.8, 16.7) um,
130 um from the ``rst_n`` pin and far from its loads, and stopped at the
flow's global-route limit. The second added ``u_port_reset_sync`` in a
region beside the pin, and timed the fall to the ports' drivers. That made
each driver a path endpoint, which drops every other path through it, so
the ports' clocked output checks went missing. The third ran without any
bound on the fall (a working copy between the two commits, not committed)
and measured it at 1,013 ps to ``req_ready``. The fourth
(commit 06d698e) bounds the fall in the flow to 1,550 ps against the ports'
550 ps output delay, and its ECO stage repairs what lies inside its margins.

=======================  ==============  ==============  ==============  ==============
stage, top               run 1           run 2           run 3           run 4
=======================  ==============  ==============  ==============  ==============
placement, setup         -323.0 ps       -107.0 ps       -151.0 ps       -76.6 ps
after the tree, setup    -52.1 ps        +11.0 ps        -33.2 ps        -66.0 ps
global route, repaired   -94.7 ps        +9.5 ps         -34.8 ps        +15.6 ps
routed, setup / hold     stopped         -22.3 / -12.4   -44.1 / +6.3    +14.1 / +0.9
after the ECO stage      stopped         +10.3 / +10.1   +14.2 / +10.9   +19.0 / +12.3
=======================  ==============  ==============  ==============  ==============

Figures are the flow's own, at SS for setup and FF for hold. Runs 2 and 3
are not signed off; run 2's SDC left the ports' output checks out, and run
3 had no bound on the fall.

Reset fall on run 4, with the ``reset_fall`` mode's constraints on the
router's extraction at SS:

.. code-block:: text

   req_ready (output)                   1000.0  600.6  399.4 (MET)
   rsp_valid (output)                   1000.0  624.5  375.5 (MET)

What was not run
----------------

``+test=bist_edge`` at ``LINE_BUFFERS`` 1 ran with the parameter set by hand
on the slice; the committed bench runs the default of 4, as the netlist is
built. The split of the APB registers at one ``pclk`` edge was not simulated,
because a zero-delay simulation cannot split an edge; the structural check
stands for it.

Sign-off
--------

Both levels passed whole sign-off runs made with ``--record`` in the build of
run 4 (the slice's with the bench of commit aafbbc6, the top's with the
configuration of commit 88ea555): the slice 28 checks, the top 29 in the
func, scan_shift and reset_fall modes. The release bars were not run, since
sign-off does not record and apply them in one run. The first whole run of
the top was stopped when an early run in the landing checks showed that the
new mode had no clock and port limits; the configuration now gives them.

==========================================  ==============  ==============
figure, sign-off                            release 1.2     port repairs
==========================================  ==============  ==============
top setup at SS                             +2.8 ps         +18.6 ps
top hold at FF                              +10.1 ps        +11.8 ps
top IR drop, VSS                            2.02%           2.02%
top power, ``test=stream_nopred``           475.1 mW        476.4 mW
top clock network power                     5.380 mW        5.251 mW
``req_ready`` fall after ``rst_n``, SS      not timed       600.1 ps
``rsp_valid`` fall after ``rst_n``, SS      not timed       628.3 ps
mean ``clk`` arrival, top registers         568.9 ps        555.8 ps
slice setup at SS                           +70.6 ps        +84.3 ps
slice hold at FF                            +6.0 ps         +9.2 ps
slice IR drop                               0.211%          0.191%
slice clock network power                   2.641 mW        2.812 mW
==========================================  ==============  ==============

The mean arrival is the project's clock report on sign-off's extraction;
every other figure is sign-off's. Excerpts of both runs are in
``runs/l2_slice/signoff_port_repairs.txt`` and
``runs/sumatra_l2/signoff_port_repairs.txt``.
