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
