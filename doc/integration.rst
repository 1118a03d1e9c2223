Sumatra-L2 integration notes
============================

Sumatra-L2 is delivered as one hard block, ``sumatra_l2``, 576.774 x 577.53 um,
which contains eight placed instances of the hardened slice ``l2_slice``. It
connects to the cluster's snoop unit through a request port on its west edge
and a response port on its east edge, and to the system's APB through its
south edge. Its supply comes from a bump array over the whole block. The port
behaviour is given in the interface specification and the design in the
specification.

Views
-----

The Makefile builds these views for both levels from the routed layouts. The
state of each level's sign-off, and any figure still missing, is recorded in
the README and in runs/.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - view
     - content
   * - GDS
     - ``sumatra_l2`` with the slice and the SRAM macro layouts merged in,
       and ``l2_slice`` alone
   * - LEF
     - abstract of each level: outline, pins with layers, M9 supply straps of
       the top, M6 supply straps of the slice, routing obstructions
   * - Liberty
     - timing model of each level for the slow corner (SS, 0.63 V, 100 C)
       and the fast corner, written by the router from the extracted layout
   * - netlist
     - Verilog of each level after routing, scan chains stitched, without
       supply pins
   * - SPEF
     - parasitics of each level for both corners
   * - SDC
     - constraints of each level for the ``func`` and ``scan_shift`` modes

Timing through the SRAM macros rests on the kit's abstract macro views, which
are not characterized silicon data, so every figure that depends on them is an
estimate.

Pins
----

=======  ============================================================  ======
edge     pins                                                          layers
=======  ============================================================  ======
west     ``req_valid``, ``req_ready``, ``req_addr[39:0]``,             M4, M6
         ``req_opcode[3:0]``, ``req_id[5:0]``, ``req_data[127:0]``
east     ``rsp_valid``, ``rsp_ready``, ``rsp_data[127:0]``,            M4, M6
         ``rsp_id[5:0]``, ``rsp_status[1:0]``
south    ``clk``, ``rst_n``, ``pclk``, ``presetn``, ``apb_*``,         M5, M7
         ``scan_en``, ``scan_mode``, ``scan_in[8:0]``,
         ``scan_out[8:0]``
north    none
=======  ============================================================  ======

The request port register sits next to the west pins and the response port
register next to the east pins, so the snoop unit gets the port budgets of the
specification (section Timing) at the block edge. VDD and VSS enter through
bumps at a 50 um pitch, in a checkerboard of the two rails over the whole
outline, landing on the block's M8 and M9 straps. The block uses every metal
layer up to M9, so chip routing does not pass over it.

Clocks and resets
-----------------

======  ==========  ==================================================
clock   period      note
======  ==========  ==================================================
clk     1.0 ns      core, all request and response ports
pclk    10 ns       APB, asynchronous to ``clk``
both    10 ns       in the ``scan_shift`` mode
======  ==========  ==================================================

No phase relation between ``clk`` and ``pclk`` is needed. Every crossing
between them is synchronized inside the block. ``rst_n`` belongs to ``clk``
and ``presetn`` to ``pclk``. Both are active low and may be asserted at any
time, asynchronously. Each is released through a synchronizer inside the
block, so the chip need not release them in step with their clocks.

Reset sequence
~~~~~~~~~~~~~~

1. Start both clocks, then assert ``rst_n`` for at least 8 ``clk`` cycles and
   ``presetn`` for at least 4 ``pclk`` cycles. Assertion before the clocks run
   is fine, provided the minimum is met with the clocks running.
2. Release both, in either order.
3. The slices write their tag rows invalid and then raise ``req_ready``. A
   request may be presented at once and waits for ``req_ready``.
4. The APB port waits (``apb_pready`` low) until the block has sent the control
   words across its clock domains. Software can then program the registers.

Either domain can be reset alone later. A core reset loses the cache
contents, dirty lines included, and drops every request in flight, which the
snoop unit must issue again. An APB reset returns the control registers to
their reset values and leaves the cache contents and the counters alone.

Programming
-----------

The reset values give way prediction on and automatic capacity control with a
1,024-access window, and need no programming. The register map is in
the interface specification, section APB registers.

Capacity
~~~~~~~~

1. To force half capacity, write CTRL.CAP_MODE = 2. Each slice writes back
   the dirty lines of ways 4 to 7 as flush writebacks with ID 63, which the
   snoop unit must accept and write to memory. Wait until STATUS[7:0] reads
   0xFF.
2. To force full capacity, write CTRL.CAP_MODE = 1 and wait until STATUS[7:0]
   reads 0x00.
3. To return to automatic control, write CTRL.CAP_MODE = 0. WINDOW, SHRINK,
   GROW and HOLD set the policy, as described in the specification (section
   Capacity control), and are used from the next end of a window.

Memory test
~~~~~~~~~~~

1. Stop sending requests to the slices to be tested, if their contents
   matter. Requests are not lost, but one that races with the start may be
   served before or after the test.
2. Write BIST with one bit set per slice to test.
3. Accept the flush writebacks (ID 63) that the slices send first.
4. Poll STATUS until bist_done (bits [15:8]) is set for every slice in the
   mask, about 3.3 us at 1.0 GHz plus the writebacks. Bits [23:16] then show
   the slices that failed.
5. Every line of a tested slice is invalid afterwards. A core reset clears the
   result and abandons a test in progress.

Parity injection
~~~~~~~~~~~~~~~~

1. With the target slice idle, write PARITY_INJECT with the slice mask in
   [7:0] and the way in [10:8].
2. Send a FILL to a line of that slice and of the chosen set. The row written
   by the FILL stores the chosen entry with its parity bit inverted.
3. Any request to that set now answers one beat ERROR, and PARITY_s counts
   each of them.
4. Send an INVALIDATE or FILL to any line of the set. It answers ERROR and
   writes the bad entry invalid. Later requests to the set are served
   normally, and the line that the bad entry held, with any dirty data, is
   lost.

Reserved ID 63
--------------

The snoop unit must never issue ID 63. Every response with ID 63 is a flush
writeback, a header beat with the line address followed by four DIRTY beats,
whose data must be written to memory. A request with ID 63 is still served,
but its responses cannot be told apart from writebacks, and its slice's
outstanding count never returns to zero, so that slice's clock runs until the
next core reset.

The snoop unit must also take responses without waiting for ``req_ready``,
because the block holds ``req_ready`` low while its response path is full. A
request to a slice that already has 16 requests outstanding waits at the
request port, and every request behind it waits too, so a snoop unit that
needs other slices served meanwhile keeps fewer than 16 requests outstanding
per slice.

Scan
----

The block has 9 scan chains. Chains 0 to 7 run on ``clk``, through the
matching chain of every slice from ``u_slice0`` to ``u_slice7`` and then
through the top's ``clk`` registers, about 10,200 registers each. Chain 8 runs
on ``pclk`` through the APB registers, a few hundred registers. Connect
``scan_in[k]`` and ``scan_out[k]`` to the chip's chain k, hold ``scan_mode``
high for the whole test (it keeps both internal resets released) and drive
``scan_en`` high to shift at up to 100 MHz on both clocks. Clock gates open
under ``scan_en``, and reset synchronizer registers are not scanned. The chain
lengths are estimates until the chains are stitched on the final layout.
