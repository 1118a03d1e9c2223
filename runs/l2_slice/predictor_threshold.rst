Way predictor threshold on the half-capacity workload
=====================================================

The enables check (``make check-enables``) ran the half-capacity workload of
the workloads specification, seed 1, with every slice as its routed netlist
(commit 47ab136 layout) inside the top's RTL. It failed:

.. code-block:: text

   FAIL: 58726 enables at beat 0 over 42425 accesses = 1.384 per access, limit 1.25

Every slice lay between 1.372 and 1.392. The predictor keeps the previous MRU
way awake after a single change of MRU (``ADD_AFTER`` = 1), and the workload's
sets with two live lines switch often enough that the second way is awake for
most accesses, so two macros are enabled at beat 0.

The same run on copies of the RTL with other thresholds, with the probe of the
check and nothing else changed:

============= ======================= ==================================
ADD_AFTER     enables per access      slice bench ``+test=latency``
============= ======================= ==================================
1 (built)     1.384                   pass
2             1.239                   not run
3             1.198                   fails: predicted hit latency 7
============= ======================= ==================================

At 3 the top bench's latency, random, hazards and capacity runs and every
other slice run passed. The slice latency run fails because it counts a hit
in either of the last two ways used in a set as predicted, which holds only
for ``ADD_AFTER`` = 1. The threshold and that rule of the bench must change
together, followed by a new slice layout and sign-off, so the figure stands
on the pending list for this revision. The workload was not changed.

Rebuild at ADD_AFTER = 2, kept apart
------------------------------------

The threshold was then changed to 2 together with the slice bench's rule,
which now follows the awake mask as the specification states it for any
threshold, and the top bench's latency run (commits 0ddab74 to 95649cb,
kept apart from this revision). The predictor's counters add 668 cells
(19,906 against 19,238), and the slice floorplan holds the frozen outline
instead of sizing the die from the netlist (commit f0e834c). On that branch:

- ``make check-enables`` on the routed slice netlist gives 1.239 per access
  (52,561 enables over 42,425 accesses; the slices lie between 1.227 and
  1.250).
- The slice's whole sign-off run passes: setup +56.1 ps at SS, hold +7.0 ps
  at FF, static drop 0.218%. Both benches keep their mutant scores and
  coverage.
- The top built on that slice with the flow of this revision reached
  -117.6 ps at global route, on the paths from the core reset synchronizer
  to ``req_ready`` and ``rsp_valid``, and stopped at the route stage's gate.
  Routed by hand past the gate, it missed setup by 22.9 ps on the same paths
  after the ECO stage's repair, and a second round gained nothing.

The threshold change therefore waits for a top that closes on the new slice,
and the built design stays at ADD_AFTER = 1 with the figure on the pending
list.

Threshold of 3 with the benches' reference predictor
----------------------------------------------------

The threshold and the benches' rule were changed again in this revision.
``make check-enables-rtl`` runs the same workload and probe with the slice's
RTL inside the top's RTL, on each seed of ``ENABLES_SEEDS`` (1, 2 and 3), and
counts the READ hits outside the prediction. The check now fails when the
worst seed or any slice of any seed is over 1.25. The bench's seed moves only
the APB clock's phase, and the request stream is the fixed file of the
workload, so every seed gives the same figures at every threshold (seeds 1 to
5 were run at 1 to 3).

============= ============ ================ ============== ==================
ADD_AFTER     per access   slices           READs with     READ hits outside
              (worst seed)                  two ways       the prediction
                                            predicted
============= ============ ================ ============== ==================
1             1.384        1.372 to 1.392   10,187         6,882 (20.7%)
2             1.239        1.227 to 1.250   2,053          8,851 (26.6%)
3             1.198        1.190 to 1.203   172            8,979 (27.0%)
4             1.195        1.188 to 1.202   33             9,012 (27.1%)
============= ============ ================ ============== ==================

At 2 the worst slice (``u_slice5``) sits at the limit, so 3 was chosen, with
``DROP_AFTER`` left at 1. Each seed at 3:

.. code-block:: text

   slice                                    macros  accesses  enables per access
   sumatra_l2_tb.dut.u_slice0                    8      5234     6277      1.199
   sumatra_l2_tb.dut.u_slice1                    8      5221     6252      1.197
   sumatra_l2_tb.dut.u_slice2                    8      5451     6489      1.190
   sumatra_l2_tb.dut.u_slice3                    8      5258     6281      1.195
   sumatra_l2_tb.dut.u_slice4                    8      5210     6253      1.200
   sumatra_l2_tb.dut.u_slice5                    8      5265     6336      1.203
   sumatra_l2_tb.dut.u_slice6                    8      5398     6474      1.199
   sumatra_l2_tb.dut.u_slice7                    8      5388     6446      1.196
   PASS seed1: 50808 enables at beat 0 over 42425 accesses = 1.198 per access, slices 1.190 to 1.203, limit 1.25
   PASS: worst of 3 runs 1.198 per access (seed1), worst slice 1.203 (sumatra_l2_tb.dut.u_slice5, seed1), limit 1.25
   seed1: 33221 READ hits, 8979 outside the prediction (27.0%), 172 READs with two ways predicted

The only routed slice at hand was the layout at 2 from the rebuild above.
``make check-enables`` on it gives 1.239 on all three seeds, slices 1.227 to
1.250, the RTL's figures exactly. As a check on how much the choice depends
on this one stream, the workload's script was run with its seed set to 2 and
3 instead of 1. Those streams are not the workload and were kept out of the
repository. They gave 1.364 and 1.379 at 1, 1.212 and 1.223 at 2 (worst
slices 1.220 and 1.236), and 1.179 and 1.189 at 3 (worst slices 1.188 and
1.196).

Both benches now keep a model of the predictor written from the rule of the
specification, stepped by every READ or WRITE hit and every FILL, and class a
measured READ hit as predicted exactly when its way is in the model's awake
mask less the disabled ways. The slice bench's latency run alternates each
upper way with its lower way until the second way is added and then drops it
again, so that it tells 1, 2, 3 and 4 apart. With the model set to 3 it fails
on the RTL at 1, 2 and 4 and passes at 3, and with the model set to each of
those values it passes on the RTL of the same value, with ``DROP_AFTER`` at 2
and 3 as well. After the eight fills of each set, the top bench's latency run
reads ways 6, 7 and 6, which adds the second way by the third change of MRU
way, and then way 0. At 3 it measures 512 predicted hits at 12 cycles and
1,536 outside the prediction at 14. It fails on the RTL at 1, 2 and 4 and
passes when its model is set to the RTL's value.

A first form of the top's run read way 6 and then way 0 twice. Its function
sign-off caught 26 of 30 mutants in the main draw and 16 of 20 in the control
draw, one fewer in each than at 1, and the two new survivors were in the
predictor:

.. code-block:: text

   note: survivor 22 (all): rtl/l2_way_pred.sv:54: u_slice3.u_way_pred.mru_onehot[0] inverted (Yosys's $shl, pin Y, bit 0 of 8)
   note: survivor 101 (control): rtl/l2_way_pred.sv:110: u_slice7.reset_n stuck at 0 in '!rst_n', in the logic of u_slice7.u_way_pred.g_set[49].set_load

At 3 that run never had a second way awake, so neither fault could show.
The run now reads ways 6, 7, 6 and 0, and both faults, put into a copy of the
RTL for every slice, fail it, while the first form passed them.

The enables check's selftest now also sees it fail on a slice over the limit
with the total under it, on a seed list whose second run is over the limit,
and on ``check-enables-rtl`` with the RTL at 1:

.. code-block:: text

   enables_slice: failed as it must: FAIL enables_slice_over: slice tb.dut.u_slice0 1.500 per access, limit 1.25
   enables_seeds: failed as it must: FAIL: worst of 2 runs 1.500 per access (seed2), worst slice 1.500 (tb.dut, seed2), limit 1.25
   enables_add_after_1: failed as it must: FAIL: worst of 2 runs 1.384 per access (seed1), worst slice 1.392 (sumatra_l2_tb.dut.u_slice5, seed1), limit 1.25

The two flat timing cases of the selftest did not run here, because this
build folder holds no routed top.

The function part of sign-off (lock, design, bench, coverage, mutants) was
run on the slice at commit 616443f, whose slice files are those of 4bca1f5,
and on the top at 4bca1f5:

.. code-block:: text

   signoff 1.6d: l2_slice (block, asap7); logs in /var/cache/sumatra_pred/signoff_slice_fn
   PASS  design       14 of 14 items passed, 30 s
   PASS  bench        12 of 12 items passed, 68 s
   PASS  coverage     3 of 3 items passed, 72 s
   PASS  mutants      2 of 2 items passed, 161 s
           note: survivor 100 (control): rtl/l2_tag_lookup.sv:227: reset_n stuck at 1 in 'd_valid <= 1'b0;', in the logic of u_tag_lookup.d_valid
   SIGNOFF PARTIAL l2_slice (not signed off): 4 passed; not applicable: lock

   signoff 1.6d: sumatra_l2 (block, asap7); logs in /var/cache/sumatra_pred/signoff_top_fn
   PASS  design       14 of 14 items passed, 16 s
   PASS  bench        15 of 15 items passed, 123 s
   PASS  coverage     3 of 3 items passed, 145 s
   PASS  mutants      2 of 2 items passed, 1141 s
           note: survivor 7 (all): rtl/l2_bist.sv:156: u_slice0.u_bist.rst_n stuck at 1 as the condition of 'if (!rst_n) begin', in the logic of u_slice0.u_bist.data_value
           note: survivor 20 (all): rtl/l2_way_pred.sv:120: bit 6 of a constant inverted in 'if (!rst_n) begin', in the logic of u_slice0.u_way_pred.g_set[2].plru_q (Yosys's $mux, pin A, bit 6 of 7)
           note: survivor 29 (all): rtl/l2_clock_ctrl.sv:87: bit 0 of 'hold - 3'd1' inverted in 'hold <= hold - 3'd1;', in the logic of u_clock_ctrl.g_slice[3].hold (Yosys's $mux, pin B, bit 0 of 3)
           note: survivor 90 (control): rtl/l2_clock_ctrl.sv:107: bit 0 of a constant inverted in 'if (!rst_n) begin', in the logic of u_clock_ctrl.g_slice[1].response_enable_q
           note: survivor 91 (control): rtl/l2_bist.sv:188: 'state == SETTLE' stuck at 0, in the logic of u_slice6.u_bist.active
           note: survivor 104 (control): rtl/l2_tag_lookup.sv:459: u_slice2.u_tag_lookup.walk_row[3] inverted (Yosys's $dff, pin Q, bit 3 of 6)
   SIGNOFF PARTIAL sumatra_l2 (not signed off): 4 passed; not applicable: lock

Both levels keep the mutant scores and coverage of the design at 1: the
slice catches 30 of 30 and 19 of 20 mutants with 98.95% of lines and 98.50%
of branches covered, and the top 27 of 30 and 17 of 20 with 99.25% and
97.76%. The latency figures stay at 5 and 7 cycles at the slice port and 12
and 14 at the cache ports.

The change is in commits 616443f (threshold and both benches), 4b2086c,
3c48f88 and 2727b25 (enables check and its selftest), fb7f195 (the
specification's predictor section and the interface's latency section), and
8a48061 and 4bca1f5 (the top's latency run). The slice was not synthesized or
laid out again at 3, so the figure of record, from the routed slice netlist
on three seeds, is still to come. The counters have the same width at 3 as
at 2, so the rebuild at 2 above is the nearest guide to their cells and to
the top's timing on the reset synchronizer's paths. Three documents still
describe the design at 1 and were not changed here: the workloads
specification, section Latency, which names the seventh line read in the
top's run a predicted hit, the specification's Storage section with the cell
and register counts of the slice, and the README.

Further streams on the release 1.1 slice
----------------------------------------

The enables check's seeds 1, 2 and 3 gave the same counts because the
testbench's ``+seed`` sets only the phase of ``pclk``, while every run replays
the one committed stream, the stream on which ``ADD_AFTER`` was chosen. The
streams of generator seeds 2 and 3 above were run at RTL only and not kept.

The generator now takes ``--seed`` and writes ``half_workload_seed<N>.txt``
beside the workload's stream, with its command in the first line, and the
streams of seeds 4, 5 and 6 are committed. Seeds 2 and 3 were left out
because their figures were seen while the threshold was chosen. A generator
seed changes the lines chosen, their opcodes, the order of the requests and
the data. ``make check-enables`` runs each further stream on the routed
netlists in a folder of its own and reports it beside the workload, not held
to the limit, for the reasons given in the workloads specification, section
Check and further streams. The workload's stream at seed 1 is unchanged, and
so is its figure of record.

The run used commit 6cdee20 and the routed slice netlist of release 1.1
(layout of commit a6bdd1b, sha256 9151c0afbda15bdd..., the netlist of commit
691d57a), inside the top's RTL:

.. code-block:: text

   make check-enables LAYOUT_RESULTS= SLICE_FINAL=/var/cache/sumatra_clean/l2_slice/final/final

======== ========= ======== ======== ========== ===================== ========
run      generator accesses enables  per access worst slice           run
         seed                                                         time
======== ========= ======== ======== ========== ===================== ========
seed1    1         42,425   50,808   1.198      1.203 (``u_slice5``)  45 s
seed2    1         42,425   50,808   1.198      1.203 (``u_slice5``)  44 s
seed3    1         42,425   50,808   1.198      1.203 (``u_slice5``)  43 s
stream4  4         42,451   49,841   1.174      1.183 (``u_slice4``)  48 s
stream5  5         42,439   51,010   1.202      1.207 (``u_slice2``)  44 s
stream6  6         42,442   49,835   1.174      1.180 (``u_slice1``)  48 s
======== ========= ======== ======== ========== ===================== ========

The seed runs use the testbench's seed on the workload's stream, and the
stream runs use testbench seed 1. Each run's accesses equal the requests of
its stream. The whole target took 296 s, counting included.

.. code-block:: text

   UNDER stream5: 51010 enables at beat 0 over 42439 accesses = 1.202 per access, slices 1.197 to 1.207, limit 1.25 (reported, not held)
   further streams, reported and not held to 1.25: stream4 1.174 (worst slice 1.183), stream5 1.202 (worst slice 1.207), stream6 1.174 (worst slice 1.180)
   PASS: worst of 3 runs 1.198 per access (seed1), worst slice 1.203 (sumatra_l2_tb.dut.u_slice5, seed1), limit 1.25; further streams not held, 0 of 3 over the limit

The four streams were also run by hand in the slice's RTL inside the top's
RTL, with the file list of ``make check-enables-rtl`` and each stream in a
folder of its own. The enables and accesses equal the netlist's in every
slice of every stream, and each run took 3 to 4 s.

========= ========== ============== ================
generator per access READ hits      READs with two
seed                 outside the    ways predicted
                     prediction
========= ========== ============== ================
1         1.198      8,979 (27.0%)  172
4         1.174      8,031 (24.2%)  138
5         1.202      9,120 (27.4%)  222
6         1.174      8,073 (24.2%)  106
========= ========== ============== ================

``make check-selftest``, run with the release 1.1 views and routed netlists
(596 s), passed. Its 20 earlier cases still fail as they must, and it adds an
uncounted further stream, a missing stream file and a further stream over
the limit that must show on the verdict line:

.. code-block:: text

   enables_stream_unread: failed as it must: FAIL: 1 of 2 runs could not be counted (stream4)
   enables_stream_missing: failed as it must: FAIL: missing tests/cases/half_workload_seed9.txt
   enables_stream_over: passed and shows the stream over the limit

Not checked: ``make check-enables-rtl`` still runs the workload's stream
alone, so the table above is not repeated by a target. No self-test case
feeds the check a run whose log shows another request count than its
stream's. The further streams were run at ``ADD_AFTER`` = 3 only.
