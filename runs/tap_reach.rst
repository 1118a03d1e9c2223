Well-tap reach over whole levels
================================

Both levels are built from the kit's tapless standard cells. The floorplan
places ``TAPCELL_ASAP7_75t_R`` cells about 50 um apart in each row, staggered
by 25 um between rows, and at both ends of every row piece. Each tap cell holds a
substrate tap (active in pselect, outside the n-well) and an n-well tap
(active in nselect, inside the n-well). The kit's design rule manual (Active
design rules, table 3.5.2) limits the distance between an active forming a MOS
device and an active forming a bulk or substrate contact in the same well or
substrate to 30 um (ACTIVE.LUP.1).

The rule as the deck checks it
------------------------------

The flow's KLayout deck for the kit checks the n-channel side only. It grows
the device active (active that a gate crosses, inside nselect) by 30 um, keeps
the grown shapes that touch no substrate tap and shrinks them back. The growth
keeps square corners and a touching shape counts, so a device within reach is
one whose horizontal and vertical gaps to a tap's active are both at most
30 um. This was confirmed with KLayout's sizing on drawn boxes: a gap of
30.000 um in x, or in x and y at once, passes and 30.001 um fails.

Grown shapes of devices less than 60 um apart merge, so the deck marks a
device only when its whole merged group holds no tap. On a whole level that
is a much weaker test than the manual's. In a window of the DRC stand-in,
clipped with a halo of 1 um, a group often holds no tap, which is why the
rule stayed undecided in 10 undrawn windows of the slice and 67 of the top
(DRC windows records of both levels).

The check
---------

``scripts/tap_reach.py`` applies the manual's rule to each device. It reads
the placements from the level's final DEF, the size of each master from the
LEFs and the layers of each master from the kit's GDS libraries. From those
layers it derives devices and taps with the deck's own layer operations. A
device is one merged polygon of device active, and its distance is the
smallest gap of its rectangles to any tap, measured as the deck measures it.
The p-channel devices are held to the n-well taps by the same distance. The
manual also asks that such a tap lie in the same well, which is not checked.
When every device has a tap within reach, every merged group of the deck holds
one, so a pass here is also a pass of the deck's rule on the flattened level.

On the top, each of the eight slices is expanded from the slice's final DEF at
its placement and orientation. The deck reads the flattened layout, so a
device of the top may count a tap inside a slice, and the other way round.
The memories (``fakeram_256x128`` and ``fakeram7_64x256``) have no layout in
the kit and stand as empty cells in the slice's final GDS. They have no
active there, so they hold no devices and no taps. The fillers have no active
either. A master without a layout in any GDS given, an unplaced component or
a level without devices or taps fails the check.

The gaps are found tile by tile (10 um tiles), first against the taps within
15 um of a tile and then, for the devices that found none, with the search
distance doubled. The only tap master in either level is
``TAPCELL_ASAP7_75t_R``.

To confirm that the placements and the kit's cells give the same layers as the
final layout that the deck reads, ``--against`` derives the four layers from
the flattened final GDS in given windows and compares them with the model. In
three windows of the slice (100,0,160,40, 10,60,50,110 and
200,90,254.88,127.44 um, the last across two memories) and three of the top (one
across the east edge of ``u_slice0``, one across its south edge, one in the
channel between ``u_slice0`` and ``u_slice1``) every device and tap area
agreed exactly:

.. code-block:: text

   scripts/tap_reach.py <kit LEFs and GDS> sumatra_l2/final/final.def --lef l2_slice/views/l2_slice.lef \
     --gds l2_slice/final/final.gds --block l2_slice=l2_slice/final/final.def \
     --against sumatra_l2/final/final.gds --window 255,60,285,90 --window 100,5,140,35 --window 150,140,180,165
   against ... in (255, 60, 285, 90) um: n-channel devices 31.274 um2, n-channel taps 0.582 um2, p-channel devices 31.457 um2, p-channel taps 0.579 um2
   against ... in (100, 5, 140, 35) um: n-channel devices 27.236 um2, n-channel taps 0.106 um2, p-channel devices 26.943 um2, p-channel taps 0.108 um2
   against ... in (150, 140, 180, 165) um: n-channel devices 8.967 um2, n-channel taps 0.103 um2, p-channel devices 8.878 um2, p-channel taps 0.102 um2
   read in 16.2 s, judged in 8.8 s, compared in 22.1 s

