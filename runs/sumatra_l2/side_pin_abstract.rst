Slice abstract at the side pins: the top routed clean
=====================================================

The top on the RTL with registered port handshakes (the placement and tree of
the run of commit 691d57a, ``runs/sumatra_l2/port_rtl_layout.rst``) left 42 to
63 router markers after every detailed route, always at the same pins of
every slice. Each marker of that route was held against the slice abstract
(pins and obstructions within 0.3 um, in slice coordinates):

.. code-block:: text

   Metal Spacing    M4 u_slice0 (0.000,15.960)-(0.084,15.984)  net _17654_ and u_slice0
        pin req_addr[32] M4 (0.0, 15.936, 0.084, 15.96)
        obs M4 (0.0, 5.232, 0.084, 76.248)       <- 0.084 um wide: wide metal for M4
        obs M4 (0.131, 15.984, 1.093, 20.904)
   Short            M5 u_slice0 (254.832,39.413)-(254.856,39.443)  nets _15709_ (rsp_valid) and _15796_ (rsp_data[82])
        pin rsp_valid M6 (254.81, 39.424, 254.88, 39.456)
        obs M5 (254.784, 2.932, 254.808, 39.468)  <- one M5 track left free at 254.844

Two causes, both in the abstract rather than in the slice:

* The abstract writer merges the slice's minimum-width wires near the edge into
  obstruction rectangles 0.08 um wide and more. M4's and M6's spacing tables
  take any shape wider than 0.025 (M4) or 0.033 um (M6) for wide metal, which
  needs 0.072 um to any wire, so a top wire on a pin beside such a rectangle
  broke the spacing, while the slice's own wires there are of minimum width.
* At a few pins the top dropped a via onto the pin inside the slice rather than
  reaching it along the pin's layer, landing beside the slice's own via at the
  pin's inner end (the cause of the V5 markers that sign-off found on the
  layout of commit e595fd9), and ran M5 along the slice's edge on the one free
  track, into the next pin's via.

Each variant of the abstract was tried on the same placement and tree, with
only the route stage run again (about four minutes), in folders of their own:

=============================================== ======== ================ ===========================================
abstract read by the route stage                 GR over  WNS / hold after markers after detailed route and fill
                                                 (gcells) GR repair (ps)
