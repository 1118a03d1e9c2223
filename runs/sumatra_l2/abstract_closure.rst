Slice abstract closed over the outline
======================================

The DRC deck found one M2 corner-spacing marker at (535.67, 168.74) um, 1.07 um
inside the east edge of ``u_slice6``, where top M2 wires pass through gaps of
the slice abstract's M2 obstruction next to the slice's own pin escapes. The
specification gives the slice M1 to M6 over its area, so the abstract that the
top routes against was closed over the outline in several ways
(``flow/l2_slice/pin_keepout.py``), each tried on the top of the RTL with
registered port handshakes, placed and clock-tree built once (commit
c3676ca and the slice of commit 7f98c34), with only the route stage run
again up to its gate at global route.

================================================ =========== ============
abstract read by the top's route stage           overflow    WNS after
                                                 (gcells)    GR repair
================================================ =========== ============
M1 to M6 closed, a corridor at each edge pin     about 9,000 stopped
M1 to M3 closed over the outline                 77          +1.9 ps
M1 and M2 closed over the outline                527         -83.2 ps
M1 to M3 closed in a ring of 1.08 um (east and   679         -7.9 ps
west) and 0.54 um (north and south) at the edge
plain obstructions, south M5 pin keep-outs       1           +5.0 ps
================================================ =========== ============

Every closed variant overflowed in the centre channel, vertical tracks
between x = 270 and 283 um, where the channel's 12 um meet the slices' margins:

.. code-block:: text

   [INFO GRT-9011] Tightest area (279.3, 161.9) (281.6, 164.2) um: 120% of
     what detailed routing can fill; 0.3% of the die is above 100%.
   route: 679 gcells over capacity at global route

The top's vertical buses along the centre channel use the slices' edge margins
as part of the channel, and the register-formed gate enables added hold
multiplexers beside the crossing and edge registers there, so the channel has
no spare tracks once the margins are taken away. An earlier trial with M1 to
M3 covered over the slice rows alone (margins open, commit 7adadd5, not
landed) moved the top's pin access into the margins and brought 19 M2 width
and V2 markers.

The layout of this revision therefore routes against the plain abstract with
the south pin keep-outs, as the layout of commit e595fd9 did, and the M2
corner-spacing marker stays on the pending list. A fix needs room in the
centre channel (a wider channel is bounded at 12 um by the specification) or
fewer vertical tracks in it, for example the control-word buses moved to M7
over the slices, before the margins can be closed.
