Top from placement to its first routed layout
=============================================

The top was taken through the clock tree, global and detailed routing, the
ECO check and finishing to a GDS merged with the slice's own (commit
cc4ea3b). Two runs of detailed routing stopped before this one. The first
found 2,160 slice pins off the routing tracks of their layers:

.. code-block:: text

   [ERROR DRT-0073] No access point for u_slice4/req_ready (l2_slice). 2160 pins have none

The slices were then placed with their origins on the pitch of their pin
layers (88304f2), after which every slice pin lies on a track. The second
stopped at the flow's own guard on one global-route cell over capacity; the
clock tree was allowed up to 100 ps of skew on its far paths (b08b8d2) and the
next run routed.

========================== ==================== =====================
figure                     placement            routed, extracted
========================== ==================== =====================
worst setup slack (SS)     -5.4 ps              -2.8 ps
total negative slack       -10.0 ps             -3.1 ps
worst hold slack           not timed            +19.0 ps
router markers             none yet             469
cell and macro area        268,584 um2          270,667 um2
========================== ==================== =====================

The remaining setup miss is the enable of the output stage's skid clock
gate. Of the 469 router markers, 456 are spacing between the VDD and VSS
straps on M8 and M9 and 13 lie on M6, so the bump grid's strap width and
pitch must change before the next route. The first whole sign-off run of the
top was still in its DRC step when this revision was recorded, so its
verdict, static IR drop and port slack are not in this record.
