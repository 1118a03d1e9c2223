Project checks on the routed top of commit b17f897
==================================================

The project's own checks ran on the final databases built by make at commit
b17f897: the slice of commit 691d57a (unchanged since) and the top routed on
the slice abstract with side strips, south keep-outs, side pins that carry
their own stub and M2 closed across the rows' ends
(``runs/sumatra_l2/side_pin_abstract.rst``), with ``rst_n`` buffered by the
ECO stage. Each ran alone by its make target, one after another, beside the
top's whole sign-off run; logs under ``build/checks_s5e/`` of that build. The
same checks had passed on the layouts of commit cc9c501 (SLVT 5.51%, idle
9.30%, flat setup +5.8 ps and hold +9.3 ps) and abe48bf (SLVT 4.96%, idle
9.04%, flat setup +3.9 ps and hold +9.3 ps).

===================== ====== ======= ================================================================
check                 result time    figure
===================== ====== ======= ================================================================
check-slvt            PASS   7 s     SLVT 4.91% of 304,267 top cells (limit 28%); slice 1.87%
check-pin-vias        PASS   5 s     526 edge pin shapes, closest slice via 36 nm from where a top
                                     via can land (V3, spacing 34 nm)
check-clocks          PASS   171 s   clk at the top: insertion 508.6 to 805.8 ps at SS, 308.3 to
                                     457.1 ps at FF over 14,263 sinks; pclk 130.2 to 152.7 ps at SS
check-x               PASS   6 s     no control output unknown after a minimum-length reset, RTL and
                                     final netlists of both levels
check-scan            PASS   40 s    8 slice chains of 1,096 to 1,097 flops, 9 top chains of 10,549 to
                                     10,558 flops with the slices and one of 146, all shift without
                                     mismatch
check-bist            PASS   13 s    BIST started from APB on the final netlists, rounds 0f, f0 and ff:
                                     done in every slice, no fail, at both levels
check-idle-power      PASS   1617 s  idle 3.9014 mW against full load 42.9604 mW of standard cells at
                                     TT, 9.08% (limit 15%)
check-flat-timing     PASS   1157 s  top with its eight routed slices flat, each with its SPEF: setup
                                     +6.7 ps at SS and hold +9.3 ps at FF (func); scan_shift setup
                                     +475.5 ps, hold +9.3 ps
check-floorplan       PASS   3 s     slice 54.88% placed, 8 chains; top 10 channels of 11.760 to
                                     11.952 um
===================== ====== ======= ================================================================

The flat hold slack at FF (+9.3 ps) is the same in both modes and about 1 ps
below the top's own hold repair margin; the flat run reads the router's
extraction of each level, not sign-off's.

BIST at the top, from its log:

.. code-block:: text

   bist: mask 0f done after 3594.3 ns, STATUS done 0f fail 00
   bist: mask f0 done after 3594.1 ns, STATUS done ff fail 00
   bist: mask ff done after 3584.7 ns, STATUS done ff fail 00
   bist: core reset after 2000 cycles of BIST, STATUS done 00 fail 00
   PASS top: BIST done in every slice, failed in none

The stuck-cell case of ``make check-selftest`` (a fault planted in one data
macro's model of slice 5, run on the slice netlist of 691d57a at commit
cc9c501) made only that slice's BIST fail: ``FAIL slices: BENCH FAIL BIST
reports fail 20, expected 00``; all 40 bad inputs of the self-test failed as
they must.

The layout of commit 1e29307
----------------------------

After the ECO stage upsized ``_37413_`` (one cell changed), the same checks ran
again on the final databases of commit 1e29307 (logs under
``build/checks_s5f/``) and all passed: SLVT 4.91% of 304,267 cells, pin vias,
clock report, four-state check at both levels, scan shift through all 17
chains, BIST at both levels, floorplan, idle standard-cell power 9.08% of full
load at TT (3.9015 against 42.9604 mW), and flat timing with setup +5.7 ps at
SS and hold +9.3 ps at FF in ``func``.
