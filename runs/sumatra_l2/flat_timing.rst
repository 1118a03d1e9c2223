Flat timing of the top with its routed slices
=============================================

Sign-off times the top with the slice's Liberty views, so paths inside a
slice and the real clock tree below its pins are not part of its figures. The
project's own check, ``make check-flat-timing``, links the top's routed
netlist with the eight slices as the slice's routed netlist, reads the top's
parasitics and, for each slice instance, its own copy of the slice's
parasitics (``read_spef -path``). It then times setup and hold at SS, TT and
FF in the modes func and scan_shift, one session for each corner and mode,
with the top's committed SDC of that mode. The derates (5% on cells and
nets, 10% on the memories, which have a typical view only), the clock
uncertainty (30 ps setup, 8 ps hold), propagated clocks and the port budgets
are the ones that sign-off applies. The script is ``scripts/flat_timing.tcl``
at commit f444bf7, run from ``tools/checks.mk`` at commit 8b3c17c.

This run covers the top's layout of commit 973bfa9 (signed off in
``control_word_tree.rst``) and the slice's layout of commit 47ab136. The
final views were copied into ``build/checks/flat/inputs/`` at 21:33 UTC on
2026-12-25, before the top was routed again, and timed there:

===================================== =================== ==============
file                                  written (UTC)       sha256 (start)
===================================== =================== ==============
``build/sumatra_l2/final/final.v``    2026-12-25 20:31:20 8c14958c6bda
``build/sumatra_l2/final/final.spef`` 2026-12-25 20:31:22 0a58aadd7fb2
``build/l2_slice/final/final.v``      2026-12-25 15:53:38 396286c8a1e3
``build/l2_slice/final/final.spef``   2026-12-25 15:53:39 724f295bf9ef
===================================== =================== ==============

Both layouts' DEF files are the ones whose hashes the two sign-off runs list
as inputs, so the sign-off figures below are of the same layouts.

.. code-block:: text

   make check-flat-timing TOP_FINAL=build/checks/flat/inputs/sumatra_l2/final \
     SLICE_FINAL=build/checks/flat/inputs/l2_slice/final

How the check works
-------------------

The routed netlists hold 5.5 million filler and tap instances, which have no
timing model. They are taken out of a copy of each netlist before it is read,
which leaves 285,739 cells linked. Any other cell without a model fails the
check.

The kit's clock gates pass no clock edge in the timer while ENA or SE is held
at 1, and in scan_shift every gate's SE, which scan_en drives, is held at 1.
With the kit's views a trial run of SS scan_shift left 168,475 of about
176,000 endpoints unconstrained and still reported a positive slack. The
check therefore reads copies of the sequential views in which the
clock-to-output arc of the ``ICG*`` cells has no condition, and
``check_setup`` fails the check on any unconstrained endpoint, unclocked
register, loop or clock fault. With the copies it is clean in every session.

The SDC's port budgets count from the clock arrival at a register near the
mean of the design's registers. At sign-off the slices are abstracts and only
the top's registers count. Flat, the slices' registers would count too and
move the reference of the port budgets, which in a trial eased the worst
setup at FF by 3.8 ps. The check therefore cuts the slices' clock roots while
the SDC is read and restores them after it, so that the reference is taken
among the top's registers as at sign-off.

A SPEF counts as read when every driver with a load is annotated. The 1,248
drivers without parasitics are the carry outputs (``CON``) of 156 adder cells
in each slice, which drive nothing.

Results
-------

