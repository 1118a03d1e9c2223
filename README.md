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

The routed top of the layout built at commit a8feb4e: two columns of four
slices, all R0, with the request bands on the west edge, the return queues
and arbiter on the east edge, and the buses crossing in the 12 um channels
(M6 blue, M7 red). The routed slice of the same commit is in
`doc/images/l2_slice.png`.

## Status

**Signed off at both levels; the top's clock network power is not met.**
Commit a8feb4e was rebuilt from a clean checkout by clean-checkout run 13
(`make -j3 signoff SIGNOFF_FLAGS="--record -j 8"` in a fresh clone with an
empty build folder; `runs/clean_checkout.rst`). Sign-off gave SIGNOFF PASS
l2_slice (27 checks passed) and SIGNOFF PASS sumatra_l2 (28 checks passed;
func, scan_shift and reset_fall modes). Every project check that `make
signoff` runs passed, and make ended with exit 0. `make top-port-slack`, run
in the same clone and build after make, passed: every cache port path keeps
at least 100 ps and at least release 1.2's figure after placement and after
the tree. The table below gives each result of that run.

The run took 2 hours 22 minutes. Beside it ran the landing checks
(`.ci/run`, 17 minutes, 8 of 8 passed on a clean clone of the same commit)
and a rebuild of the top of 1b3c31c to its tree; sampled every 60 s, the
machine's used memory peaked at 37 GB, and the largest process, one of the
sign-off runs, took 29.5 GB.

The top's flow copies only the clock gates whose registers span more than
200 um, holds the router's port stage beside the request pins, and times
the cache ports tighter than their budgets in its layout stages
(`runs/gate_copies.rst`). Release 1.2 (tag `v1.2`) is the last release.

- Not met, each in `signoff/pending` with its figure: the top's clock
  network power (6.451 mW at `test=stream_nopred`, over release 1.1's
  3.750 mW and release 1.2's 5.380 mW), and DRC window coverage of 90% of
  each level, which sign-off's draws cannot reach (a `tool:` row, tried again
  in run 13 with the same outcome).

## Changes since release 1.2

What the design does now, with the records that decided it
(`runs/port_repairs.rst`, `runs/bist_reset.rst`, `runs/port_stages.rst`,
`runs/gate_copies.rst`):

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
- Each port reset stage is held beside its port during the top's global
  placement (an 8 um box at the pin of `req_ready` or `rsp_valid`).
- Before the top's tree is built, each clock gate whose registers span more
  than 200 um is copied beside each part of them, split down to 60 um (361
  copies of 26 gates on the layout of a8feb4e). Every gate of the top is
  then made `ICGx2_ASAP7_75t_SL`, and the repairs after the tree resize them.
- The router's port stage (`u_router.u_port_stage`) is held within 20 um of
  the request pins during the top's global placement. Placement, the tree,
  routing and the ECO stage time the cache ports 100 ps tighter than their
  budgets and `rsp_ready` 150 ps tighter
  (`constraints/sumatra_l2.port_margin.sdc`); sign-off keeps the budgets.
- `make top-port-slack` fails where a port path's slack after placement or
  after the tree is below the figure that release 1.2 stated for it.
- The slice's tree takes `BUFx4` to `BUFx16f` and keeps every tree buffer out
  of the last 2.16 um of a row that ends at a memory or at the core's edge.
- The top's ECO stage repairs whatever lies inside its margins (setup 15 ps,
  hold 10 ps); the slice's global route may leave four gcells one track over
  on M3 to detailed routing.
- The interface specification, specification and integration notes were
  corrected where they were wrong or incomplete (list in the commit of
  1953740).

The experiment patch `runs/sumatra_l2/port_clock_chains.patch` is not part of
the flow and applies to commit b36d5e9. `runs/sumatra_l2/mean_arrival.tcl`
and `runs/sumatra_l2/ungated_cap.tcl` read the tree database named by
`PROBE_DB` in a build of commit 6563ab9 or later; they are not part of the
flow, the build or CI. The top flows tried against the port
paths in `runs/bist_reset.rst` are in commit 48d0f95 and are not part of the
flow; those of `runs/port_stages.rst` are described there and were not
committed. `scripts/clock_power_estimate.tcl` reads any sign-off run's
activity and is not part of `make signoff`.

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

