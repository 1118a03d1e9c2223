BIST written across a core reset, and the port and power figures of the port repairs
====================================================================================

Three findings against the design after the port repairs (commit 06d698e and the
records of ``runs/port_repairs.rst``), mended in one change and laid out once more
at both levels.

1. A BIST write met by a core reset kept the request port closed
----------------------------------------------------------------

Seen at the cache ports: an APB write of BIST with one slice's bit set, ``rst_n``
falling 15 to 35 ns after the write's setup cycle, before the core side had
acknowledged it, held 8 ``clk`` cycles and released. The write completed after the
reset, as the interface specification says, but the core side took the command as
it left reset and pulsed ``ctl_bist_start`` one cycle after the slice's own reset
ended, during its tag walk. ``l2_bist`` raised its hold at once, so the slice's
``req_ready`` stayed low from the walk through the flush walk and the March test.
``l2_clock_ctrl`` opens the port when every slice's ``req_ready`` is high at once,
so ``req_ready`` at the cache port rose about 3,700 cycles after the release,
against the specification's 100.

Mend (commit 0184010): the core side of ``l2_apb_regs`` takes a BIST or
PARITY_INJECT command only once ``port_open`` is set; control words, which never
lower ``req_ready``, are taken at once. Until the port opens only the tag walk
holds a slice's ``req_ready`` low, so every slice ready at once is the end of the
walks for every kind of work delivered after a reset, and also for a command
written while the walks after power-up run. The router is the only other reader
of a slice's ``req_ready``, and takes it as the slice's ready alone.

Test: ``+test=bist_reset`` in the top bench, run after ``resets`` and
``reset_apb`` in one bench run (the bench list is at sign-off's limit of 12
runs). rst_n falls 15, 19, 23 and 27 ns after the setup cycle of a BIST write
to slices 6, 1, 4 and 3; at each point the write completes only after the refresh
(433 to 440 ns after the release), which shows that the core side had not
acknowledged it before the reset. A first form of the test also took 29 and
35 ns: at 35 ns the write completed 16 ns after the release, because the core
side had acknowledged the word before the fall and the ``pclk`` side saw that
acknowledge; the core side took the word a second time after the reset, as the
interface specification allows for a command whose acknowledge a reset meets,
so that point tests another case and depends on the phase of ``pclk``. The
committed points stop at 27 ns. The port must open at E + 69 (the reset order
check of every ``clk`` edge) and within 100 cycles, a fill and a read to another
slice are answered while the BIST still runs, and the BIST ends with its done
bit and no fail.

=========================================  ==============================================
run                                        result
=========================================  ==============================================
RTL of b77a80f, Verilator                  ``+test=bist_reset``: BENCH FAIL req_ready
                                           still low 100 cycles after reset (cycle
                                           1,791, the first point)
RTL of 0184010, Verilator, seeds 1 to 3    ``+test=resets,reset_apb,bist_reset``: BENCH
                                           PASS at each seed
RTL of 0184010, four-state simulator       ``make bench-top-resets,reset_apb,bist_reset``:
                                           BENCH PASS (139,988 cycles)
=========================================  ==============================================

The two-state bench build depended on its file list alone and kept an old binary
when a source changed; it now depends on the sources (commit 8f3b5ae).

2. Port and power figures
-------------------------

The layouts of 06d698e had lost figures that release 1.2 met or stated. The
columns are release 1.2, the layouts of 06d698e, and those of commit 228a703,
which are signed off here: its slice is that of 06d698e again (the same netlist
and parasitics, SHA-256 equal to the hand-off manifest of 06d698e) and its top
flow that of 06d698e, on the RTL of 0184010:

==================================  ============  ============  ============
figure                              release 1.2   06d698e       228a703
==================================  ============  ============  ============
request inputs, after placement     +47.3 ps      -48.5 ps      +123.2 ps
request inputs, after the tree      +72.2 ps      +4.7 ps       +8.0 ps
``rsp_ready``, after placement      +140.3 ps     +145.5 ps     +172.1 ps
``rsp_ready``, after the tree       +9.0 ps       +59.6 ps      +22.6 ps
slice clock network power           2.641 mW      2.812 mW      2.812 mW
slice standard-cell power           9.71 mW       9.87 mW       9.87 mW
==================================  ============  ============  ============

