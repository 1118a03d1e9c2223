Slice from placement to sign-off, and the denser power grid
============================================================

The placed slice was taken through the clock tree, global and detailed
routing, the ECO check, finishing, GDS and views (``make slice-views``),
then through the whole sign-off run. Each stage took a minute or two, the
router on 8 threads. The first layout routed clean and met timing, and sign-off failed it
on static drop alone:

.. code-block:: text

   FAIL  ir           0 of 2 items passed, 1078 s
           fail drop/VDD: 1.0549 % (at most 0.3), 7.38 mV at u_data_array.g_way[1].u_way_gate.u_icg (73.494, 126.09)
           fail drop/VSS: 1.3807 % (at most 0.3), 9.66 mV at clkbuf_leaf_42_clk (74.358, 120.96)

The other failures of that run (the flush test, and the coverage, mutant and
gate-level runs that need it, and seven unread inputs not yet listed) were
fixed in the RTL and the sign-off configuration before the second run.

Diagnosis
---------

A map of the drop showed two kinds of hot spot: the pin channels between the
memories, where short rows reach a single M5 strap pair, and the dense logic
along the south band. At a 10.8 um pitch on M5 and M6, most of the drop lay in
the 18 nm M2 rails and in the M2 to M5 via stacks between straps. The memories
themselves sat 3 to 4 mV down, fed through one or two M5 straps each.

Fix
---

M5 straps went to a 2.16 um pitch and M6 straps (the slice's supply pins) to
5.4 um. A 1.8 um M5 pitch dropped slightly less, but global routing then left
two or three gcells over by one track beside the tag memory's pin corner,
where the via stacks take M3 and M5 tracks. The M5 routing reserve went from
0.25 to 0.15, since the straps now take about a quarter of its tracks and global
routing counts them as blocked. A hold margin of 15 ps in place of 10 was tried on the way and
dropped, because it added about 2,200 hold buffers at the tree stage for paths
that already met hold by 10 to 15 ps.

Results
-------

========================== ================= =================
figure                     10.8 um grid      M5 2.16, M6 5.4
========================== ================= =================
WNS after placement        +58.7 ps          +36.1 ps
WNS after the tree         +62.1 ps          +59.2 ps
WNS at global route        +51.3 ps          +40.6 ps
global route overflow      0                 0
router violations          0                 0
sign-off setup (SS)        +81.9 ps          +68.8 ps
sign-off hold (FF)         +5.9 ps           +5.3 ps
clock latency, skew (SS)   246 ps, 17 ps     274 ps, 20 ps
clock pin slew (TT)        31 ps             30 ps
static drop, worst rail    1.38 %            0.14 %
cell area                  4,851 um2         4,962 um2
utilization                55.7 %            56.0 %
verdict                    FAIL (ir)         PASS
========================== ================= =================

The second run also took in RTL changes (the flush walk's turns with requests
and the reset of the response fields), so the changes in setup, latency and
area are not the grid's alone. The tree needed 698 buffers instead of 405, and
hold repair added about twice as many cells. The worst setup path is a port path (``ctl_window`` into the
capacity unit's window count), and the worst hold paths run from input ports,
whose real drivers at the top add delay. Excerpts of both sign-off reports are
in ``signoff_first_route.txt`` and ``signoff_dense_grid.txt``. A later
``make slice-signoff`` rebuilt the slice from the floorplan with the committed
settings, gave the same figures and passed, the record check included.

The drop figures rest on the memories' estimated 3.0 and 3.5 mW and their
typical-only timing views, so drop and memory path timing are estimates. The
ECO stage found nothing to repair on either layout, so its repair path ran only
in a trial on a copy with margins of 70 ps for setup and 12 ps for hold, where
it added 1,432 hold buffers and routed them with no violation.
