Slice vias at the edge pins, and an abstract of the whole outline
=================================================================

The slice's signal pins sit on its edges: 159 on M4 (84 nm deep) and 159 on
M6 (70 nm deep) along the west and east edges, and 208 on M5 along the south
edge. There are none on the north edge, and none on M1 to M3. The top routes
M1 to M7 and sees the slice through its abstract, while the partitions own M1
to M6 over their area (specification, Floorplan). This run record covers the
two sign-off markers that the top's DRC deck found at the slice edges, the
changes to the slice that followed, and what they ask of the top, whose route
was not run.

Cause
-----

The top's V5 markers come from the slice. The slice's router dropped its via
onto a pin or on the first track past the pin's inner end. On ``rsp_valid``
(M6, east edge) the slice's V5 sat 2 nm past the pin's inner end, and the
top's V5 on the pin's outer end 24 nm away, where the deck asks for 33. The abstract carries no cut
shapes, so the top's router could not see the slice's via. A scan of the top
as routed against the slice DEF finds exactly these eight pairs, one in each
slice. Most other pins have a slice via as close to or on the pin, and escaped
only because the top's via landed elsewhere.

The M2 marker comes from the abstract. The plain abstract describes the
slice's own wiring, grown and merged, and leaves the rest of the slice open.
The top's router took the gaps as free space: held against an abstract of the
whole outline, the routed top has 59,958 wires and vias of 3,425 nets inside
the slices on M2 to M6 (below), and the M2 marker at (535.67, 168.74) um lies
1.07 um inside the east edge of ``u_slice6``, in the margin between the slice
rows and the outline.

The earlier trial that covered the slice rows on M1 to M3 left that margin
open, and the margin is not empty. The slice's pin escapes run in it: 80 M2
wires with 81 V2 vias and 284 M3 wires of the slice lie outside the rows. The
trial's M2 width and V2 spacing markers sit where the top's pin access moved
into the margin, next to slice wiring that the abstract no longer showed. V2
cuts appear in no abstract at all.

Fix
---

Cut keep-outs in the slice. Before detailed routing, the slice's route stage
(``flow/l2_slice/pin_via_keepout.tcl``) finds every signal pin that touches the
die edge and blocks the cut layers below and above the pin's layer over the
pin and 48 nm round it, clipped to the die (1,052 blockages). The router keeps
its cuts the cut spacing away from a blockage, so every slice via on the cut
layers beside a pin's layer now stands at least 84 nm from the pin, and a top via anywhere on a pin, its outer end
included, keeps more than the 33 nm of V4 and V5 and the 45 nm of V6. The slice
reaches each pin along the pin's layer, which is the preferred direction at
every edge. Deeper pins were not needed.

A faithful abstract. ``flow/l2_slice/pin_keepout.py`` now writes the abstract
that the top's route stage reads (``l2_slice.lef``) with one obstruction over
the whole outline on each of M1 to M3, and on each of M4 to M6 the outline less
a corridor at every pin on that layer. A corridor covers the pin, one track
aside (48 nm on M4 and M5, 64 nm on M6) and 60 nm beyond the pin's inner end,
so the end-of-line keep-out of a top wire ending on the pin (48 nm ahead, 24
to 32 nm aside) holds no obstruction corner. The margin between rows and
outline is closed, so no top shape can meet the slice's escapes there, and the
slice's nearest M2 lies 175 nm and its nearest M3 43 nm inside the outline,
beyond the deck's widest M2 and M3 spacing (31 nm). A top via can land on an M6
pin's outer end from M7, which stays open over the slice. On M4 and M5 pins the top wire
reaches the pin's outer end on the pin's layer, and its via stands outside the
outline, because the via's other metal would lie on a closed layer. Held
against the slice's own routed DEF, the corridors hold no shape of a net other
than the pin's (``scripts/abstract_overlap.py``, 0 shapes).

OpenROAD's ``write_abstract_lef -bloat_occupied_layers`` was tried first. It
writes the whole outline on every occupied layer, M4 to M6 and the threshold
layers included, with the pins buried under it and no corridor, so the views
stage keeps writing the plain abstract and the script edits a copy. The plain
abstract (``l2_slice.abstract.lef``), which the top's floorplan, placement and clock
tree read, is unchanged: a keep-out abstract was seen earlier to move the top's
timing-driven placement, and the top's placement was not run here to show that
this one does not.

The check
---------

