Top layouts on the RTL with registered port handshakes
======================================================

The top was laid out on the RTL with registered port handshakes, the port
reset stages and register-formed gate enables (merge c3676ca), over the slice
at ADD_AFTER = 3 with its frozen outline. No layout reached the detailed
route with timing near closure, so this revision has no routed top on that
RTL, and the top's last whole sign-off run is the one of the layout built at
commit e595fd9 on the earlier RTL (``runs/sumatra_l2/pin_keepouts.rst``).

================================ ========= ========= ================= ==============================
run                              placement tree      global route,     outcome
                                                     after repair
================================ ========= ========= ================= ==============================
slice with cut keep-outs at its  -6.1 ps   +1.8 ps   1 gcell, +5.0 ps  detailed route left 4,081
edge pins (7f98c34)                                                    markers at the east column's
                                                                       request pins
the same, abstract closed over   -6.1 ps   +1.8 ps   77 to 9,000       stopped at the overflow gate
the slice (four variants)                            gcells            (abstract_closure.rst)
slice without the cut keep-outs  -145.2 ps -122.3 ps 1 gcell, -85.8 ps stopped at the timing gate
(0b5f8f1)                                                              (-60 ps)
the same, edge registers held    -319.7 ps                             stopped after placement
in regions beside each slice
the same, regions in the centre  -208.5 ps -175.5 ps congestion        global route failed
channel only
input-side hold multiplexers     +20.1 ps  -0.0 ps   4 gcells,         routed with 62 markers; ECO
removed, port gates cloned                           -71.5 ps          stage +7.7 ps setup, +10.4 ps
(691d57a)                                                              hold, 42 markers with 5 shorts
================================ ========= ========= ================= ==============================

The last run came closest. Its route stage passed the timing gate once that
was set at -80 ps instead of -60 ps (commit a8f2ea9, since detailed routing and
the ECO stage gained 35 ps on the last routed top), and the ECO stage's repair on the extracted layout met setup
and hold. The router left markers at each slice's side pins near
``rsp_valid``, where top wires on M4 and M5 reach pins beside the slice's own
obstructions, and two rounds of routing the nets in violation again from their
guides (``flow/sumatra_l2/eco.tcl``) took the shorts from 7 to 5 but not to
zero. Five rounds left 40 to 42 markers and 5 to 7 shorts after every round,
always at the same pins: the east edge's control and status pins alternate
between M4 and M6 at a 0.256 um step (``rsp_ready`` at 38.640 um,
``rsp_status[0]`` at 38.912, ``rsp_status[1]`` at 39.168, ``rsp_valid`` at
39.424 in slice coordinates), so the top's vias onto neighbouring pins meet on
M5 just outside the slice. Routing again every signal net with a wire within
1 um of a violation (about 2,500 nets a round, two rounds) left 55 to 57
markers and 7 shorts, so that variant was not kept. The finishing stage's extraction then refused the layout:

.. code-block:: text

   Violations left: 17 Metal Spacing on M4, 13 Metal Spacing on M6,
     4 Lef58EolKeepOut on M5, 3 Lef58EolKeepOut on M6, 3 Short on M5, 2 Short on M4.
   violation type: Short  srcs: net:_15447_ net:_15569_
     bbox = (269.8560, 198.9650) - (269.8800, 198.9950) on Layer M5
   [ERROR RCX-0577] 6 faults of the layout; no parasitics are kept.

So no layout of this RTL reached GDS or sign-off in this revision.

The slice's abstract moves the top's timing-driven placement, and the earlier
runs failed on another class of path each:

.. code-block:: text

   -122.3 ps  u_router.expect_count[3][1] to u_router.u_route_stage.u_main_gate.u_icg
    -64.0 ps  u_slice5 (req_ready) to u_router.g_east[5].u_req_edge.main_held[149]
   -175.5 ps  u_apb_regs.ctl_window[4] to u_slice0
   -114.7 ps  u_core_reset_sync.stage2 to u_router.beats_left[1]

These are the paths that the earlier RTL closed by luck of placement: a gate
whose clock comes about 460 ps before its registers' (the route stage's),
a hold multiplexer whose select fans out to 179 bits from a slice pin far
from its bank, the control words that reach all eight slices in one cycle,
and the core reset synchronizer's synchronous resets across the die. Holding
the edge registers in regions beside their slice made the bands and the
centre channel too crowded.

Putting every side pin of the slice on M4, so that the top reaches each pin
along M4 without a via at the edge, left the slice's own global route one
gcell over capacity at its gate, so the pins stay on M4 and M6 alternately.

What follows from this: the request port register's hold multiplexers are
not needed on the input side and its gates can be cloned at about 20
registers a gate (next revision of the RTL), the router and the response
path can take their resets from the band's reset stage rather than from the
synchronizer, and the route stage's and edge registers' gates can be cloned
in the same way, so that no gate's clock arrives far ahead of its registers.
