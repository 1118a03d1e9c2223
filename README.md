# Sumatra-L2

Sumatra-L2 is a 256 KB, 8-way shared L2 cache with 64-byte lines for the
efficiency cluster of a mobile application processor, in ASAP7 at 1.0 GHz.
It is split by address into eight identical slice partitions (`l2_slice`),
each with eight 256x128 data macros, one per way, and a 64x256 tag macro.
A way predictor in each slice enables only the data macros of the predicted
ways and keeps the others disabled with their clocks gated. The top
(`sumatra_l2`) holds the request router, the return queues, the response
arbiter, the APB registers and the slice clock control. Misses and coherence
belong to the cluster's snoop unit, which drives the valid/ready request and
response ports.

![routed top](doc/images/sumatra_l2.png)

The routed top of the layout built at commit 228a703, in a build of its own
with the same commit's flow: two columns
of four slices, all R0, with the request bands on the west edge, the return
queues and arbiter on the east edge, and the buses crossing in the 12 um
channels (M6 blue, M7 red). The routed slice alone, as built at the same
commit, is in `doc/images/l2_slice.png`.

## Status

The design of commit 228a703 adds one mend to the port repairs after release
1.2 (`runs/bist_reset.rst`): the core side of the APB registers takes a BIST or
PARITY_INJECT command only once the request port has opened after a reset, so
a BIST written across a core reset runs after the tag walks and `req_ready`
rises when they end (interface specification, Resets, Handshake in flight).
The top bench's `+test=bist_reset`, run after `resets` and `reset_apb`, checks
it. The slice's layout is that of 06d698e again; the top is laid out once more
with the flow of 06d698e.

**Not signed off.** Clean-checkout run 9 of commit 228a703 gave SIGNOFF PASS
at both levels, but its project check `make check-clocks` failed on the mean
clock arrival at the top's registers, 687.7 ps at SS against at most 560 ps
(`runs/clean_checkout.rst`). Commit 1b3c31c lays both levels out again
(`runs/port_stages.rst`); its clean-checkout run 10 had not ended when this
README was written, and its project check `make check-idle-power` failed
(15.70% against 15%). The figures below are not yet those of 1b3c31c.

- Not met, each in `signoff/pending` with its figure: the cache port paths
  against 100 ps (after the tree the request inputs keep +8.0 ps, against
  release 1.2's +72.2 ps, which is not restored), clock network power at both
  levels and the slice's standard-cell power against release 1.1's, and DRC
  window coverage of 90% of each level, which sign-off's draws cannot reach.

## Changes since release 1.2

What the design does now, with the records that decided it
(`runs/port_repairs.rst`, `runs/bist_reset.rst`):

- `l2_req_in` reports its input stopped only once `req_ready` is low, so a
  request taken at the edge after a BIST start is answered before the flush
  walk (slice bench `+test=bist_edge`, top bench `+test=bist_stream`).
- The core reset reaches the APB access state machines through
  `u_core_reset_apb_sync` and then `u_core_reset_seen_sync`; `apb_pready` is
  low from the third `pclk` edge after the fall of `rst_n` (the fourth when the
  fall meets the first edge's setup window). `make check-reset-data` (part of
  `make checks`) fails on any register that takes a reset's asynchronously
  asserted output as data without being reset by it. The top bench's
  existing reset check follows this rule (three edges where it allowed one),
  the only existing bench check that changed; `+test=reset_apb` is new.
- The port reset stages are cleared by `u_port_reset_sync` beside the `rst_n`
  pin. Sign-off times the fall of `req_ready` and `rsp_valid` in the
  `reset_fall` mode (`constraints/sumatra_l2.reset_fall.sdc`: 1 ns from pin to
  pin with the clear arcs timed and the two ports at a 1 ps output delay); the
  layout flow bounds the same fall to 1,550 ps against their 550 ps output
  delay (`constraints/sumatra_l2.layout.sdc`).
- BIST and PARITY_INJECT commands wait for the port to open after a reset
  (above); `+test=bist_reset` in the top bench.
- The top's ECO stage repairs whatever lies inside its margins (setup 15 ps,
  hold 10 ps); the slice's global route may leave four gcells one track over
  on M3 to detailed routing.
