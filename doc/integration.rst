Sumatra-L2 integration
======================

Sumatra-L2 is delivered as one hard block, ``sumatra_l2``, 576.774 x 577.53 um
(0.333 mm2), which contains eight placed instances of the hardened slice
``l2_slice``, 254.88 x 127.44 um. The block connects to the cluster's snoop
unit through a request port on its west edge and a response port on its east
edge, and to the system's APB, clocks, resets and scan through its south edge.
Its supply comes from a bump array over the whole outline. The port behaviour
is given in the interface specification and the design in the specification.

The pin and clock tables below were read from ``make handoff``'s sources of
the layouts built at commit a8feb4e: the top's abstract and timing views and
the slice's abstract. Sign-off figures are those of each level's last whole
sign-off run, as the README states them.
Figures that rest on the SRAM macros' typical-only timing views or on their
estimated power are estimates.

Pins
----

The top's signal pins lie on three edges. Pins sit on the die boundary, on the
layer given, with the supply on M9 straps over the whole outline. The counts
and spans below are read from the top's abstract.

.. list-table::
   :header-rows: 1
   :widths: 10 8 8 22 52

   * - edge
     - layer
     - pins
     - span
     - ports
   * - west
     - M4
     - 180
     - y 263.772 to 318.300 um
     - ``req_valid``, ``req_ready``, ``req_addr[39:0]``,
       ``req_opcode[3:0]``, ``req_id[5:0]``, ``req_data[127:0]``
   * - east
     - M4
     - 138
     - y 171.804 to 259.452 um
     - ``rsp_valid``, ``rsp_ready``, ``rsp_data[127:0]``, ``rsp_id[5:0]``,
       ``rsp_status[1:0]``
   * - south
     - M5
     - 105
     - x 5.052 to 571.644 um
     - ``clk``, ``rst_n``, ``pclk``, ``presetn``, 81 APB pins
       (``apb_paddr[11:0]``, ``apb_pwdata[31:0]``, ``apb_prdata[31:0]``,
       ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_pready``,
       ``apb_pslverr``), ``scan_en``, ``scan_mode``, ``scan_in[8:0]``,
       ``scan_out[8:0]``
   * - north
     - none
     - 0
     -
     -
   * - all
     - M9
     - 2
     - whole outline
     - ``VDD`` and ``VSS``, north-south straps 1.5 um wide, each rail every
       5 um and the two rails 2.5 um apart

The floorplan script keeps the request pins on the west edge and the response
pins on the east edge between the bottom of the second slice row and the top
of the third, where the router and the return queues sit, and places the rest
on the south edge. It fixes ``clk`` below the centre channel, midway between
the slice columns, where the clock trunk rises. Within each region the pin
placer chooses the order, so the buses are interleaved and not in bit order.
The abstract is the reference for every pin's position. Along the south edge,
from west to east, the order is as follows.

.. list-table::
   :header-rows: 1
   :widths: 40 24 36

   * - pins
     - x (um)
     - note
   * - ``apb_pwdata[20:16]``
     - 5.052 to 5.436
     - not stored
   * - ``scan_in[6:0]``
     - 27.324 to 200.892
     -
   * - ``scan_mode``, ``apb_prdata`` (15 bits), ``scan_in[7]``
     - 230.172 to 268.668
     - ``scan_mode`` 230.172, ``scan_in[7]`` 243.132
   * - ``pclk``, ``rst_n``, ``presetn``
     - 270.972 to 271.836
     - ``pclk`` 270.972, ``rst_n`` 271.644, ``presetn`` 271.836
   * - APB inputs and outputs, ``clk``
     - 271.932 to 278.076
     - ``clk`` 275.868
   * - ``scan_out[8]``, ``scan_out[0]``
     - 285.756, 300.156
     -
   * - ``scan_en``
     - 316.092
     -
   * - ``scan_out[7:1]``
     - 326.748 to 518.364
     -
   * - ``apb_pwdata[31:21]``, ``scan_in[8]``
     - 570.588 to 571.644
     - ``apb_pwdata`` not stored