Port figures are ``make top-port-slack`` (the flow's own timing at SS on
estimated parasitics) of the top's placement and tree; power is sign-off's power
check at ``test=stream_nopred`` on the routed slice, standard cells being the
total less the macros. The request inputs' figure after the tree and both slice
power figures are not restored. The slice tree that restored the power figures
failed sign-off's IR drop (below).

Request inputs after placement. On 06d698e the worst path ran from ``req_addr[7]``
to ``u_router.u_port_stage.g_main[7].main_q[145]``, through five buffers: the
three slice-select bits of one entry of the port register (``main_q[144..146]``,
address bits 6 to 8) had been placed at x = 537 um, across the die, towards their
loads; in release 1.2 they lay at x = 271 um. The same bits decide the figure on
e11ec41 (+50.5 ps) and on 228a703 (+123.2 ps), which keep the flow of 06d698e. A region holding the port register in the west band
within 20 um of the request pins, as the specification places it, gave +172.9 to
+245.0 ps in every run that had it, but no run with it gave a routed layout that
meets timing with a buffer at every port (below), so it is not in the flow.

Request inputs after the tree. Each request input feeds the skid entry of its
port register directly and the main entry through the entry multiplexer, both
behind its port buffer. The skid register is clocked 55 ps after the reference
register at FF once the derates are counted (14 ps nominal) and 79 ps before it
at SS, so its hold needs four to six buffers at FF, and the tree stage's hold
repair puts that whole chain between the pin and the port buffer, where the main
entry's setup path at SS carries it too. Runs of the top from placement on the
RTL of 0184010 and the slice of 21ca207:

Each item gives the request inputs after placement and after the tree, then
``rsp_ready`` after placement and after the tree, and how the run ended.

- Region for the port register alone: +192.3 ps / not run; +133.1 ps / not run;
  stopped after placement for the next change.
- Regions for the port register and both reset stages, and the output register
  held to the east band: +172.9 ps / not run; +54.7 ps / not run; the output
  register spread over the band.
- Region for the port register and the west reset stage, the east reset stage
  beside its pins: not measured / +6.0 ps; not measured / -7.0 ps; the fall from
  ``rst_n`` to ``req_ready`` missed the flow's 1,550 ps bound by 101.4 ps after
  the tree.
- 48d0f95: region for the port register, no port buffers on the request inputs
  and ``rsp_ready``, the main entries' loads moved ahead of the hold chains:
  +223.7 / +76.9 ps; +147.5 / +17.2 ps; routed, but the ECO stage put port
  buffers back on 64 inputs and the final timing read -3.0 ps
  (``u_east_reset.stage`` to ``rsp_valid``) and -0.2 ps.
- Port buffers kept, a port buffer of its own for each main entry at the tree
  stage, a small box for the east reset stage beside ``rsp_valid``, placement
  repair against input budgets 150 ps tighter: +244.3 / +78.2 ps; +187.8 /
  +19.4 ps; global routing left 20 gcells over and setup at -104.2 ps after its
  repair, and the run stopped.
- As above without the main entries' buffers: global routing 7 gcells over,
  setup -92.8 ps; stopped.
- As above with the inputs unbuffered and the loads moved: global routing 16
  gcells over, setup -104.5 ps; stopped.
- e11ec41, the flow of 06d698e, on the slice of 21ca207: +50.5 / +31.8 ps;
  +144.2 / +35.9 ps; global routing 2 gcells over, setup +13.9 ps and hold
  +10.0 ps after its repair; final timing +12.0 ps and +12.6 ps after the ECO.