Every figure below is of the layouts of commit a8feb4e, from clean-checkout
run 13 (`runs/clean_checkout.rst`): its sign-off runs of both levels and its
project checks. Port paths are `make top-port-slack`, run in the same clone
and build after the run.

| target | limit | measured | run |
|---|---|---|---|
| slice setup at SS, 1.0 GHz, 5% OCV, 30 ps uncertainty | slack at least 0 | +71.6 ps | slice sign-off |
| slice hold at FF, 8 ps uncertainty | slack at least 0 | +8.2 ps | slice sign-off |
| slice static IR drop at 1.25 times the streaming power | 0.3% | 0.187% VDD (1.31 mV), 0.171% VSS | slice sign-off |
| slice DRC, LVS, routing | clean | clean | slice sign-off |
| slice outline, frozen with the RTL | 32,482 um2 | 32,482 um2 | slice sign-off goals |
| slice utilization | 54% | 54.86% placed, 56.57% routed | `make check-floorplan-slice`, slice sign-off |
| slice clock: longest path from the clock pin to a sink, SS | at most 290 ps | 223.5 ps | `make check-clocks` |
| slice clock network power, `test=stream_nopred` | no higher than release 1.1 (2.711 mW) | 2.557 mW | slice sign-off `power` |
| slice standard-cell power, `test=stream_nopred` | no higher than release 1.1 (9.85 mW) | 9.63 mW (57.73 mW less 48.10 mW of macros) | slice sign-off `power` |
| top clock: mean arrival at the top's registers, SS | at most 560 ps | 521.6 ps | `make check-clocks` |
| clock slew at every register and memory clock pin, every corner and mode | at most 60 ps | worst 44.5 ps (top, SS), 45.1 ps (slice, SS), on sign-off's extraction | `make check-clocks` |
| top port-register skew from the mean, clock slew at TT | 50 ps, 60 ps | 17.9 ps (worst, at FF), 28.8 ps | top sign-off |
| top clock network power, `test=stream_nopred` | no higher than release 1.1 (3.750 mW) | 6.451 mW (**not met**; release 1.2 5.380 mW) | top sign-off `power` |
| `req_ready` and `rsp_valid` fall after `rst_n`, SS | at most 1 ns | 627.2 ps to `req_ready`, 751.9 ps to `rsp_valid` (463.9 and 549.2 ps at TT, 371.9 and 434.9 ps at FF) | top sign-off, `reset_fall` mode; the figures from a timing session on its constraints and extraction of that mode |
| idle standard-cell power against full load | at most 15% | 14.80% at TT (6.67 mW against 45.05 mW) | `make check-idle-power` |
| half-capacity data-macro enables per access | at most 1.25 | 1.198 on the workload's committed stream (generator seed 1), slices 1.190 to 1.203, the same at bench seeds 1 to 3, which move only the phase of `pclk`; further streams of generator seeds 4 to 6, reported and not held: 1.174 to 1.202, worst slice 1.207 | `make check-enables` |
| predicted and non-predicted hit at the slice port | 6 and 8 cycles | 5 and 7 | slice sign-off `bench` (`+test=latency`) |
| predicted and non-predicted hit at the cache ports | 14 and 16 cycles | 12 and 14 | top sign-off `bench` (`+test=latency`) |
| coverage, lines and branches | 90% | slice 98.96% and 98.52%, top 99.25% and 97.99% | sign-off `coverage` |
| mutants caught, main and control draws | 85% and 70% | slice 100% and 95%, top 93.3% and 85% | sign-off `mutants` |
| memory BIST through APB on the final netlists | passes | passes in all eight slices at both levels | `make check-bist` |
| top port paths after placement and after the tree | at least 100 ps and release 1.2's figures | request inputs +250.4 and +101.3 ps (release 1.2: +47.3 and +72.2), `rsp_ready` +192.7 and +150.5 ps (+140.3 and +9.0), to `req_ready` +232.5 and +184.1 ps (+199.8 and +160.7), response outputs +204.4 and +154.8 ps (+155.3 and +151.2) | `make top-port-slack` |
| top setup at SS, every mode | slack at least 0 | +42.6 ps (func), +42.6 ps (reset_fall) | top sign-off |
| top hold at FF | slack at least 0 | +5.1 ps | top sign-off |
| top static IR drop, fed at the 12x12 bumps | 2.1% | 1.77% VDD and 2.02% VSS | top sign-off |
| top DRC deck | clean | clean in its windows (673 of 3,364 judged) | top sign-off |
| top routing (router's check) and LVS | clean | 0 of 78100 signal nets open, 0 shorts, 0 violations; LVS pass (0 of 78102 nets open) | top sign-off |
| power, `test=stream_nopred` | none | 475.9 mW (estimate; macros at the requirements' per-macro figures) | top sign-off |
| read and write streams | 16 GB/s each | 16.0 and 16.0 | top sign-off `bench` (`+test=stream_nopred`, `+test=write_stream`) |
| top channels between slices | at most 12 um | 11.760 to 11.952 um | `make check-floorplan-top` |
| SLVT share of cells | at most 28% | 7.56% of the top's flat cells (296,106) | `make check-slvt` |
| flat timing, top with its routed slices | slack at least 0 | +3.6 ps setup at SS and +4.9 ps hold at FF | `make check-flat-timing` |
| every device within 30 um of a well tap (ACTIVE.LUP.1) | both levels | 12.404 um at most, both levels | `make check-tap-reach` |
| no register takes a reset's asynchronously asserted output as data unless that reset clears it | none | none (12 sources judged on the top's final netlist) | `make check-reset-data` |

Figures that rest on the macros' typical-only timing views or on the
per-macro power figures of the requirements (3.0 mW per enabled 256x128,
3.5 mW per 64x256) are estimates.

## Open items and known weaknesses

- **Idle power.** `make check-idle-power` passes at 14.80% of full load
  against at most 15%, 0.20 points inside its limit. The top's own cells
  draw 6.34 mW idle, against 6.59 mW on the layout of 1b3c31c and 4.79 mW on
  228a703, whose tree had no gate copies; the idle power was not broken down
  by cell, so the share of the 361 gate copies, the `ICGx2` gates and the
  clock buffers above them is not known.
- **Clock network power.** Sign-off reads 6.451 mW for the top's clock
  network at `test=stream_nopred`, against release 1.1's 3.750 mW and over
  release 1.2's 5.380 mW (6.018 mW on 1b3c31c, 5.231 mW on 228a703). Of
  this, the 357 buffers between the clock pin and the gates, which toggle
  every cycle, draw 4.47 mW, the 1,027 buffers below the gates 1.18 mW and
  the 485 gates 0.80 mW (sign-off's power per instance). The tree has 1,850
  clock cells and 46,892 um of wire at SS, against 1,339 cells and 33,014 um
  on 1b3c31c; its buffers are super-low threshold `BUFx8` to `BUFx16f`
  (`runs/gate_copies.rst`, section 5). The row stands in `signoff/pending`.
- **Release bars not run.** Run 13 was made with `--record`, which sign-off
  does not combine with `--release`; no release is tagged.
- **Port paths.** Every cache port path keeps release 1.2's figure, but the
  request inputs keep only 1.3 ps more than 100 ps after the tree (+101.3 ps)
  and the response outputs 3.6 ps more than release 1.2's figure
  (+154.8 ps against +151.2 ps). The request inputs after the tree carry the
  hold buffers that the skid registers need at FF. The fall of `rsp_valid`
  after `rst_n` keeps 247 ps of its 1 ns at SS (751.9 ps).
- **Thin margins.** The top's hold slack at FF is +5.1 ps in sign-off, and
  flat timing of the top with its routed slices reads +3.6 ps setup at SS
  and +4.9 ps hold at FF on the router's extraction.
- **Top clock tree.** The depth of the top's tree follows the placement of a
  few far registers, and a change of placement moves it: trees on
  placements that differed only in port constraints came out 95 to 130 ps
  apart (`runs/port_stages.rst`). The mean arrival of 521.6 ps keeps
  38.4 ps within its limit on this layout only.
- **Clock gate sizes.** The flow makes every top gate `ICGx2` of the
  super-low threshold flavour and the slice gates `ICGx4`, but only the
  trunk's buffers are fixed, so the repairs after the tree resize the gates:
  on the layout of a8feb4e they range from `ICGx1` to `ICGx8DC` in all three
  flavours, and the eight slice gates are `ICGx1` of the low or regular
  threshold flavour, whose slice clock pins arrive 239.4 to 250.0 ps after
  `clk` at SS (flow timing after the tree) where the trunk is built to
  balance them.
- **Slew inside the clock trees.** No register or memory clock pin is over
  60 ps at any corner, but some of the trees' own buffer and gate inputs are
  (43 of the top's and 41 of the slice's tree cell inputs at SS, run 13's
  clock report). The clock report lists these pins; the constraints set no
  clock-path limit, and sign-off judges the register clock pins at TT.
- **DRC coverage.** Sign-off's deck judges a fifth of the windows in a run
  (68 of the slice's 338 and 673 of the top's 3,364 in run 13), and its
  draws never reach the slice's windows over the memory macros
  (`runs/l2_slice/drc_windows.rst`, `runs/sumatra_l2/drc_windows.rst`), so
  90% of each level is out of reach by seeds and the pending row starts with
  `tool:`. ACTIVE.LUP.1 is judged over each whole level by `make
  check-tap-reach` (every device within 12.404 um of a tap on both levels).
  The stand-in (`scripts/drc_full.py`) was not run on the layouts of
  a8feb4e (`runs/tap_reach.rst` holds its runs on earlier layouts).
- **Parasitic correlation.** The flow's extraction reads long nets' slew up
  to 1.42 times below sign-off's, because sign-off's extractor lumps a long
  straight run's coupling at one end; the ECO stages keep 30% (top) and 20%
  (slice) of the slew and load limits in hand for it. The top's ECO stage
  repairs what lies inside its timing margins, but the slice's still acts
  only when it finds a violation against zero
  (`runs/sumatra_l2/parasitic_correlation.rst`).
- **Top placement is chaotic.** A change of the slice's views, the RTL or
  the constraints moves the top's worst paths and its clock tree.
- **Abstract near the side edges.** The abstract that the top routes against
  is redrawn from the slice's routed DEF; the views stage stops if it hides
  another net's shape, or if a wide shape lies where the narrow obstructions
  stand (`flow/l2_slice/pin_keepout.py`, `flow/l2_slice/pin_stubs.py`).
- **Enables.** The bench's `+seed` moves only the phase of `pclk`, so the
  three seeds of the workload give one figure. The further streams of
  generator seeds 4 to 6 are reported beside it and are not held to 1.25
  (`doc/workloads.rst`).
- **Mutants.** The top's run 13 caught 28 of 30 in the main draw and 17 of 20 in the control draw. The main draw's two survivors (8, the BIST shift register's reset; 21, one pseudo-LRU reset bit) are argued equivalent at the ports and registers in the specification's verification section, as is the slice's one control survivor in run 13 (99, the decide stage's valid reset). The top's control survivors (90, 91, 103) were not looked at, and no test was added for them.
- **Bench coverage of the repairs.** `+test=bist_edge` ran at
  `LINE_BUFFERS` 1 only with the parameter set by hand on the slice; the
  committed bench runs the default of 4. The split of the APB registers at
  one `pclk` edge was not simulated, since a zero-delay simulation cannot
  split an edge; `make check-reset-data` stands for it.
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
| `make top-final top-views` | the top from synthesis to GDS and views on the slice's views (about 12 minutes, 21 to 26 GB at the floorplan; the stages from the tree on about 7) |
| `make top-port-slack` | the cache port paths' slack after placement and after the tree; fails where a path is below release 1.2's figure |
| `make slice-signoff`, `make top-signoff` | the whole sign-off run of a level (on this machine beside other work the slice's took 27 minutes and the top's 175, with three timing modes) |
| `make checks`, `make check-floorplan`, `make check-selftest` | the project's own checks on the final netlists, and each check seen failing on a bad input |
| `make check-clocks` | the clock report of both levels at SS, TT and FF on sign-off's extraction, with the insertion targets (after both sign-off runs) |
| `make check-tap-reach` | every device of each whole level within 30 um of a well tap (ACTIVE.LUP.1), about a minute |
| `make handoff` | the hand-off views of both levels with a manifest of their hashes, commit and verdict |
| `make check-drc-full` | the DRC deck on every window that sign-off's draws left out (the stand-in for DRC coverage; about 1.5 hours for the slice and 2.5 for the top with six decks side by side, and not part of `make signoff`) |
| `make signoff` | every level to GDS, its sign-off run, then the project's checks |
| `make ci` | the landing checks (`.ci/run`) |
