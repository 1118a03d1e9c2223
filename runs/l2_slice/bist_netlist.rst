Memory BIST on the routed netlists
==================================

``make check-bist`` runs the top testbench's bist run (``+test=bist``, seed 1)
on the routed netlists. The testbench starts BIST through APB in slices 0 to
3, then 4 to 7, then all eight, polls STATUS until every started slice shows
bist_done, compares bist_fail with the slices expected to fail, and ends with a
core reset during a BIST, after which STATUS must read 0. The check runs this
twice: level ``slices`` puts the routed slice netlist in place of every slice
inside the top's RTL, and level ``top`` runs the routed top with its eight
routed slices. Both run with the kit's cell models, without timing
(``-nospecify``). The check passes only on BENCH PASS, all three rounds, and
every slice started twice, done twice and failed exactly as expected.

The check ran from commit 201c3e0 on these netlists of the current layouts.
The top's netlist was copied into ``build/inputs/`` before the runs, so that
a later route of the top could not change it during them. The slice's netlist
was written again with the same content at 06:22:58, between runs.

=================================== =================== ================================================================
file                                written (UTC)       sha256
=================================== =================== ================================================================
``build/l2_slice/final/final.v``    2026-12-26 05:49    d95e4a8fba2ff7fd98e5ecab5497a302df1fe8c10abbb38d7088e422182655cc
``build/sumatra_l2/final/final.v``  2026-12-26 06:18:48 c20c251c082043a611f22dedd312be8ecd8b12ea3171115e96f99fc1b07d8447
=================================== =================== ================================================================

.. code-block:: text

   make check-bist SLICE_FINAL=build/l2_slice/final/final TOP_FINAL=build/inputs/sumatra_l2_final

Both levels passed with the same STATUS reads:

.. code-block:: text

   bist: mask 0f done after 3594.3 ns, STATUS done 0f fail 00
   bist: mask f0 done after 3594.1 ns, STATUS done ff fail 00
   bist: mask ff done after 3584.7 ns, STATUS done ff fail 00
   bist: core reset after 2000 cycles of BIST, STATUS done 00 fail 00
   PASS slices: BIST done in every slice, failed in none
   PASS top: BIST done in every slice, failed in none

Fault runs
----------

With ``FAKERAM_FAULTS`` defined, a macro model takes one stuck-at cell from
the plusargs ``+fakeram_fault`` (the instance path), ``+fakeram_fault_row``,
``+fakeram_fault_bit`` and ``+fakeram_fault_value``, and prints a FAULT line
when it matches. Without the define the models are unchanged. The bench's
``+bist_fail`` gives the slices (a hex mask) whose BIST must report a fail.
The check passes these on as ``BIST_FAULT`` and ``BIST_FAIL``, and fails when
no instance took the fault. The faulty rows lie in set 62, which the bist
run's own traffic never uses, so only BIST can see them.

Each fault run covered both levels, with the same netlists:

====== ======= ====== ============= ===================== ====================
slice  started done   fail, no      fail, data way 2      fail, tag macro
                      fault         row 250 bit 77 at 1   row 62 bit 200 at 0
                                    in slice 5            in slice 2
====== ======= ====== ============= ===================== ====================
0      2       2      0             0                     0
1      2       2      0             0                     0
2      2       2      0             0                     2
3      2       2      0             0                     0
4      2       2      0             0                     0
5      2       2      0             2                     0
6      2       2      0             0                     0
7      2       2      0             0                     0
====== ======= ====== ============= ===================== ====================

.. code-block:: text

   FAULT sumatra_l2_tb.dut.u_slice5.u_data_array.g_way[2].u_ram.u_macro row 250 bit 77 stuck at 1
   bist: mask f0 done after 3594.1 ns, STATUS done ff fail 20
   bist: mask ff done after 3584.7 ns, STATUS done ff fail 20
   PASS slices: BIST done in every slice, failed in mask 20
   PASS top: BIST done in every slice, failed in mask 20

The core reset at the end cleared the fail bit in both fault runs. A fault
whose path names no instance (``u_slice9``) failed the check as it must.

``check-selftest`` now runs the data fault on level ``slices`` without
``BIST_FAIL``, so the check must fail. Run alone through the selftest's own
case:

.. code-block:: text

   bist_stuck_cell: failed as it must: FAIL slices: BENCH FAIL BIST reports fail 20, expected 00 (test=bist seed=1 time=13781.555 ns cycle=13782)

Run times
---------

======================================= ==============
run                                     wall time
======================================= ==============
bist run, level slices                  5 to 7 s
bist run, level top                     5 to 8 s
``make bench-top-bist`` (RTL)           2 s
``make verilate-sumatra_l2``            1 min 53 s
======================================= ==============

With the fault off, ``make bench-top-bist`` and ``make bench-slice-bist``
pass, and ``make verilate-sumatra_l2`` builds a testbench whose bist run
passes.

Not run
-------

The rest of ``check-selftest`` was not run with the new case. The netlist
runs have no timing, so they show function only. Seed 1 alone was run, the
faults were single stuck-at cells (no coupling or address faults), and the
tag fault was run by hand, not as a selftest case. The slice testbench's bist
run was not run on the netlist.