``make check-pin-vias`` runs ``scripts/check_pin_vias.py`` on the routed slice
DEF. For every signal pin shape on the edge it reports the distance from the
pin to the nearest slice via on the cut layers beside the pin's layer, on the
pin's own net and on any net, and fails when a via is closer than the cut
spacing (the larger of the technology LEF's 34 nm and the deck's V*.S rule, so
34 nm for V3 to V5 and 45 nm for V6). The whole pin counts as landing region,
since the top may drop its via anywhere on it. ``make check-selftest`` holds it
to a one-pin DEF with a V5 2 nm off the pin.

============ ===== ============================ ============================
pin layer    pins  failing, closest via before  failing, closest via after
============ ===== ============================ ============================
M4, west       90  47, 0 nm                     0, 96 nm
M4, east       69  30, 0 nm                     0, 84 nm
M5, south     208  175, 0 nm                    0, 108 nm
M6, west       90  66, 0 nm                     0, 458 nm
M6, east       69  45, 2 nm                     0, 98 nm
============ ===== ============================ ============================

.. code-block:: text

   before  rsp_valid  M6  E  V5  2.0  V5  2.0  34  FAIL
           FAIL: 363 of 526 edge pin shapes have a slice via closer to the pin than the cut spacing ...
   after   rsp_valid  M6  E  V5 98.0  V5 98.0  34  ok
           PASS: 526 edge pin shapes keep every slice via on the cut layers beside them at least
           the cut spacing (V3 34, V4 34, V5 34 nm) away; closest rsp_data[2], V4 at 84.0 nm

Slice results
-------------

The slice was rebuilt from the clock tree database of the earlier layout
(route, ECO check, finishing, views), with the router on 4 threads. Global
routing and its repair are unchanged, since the keep-outs go in just before
detailed routing.

============================ ================= =================
figure                       before            after
============================ ================= =================
overflow at global route     0                 0
router markers after fill    0                 0
ECO stage                    nothing to repair nothing to repair
setup WNS (SS)               +56.0 ps          +55.9 ps
hold WNS (FF)                +9.0 ps           +9.0 ps
hold WNS (SS)                +27.2 ps          +27.2 ps
design area                  17,898 um2        17,898 um2
wire length (sign-off)       274,148 um        274,154 um
vias (sign-off)              300,258           300,290
sign-off routing check       pass              pass
============================ ================= =================

What the top must move
----------------------

``scripts/abstract_overlap.py`` holds the routed top against the new abstract
at each slice's place. The top is the layout that the top's sign-off judged
(commit e595fd9), read from its final DEF. A shape counts when it overlaps an
obstruction with some area. The shapes fall in four groups: wires of other
nets routed through the slice (route), pin access of the slice's own pins that
leaves the corridor (access), shapes on a pin of their own net that reach past
the corridor (on pin), and the top's supply vias onto the slice's M6 supply
pins (supply), which overlap the earlier abstract's obstructions in the same
way and which the router does not move.

======== ======= ======= ======= ======= ======= ======= ======
group    M2      M3      M4      M5      M6      total   nets
======== ======= ======= ======= ======= ======= ======= ======
route    5,540   9,077   9,001   20,249  16,091  59,958  3,425
access   1,752   2,461   1,699   3,164   2,346   11,422  716
on pin   0       0       31      0       3       34      34
supply   0       0       0       0       35,904  35,904  2
======== ======= ======= ======= ======= ======= ======= ======

======== ======= ======= ======= =======
slice    route   access  on pin  supply
======== ======= ======= ======= =======
u_slice0 9,458   1,703   0       4,488
u_slice1 4,964   587     0       4,488
u_slice2 4,872   783     0       4,488
u_slice3 3,868   345     0       4,488
u_slice4 1,610   1,058   8       4,488
u_slice5 10,190  1,243   4       4,488
u_slice6 7,680   1,577   8       4,488
u_slice7 17,316  4,126   14      4,488
======== ======= ======= ======= =======

Of the route and access shapes, 32,309 lie within 0.5 um of a slice edge, in
the margin, and 4,429 lie 10 um or more inside a slice (969 nets). Held against
the earlier keep-out abstract, the same top has no shape in the route or
access groups, so the count is the price of the faithful abstract. Every pin
keeps an open corridor from the outline, so each is reachable on its own
layer. The 716 nets in the access group (of 4,208 slice signal pins in the
top) reach their pin today with a via stack or a jog inside the slice, and
must reach it along the pin's layer or, on M6, from M7. A later routing of the
same top on the same slice abstract gave nearly the same counts (108,923
shapes in all, 694 pins in the access group: 350 south M5 pins, 207 M4 pins
and 137 M6 pins). The rerouted wires need M7 over the slices or room in the
channels, and whether the top's channels hold them is known only from a top
route.