``apb_pwdata[31:16]`` are never stored, because no register has a writable
field above bit 15. They may be driven or tied.

The block uses every metal layer up to M9, so chip routing does not pass over
it. The top routes its own signals on M2 to M7 and its supply on M7 to M9.

Slice pins
~~~~~~~~~~

The slice's pins matter to the chip only through the top, but its abstract is
part of the hand-off. They are placed by the slice's floorplan script in port
order, requests on the west edge below the tag macro, responses on the east
edge below the memory row, and the rest on the south edge.

.. list-table::
   :header-rows: 1
   :widths: 10 14 8 22 46

   * - edge
     - layer
     - pins
     - span
     - order
   * - west
     - M4 and M6, alternating
     - 180
     - y 2.748 to 76.624 um
     - ``req_addr[0]`` first, then ``req_data``, ``req_id``,
       ``req_opcode``, ``req_ready`` and ``req_valid``
   * - east
     - M4 and M6, alternating
     - 138
     - y 2.652 to 39.440 um
     - ``rsp_data[0]`` first, then ``rsp_id``, ``rsp_ready``,
       ``rsp_status`` and ``rsp_valid`` (M6)
   * - south
     - M5
     - 208
     - x 2.700 to 252.204 um
     - 72 ``ctl_*`` inputs west, ``clk``, ``rst_n``, ``scan_en`` and
       ``scan_mode`` at x 99.132 to 102.732 um, 116 ``sts_*`` outputs
       east, ``scan_in[k]`` and ``scan_out[k]`` at the foot of chain k's
       strip
   * - all
     - M6
     - 2
     - whole outline
     - ``VDD`` and ``VSS``, 24 east-west straps each, a pair every 5.4 um

The abstract handed off is the one that the top's routing reads. Beside the
slice's own obstructions it carries:

- round each south M5 pin, one obstruction 0.2 um deep on M5, and M4 and M6
  closed over the pin's width to 0.096 um, so that the top reaches the pin
  along M5 and lands no via beside the slice's via on it;
- along the west and east edges, M3 and M5 closed in a strip 0.144 um deep
  over the pins' span, so that the top reaches each side pin along its own
  layer from outside the slice;
- on M4 and M6 within 0.8 um of the west and east edges, obstructions of the
  design-rule width of the layer's minimum wire (0.024 and 0.032 um), which
  is what the slice has there: its flow stops if a wider shape lies within
  reach of them.

The top's floorplan, placement and clock tree read the plain abstract that
the slice flow writes beside it (``runs/sumatra_l2/side_pin_abstract.rst``).

Clocks and port budgets
-----------------------

========  ==========  ========  ======================  =====================
clock     mode        period    uncertainty             pins
========  ==========  ========  ======================  =====================
``clk``   func        1.0 ns    30 ps setup, 8 ps hold  core, request and
                                                        response ports, scan
                                                        chains 0 to 7
``pclk``  func        10 ns     30 ps setup, 8 ps hold  APB, scan chain 8
both      scan_shift  10 ns     30 ps setup, 8 ps hold  every port
both      reset_fall  as func   as func                 as func, with
                                                        ``req_ready`` and
                                                        ``rsp_valid`` at an
                                                        output delay of 1 ps
========  ==========  ========  ======================  =====================

``clk`` and ``pclk`` need no phase relation. Every crossing between them is
synchronized inside the block, and its data paths are bounded to 1.0 ns,
datapath only, with no hold check between the clocks. Both levels time with a
5% on-chip derate on cells and nets, and 10% on the SRAM macros, whose views
are typical only. Setup is closed at SS and hold at FF.

The top's constraints give every port a budget against the clock of its
interface. Inputs are driven by a ``BUFx2_ASAP7_75t_R`` and outputs load 10 fF.

