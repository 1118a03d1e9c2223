Surviving mutants of the top testbench
======================================

The sign-off mutant check of the top, at seed 1, left three survivors among
the 30 mutants spread over every module. They were looked at with a fresh run
(``signoff run signoff/sumatra_l2.toml --only mutants``):

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 1125 s
           note: survivor 7 (all): rtl/l2_bist.sv:156: u_slice0.u_bist.rst_n stuck at 1 as the condition of 'if (!rst_n) begin', in the logic of u_slice0.u_bist.data_value
           note: survivor 20 (all): rtl/l2_way_pred.sv:120: bit 6 of a constant inverted in 'if (!rst_n) begin', in the logic of u_slice0.u_way_pred.g_set[2].plru_q (Yosys's $mux, pin A, bit 6 of 7)
           note: survivor 29 (all): rtl/l2_clock_ctrl.sv:87: bit 0 of 'hold - 3'd1' inverted in 'hold <= hold - 3'd1;', in the logic of u_clock_ctrl.g_slice[3].hold (Yosys's $mux, pin B, bit 0 of 3)

Cause
-----

None of the three changes a value at a port or in an APB register that the
specifications define. Mutant 7 changes only expected values that the BIST
never compares, mutant 20 a pseudo-LRU bit that every FILL path writes before
the tree decides a victim, and mutant 29 how long slice 3's clock runs after
its last beat, while other conditions keep it running for as long as the slice
has work. The reasoning is given in full in the specification, section
Verification. No test can catch them, so the design and the draw stay as they
are and the survivors stay listed.

Two kinds of run back this up. Each mutant was written into a copy of the RTL
in the build folder (7 and 20 in every slice, 29 in slice 3 as drawn, and a
further copy with the hold count at 0 for every slice), and each run of the
top testbench at seed 1 was traced in the simulator (``+trace``, which prints
every request, response beat and APB access with its cycle). The same was
done on the sign-off check's own mutated netlist, in its two-state build, with
no mutant and with each survivor switched on. Every trace was identical to
the design's.

==================  ===========================  ==============================
build               mutants                      runs with the design's trace
==================  ===========================  ==============================
simulator, RTL      7, 20, 29, hold count 0      11 of 11 each
two-state netlist   7, 20, 29                    11 of 11 each
==================  ===========================  ==============================

The copy with the hold count at 0 also passed every run at seeds 2 and 3.

Check added
-----------

The bist run now ends with a core reset in the middle of a March test, about
2,000 cycles after the start on an empty cache, which falls into the r1 reads
of the third element. STATUS must then read ``bist_done`` and ``bist_fail``
0 for every slice, both just after ``req_ready`` returns and once the slices
are idle, and each slice must answer a READ. The interface specification
requires this of a core reset (BIST status cleared, a running BIST abandoned
and not restarted), and no run had checked it.

The check was seen to fail on a copy of the RTL in which ``data_check`` of
``l2_bist`` keeps its value through the reset, at seeds 1 and 2:

.. code-block:: text

   BENCH FAIL STATUS bist_done 00 bist_fail ff after a core reset during BIST (test=bist seed=1 time=26369.207 ns cycle=26369)

It passes on the design, on the copy with mutant 7 and on the sign-off
netlist with mutants 7, 20 and 29, as the reasoning for mutant 7 predicts. It
adds about 6 us of simulated time to the bist run (23 to 29 us).

Results
-------

==========================  ============  ==============
draw at seed 1              before        after
==========================  ============  ==============
all modules                 27 of 30      27 of 30
control logic               17 of 20      17 of 20
survivors (all modules)     7, 20, 29     7, 20, 29
==========================  ============  ==============

With the new check, ``signoff run signoff/sumatra_l2.toml --only
lock,design,bench,coverage`` gave design, bench (all 11 runs) and coverage
passing, lines at 99.24% and branches at 97.73%, and lock not applicable. In
the simulator every run of ``make bench-top`` passes.

Not checked
-----------

The survivors of the control group (90, the reset value of slice 1's
``response_enable_q``; 91, ``state == SETTLE`` stuck at 0 in ``active`` of
slice 6's BIST; 104, bit 3 of slice 2's tag walk row inverted) were not looked
at. No formal proof was run for the three survivors, and their traces were
compared at seed 1 only.

After the port repairs
----------------------

The sign-off run of the top on the layout of commit 06d698e, with the bench
of that commit, left three survivors in the main draw: 8 and 21, which are
mutants 7 and 20 above under the new numbering, and a new one, mutant 17,
``rtl/l2_reset_sync.sv`` line 12, ``u_core_reset_apb_sync.stage2`` never
reset. The core reset then reaches the APB side one ``pclk`` edge late, and
an access can complete at the fourth ``pclk`` edge after the fall of
``rst_n``, which the interface specification forbids. No run had an APB
access completing around a core reset. The top bench gains
``+test=reset_apb``, chained to the resets run: 48 rounds of back-to-back
APB writes and reads with ``rst_n`` falling at 16 points a quarter ``pclk``
period apart, each placed between two ``clk`` edges, since a fall with a
``clk`` edge before the next ``pclk`` edge lets the core's ready flag hide the
late synchronizer. Every read must return the value last written, whether it
completes before the reset or after the refresh. On a copy of the RTL with
the mutant in that instance alone the run fails:

.. code-block:: text

   BENCH FAIL apb_pready rose between a core reset and the refresh after it (test=resets,reset_apb seed=1 time=90531.103 ns cycle=90531)

``signoff run signoff/sumatra_l2.toml --only lock,design,bench,coverage,mutants``
with the new bench then gave:

==========================  ============  ==============
draw at seed 1              before        after
==========================  ============  ==============
all modules                 27 of 30      28 of 30
control logic               17 of 20      17 of 20
survivors (all modules)     8, 17, 21     8, 21
survivors (control)         90, 91, 103   90, 91, 103
==========================  ============  ==============

The control survivors are those listed above (103 was 104) and were not
looked at again.