A difference in any window fails the check.

Release 1.1
-----------

``make check-tap-reach`` at commit 05acf12, with ``SLICE_FINAL``, ``TOP_FINAL``
and ``SLICE_LEF`` set to the release 1.1 build (layout of a6bdd1b), passed on
both levels. The whole target took 64 s, of which the self-test, with its run
of the DRC deck, took about 35 s:

.. code-block:: text

   n-channel: 63884 devices in 27745 cells, 4936 cells with substrate taps; farthest: _27861_ (AO221x1_ASAP7_75t_R) at (63.477, 18.968) um, 12.404 um from TAP_TAPCELL_ROW_101_4606 at (51.030, 28.012) um
   PASS: ACTIVE.LUP.1 on l2_slice: every device within 30 um of a tap
   n-channel: 651985 devices in 304274 cells, 55123 cells with substrate taps; farthest: remap46548 (AO22x1_ASAP7_75t_R) at (549.855, 313.808) um, 12.404 um from TAP_TAPCELL_ROW_1114_3_15165 at (562.302, 301.387) um
   PASS: ACTIVE.LUP.1 on sumatra_l2: every device within 30 um of a tap

.. list-table::
   :header-rows: 1

   * - Level
     - Cells with devices
     - Tap cells
     - n-channel devices
     - p-channel devices
     - Farthest device
     - Time
   * - ``l2_slice``
     - 27,745
     - 4,936
     - 63,884
     - 72,662
     - 12.404 um
     - 6.2 s
   * - ``sumatra_l2``
     - 304,274
     - 55,123
     - 651,985
     - 736,553
     - 12.404 um
     - 24.3 s

The top's counts are its own 82,314 cells with devices and 15,635 tap cells
plus the eight slices. Its own cells and every slice have the same farthest
device at 12.404 um, about half the tap pitch in both directions. The top
needs 1.3 GB of memory. The runs with ``--against`` and with taps left out,
here and below, were made at commit 2285150 on the same layouts.

Seen to fail
------------

``make check-tap-reach-selftest`` runs on ``tests/cases/tap_reach_block.def``,
two full rows of 100 um written by ``tests/tap_cases.py``. Intact, its
farthest device is 22.340 um from a tap. Without ``TAP_0_MID`` the check
fails, naming ``u_row1_828`` at 44.858 um among 280 n-channel devices beyond
reach. The same block placed mirrored in ``tests/cases/tap_reach_top.def``
passes only because its own cells count the block's taps (farthest 24.176 um),
and fails with ``u_b0/u_row1_828`` when the block's middle tap is left out. A
missing cell layout fails as unreadable input.

The real slice has taps to spare. Leaving out the nearest tap of its farthest
device changes nothing, because the tap two rows up at the same x takes over
at the same distance. Leaving out every tap inside the rows 0 to 239, row
ends kept, fails:

.. code-block:: text

   scripts/tap_reach.py <kit LEFs and GDS> l2_slice/final/final.def --gds l2_slice/final/final.gds \
     --drop TAP_TAPCELL_ROW_101_4606
   PASS: ACTIVE.LUP.1 on l2_slice: every device within 30 um of a tap      (farthest 12.404 um)

   scripts/tap_reach.py ... --drop 'TAP_TAPCELL_ROW_?_*' --drop 'TAP_TAPCELL_ROW_??_*' \
     --drop 'TAP_TAPCELL_ROW_1??_*' --drop 'TAP_TAPCELL_ROW_2[0-3]?_*'   (814 tap cells left out)
     beyond reach: _29928_ (AND2x2_ASAP7_75t_R) at (159.300, 0.608) um, 40.959 um from PHY_EDGE_ROW_152_4_Right_1264 at (122.256, 41.648) um
   FAIL: n-channel: 3256 devices in 1662 cells are more than 30 um from every substrate tap
   FAIL: p-channel: 3877 devices in 1742 cells are more than 30 um from every n-well tap