The new slice without the new abstract is not an option. Held against the new
slice DEF, the top as routed has 16 cuts within the deck's spacing of a slice
cut (9 V5, 4 V4, 2 V3 and 1 V2), all of them top vias inside the slices, and
every one lies inside the new abstract's obstructions on both its metal layers.
On the earlier slice the same scan gives the eight ``rsp_valid`` pairs alone.

Sign-off DRC
------------

The deck judges the slice in 10 um windows, 338 of them, 68 drawn for each
run, each with its own file in the run's DRC folder. The routing check ran in
the first run (``--only drc,routing --seed 1``) and passed with no router
marker, open or short. Each later run took the DRC deck alone
(``--only drc --seed N``), since routing draws nothing from the seed. The
sign-off ran on 4 cores, about 12 to 15 minutes a run.

====== ======= ============ =============== ============== =============
seed   verdict new windows  windows so far  union of 338   stock markers
====== ======= ============ =============== ============== =============
1      pass    68           68              20.1%          47,990
2      pass    31           99              29.3%          47,799
3      pass    22           121             35.8%          48,971
4      pass    15           136             40.2%          47,491
5      pass    12           148             43.8%          46,701
6      pass    7            155             45.9%          48,986
7      pass    11           166             49.1%          45,733
8      pass    4            170             50.3%          49,134
====== ======= ============ =============== ============== =============

Every run passed with no judged marker. The draw favours the dense logic
rows along the south band and seldom takes a window over the memories, so each
seed added fewer new windows than the one before, and the union stopped at
170 windows after eight seeds (50.3%). A union of 90% would take many more
runs.

The markers found lie in 12 rules that stock blocks break as well, which sign-off counts and does not judge. Seed 1 gave:

============== =======
rule           markers
============== =======
V4.M5.AUX.2    20,264
V2.M3.AUX.2    9,373
V5.M6.AUX.2    7,305
M1.S.2         4,790
LIG.S.4-5      4,685
M4.S.5         1,123
M5.S.5         212
V0.S.1         102
M4.S.3         64
M4.S.4         30
GATE.S.1       22
LIG.LISD.S.7   20
============== =======

The other seeds found the same rules in about the same numbers (seed 3 had
no GATE.S.1 marker). None was worked on, since none is judged and stock blocks
break the same rules.

Not run
-------

The top was not routed on the new abstract, so the V5 and M2 markers of the
top's sign-off are not shown gone, and the top's overflow, router markers and
timing with the slices closed on M1 to M6 are unknown. The top's placement was
not run on the new abstract either, which is why the plain abstract stays as
it was. The sign-off DRC covered 170 of the slice's 338 windows (50.3%),
short of 90%. Of ``make check-selftest`` only the new case was run, and of the project
checks only ``make check-pin-vias``.

Abstract of the whole outline, not kept
---------------------------------------

The top's route stage was then run against this abstract on the top of the
RTL with registered port handshakes: its global route stopped with about
9,000 tracks short, and every narrower closure that followed overflowed in
the centre channel too (``runs/sumatra_l2/abstract_closure.rst``). The
layout of this revision routes the top against the plain abstract with the
south pin keep-outs, and ``flow/l2_slice/pin_keepout.py`` writes that one
again. The cut keep-outs in the slice and ``make check-pin-vias`` stay.

Cut keep-outs taken out again
-----------------------------

With the cut keep-outs the slice reaches each edge pin along the pin's layer
for up to 0.6 um before its first via. The abstract, written from those wires
grown and merged, then holds a wall of obstruction along each edge on M4 and
M6 (for example M6 from x = 0 to 0.611 um over 71 um of the west edge). The
top of the RTL with registered port handshakes, routed against that abstract,
reached global route with one gcell over capacity and +5.0 ps, but its
detailed route ended after 13 rounds with 4,081 markers, most of them where
the top reaches the east column's request pins from the centre channel:

.. code-block:: text

   Violations left: 928 Lef58EolKeepOut on M5, 369 Short on M4, 334 Short on M5,
     235 Cut Spacing on V5, 226 Lef58EolKeepOut on M4, ...
     743 at ( 282.55 33.16 ) - ( 283.62 34.22 ): more nets than tracks
     710 at ( 282.49 172.79 ) - ( 283.50 173.87 ): more nets than tracks

The keep-outs were taken out of the slice's route stage (commit 0b5f8f1), so
the slice drops its vias onto the pins again and the V5 spacing at the top
stays open. ``make check-pin-vias`` stays in ``make checks`` and fails on this
slice, as a listed miss. A fix has to keep the slice's own vias off the pins
without a long stub on the pin's layer, for example a keep-out over the pin's
outer half only, and be judged by the top's detailed route.
