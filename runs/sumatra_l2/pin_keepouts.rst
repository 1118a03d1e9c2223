Keep-outs round the slice pins
==============================

The top's first whole sign-off run failed the router's check with 2,198
end-of-line keep-out markers on M5, where top wires end on the slices' south
pins, and the DRC deck with four V5 spacing markers at side pins. This run
record covers the changes to the slice abstract and to the top's route stage
that followed (commits 172b89b to e595fd9), and the trials that failed on
the way.

Cause
-----

The slice abstract is written by the place-and-route tool from the slice's
own wires. Each south pin's stub continues past the 84 nm pin as an
obstruction of the slice, so a top wire that ends on the pin sees the
obstruction's corners inside its end-of-line keep-out (0.048 um ahead, one
track aside). An OpenROAD check of the first layout with an edited abstract
showed the markers at the slice pins vanish once each south pin sits in one
obstruction rectangle, 0.2 um deep and one track wider on each side, with the
stub's own obstruction cut away (277 markers in a box along slice 4's south
edge before; after, four from wires of the old routing that crossed the new
keep-outs).

The abstract holds no cut shapes. The V5 markers come from top vias dropped
onto an M6 side pin 48 nm from the via that joins the pin inside the slice,
24 nm apart where the deck asks for 33.

Fix
---

``flow/l2_slice/pin_keepout.py`` writes the keep-outs into the slice's
abstract (``l2_slice.lef``) after the views stage, and the plain abstract
stays beside it (``l2_slice.abstract.lef``). Floorplan, placement and the
clock tree of the top read the plain abstract. The route stage reads the
tree's DEF with the keep-out abstract, and every later stage, the GDS merge
and sign-off take that one.

The split is needed because the abstract moves placement. With the keep-out
abstract read from the floorplan on, timing-driven placement gave a different
result (-82.6 ps against -76.3 ps), and after the tree the enables of the
request port's clock gates missed by 303 ps: the gates sit near the root, about
460 ps ahead of the registers that they clock, and the enable cone had gone
to the centre channel. A placement region that held the cone in the west band
shortened the data path from 520 ps to 320 ps but left the gates' clock as
early, and the tree builder's useful-skew, input-latency, larger-skew and
gate-cloning options each gave the same slack within 20 ps. With the plain
abstract the top's placement and tree equal those of commit f3e89aa to the
digit. The request port's clock-gate enables stay the most fragile paths of
the top.

Trials
------

================================= ========= =========== ===================================
abstract read by the route stage  overflow  DR markers  outcome
================================= ========= =========== ===================================
keep-outs on the pin's layer and    0       10,962      8,100 cut shorts: access vias placed
the cut layers next to it                               inside the cut keep-outs
keep-outs on the pin's layer and    1        1,664      418 shorts between top nets on the
the metal layers next to it                             M7 track at the slice edge
keep-outs on south M5 pins only     0          477      kept (below)
and M5, M7 over the M6 side pins    0        1,509      the router stopped after 5 rounds
================================= ========= =========== ===================================

For the V5 markers two further trials failed. A small M5 (then also M7)
blockage at each crowded pin before routing the net again left the router on
its stored access point, with a short to the blockage or to a neighbour on M7.
Moving the via along the pin's track to the first M5 track clear of the slice,
on the routed DEF, found free tracks for the east column but none within
1.9 um for the west column's pins, which face the full centre channel.

Results
-------

The route stage's check after fill shows the same kinds of markers as before
the change: 456 spacing markers between the 1.6 um M8 and M9 straps, which
the DRC deck does not flag, and 21 on M4 and M6 at slice side pins, which
OpenROAD's check does not report. A scan of the routed top against the slice
DEF finds eight top vias within the V5 spacing of a slice's own via, one on
each slice's ``rsp_valid`` pin.

============================ ==================== ====================
figure                       f3e89aa              this run (e595fd9)
============================ ==================== ====================
WNS after placement          -76.3 ps             -76.3 ps
WNS after the tree           -86.7 ps             -86.7 ps
WNS at global route,         -23.6 ps, 12 gcells  -13.6 ps, 0 gcells
repaired, overflow
router markers after fill    477                  477
extracted top, setup / hold  +19.1 / +6.3 ps      +21.8 / +4.5 ps
============================ ==================== ====================

A first whole sign-off run of this layout was stopped after the grid check
failed: 4,031,892 filler supply pins on no net. The DEF that the route stage
reads carries no global connection rules, so the fillers placed after routing
were never joined to VDD and VSS. The route stage now gives the grid's rules
again (``flow/sumatra_l2/supplies.tcl``, commit e595fd9); the wiring came out
the same.

Sign-off
--------

The whole run (``signoff run signoff/sumatra_l2.toml --record``, 6,047 s) on
the layout built at commit e595fd9 gave SIGNOFF FAIL on the DRC deck alone;
the 28 other checks passed, among them routing (no router marker), LVS,
grid, IR drop, power, slack, clocks and levels. The verdict lines are in
``signoff_pin_keepouts.txt``.

.. code-block:: text

   FAIL  drc          3 of 5 items passed, 2522 s
           fail rule/M2.S.6: 1 of 'Min. corner-to-corner spacing between two M2 : 20nm' at (535.67, 168.74) in sumatra_l2
           fail rule/V5.S.1-2-3: 4 of 'Min. spacing between V5 : 33nm' at (269.84, 59.60) in sumatra_l2, ... [open]
           note: the deck ran on 673 of the die's 3364 windows; --seed draws others
   PASS  routing      6 of 6 items passed, 6026 s
   SIGNOFF FAIL sumatra_l2 (not signed off): 28 passed; failed: drc

The four V5 markers are the predicted ones at the west column's
``rsp_valid`` pins; the east column's four lie in windows that the deck did
not draw. The M2 marker is new: top M2 wires run past the east edge of
``u_slice6`` through gaps of the abstract's M2 obstruction, one of them within
the corner spacing of the slice's own M2. The deck judges a fifth of the
die's windows in a run, so other markers of either kind may stand in the
windows it left out.

The run's figures, written to ``runs/signoff.csv``:

============================ ====================
figure                       sign-off
============================ ====================
setup WNS (SS, func)         +13.1 ps
hold WNS (FF, func)          +6.3 ps
router markers               0
DRC markers                  5 (4 V5, 1 M2)
static IR drop               1.90% (13.3 mV), limit 2.1%
power (stream workload)      468.1 mW, 459.3 mW in the macros
port skew                    31 ps
clock slew at registers      33.5 ps
============================ ====================

The M2 marker was then attacked with an abstract whose M1 to M3 obstruction
covers the slice's rows whole, leaving the margin outside them open (commit
7adadd5, kept apart from this revision). The top routed with 2 gcells over
capacity, -49.0 ps at global route after repair, and +10.9 ps setup and
+11.8 ps hold after the ECO stage's repair. Its sign-off run, stopped after
the deck, found the M2 corner spacing gone but 19 new markers where the top's
pin access squeezed into the margin: 3 of M2.W.1 (M2 width) at the west
column's west edge, and 8 of V2.W.1, 7 of V2.S.2 and 1 of V2.S.1 at slice
edges.