=============================================== ======== ================ ===========================================
plain, south M5 keep-outs (run of 691d57a)       4        -71.5 / +10.0    62 (then 42 after the ECO stage's rounds)
M3, M5 and M7 closed in a 0.144 um strip along   6        -70.1 / +7.6     68: 20 M3 shorts (vias still dropped on
the side edges                                                             pins), 8 M7 shorts with the top's VDD
                                                                           straps, 20 M6 and 7 M4 spacing
M3 and M5 strips only                            2        +13.1 / +10.0    78: 22 M3 shorts, 20 M6 spacing, 9 M6
                                                                           end-of-line, 7 M7 shorts
M3 and M5 strips, M4 and M6 obstructions within  3        +15.9 / +10.0    0
1.2 um of the side edges at the design-rule
width of the minimum wire
the same within 0.8 um (commit a085499)          5        +12.8 / +10.1    0
the same, and M4 and M6 closed in a 0.144 um     3        -170.0 / +10.4   stopped at the timing gate
strip along the south edge
the same as a085499, and M4 and M6 closed over   2        +11.6 / +10.0    0
each south pin's width to 0.096 um (kept)
=============================================== ======== ================ ===========================================

The vias on the pins in the strip variants came from the wide obstructions:
with no legal way along the layer next to a wide rectangle, the router took
the via and the short. Once the obstructions near the side edges read as the
minimum-width wires they stand for, every pin was reached along its layer.

The width given to those obstructions must be true of the slice: the script
(``flow/l2_slice/pin_keepout.py``) reads the slice's routed DEF and stops if an
M4 or M6 shape wider than the minimum (a supply strap, a wire of a non-default
rule) lies within 0.8 um plus the wide-metal spacing (0.072 um) of the side
edges. The slice's M6 supply straps end 0.936 um from them, so 0.8 um passes
and 0.9 um is refused:

.. code-block:: text

   wide M4 or M6 shapes near a side edge, so the narrow obstructions there would
   not hold: supply M6 288 nm at x 1080 to 253800; ...

With the side edges closed this way, ``make check-pin-vias`` against the
abstract (``scripts/check_pin_vias.py --abstract``) passed on every west and
east pin and failed on all 166 south pin shapes: the south M5 pins carry the
slice's own via on the pin, and M4 and M6 were open over them. The flow's run
of commit a085499 routed clean as well (route 0 markers after fill, ECO stage
+10.7 ps setup and +11.3 ps hold, GDS streamed); its whole sign-off run was
stopped after the first eight checks had passed, once the south keep-outs
below were found.

Closing M4 and M6 in a strip along the whole south edge keeps every top via
off the south pins, but the top's row channels use the slices' south margins
on those layers, and the repair at global route then went astray on the
reset and request paths (-170 ps at ``req_addr[8]`` to the port register).
Closing them over each south pin's own width alone (0.048 um beyond the pin
on either side, 0.096 um deep, past the pin's inner end) leaves the margins
open between pins and routed clean. The pin via check then passes on every
edge pin:

.. code-block:: text

   PASS: 526 edge pin shapes keep every slice via on the cut layers beside them at
   least the cut spacing (V3 34, V4 34, V5 34 nm) away; closest req_addr[0], V3 at 36.0 nm

Whole sign-off run of the layout of commit cc9c501
--------------------------------------------------

``signoff run signoff/sumatra_l2.toml --record -j 10`` on that layout (105
minutes, ``runs/sumatra_l2/signoff_side_pins.txt``) passed 26 checks, among
them the DRC deck on its 673 windows with no marker (the V5 and M2 rows of the
pending list had nothing left under them), LVS, slack (setup +10.6 ps at SS,
hold +10.1 ps at FF), IR drop, clocks, power (474.9 mW for
``test=stream_nopred``) and crossings. It failed three:

.. code-block:: text

   FAIL  drc          3 of 5 items passed
         fail pending/rule/V5.S.1-2-3: nothing fails under the pending row ...: remove the row
         fail pending/rule/M2.S.6: nothing fails under the pending row ...: remove the row
   FAIL  electrical   12 of 13 items passed
         fail port_buffers: 1 ports meet logic with no buffer or pad between: rst_n
   FAIL  routing      5 of 7 items passed
         fail rules/Lef58EolKeepOut/M4: 156 in .../routing/violations.txt: _14406_ and
              inst:u_slice4 at 281.940 514.368 um, ...
         fail rules/Lef58EolKeepOut/M6: 168 in .../routing/violations.txt: _16724_ and
              inst:u_slice4 at 281.933 452.032 um, ...

* The pending rows for V5 and M2 were taken off.
* ``rst_n`` reached the APB reset synchronizer's two flops straight from the
  port: the placement stage's timing repair had taken its port buffer out
  again. The ECO stage now buffers every such input on the routed top
  (commit 35d8af2); on this layout it buffered ``rst_n`` alone, and the route
  stayed clean with the same slack.
* The routing check's markers lie at the slices' side pins, at the inner end
  of the pin: 0.084 um into the slice on M4, and 0.077 um on M6, where the
  pin (0.070 um deep) sits in an abstract obstruction 0.083 um deep. A top
  wire that reaches a pin along its layer ends inside it, and the corners of
  the obstruction round the pin (the slice's own stub of the same net, merged
  with its neighbours by the abstract writer) lie in that line end's
  keep-out. The flow's own router check does not count these: OpenROAD's
  ``drt::check_drc``, run on the final DEF over 1 um strips along the four
  side edges of the slice columns, gives 334 such markers (142 and 142 on
  the two edges with request pins, 22 and 24 on those with response pins),
  and the router's note ``By the stricter reading: 4405 line ends staggered
  or near a block`` is the only sign of them in the flow's log.

Side pins with their own stub
-----------------------------

Three abstracts were tried against these markers, each on the same placement
and tree with the route stage alone, and judged by OpenROAD's
``drt::check_drc`` over 1 um strips along the four side edges of the slice
columns (on the route stage's DEF; 334 markers on the layout of cc9c501):

================================================= ======== ============== ============================
abstract                                           GR over  WNS / hold     OpenROAD's check over the
                                                   (gcells) after GR (ps)  side edges
================================================= ======== ============== ============================
M4 and M6 obstructions cleared over each side pin  6        -36.3 / +3.4   not run: the route left 221
and 0.06 um ahead of it                                                    markers (109 M6, 44 M2
                                                                           shorts); the clearing hid
                                                                           six other nets' wires that
                                                                           the slice runs 24 nm beside
                                                                           a pin
each side pin redrawn with its own stub to 0.3 um, 0        +8.0 / +10.3   2, between top nets; but the
the obstructions round it cleared and other nets'                          cleared space ahead of each
exact shapes put back                                                      pin let a top net in
the same, each pin cut where no other net's        4        +12.9 / +10.0  20, each a top net's own
corner lies in a line end's keep-out, a band                               line ends outside the
0.04 um (M4) or 0.048 um (M6) round it open but                            slices; none at a slice
for other nets' exact shapes, the rest of a 0.5 um
strip closed (kept, ``flow/l2_slice/pin_stubs.py``)
================================================= ======== ============== ============================

The kept abstract draws each side pin with the slice's own metal of its net
on the pin's track, so the top's wire joins metal of its own net and the
joined metal ends where the slice's stub turns or at a cut depth with no
other net's corner in reach (cut depths of the 318 side pins: 83 to 107 nm
for 246 of them, where the stub turns, 300 nm for 47). A band round each pin
is narrower than a wire and its spacing, so no other top net can enter it.
The views stage stops unless ``scripts/abstract_overlap.py`` finds no shape of
another net hidden by the abstract:

.. code-block:: text

   pin stubs: 318 side pins redrawn, cut depths (nm: pins) 70: 3, 83: 68, 84: 109, 101: 9,
     107: 69, 119: 1, 120: 1, 124: 4, 147: 2, 156: 3, 204: 1, 252: 1, 300: 47;
     652 obstructions in the side strips
   PASS: 0 shapes of nets other than the pins' lie in the abstract's open area (none)

The flow at commit abe48bf (placement and tree unchanged):

.. code-block:: text

   route: 4 gcells over capacity at global route
   route: 0 design rule violations after fill
   eco: setup -22.9 ps, hold 7.3 ps, 0 slew and 0 load violations
   eco: input port rst_n buffered by rst_n_port_buffer26078
   eco: setup 9.8 ps, hold 10.8 ps, 0 slew and 0 load violations

OpenROAD's check over the side edges of that final DEF gives the same 20
markers, all of five top nets alone (Lef58EolKeepOut 15, Lef58SpacingEndOfLine
2, Metal Spacing 3). On the layout of cc9c501 the same check found 10 such
single-net markers besides the 324 at the slices, and sign-off's routing check
listed only the 324.

Whole sign-off run of the layout of commit abe48bf
--------------------------------------------------

``signoff run signoff/sumatra_l2.toml --release -j 10`` on that layout (101
minutes, ``runs/sumatra_l2/signoff_pin_stubs.txt``) passed 28 checks: the
routing check now passes (no end-of-line keep-out at the slices), and so does
the port buffer item. It failed two:

.. code-block:: text

   FAIL  drc          3 of 4 items passed
         fail rule/M2.S.6: 3 of 'Min. corner-to-corner spacing between two M2 : 20nm' at
              (268.83, 198.71) in sumatra_l2, (535.67, 160.91) in sumatra_l2, (535.67, 167.39) ...
   FAIL  record       21 of 22 items passed
         fail cell_area_um2: 11347, recorded as 11664 (within 233)

* The M2 markers lie 1.07 um inside the east edge of a slice (253.81 um in
  slice coordinates), at the end of the slice's M2 rails on its core's edge,
  where top M2 runs into the slice's margin to reach the top's own M3 there.
  The deck's M2 corner rule is not one that the router knows. The abstract now
  closes M2 from 0.25 um outside to 0.03 um inside the core's west and east
  edges over the rows' height (commit b17f897); on the same placement and tree
  the route stage gave 4 gcells over, +8.9 ps and +10.1 ps after its repair,
  and no marker.
* The standard-cell area after the ECO stage came out 2.7% under the figure
  recorded from the layout of cc9c501, beyond the record's 2%: the repair of
  this layout added fewer cells. The figure was recorded again from the layout
  of b17f897 by ``signoff run signoff/sumatra_l2.toml --only placement --record``.

Whole sign-off run of the layout of commit b17f897
--------------------------------------------------

``signoff run signoff/sumatra_l2.toml --release -j 8`` on that layout (107
minutes, ``runs/sumatra_l2/signoff_rail_band.txt``) passed 29 checks: the DRC
deck found no marker in its 673 windows (the M2 band worked), the routing
check, LVS, slack (setup +11.3 ps at SS, hold +11.1 ps at FF), IR drop (1.78%
on VDD, 2.02% on VSS against 2.1%), power (474.7 mW, 463.6 mW of it in the
macros), clocks and the record passed. It failed one:

.. code-block:: text

   FAIL  electrical   11 of 13 items passed
         fail slew/func/SS: 7 pins over; worst load_slew17/A 0.3504 ns (at most 0.32),
              _37416_/A 0.3495 ns (at most 0.32)
         fail slew/scan_shift/SS: 7 pins over; ...

The flow's own extraction had found no slew violation there: sign-off's reads
a few long nets slower. The ECO stage's repair now keeps 12% of each slew and
load limit in hand (commit c4c00d8); on the same routed top it added 13
buffers and resized 13 cells, and setup and hold stayed at +11.4 ps in the
flow's timing.

``signoff run signoff/sumatra_l2.toml --only slack,electrical`` on the layout
of c4c00d8 (its own ``--out``) gave the same seven pins, with the same worst
slews (``load_slew17/A`` 350.4 ps, ``_37416_/A`` 349.5 ps) and the same slack:
the margin did not touch them. Both pins hang on net ``_16618_``, driven by an
``INVx1_ASAP7_75t_R`` over about 80 um (19.8 fF of wire, six loads between
(272, 20), (272, 68) and (304, 3) um), which the flow's own extraction reads
well inside the limit: its worst slew in the whole top at SS is 170.9 ps
(``ctl_words_leaf_9/A``). The two extractions differ by about a factor of two
on that net, so a margin on the flow's figure cannot close it; the next step
is to find where the wire of ``_16618_`` runs (over a slice, where sign-off's
extraction may count more load than the flow's) and to size its driver or
buffer it on that reading. The slew rows stay on the pending list.

Read in the flow's timer with sign-off's own parasitics of that layout
(``parasitics/SS.spef`` and ``FF.spef`` of the ``--only slack,electrical``
run), the top's worst slew at SS is 210.4 ps (``ctl_words_leaf_9/A``), and
``_16618_`` carries 19.1 fF of wire: the parasitics agree, and the factor of
two lies in how the two timers read the slew of that net's driver and loads.
That is where the next session starts.

The ECO stage now takes ``INVx3_ASAP7_75t_R`` for that driver, ``_37413_``,
and holds it there (commit 1e29307); the route stayed clean and the flow's
setup and hold stayed at +11.4 ps. ``signoff run signoff/sumatra_l2.toml
--only slack,electrical`` on that layout (``runs/sumatra_l2/signoff_slew_upsize.txt``)
found no pin over a slew or load limit, and failed only on the two pending
slew rows, which had nothing left under them and were taken off; slack passed
with setup +11.0 ps and hold +11.1 ps. No whole run has judged the layout of
1e29307 yet (about 107 minutes).

The factor of two was later traced to the constraints, not to the timers:
``_16618_`` is the inverted ``scan_mode``, which the top's flow held at 0 in
every stage, so its timer saw a constant net with no slew. Read with
``scan_mode`` free, the flow's timer gives 348.6 ps there with sign-off's
parasitics. The ECO stage now repairs slew and load with ``scan_mode`` free,
and the upsizing list is gone (commit cc195a0,
``runs/sumatra_l2/scan_mode_slew.rst``).