- The interface specification, specification and integration notes were
  corrected where they were wrong or incomplete (list in the commit of
  1953740).

The experiment patch `runs/sumatra_l2/port_clock_chains.patch` is not part of
the flow and applies to commit b36d5e9. The top flows tried against the port
paths in `runs/bist_reset.rst` are in commit 48d0f95 and are not part of the
flow.

## Release 1.2

Release 1.2 is the commit tagged `v1.2`. Its design, constraints, flow and
sign-off configuration are those of commit 3be5d06, signed off at both levels
by clean-checkout run 6, with one project check failing on a listed miss (the
top's mean clock arrival); the commits from 3be5d06 to `v1.2` change documents, run records, the pending
list, the tools table and the name of the tap reach self-test's macro in the
Makefile, which had replaced the project checks' own (`make check-selftest`
stopped at its fourth case until then). The benches of both levels (`tb/`) are those
of release 1.1, unchanged. What changed against release 1.1:

- **Clock network.** The top's clock pin moves below the centre channel and a
  placed trunk of five super-low threshold `BUFx16f` buffers reaches the eight
  slice gates, each moved below its slice's clock pin; the top's own tree
  hangs on a tap at the trunk's centre node and is balanced against it; the
  control words hang on the centre node through section buffers. The slice's
  tree uses super-low threshold `BUFx8` to `BUFx16f` from its pin. The plan
  and its review are in the specification (Clock distribution) and the design
  review (C1 to C7); the measurements before and after are in
  `runs/clock_network.rst`.
- **Clock report.** `make check-clocks` reports each level at SS, TT and FF
  on sign-off's extraction: arrivals by kind of sink, the tree by level, the
  clock wire by layer, slew at every register and memory clock pin (judged
  against 60 ps) and at the tree's own pins (listed), and the two insertion
  targets, which it judges.
- **ECO margins.** The ECO stages repair slew and load with 30% (top) and 20%
  (slice) in hand and the top's setup with 15 ps, from the correlation of the
  flow's extraction with sign-off's (`runs/sumatra_l2/parasitic_correlation.rst`,
  `runs/l2_slice/parasitic_correlation.rst`).
- **Well-tap reach.** `make check-tap-reach` holds every device of each whole
  level within 30 um of a tap (ACTIVE.LUP.1), and the DRC stand-in leaves that
  rule to it (`runs/tap_reach.rst`).
- **Enables.** `make check-enables` also runs three further streams of the
  workload's generator (seeds 4 to 6) and reports them beside the workload.
- **Hand-off manifests** give the checks that passed and name those not
  applicable.

The landing checks (`.ci/run`) on a clean clone of commit 3b423ee with an
empty `HOME` passed 8 of 8 in 15.2 minutes. Release 1.1 stays buildable from
its commit (062a5a1, tag `v1.1`).

## Release 1.1

Release 1.1 is the commit tagged `v1.1`. Its design, constraints, flow and
sign-off configuration are those of commit a6bdd1b, signed off by clean run
5 (`runs/clean_checkout.rst`); the commits from a6bdd1b to `v1.1` change documents, run records,
the pending list and the stand-in DRC check (`scripts/drc_full.py` and its
make targets, which `make signoff` does not run). The landing checks
(`.ci/run`) on a clean clone of commit 677371b with an empty `HOME` passed
8 of 8 in 15.5 minutes. What was not signed off or not met then is listed in
the README of that commit.

## Release 1.0

Release 1.0 is the commit tagged `v1.0`, the release before 1.1. What was signed off:

- **Both levels, from a clean checkout.** `make -j3 signoff
  SIGNOFF_FLAGS="--release -j 8"` in a fresh clone of commit aaeb395, with an
  empty build folder, rebuilt both levels from RTL to GDS and views, gave
  SIGNOFF PASS with the release bars at both levels (29 checks for
  the slice, 30 for the top) and passed every project check, in
  121 minutes (`runs/clean_checkout.rst`). Its top layout equals, DEF for
  DEF, the one whose figures release 1.0 gave (layout of 1e29307, built in
  the build of b36d5e9), and its slice's views equal those of 691d57a.
