M8 and M9 strap spacing
=======================

The top's route stage reported 456 spacing markers between the VDD and VSS
straps on M8 and M9 after fill, in every layout since the first route, and the
DRC deck flagged none of them. The straps were 1.6 um wide on a 2.5 um step,
so each pair stood 0.9 um apart:

.. code-block:: text

   violation type: Metal Spacing
     srcs: net:VDD net:VSS
     bbox = (6.3370, 8.3150) - (572.9370, 9.2150) on Layer M8

The technology LEF's spacing table for M8 and M9 asks 1.0 um beside a wire of
1.0 um or wider over a parallel run of 1.8 um or longer. The straps keep their
2.5 um step, which lines three straps of each rail up under every 16 um bump
on the 50 um array, and are now 1.5 um wide, 1.0 um apart
(``flow/sumatra_l2/pdn.tcl``, commit 1c5e4bd).

The whole top flow then ran again on the unchanged RTL and slice of commit
e595fd9, and its sign-off ran for the grid, the IR drop and the slack
(``signoff run signoff/sumatra_l2.toml --only grid,ir,routing,slack``; the
routing check was stopped unfinished to free the machine).

=============================== ==================== ====================
figure                          e595fd9, 1.6 um      1c5e4bd, 1.5 um
=============================== ==================== ====================
router markers after fill       477 (456 on M8, M9)  21 (none on M8, M9)
static IR drop, VDD / VSS       1.90% (worst rail)   1.76% / 2.01%
sign-off grid                   pass                 pass
sign-off setup WNS (SS, func)   +13.1 ps             -0.8 ps
=============================== ==================== ====================

The IR drop rose by 0.11 points on VSS and stays within the top's share of
2.1%. The 21 markers that remain are the ones at slice side pins seen in every
earlier layout (12 of them M6 spacing).

The placement moved with the new grid (WNS -46.0 ps after placement against
-76.3 ps, -110.0 ps after the tree, -45.6 ps at global route after repair
with one gcell over capacity), and sign-off's slack failed by 0.8 ps on a
single endpoint:

.. code-block:: text

   fail setup/func/SS: -0.000834 ns (at least 0), req_valid to
     u_router.u_port_stage.u_main_gate.u_icg/ENA; 1 of 30945 endpoints miss

This is the request port's clock-gate enable, fed from ``req_valid``, which
swung by up to 300 ps between earlier placements. It is the path that the
register-formed gate enables of the next RTL remove, so this layout was not
taken further.