- 228a703, the flow of 06d698e, on the slice of 06d698e: +123.2 / +8.0 ps;
  +172.1 / +22.6 ps; to ``req_ready`` -8.8 / -6.1 ps and to ``rsp_valid``
  -19.5 / +2.7 ps; global routing clean, final timing +16.6 ps and +10.5 ps
  after the ECO (the flow's extraction).

In ``runs/runs.csv`` these runs are ``bist_reset_region_unbuffered`` (48d0f95),
``bist_reset_region_buffered``, ``bist_reset_region_buffered_nosplit`` and
``bist_reset_region_unbuffered_box`` (the last three uncommitted variants of
48d0f95's flow, as described above, whose commit column reads ``48d0f95+``) and
``bist_reset_top`` (e11ec41) and ``bist_reset_final`` (228a703); the first three items were stopped or judged at
placement and the tree and have no rows.

In 48d0f95 the figures before the ECO stage were of a netlist that the layout
does not keep: sign-off wants a buffer at every port that switches, and the ECO
stage, which buffers each input whose net reaches logic, put 64 back. In the runs
with the main entry on a buffer of its own, the hold that the main entries then
lacked at global route was added on their D pins (five buffers on
``g_main[8].main_q[163]``), which cost them 180 ps at SS. No run that kept the
port buffers brought the request inputs after the tree to +72.2 ps and routed.
The code of these runs is in commits 48d0f95 and in the history of this change;
the flow of 06d698e stands.

Slice clock power. ``scripts/clock_power_estimate.tcl`` prices a slice tree with
the activity that a sign-off run gave the clock gates' pins, each tree buffer
taking the activity of the nearest gate above it. A first form of it read
2.812 mW on the routed slice of 06d698e with sign-off's TT parasitics, as
sign-off did; 1.801 mW of it
were the 119 buffers above every gate, which toggle every cycle: the delay steps
that balance the 1,099 free registers against the gated branches, all BUFx8 or
larger. Release 1.2's routed slice read 2.672 mW by the same estimate (1.660 mW in
99 such buffers). Tree-stage runs on the slice placement of 06d698e, each in a
build of its own:

===============================  ========  ===============  =========================
tree                             buffers   latency, SS      estimate, tree stage
===============================  ========  ===============  =========================
as built (x8, x12, x16f)         326       202.2-218.6 ps   2.914 mW
``-max_skew`` 40 ps              326       202.2-218.8 ps   2.912 mW
x4 and x6f added                 505       203.3-222.6 ps   2.664 mW
===============================  ========  ===============  =========================

The third was the slice's tree in commits 21ca207 to e11ec41. On the routed
slice the estimate and sign-off's power check (``--only power``) both read
2.554 mW; the slice placed 3,979 hold buffers (3,398 before) and its standard
cells took 9.62 mW. The clean-checkout run of e11ec41 then failed the slice's
ir check (``runs/l2_slice/signoff_e11ec41_clean.txt``): VDD 0.301% against at
most 0.3%, 2.11 mV at ``rebuffer3796`` (74.655 um, 56.43 um); VSS 0.208%. The
drop is a spike: nine cells lie over 95% of the limit, all in one 10 x 5 um
bin at the east end of a row segment beside a memory, where the tree's
``clkbuf_2_0__f_clk`` (``BUFx16f``, 26 uW) and five ``BUFx6f`` leaves of the pin
channel registers sit, 1,442 cells and 0.28 mW within 6 um; elsewhere on that
row band the drop is at most 1.3 mV. With no run left in the session for a
second slice layout, its sign-off and the top's on it, commit 228a703 returns
the slice's configuration to that of 06d698e, whose layout passed the ir check
at 0.191%. The tree with x4 and x6f, and a guard against a large clock buffer
at a row end beside a memory, are left for a later layout.

3. Sign-off by a clean-checkout run
-----------------------------------

Runs 7 to 9 of ``runs/clean_checkout.rst``: run 7 (e11ec41) failed the slice's
IR drop (section 2); run 8 (228a703) passed the slice's sign-off and was then
stopped by a kill of the top's floorplan stage for want of memory; run 9
(228a703) gave SIGNOFF PASS at both levels (slice 27 checks, top 28).