Every session passed. Slack in ps, with sign-off's figures of the same
layouts beside them (top with the slice's views, and the slice alone):

====== ========== ======= ====== ======= ======== =============== ===============
corner mode       setup   setup  hold    failing  top sign-off    slice sign-off
                  WNS     TNS    WNS     ends     setup / hold    setup / hold
====== ========== ======= ====== ======= ======== =============== ===============
SS     func       +14.9   0      +16.7   0        +11.2 / +16.4   +68.8 / +21.3
SS     scan_shift +467.9  0      +16.7   0        +479.8 / +16.4  +5368.8 / +21.3
TT     func       +128.8  0      +10.9   0        +118.2 / +10.8  +244.9 / +10.6
TT     scan_shift +645.9  0      +10.9   0        +651.7 / +10.8  +5544.9 / +10.6
FF     func       +187.0  0      +6.3    0        +176.4 / +4.7   +336.2 / +5.3
FF     scan_shift +742.6  0      +6.3    0        +746.6 / +4.7   +5636.2 / +5.3
====== ========== ======= ====== ======= ======== =============== ===============

The worst path of each level, in func (scan_shift has the same hold paths):

====== =================== ====================== ================== =====================
corner setup inside slices setup across the pins  hold inside slices hold across the pins
====== =================== ====================== ================== =====================
SS     +60.4               +35.4                  +30.7              +71.2
TT     +194.7              +194.7                 +19.9              +37.3
FF     +267.0              +267.0                 +8.9               +17.6
====== =================== ====================== ================== =====================

The worst paths named by the check:

- Setup, SS func: ``rsp_ready`` to
  ``u_arbiter.u_output_stage.g_reset_bits.main_known[1]$_DFFE_PP_/D``,
  +14.9 ps, within the top. At TT and FF it is ``req_valid`` to
  ``u_router.u_port_stage.u_skid_gate.u_icg/ENA``, as at sign-off.
- Setup across the slice pins, SS func:
  ``u_slice4/u_rsp_out.main_valid$_SDFFE_PP0P_/QN`` to
  ``u_arbiter.grant[5]$_DFFE_PP_/D``, +35.4 ps, slice to top.
- Setup inside a slice, SS func: ``scan_in[4]`` to the first register of
  chain 4, ``u_slice0/u_way_pred.g_set[29].plru_q[0]$_SDFF_PP0_/SI``,
  +60.4 ps. The worst endpoint of u_slice7 is
  ``u_capacity.windows_held[2]$_SDFFE_PP0P_/D`` at +75.1 ps, and that of
  the other slices ``u_tag_lookup.d_victim[0]$_DFFE_PP_/D`` at +76.5 ps.
- Hold, FF: ``u_router.g_east[5].u_req_edge.main_held[106]$_DFF_P_/QN`` to
  ``u_router.g_east[4].u_req_edge.skid_data[15]$_DFF_P_/SI``, +6.3 ps,
  a shift path within the top.
- Hold inside a slice, FF: ``u_data_array.g_lb[8].data_q[33]$_DFF_P_/QN``
  to ``u_data_array.g_lb[7].data_q[33]$_DFF_P_/SI``, +8.9 ps in every slice.
- Hold across the slice pins, FF: ``scan_in[2]`` to
  ``u_slice0/u_data_array.g_wbuf[12].entry_q[43]$_DFF_P_/SI``, +17.6 ps.

Flat timing and sign-off differ at the top by up to 12 ps of setup (3.7 ps at
SS func, where setup binds) and 1.6 ps of hold, and the worst paths differ in
part. That comes from the parasitics, not from the flat view: sign-off
extracts the layout again, and the check reads the router's SPEF. The same check run on sign-off's own SPEF files of
both layouts (SS and FF, func) gave exactly sign-off's figures, +11.2 ps of
setup on ``req_valid`` to ``u_router.u_port_stage.u_main_gate.u_icg/ENA`` at
SS, +16.4 ps of hold at SS, +176.4 ps of setup and +4.7 ps of hold at FF,
with the same port budget reference registers. Inside the slices that run
read +53.3 ps of setup at SS (the ``scan_in[4]`` path) and +8.7 ps of hold at
FF (``u_way_pred.g_set[55].awake_q[1]`` to ``g_set[51].awake_q[1]/SI``).

No flat path fails. The slice's worst paths alone (+68.8 ps of setup from
``ctl_window[4]`` at SS, +5.3 ps of hold from ``ctl_capacity_mode[0]`` at FF)
start at its port budgets. Flat, the top's registers drive those pins, and
the worst paths inside the slices read +60.4 ps and +8.9 ps. Sign-off's
report of the slice alone does not give its worst path between its own
registers, so the two hold figures compare different paths.

Run time and memory
-------------------

Each session read its inputs in about 50 s and took 250 to 285 s in all, with
4.93 to 4.98 GB resident. Three sessions at a time (``FLAT_JOBS``, 14.9 GB
together) took 552 s for the six; copying the netlists without their fillers
adds about 15 s.

.. code-block:: text

   SS.func: setup WNS 14.9 ps, TNS 0.0 ps, failing endpoints 0
   SS.func: hold WNS 16.7 ps, TNS 0.0 ps, failing endpoints 0
   SS.func: session 284.85 s, 4933412 kB
   PASS SS func
   ...
   FF.scan_shift: setup WNS 742.6 ps, TNS 0.0 ps, failing endpoints 0
   FF.scan_shift: hold WNS 6.3 ps, TNS 0.0 ps, failing endpoints 0
   FF.scan_shift: session 254.49 s, 4977696 kB
   PASS FF scan_shift

Bad inputs
----------

``make check-selftest`` runs the script twice on bad inputs, and each run must
fail. With the slice's SPEF missing it fails at once
(``FAIL SS func: missing input FLAT_SLICE_SPEF``). With the core clock cut
to 500 ps at SS it fails with a setup WNS of -486.7 ps over 52,405
endpoints. The selftest takes the current final views, which at that run
were the top as routed again after commit 973bfa9 (written 22:44 UTC) with
the same slice.

.. code-block:: text

   flat_timing_spef: failed as it must: FAIL SS func: missing input FLAT_SLICE_SPEF 'build/checks/selftest/flat/absent.spef'
   flat_timing: failed as it must: FAIL SS func: setup WNS -486.7 ps over 52405 endpoints

Not covered
-----------

- Only setup and hold (with recovery, removal and clock gate checks) were
  judged. Slew, capacitance, fanout, pulse width and the clock figures were
  not checked flat.
- The router's parasitics were used, with coupling capacitance grounded, as
  at sign-off. ASAP7 has one set of RC rules, so every corner reads the same
  SPEF. Crosstalk was not analysed.
- The memories are timed by their typical view at every corner, with the
  SDC's 10% derate, as in the flow and at sign-off.
- Ports without an input delay (``rst_n`` and ``presetn``, bounded from the
  pin instead) are left to sign-off's constraint checks.
- The top layout that was routed after commit 973bfa9 was timed only in the
  selftest's case with a 500 ps clock.

Layout of commit e595fd9
------------------------

The check ran again on the top routed with the pin keep-outs
(``pin_keepouts.rst``), as built at commit e595fd9 with the slice of commit
47ab136, straight from ``build/``, one session at a time
(``make check-flat-timing FLAT_JOBS=1``, 1,971 s). Every session passed:

========== ============ ============ ==============
corner     mode         setup WNS    hold WNS
========== ============ ============ ==============
SS         func         +13.3 ps     +19.1 ps
SS         scan_shift   +458.0 ps    +19.1 ps
TT         func         +130.6 ps    +12.5 ps
TT         scan_shift   +642.8 ps    +12.5 ps
FF         func         +185.7 ps    +4.5 ps
FF         scan_shift   +741.5 ps    +4.5 ps
========== ============ ============ ==============

No session had a failing endpoint.
