First sign-off run of the routed top
====================================

The routed top of ``first_route.rst`` (commit cc4ea3b) went through the
whole sign-off run (``make top-signoff``) after the slice's own run had passed
on the same GDS and RTL. The ECO stage ran with ``TOP_ECO_REPAIR=0``, so the
extracted top went to the GDS with its last small misses, to have a signed-off
layout early. The run took 7,700 s, most of it in the six timing sessions and
the router's check of the whole top, and gave SIGNOFF FAIL.

Note that the placement behind that layout is not the one of the earlier
placement row (-5.4 ps). Once the slices sat on the track grid, placement
gave -76.3 ps and a TNS of -1,901 ps. The clock tree then gave -96.2 ps and
-276 ps, with hold at +10.0 ps. The control words were at that point hung on a
single buffer of an early tree net.

Failing items
-------------

.. code-block:: text

   FAIL  slack        39 of 42 items passed, 2825 s
           fail setup/func/SS: -0.005668 ns (at least 0), req_valid to u_router.u_port_stage.u_skid_gate.u_icg/ENA; 2 of 30945 endpoints miss
           fail hold/func/FF: -0.000129 ns (at least 0), u_router.u_route_stage.main_held[6]$_DFF_P_/QN to u_router.u_route_stage.skid_data[2]$_DFF_P_/SI
   FAIL  clocks       14 of 16 items passed, 4266 s
           fail slew/func/TT: 233.88 ps (at most 60), u_apb_regs.ctl_parity_inject[3]$_DFF_P_/CLK; 87 of 14403 pins over
   FAIL  drc          3 of 4 items passed, 5550 s
           fail rule/V5.S.1-2-3: 4 of 'Min. spacing between V5 : 33nm' at (269.84, 59.60) in sumatra_l2
   FAIL  routing      5 of 6 items passed, 7672 s
           fail rules/Lef58EolKeepOut/M5: 2198 in routing/violations.txt: _14407_ and inst:u_slice4 at 429.168 438.251 um

The mutant scores of this run (22 of 30 and 11 of 20) come from the bench as
it stood when the run started, and the record check failed because
``runs/signoff.csv`` has no row for the top yet. Every other check passed,
LVS, static IR (1.90%, 13.3 mV), power (468 mW, 459 mW of it in the slices),
port skew (29 ps) and the levels check among them. The verdict lines are in
``signoff_first_route.txt``.

Diagnosis
---------

The setup and hold misses are within 6 ps and are the ones that the ECO stage
repairs on the extracted top.

The clock slew comes from the control words' tap. The 87 registers span a
270 um column of the centre channel (``u_apb_regs.ctl_parity_inject[3]`` sits
at y = 428.8 um, most of the others near 160 um), and one buffer at their
middle drove them all. A first fix with a leaf buffer for each dozen registers
in order of height still left 92 ps at the slow corner on
``ctl_parity_inject[0]``, because a group could span 130 um. Groups now end
at 20 um of height as well, which brings that pin to 16 ps in the tree stage's
estimate.

The routing markers are end-of-line keep-outs on M5 where the top's wires end
on the slices' south pins, next to the obstruction of the slice's abstract.
The router's own check in the route stage did not report this rule, and it
reported 456 spacing markers between the 1.6 um M8 and M9 straps, which
sign-off leaves to the DRC deck and which that deck does not judge. The four
V5 markers sit at side pins on the east edge of the west column's slices.
Neither is mended by the flow yet.

Results
-------

============================ ==================== =====================
figure                       flow, extracted      sign-off
============================ ==================== =====================
setup WNS (SS)               -2.8 ps              -5.7 ps
hold WNS (FF)                +2.9 ps              -0.13 ps
clock slew at registers (TT) not measured         234 ps, 87 pins
router markers               479 after fill       2,198 (M5 EOL rule)
DRC rule classes             not run              1 (V5.S.1-2-3, 4)
static IR drop               not run              1.90 %
cell area                    about 10,800 um2     10,355 um2
============================ ==================== =====================