The deck itself does not see the block's missing middle tap. Run on the whole
block streamed without ``TAP_0_MID`` (``tests/tap_cases.py --gds ... --drop
TAP_0_MID``, then the deck on that file, 24 s), it reports no ACTIVE.LUP.1
marker, only 8 markers of the two stock rules ``LIG.S.4-5`` and ``V1.S.4``,
while 280 devices are 30 to 44.858 um from a tap. With all five taps left out
it reports two ACTIVE.LUP.1 markers.

The DRC stand-in
----------------

``scripts/drc_full.py`` takes ``--judged-by ACTIVE.LUP.1=REPORT``, which
``make check-drc-full-slice`` and ``make check-drc-full-top`` now pass with the
tap reach report of the same level, made first. The stand-in then reads the
report before it cuts a window. It fails unless the report names the layout's
top cell, holds the PASS of ACTIVE.LUP.1 and no FAIL, and is newer than the
GDS. It lists the windows with ACTIVE.LUP.1 markers as judged by that report
and judges them no further. The self-test streams the two-row block to GDS,
where 6 of 11 windows carry ACTIVE.LUP.1 markers: with the intact block's
report the stand-in passes and names them, with the report of the block
without its middle tap it fails. ``make check-drc-full-selftest`` still passes.

``make check-drc-full-slice DRC_FULL_JOBS=4`` at commit 05acf12 on the
release 1.1 slice judged the 162 windows that sign-off's nine runs did not
draw in 1,012 s and passed:

.. code-block:: text

   ACTIVE.LUP.1: 20 markers in 10 windows, judged by the whole-level check of build/checks/tap_reach/l2_slice.txt (PASS)
     windows 1,1 1,8 3,1 4,1 8,0 9,0 14,0 14,2 16,0 24,0
   162 of 162 windows judged in 1012 s; 780 markers inside their windows, 780 in stock rules
   PASS: no marker outside the stock rules in 162 windows; ACTIVE.LUP.1 judged by build/checks/tap_reach/l2_slice.txt

The same reports read again with ``--rejudge``, without and with the new
option, give the comparison:

.. list-table::
   :header-rows: 1

   * - Stand-in on the slice
     - ACTIVE.LUP.1 windows
     - Other judged markers
     - Result
   * - ``--no-wide``
     - 10 undecided
     - 0
     - FAIL
   * - ``--judged-by ACTIVE.LUP.1=...``
     - 10 named, judged by the tap reach check
     - 0
     - PASS

What was not checked
--------------------

* The same-well condition for the p-channel devices and their n-well taps.
* The placements against the final GDS outside the six windows compared.
* ``make check-drc-full-top`` with the new option. Its windows (hours) were
  not run again, so the 67 windows of the top that carry ACTIVE.LUP.1 markers
  were not listed by name.

Release 1.2
-----------

``make checks`` now runs the tap reach check of both levels. On the layouts of
commit 3be5d06 (clean-checkout run 6, and the build in which the release was
measured, whose layouts are equal) it passes on both levels, the farthest
device 12.404 um from a tap on each, as before.

The stand-in was run on the slice of 3be5d06 over all its windows, since the
windows that sign-off's earlier draws judged were those of the release 1.1
layout: ``scripts/drc_full.py --no-wide --jobs 3 --judged-by
ACTIVE.LUP.1=...`` with no ``--skip``, 113 minutes at low priority beside the
clean run.

.. code-block:: text

   ACTIVE.LUP.1: 120 markers in 60 windows, judged by the whole-level check of build/checks/tap_reach/l2_slice.txt (PASS)
   338 of 338 windows judged in 6780 s; 5798 markers inside their windows, 5798 in stock rules
   PASS: no marker outside the stock rules in 338 windows; ACTIVE.LUP.1 judged by build/checks/tap_reach/l2_slice.txt

On the top of 3be5d06 the stand-in was started on the 1,208 windows outside
the slices (``--outside l2_slice``, no ``--skip``, five decks side by side)
and had judged 367 of them in about 85 minutes when it was stopped for the
release; its windows inside the slices were not run. Read again with
``--rejudge`` on a copy of its reports, the 367 windows held no marker outside
the stock rules (66,832 markers in stock rules, 178 of ACTIVE.LUP.1 in 82
windows left to the tap reach check); the other 841 windows had no report,
which the rejudging run lists as failures. The top's DRC coverage on the release layout therefore rests on
sign-off's own draw of that run and on the stand-in's judgement of the layout
of 1e29307.