.. list-table::
   :header-rows: 1
   :widths: 36 10 16 16 22

   * - ports
     - clock
     - input delay, max and min
     - output delay, max and min
     - note
   * - ``req_valid``, ``req_addr``, ``req_opcode``, ``req_id``,
       ``req_data``, ``rsp_ready``
     - ``clk``
     - 500 ps, 0
     -
     - port register next to the pins
   * - ``req_ready``, ``rsp_valid``, ``rsp_data``, ``rsp_id``,
       ``rsp_status``
     - ``clk``
     -
     - 550 ps, 0
     - output register next to the pins
   * - APB inputs and outputs
     - ``pclk``
     - 4 ns, 0
     - 4 ns, 0
     -
   * - ``scan_en``, ``scan_mode``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - ``clk``
     - 500 ps, 0
     - 550 ps, 0
     - func mode
   * - ``scan_in[8]``, ``scan_out[8]``
     - ``pclk``
     - 4 ns, 0
     - 4 ns, 0
     - func mode
   * - every port
     - its chain's or interface's clock
     - 4 ns, 0
     - 4 ns, 0
     - scan_shift mode
   * - ``rst_n``, ``presetn``
     - none
     - at most 1.0 ns from the pin to every register it reaches
     -
     - asynchronous, no hold check
   * - ``rst_n`` to ``req_ready`` and ``rsp_valid``
     - none
     - at most 1.0 ns from pin to pin, through the port reset stages' clears
     -
     - reset_fall mode

The port delays are counted from the mean arrival of the clock at the block's
own registers, not from its clock pin. The chip must therefore deliver
``clk`` to the block early by the block's insertion delay, which the Liberty
views carry in their clock tree path tables, and must time the ports with the
views rather than with the budgets alone.

======  ==================  ==================  =====================
corner  ``clk``, ps         ``pclk``, ps        view
======  ==================  ==================  =====================
SS      228 to 535          74 to 88            ``sumatra_l2_ss.lib``
TT      186 to 432          60 to 71            ``sumatra_l2_tt.lib``
FF      164 to 379          52 to 63            ``sumatra_l2_ff.lib``
======  ==================  ==================  =====================

Each range runs from the shortest to the longest clock tree path of the view,
rising edge, at the sharpest input slew of its table. At the views' largest
input slew the longest ``clk`` path at SS grows to 559 ps. The shortest paths
are those of the control word registers, which hang on an early tap of the
top's clock trunk on purpose. The top's trunk reaches the eight slice clock
pins first, and its tree balances the top's own registers against the slices'
insertion delay from their timing views, so the top's registers sit well after
``clk``: the specification holds their mean arrival at SS, midway between
early and late, to at most 560 ps, and ``make check-clocks`` reports it on
sign-off's extraction (the README gives the figure).

Inside the slice each side of every slice port takes 300 ps of the 1.0 ns
cycle, which leaves each level about 670 ps for its pin wire and register.

Resets
------

``rst_n`` belongs to ``clk`` and ``presetn`` to ``pclk``. Both are active
low, asserted asynchronously and released through a two-flop synchronizer in
their own domain, so the chip need not release them in step with the clocks.
The interface specification (section Resets) is the reference for what each
reset clears.

=========  =================  ======================================
reset      minimum assertion  note
=========  =================  ======================================
``rst_n``  8 ``clk`` cycles   ``clk`` must run during the assertion
presetn    4 ``pclk`` cycles  ``pclk`` must run during the assertion
=========  =================  ======================================

The minimum for ``rst_n`` is twice the four edges that a core reset takes to
reach every slice register: the top registers and the per-slice copy, the
clock control opening the slice's clock gate, the slice's own reset register,
and the slice registers. For ``presetn`` it is twice the two edges of the
``pclk`` registers and their synchronizer stages. The reset stages in the
west and east bands (``u_west_reset``, ``u_east_reset``) clear at once and
add no edge to the assertion.

