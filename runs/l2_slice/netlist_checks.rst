Project checks on the netlists of commit 691d57a
================================================

The project's own checks ran on the routed slice netlist of the layout built
at commit 691d57a (``build/l2_slice/final/final.v``, sha256 9151c0afbda15bdd...) and,
where a check needs the top, on the top netlist that the ECO stage of the same
commit wrote before its extraction stopped on five shorts
(``build/sumatra_l2/final/final.v``, sha256 8b74b7f229d996cb...,
``runs/sumatra_l2/port_rtl_layout.rst``). That top netlist carries the
ECO stage's repairs and has no parasitics, so the checks below show function
only, and no timing, power or SLVT figure of this top exists.

========================== ======================================================== ========
check                      result                                                   level
========================== ======================================================== ========
``make check-enables``     1.198 per access on the workload's one committed stream  slice in
                           (bench seeds 1 to 3, which move only the phase of        top RTL
                           ``pclk``), slices 1.190 to 1.203, limit 1.25
``make check-bist``        BIST started through APB, done and passing in all eight   slice,
                           slices, at both levels                                   top
``make check-x-netlist``   no control output unknown after reset                    slice,
                                                                                    top
``make check-scan``        8 slice chains of 1,096 to 1,097 registers and 9 top      slice,
                           chains of 146 to 10,558 registers shift over their        top
                           traced length
``make check-pin-vias``    fails: most edge pin shapes have a slice via within the  slice
                           cut spacing (listed miss, ``runs/l2_slice/pin_vias.rst``)
========================== ======================================================== ========

.. code-block:: text

   PASS: worst of 3 runs 1.198 per access (seed1), worst slice 1.203 (sumatra_l2_tb.dut.u_slice5, seed1), limit 1.25
   PASS slices: BIST done in every slice, failed in none
   PASS top: BIST done in every slice, failed in none
   PASS: l2_slice, no control output unknown after reset
   PASS: sumatra_l2, no control output unknown after reset
   PASS: 8 chains of l2_slice shift over their traced length
   PASS: 9 chains of sumatra_l2 shift over their traced length

Not run on this revision's top, for want of a routed database with
parasitics: flat timing, idle power, SLVT share and the clock report.