- The commits from aaeb395 to `v1.0` change only documents, run records and
  the reason text of the one pending row (`git diff --stat aaeb395 v1.0`);
  the design, constraints, flow, checks and sign-off configuration of `v1.0`
  are those of aaeb395.
- `make handoff` builds the hand-off folders of both levels from the
  signed-off databases, each with a manifest of SHA-256 sums, commit and
  verdict (`runs/handoff_manifests.txt` for the build of b51c2cc).

What is not signed off or not met: 100 ps on the input port paths (+7.1 ps
and +52.2 ps), and DRC window coverage of 90% (20% to 40% of the top's
windows, 50.6% of the slice's); both are listed below and the second in
`signoff/pending`. Power, IR drop and macro path timing rest on the macros'
estimated figures and typical-only views.

## Targets and results

Every figure below is of the layouts of commit 06d698e, from the whole
sign-off run of each level with `--record` (the slice's on commit aafbbc6's
bench, the top's on commit 88ea555's sign-off configuration) and from the
project's checks on the same build, unless the row names another commit. The layouts
of 228a703 have not passed a sign-off run at this commit.

| target | limit | measured | run |
|---|---|---|---|
| slice setup at SS, 1.0 GHz, 5% OCV, 30 ps uncertainty | slack at least 0 | +84.3 ps | slice sign-off |
| slice hold at FF, 8 ps uncertainty | slack at least 0 | +9.2 ps | slice sign-off |
| slice static IR drop at 1.25 times the streaming power | 0.3% | 0.191% (1.34 mV) | slice sign-off |
| slice DRC, LVS, routing | clean | clean | slice sign-off |
| slice outline, frozen with the RTL | 32,482 um2 | 32,482 um2 | slice sign-off goals |
| slice utilization | 54% | 54.86% placed, 56.5% routed | `make check-floorplan-slice`, slice sign-off |
| slice clock: longest path from the clock pin to a sink, SS | at most 290 ps | 215.2 ps (221.4 ps in release 1.2) | `make check-clocks` |
| slice clock network power, `test=stream_nopred` | no higher than release 1.1 (2.711 mW) | 2.812 mW (**not met**; 2.641 mW in release 1.2; 2.554 mW on the slice of 21ca207, which failed the IR drop) | slice sign-off `power` |
| slice standard-cell power, `test=stream_nopred` | no higher than release 1.1 (9.85 mW) | 9.87 mW (57.96 mW less 48.09 mW of macros; **not met** by 0.2%; 9.71 mW in release 1.2; 9.62 mW on the slice of 21ca207) | slice sign-off `power` |
| top clock: mean arrival at the top's registers, SS | at most 560 ps | 555.8 ps (568.9 ps in release 1.2) | `make check-clocks` |
| clock slew at every register and memory clock pin, every corner and mode | at most 60 ps | worst 42.2 ps (top, SS), 45.5 ps (slice, SS), on sign-off's extraction | `make check-clocks` |
| top port-register skew from the mean, clock slew at TT | 50 ps, 60 ps | 13.3 ps, 31.4 ps | top sign-off |
| top clock network power, `test=stream_nopred` | no higher than release 1.1 (3.750 mW) | 5.251 mW (**not met**; 5.380 mW in release 1.2) | top sign-off `power` |
| `req_ready` and `rsp_valid` fall after `rst_n`, SS | at most 1 ns | 600 ps to `req_ready`, 628 ps to `rsp_valid` (442 and 460 ps at TT, 353 and 366 ps at FF) | top sign-off, `reset_fall` mode |
| half-capacity data-macro enables per access | at most 1.25 | 1.198 on the workload's committed stream (generator seed 1), slices 1.190 to 1.203, the same at bench seeds 1 to 3, which move only the phase of `pclk`; further streams of generator seeds 4 to 6, reported and not held: 1.174 to 1.202, worst slice 1.207 | `make check-enables` |
| predicted and non-predicted hit at the slice port | 6 and 8 cycles | 5 and 7 | slice bench `+test=latency` |
| predicted and non-predicted hit at the cache ports | 14 and 16 cycles | 12 and 14 | top bench `+test=latency` |
| coverage, lines and branches | 90% | slice 98.96% and 98.52%, top 99.25% and 97.99% | sign-off `coverage` |
| mutants caught, main and control draws | 85% and 70% | slice 30 of 30 and 19 of 20, top 28 of 30 and 17 of 20 (27 of 30 in the sign-off run, before `+test=reset_apb`) | sign-off `mutants` |
| memory BIST through APB on the final netlists | passes | passes in all eight slices at both levels | `make check-bist` |
| top port paths after placement and after the tree | at least 100 ps | request inputs +123.2 and +8.0 ps, `rsp_ready` +172.1 and +22.6 ps, to `req_ready` -8.8 and -6.1 ps, to `rsp_valid` -19.5 and +2.7 ps (**not met**; 228a703) | `make top-port-slack` |
| top setup at SS, every mode | slack at least 0 | +18.6 ps (func; `reset_fall` the same) | top sign-off |
| top hold at FF | slack at least 0 | +11.8 ps | top sign-off |
| top static IR drop, fed at the 12x12 bumps | 2.1% | 1.78% VDD and 2.02% VSS | top sign-off |
| top DRC deck | clean | clean in its windows (673 of 3,364 judged; no marker outside the stock rules) | top sign-off |
| top routing (router's check) and LVS | clean | clean (0 of 83,094 signal nets open, 0 shorts); LVS clean | top sign-off |
| power, `test=stream_nopred` | none | 476.4 mW (estimate; macros at the requirements' per-macro figures) | top sign-off |
| read and write streams | 16 GB/s each | 16.0 and 16.0 | top bench `+test=stream_nopred`, `+test=write_stream` |
| top channels between slices | at most 12 um | 11.760 to 11.952 um | `make check-floorplan-top` |
| SLVT share of cells | at most 28% | 5.57% of the top's flat cells | `make check-slvt` |
| idle standard-cell power against full load | at most 15% | 11.04% at TT | `make check-idle-power` |
| flat timing, top with its routed slices | slack at least 0 | +28.0 ps setup at SS and +9.4 ps hold at FF | `make check-flat-timing` |
| every device within 30 um of a well tap (ACTIVE.LUP.1) | both levels | 12.404 um at most, both levels | `make check-tap-reach` |
| no register takes a reset's asynchronously asserted output as data unless that reset clears it | none | none (12 sources judged on the top's final netlist) | `make check-reset-data` |

Figures that rest on the macros' typical-only timing views or on the
per-macro power figures of the requirements (3.0 mW per enabled 256x128,
3.5 mW per 64x256) are estimates.

## Open items and known weaknesses

- **Release bars not run.** The clean-checkout run of 228a703 was made with
  `--record`, which sign-off does not combine with `--release`; no release is
  tagged.
- **Port paths.** After the tree the request inputs keep +8.0 ps, `rsp_ready`
  +22.6 ps, the path to `req_ready` -6.1 ps and to `rsp_valid` +2.7 ps, short
  of 100 ps; after placement the two output paths read -8.8 and -19.5 ps
  (`make top-port-slack` on the placement and tree of 228a703; the later
  stages repair them). Release 1.2's +72.2 ps for the request inputs after the
  tree is not restored. Each request input's skid register is clocked 55 ps
  after the reference register at FF with the derates, and the tree stage's
  hold repair puts the four to six buffers that it needs between the pin and
  the port buffer, where the main entry's setup path carries them too. Seven
  top flows tried against it are in `runs/bist_reset.rst`: those that kept a
  buffer at every port either routed with a negative setup slack or stopped
  at global routing. The flow of 06d698e stands, and the row stays in
  `signoff/pending`.
- **Slice power and IR drop.** A slice clock tree with `BUFx4` and `BUFx6f`
  added brought the slice's clock network to 2.554 mW and its standard cells
  to 9.62 mW, within release 1.1's figures, but failed sign-off's IR drop by
  0.001% at one spot, a `BUFx16f` and five `BUFx6f` of the tree at a row end
  beside a memory (`runs/bist_reset.rst`). The slice is that of 06d698e again,
  whose 2.812 and 9.87 mW miss those figures; both rows stand in
  `signoff/pending`.
- **Mean clock arrival at the top.** The mean arrival at the top's registers is 555.8 ps at SS on sign-off's extraction, within 560 ps by 4.2 ps on this layout (568.9 ps on release 1.2's). It is set by the depth of the top's own tree, about 430 ps from its tap at the trunk's centre node to the registers at the die's corners, and moves with each placement and tree, so the margin is small. The tree also left one buffer with no load (`clkbuf_15_1__f_clk_trunk_tap_clk`), which the clock report lists.
- **Clock network power.** Sign-off read 5.251 mW for the top's clock network at `test=stream_nopred` on the layout of 06d698e against release 1.1's 3.750 mW (5.380 mW in release 1.2). The top's tree of super-low threshold `BUFx8` to `BUFx16f` has about twice the internal power of release 1.1's low threshold `BUFx4` to `BUFx12`; one tree that also allowed `BUFx4` read 13% less by the project's own estimate and put the slice pins 46 ps later (`runs/clock_network.rst`, Clock power). The slice's reads 2.812 mW against 2.711 mW (below). Both stand in `signoff/pending`.
- **Slew inside the clock trees.** No register or memory clock pin is over
  60 ps at any corner, but some of the trees' own buffer and gate inputs are
  (55 of the top's and 2 of the slice's tree cell inputs at SS), where the router laid the trunk's long nets at the default
  width: the DEF shows the trunk's rule of twice the width and spacing tapered
  to the default. The clock report lists these pins; the constraints set no
  clock-path limit, and sign-off judges the register clock pins at TT.
- **DRC coverage.** Sign-off's deck judges a fifth of the windows in a run
  (68 of the slice's 338 in its run on 06d698e), and its draws never reach
  the slice's windows over the memory macros
  (`runs/l2_slice/drc_windows.rst`, `runs/sumatra_l2/drc_windows.rst`), so
  90% of each level is out of reach by seeds and the pending row starts with
  `tool:`. ACTIVE.LUP.1 is judged over each whole level by `make
  check-tap-reach` (every device within 12.404 um of a tap on both levels).
  On the slice of 06d698e the stand-in (`scripts/drc_full.py`, run directly and without `make check-drc-full-slice`'s skip list, which names the windows that sign-off's draws judged on an earlier layout) judged all 338 windows with no marker outside the stock rules. The top's stand-in was not run on this layout (`runs/tap_reach.rst` holds its runs on earlier layouts).
- **Parasitic correlation.** The flow's extraction reads long nets' slew up
  to 1.42 times below sign-off's, because sign-off's extractor lumps a long
  straight run's coupling at one end; the ECO stages keep 30% (top) and 20%
  (slice) of the slew and load limits in hand for it. The top's ECO stage
  repairs what lies inside its timing margins, but the slice's still acts
  only when it finds a violation against zero
  (`runs/sumatra_l2/parasitic_correlation.rst`).
- **Top placement is chaotic.** A change of the slice's views or of the RTL
  moves the top's worst paths between the control words that reach all
  eight slices in a cycle, the core reset synchronizer's synchronous resets
  across the die, and hold multiplexers whose select comes from a pin far
  from its bank. In the repair's first run the core reset synchronizer was
  placed 130 um from the reset pin and far from its loads, and the top's
  placement read -323 ps (`runs/port_repairs.rst`).
- **Abstract near the side edges.** The abstract that the top routes against
  is redrawn from the slice's routed DEF; the views stage stops if it hides
  another net's shape, or if a wide shape lies where the narrow obstructions
  stand (`flow/l2_slice/pin_keepout.py`, `flow/l2_slice/pin_stubs.py`).
- **Enables.** The bench's `+seed` moves only the phase of `pclk`, so the
  three seeds of the workload give one figure. The further streams of
  generator seeds 4 to 6 are reported beside it and are not held to 1.25
  (`doc/workloads.rst`).
- **Mutants.** The main draw's two top survivors (8, the BIST shift register's reset; 21, one pseudo-LRU reset bit) are argued equivalent at the ports and registers in the specification's verification section, as is the slice's control survivor (99, the decide stage's valid reset). The top's control survivors (90, 91, 103) were not looked at. Survivor 17 of the top's sign-off run is caught by `+test=reset_apb`, added after that run; the catch was shown by `signoff run ... --only lock,design,bench,coverage,mutants`, not by a whole run (`runs/sumatra_l2/mutants.rst`).
- **Bench coverage of the repairs.** `+test=bist_edge` ran at
  `LINE_BUFFERS` 1 only with the parameter set by hand on the slice; the
  committed bench runs the default of 4. The split of the APB registers at
  one `pclk` edge was not simulated, since a zero-delay simulation cannot
  split an edge; `make check-reset-data` stands for it. The top bench's runs
  take about 71 s in Verilator against sign-off's 40 s note, which slows
  gate simulation and mutants.
- **Checks.** Idle power is measured at the typical corner and without
  glitches. Flat timing reads the router's extraction, not sign-off's.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | the self-checking benches of both levels, and models of the two macros and the clock gate |
| `model/` | the reference model in Python and the two Murphi protocol models |
| `tests/` | benches of the project checks, and test inputs in `tests/cases/` |
| `constraints/` | SDC for each level and mode |
| `flow/` | the layout stages of both levels, as Tcl run by the place-and-route tool, with Python for floorplan, pin and abstract work, and the hand-off views |
| `scripts/` | the project's own checks of the targets that sign-off does not measure |
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `tools/` | tool bindings, the synthesis script and hooks; see `tools/README.rst` |
| `doc/` | the specification, the interface specification, integration notes, workloads, protocol models and the design review |
| `runs/` | the table of layout runs (`runs.csv`), sign-off figures (`signoff.csv`) and a record of each run that decided something |

## Building

The project needs the four EDA tools named in `tools/README.rst`, OpenROAD
and OpenSTA, KLayout, Verilator, rumur (for `make model`) and the `signoff`
command, which is the project's sign-off. `build/` is a link to a folder
under `/var/cache`. Layout stages are redone when the content of their
inputs changes.

| command | what it does |
|---|---|
| `make bench-slice`, `make bench-top` | every bench run of a level in the four-state simulator |
| `make model` | the protocol models (outside CI, about 4 minutes) |
| `make slice-views` | the slice from synthesis to GDS, abstract and timing views (about 2 minutes) |
| `make top-final top-views` | the top from synthesis to GDS and views on the slice's views (about 12 minutes, 21 GB at the floorplan; the stages from the tree on about 7) |
| `make top-port-slack` | the cache port paths' slack after placement and after the tree |
| `make slice-signoff`, `make top-signoff` | the whole sign-off run of a level (on this machine beside other work the slice's took 27 minutes and the top's 175, with three timing modes) |
| `make checks`, `make check-floorplan`, `make check-selftest` | the project's own checks on the final netlists, and each check seen failing on a bad input |
| `make check-clocks` | the clock report of both levels at SS, TT and FF on sign-off's extraction, with the insertion targets (after both sign-off runs) |
| `make check-tap-reach` | every device of each whole level within 30 um of a well tap (ACTIVE.LUP.1), about a minute |
| `make handoff` | the hand-off views of both levels with a manifest of their hashes, commit and verdict |
| `make check-drc-full` | the DRC deck on every window that sign-off's draws left out (the stand-in for DRC coverage; about 1.5 hours for the slice and 2.5 for the top with six decks side by side, and not part of `make signoff`) |
| `make signoff` | every level to GDS, its sign-off run, then the project's checks |
| `make ci` | the landing checks (`.ci/run`) |
