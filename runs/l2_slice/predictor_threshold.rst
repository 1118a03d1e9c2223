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