At the cache ports ``req_ready`` and ``rsp_valid`` fall within 1 ns of the
fall of ``rst_n``, through a clear path that the constraints bound to 1 ns
(sign-off's reset_fall mode; the README gives the figures), and stay low until one or
two edges after the synchronized ``rst_n`` is released. A transfer that meets a ``clk``
edge in that first nanosecond may be taken and is discarded by the reset.

The power-on sequence is the following.

1. Start both clocks, then assert ``rst_n`` and ``presetn`` for at least their
   minimum lengths with the clocks running. Assertion before the clocks start
   is allowed, provided the minimum is met once they run.
2. Release both, in either order. While the synchronized ``rst_n`` is
   asserted, ``req_ready`` and ``rsp_valid`` are low at the top. ``rsp_id``
   and ``rsp_status`` are 0 once ``rst_n`` has met its minimum, and
   ``rsp_data`` is unknown until the first response.
3. Each slice writes its 64 tag rows invalid, one per cycle. When every
   slice is ready the clock control sets its port-open flag, and
   ``req_ready`` at the cache port rises one edge later, 69 edges after the
   synchronized ``rst_n`` rises and within 100 ``clk`` cycles of the release
   of ``rst_n``. A request may be presented at once and waits for
   ``req_ready``.
4. The APB side holds ``apb_pready`` low until the core side has received
   every control word again. Software can then program the registers.

Either domain can be reset alone later. A core reset loses the cache
contents, dirty lines included, and drops every request in flight, which the
snoop unit must issue again. An APB reset returns the control registers to
their reset values and leaves the cache contents and the counters alone.
``scan_mode`` high holds both synchronized resets released.

Power grid and IR drop
----------------------

VDD and VSS enter through one bump array at a 50 um pitch centred on the die,
12 by 12 bumps, 72 of each rail in a checkerboard, so the nearest bumps of one
rail are 71 um apart. The south-west bump is VDD. Each 16 um bump pad lands on
three M9 straps of its own rail. The sign-off run feeds the grid at nine
points per bump, 1,296 points in all, which the flow writes from the
floorplan into the bump list of the top's sign-off configuration.

.. list-table::
   :header-rows: 1
   :widths: 12 18 70

   * - level
     - layer
     - supply
   * - top
     - M9, M8
     - a VDD and VSS pair every 5 um, 1.5 um wide, M9 north-south and M8
       east-west
   * - top
     - M7
     - a pair every 2.7 um over the slices, down onto their M6 pins, and
       every 10.8 um in the bands and channels
   * - top
     - M1, M2
     - rails of the top's own rows
   * - slice
     - M6
     - a pair every 5.4 um east-west, the slice's supply pins
   * - slice
     - M5
     - a pair every 2.16 um north-south, joined to the macros' M4 stripes
   * - slice
     - M1, M2
     - row rails

The specification's limit is 3% per rail at 1.25 times the power of the
prediction-off streaming workload, which is 2.4% at that power. It is shared
between the levels, and each level's sign-off checks its own share.

================================  =======  ==================================
path                              share    judged by
================================  =======  ==================================
slice, M6 pins to the cell rails  0.3%     slice sign-off, ``ir``
top, bumps to the slice pins and  2.1%     top sign-off, ``ir``
the top's cells
bumps to the slice's cell rails   2.4%     not measured in one run: the sum
                                           of the two rows above
================================  =======  ==================================

The README gives the measured drops, and the top's power for the streaming
workload from its sign-off run. Both rest on the macros' estimated 3.0 mW per
enabled data macro and 3.5 mW per tag macro.

Programming
-----------

The reset values give way prediction on and automatic capacity control with a
1,024-access window, and need no programming. Registers are 32-bit words on
APB3 with wait states, and every access completes within 10 ``pclk`` cycles of
its setup cycle when no reset is pending.

=======  ===============  =========  =========================================
address  register         access     fields (reset value)
=======  ===============  =========  =========================================
0x000    CTRL             RW         [0] PRED_EN (1), [2:1] CAP_MODE (0),
                                     [3] CG_FORCE_ON (0)
0x004    WINDOW           RW         [15:0] accesses per window (1024)
0x008    SHRINK           RW         [15:0] hits in ways 4 to 7 per window
                                     (16)
0x00C    GROW             RW         [15:0] misses per window (64)
0x010    HOLD             RW         [7:0] hold windows (4), [15:8] retry
                                     windows (16)
0x014    BIST             W, 0       [7:0] start mask, one bit per slice
0x018    PARITY_INJECT    W, 0       [7:0] slice mask, [10:8] way
0x020    STATUS           RO         [7:0] half, [15:8] bist_done,
                                     [23:16] bist_fail, [31:24] busy
0x100    ACCESS_s ...     RO         counters of slice s: ACCESS_s, HIT_s,
                                     MISS_s and PARITY_s at 0x100, 0x104,
                                     0x108 and 0x10C, plus 0x10 s
=======  ===============  =========  =========================================

The interface specification (section APB registers) is the reference for the
map, and the specification (section Capacity control) for the policy.

Capacity
~~~~~~~~

1. To force half capacity, write CTRL.CAP_MODE = 2. Each slice writes back
   the dirty lines of ways 4 to 7 as flush writebacks with ID 63, which the
   snoop unit must accept and write to memory. Wait until STATUS[7:0] reads
   0xFF.
2. To force full capacity, write CTRL.CAP_MODE = 1 and wait until STATUS[7:0]
   reads 0x00.
3. To return to automatic control, write CTRL.CAP_MODE = 0. WINDOW, SHRINK,
   GROW and HOLD set the policy and take effect at the next end of a window.

Memory test
~~~~~~~~~~~

Each slice runs March C- on its eight data macros and its tag macro.

1. Stop sending requests to the slices to be tested if the outcome must not
   depend on them. A request that meets the start may be served before or
   after the test.
2. Write BIST with one bit set per slice to test.
3. Accept the flush writebacks (ID 63) of every dirty line that the slices
   send first.
4. Poll STATUS until bist_done (bits [15:8]) is set for every slice in the
   mask, about 3,300 ``clk`` cycles plus the writebacks. Bits [23:16] then
   give the slices that failed.
5. Every line of a tested slice is invalid afterwards. A core reset clears the
   result and abandons a test in progress, and a start during a test is
   ignored.

Parity injection
~~~~~~~~~~~~~~~~

1. With the target slice idle, write PARITY_INJECT with the slice mask in
   [7:0] and the way in [10:8].
2. Send a FILL to a line of that slice and of the chosen set. The row written
   by the FILL stores the chosen entry with its parity bit inverted.
3. Any request to that set now answers one beat ERROR, and PARITY_s counts
   each of them.
4. Send an INVALIDATE or FILL to any line of the set. It answers ERROR and
   writes the bad entry invalid, and the line that the entry held, with any
   dirty data, is lost.

Rules for the snoop unit
~~~~~~~~~~~~~~~~~~~~~~~~

The snoop unit must never issue ID 63. Every response with ID 63 is a flush
writeback, a header beat with the line address followed by four DIRTY beats,
whose data must be written to memory. It must also take responses without
waiting for ``req_ready``, because the block holds ``req_ready`` low while its
response path is full. A request to a slice with 16 requests outstanding waits
at the request port, and every request behind it waits too.

Scan
----

Every register except those of the reset synchronizers is scanned. For a test,
hold ``scan_mode`` high throughout, which keeps both internal resets released,
and drive ``scan_en`` high to shift, which also opens every clock gate. Both
clocks shift at up to 100 MHz (the ``scan_shift`` mode's 10 ns). Connect
``scan_in[k]`` and ``scan_out[k]`` to the chip's chain k.

=========  ========  =================================  ============  ========
chain      clock     members                            length        at the
                                                                      output
=========  ========  =================================  ============  ========
top 0      ``clk``   chain 0 of ``u_slice0`` to          10,229        inverted
                     ``u_slice7``, then top registers
top 1, 3,  ``clk``   chain k of every slice, then top    10,237        inverted
4, 6                 registers
top 2, 5,  ``clk``   chain k of every slice, then top    10,238        true
7                    registers
top 8      ``pclk``  APB registers                      146           true
slice 0    ``clk``   slice registers                    1,056         true
slice 1    ``clk``   slice registers                    1,057         inverted
to 7
=========  ========  =================================  ============  ========

The lengths and polarities are those that ``make check-scan`` found by shifting
through every chain of the final netlists handed off. An inverted chain
delivers the complement of the pattern shifted in. A top chain of 10,238
registers shifts in about 102 us at 10 ns.

Timing views
------------

Every view is written from the routed, extracted layout of its level with
propagated clocks and the ``func`` constraints, one corner per session.

======  =======  ===========  ========
corner  supply   temperature  used for
======  =======  ===========  ========
SS      0.63 V   100 C        setup
TT      0.70 V   25 C         power
FF      0.77 V   0 C          hold
======  =======  ===========  ========

The parasitics are one extraction, read at every corner. The SRAM macros have
a typical view only, which every corner reads under the 10% macro derate, so
every path through a macro is an estimate at SS and FF. The Liberty views
model the ``func`` mode. The ``scan_shift`` mode is given by its SDC only.

Hand-off folder
---------------

``make handoff`` fills one folder per level, ``build/handoff/l2_slice`` and
``build/handoff/sumatra_l2``, from the level's routed and finished database
and its views. Missing inputs are built by the layout stages first.
``HANDOFF_SLICE`` and ``HANDOFF_TOP`` name other level build folders,
``HANDOFF_REPORTS`` another sign-off folder and ``HANDOFF_DIR`` another
destination.

=========================  ==========================================
file                       content
=========================  ==========================================
``LEVEL.gds``              layout, the top with the slice and the
                           SRAM macro layouts merged in
``LEVEL.v``                final netlist, scan chains stitched,
                           without supply pins
``LEVEL.lef``              abstract
``LEVEL_ss.lib``,          timing models at SS, TT and FF
``LEVEL_tt.lib``,
``LEVEL_ff.lib``
``LEVEL.spef``             parasitics
``LEVEL.func.sdc``,        constraints of each mode, as the level's
``LEVEL.scan_shift.sdc``,  sign-off configuration names them; the
``reset_fall.*.sdc``       top's reset_fall mode reads two files
``MANIFEST.txt``           list of the files above, with the facts below
=========================  ==========================================

The manifest gives the size and SHA-256 of every file and the build file it
was copied from. It names the commit of the checkout that ran the target and
whether its work tree was clean, and checks every repository file that the
level's stage stamps record against that commit. It then takes the verdict of
the level's last whole sign-off run from that run's report. The level is
signed off only for a SIGNOFF PASS whose run judged the GDS and the SDC files
handed off. Otherwise the manifest says why the level is not signed off, and
the target fails unless ``HANDOFF_ALLOW_UNSIGNED=1`` is given, in which case
the manifest states that the level is handed off not signed off. A missing
input, or a stamped source that differs from the commit, also fails.

``runs/handoff_manifests.txt`` keeps the manifests of releases 1.2, 1.1 and
1.0 and of the layouts of commits 06d698e and a8feb4e.

Open items and known weaknesses
-------------------------------

The README states what is signed off and lists what remains open or weak, each
with its figure and source (sections Status, Targets and results, and Open
items and known weaknesses); ``signoff/pending`` holds a row for each target
that is not met.

``make signoff`` chains the whole build, both sign-off runs and the checks (``SIGNOFF_FLAGS=--release`` holds both runs to the release bars); its run from a clean checkout is recorded in ``runs/clean_checkout.rst``.
