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

The routed top of the layout built at commit 3be5d06 (clean-checkout run 6):
two columns of four slices, all R0, with the request bands on the west edge,
the return queues and arbiter on the east edge, and the buses crossing in the
12 um channels (M6 blue, M7 red). The routed slice alone, as built at the same
commit, is in `doc/images/l2_slice.png`.

## Status

Release 1.2 rebuilds the clock network of both levels to a plan (the
specification's Clock distribution section): a trunk of super-low threshold
buffers from a clock pin below the centre channel to the eight slice clock
gates, the top's own tree balanced against it, and a slice tree of seven
levels of super-low threshold buffers. From a clean checkout both levels are
**signed off** by the project's sign-off command, `signoff`, with the release
bars (`--release`). Two targets of the rebuild are **not met**: the mean
arrival at the top's registers (568.9 ps against 560 ps) and the top's clock
network power (5.380 mW against 3.750 mW); `make check-clocks` fails on the
first.

- `make -j3 signoff SIGNOFF_FLAGS="--release -j 8"` in a fresh clone of
  commit 3be5d06 with an empty build folder rebuilt both levels from RTL to
  GDS and views, gave SIGNOFF PASS at both levels (29 checks for the slice,
  30 for the top), and passed every project check but the clock report's
  mean arrival at the top's registers, in 154 minutes beside other work (run
  6 of `runs/clean_checkout.rst`; the top's report in
  `runs/sumatra_l2/signoff_clean_run6.txt`). `make handoff` in that build
  wrote both manifests (`runs/handoff_manifests.txt`).
- The clock targets, measured by the project's clock report on sign-off's
  extraction at SS: the mean arrival at the top's registers 568.9 ps (at most
  560 ps; 747.2 ps in release 1.1), the slice's longest path from its clock
  pin 221.4 ps (at most 290 ps; 347.6 ps), no register or memory clock pin
  over 60 ps of slew at any corner, and port-register skew 17.4 ps at SS (at
  most 50 ps, sign-off). Clock network power at `test=stream_nopred`: top
  5.380 mW (3.750 mW in release 1.1), slice 2.641 mW (2.711 mW); the slice's
  standard cells 9.71 mW (9.85 mW).
- The top: setup +2.8 ps at SS, hold +10.1 ps at FF, IR drop 1.78% VDD and
  2.02% VSS against 2.1%, power 475.1 mW. The slice: setup +70.6 ps, hold
  +6.0 ps, IR drop 0.211% against 0.3%. Flat timing of the top with its
  routed slices: +16.2 ps setup at SS and +8.7 ps hold at FF.
- Open, each in `signoff/pending` with its best figure and the attempts
  behind it: the top's mean clock arrival and clock network power, the input
  port paths after the tree (+72.2 ps for the request inputs and +9.0 ps for
  `rsp_ready`, against 100 ps), and DRC window coverage of 90% of each level,
  which sign-off's draws cannot reach. They are listed below with what limits
  them.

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

Every figure below is of release 1.2, from clean-checkout run 6 (fresh clone
of commit 3be5d06, `make -j3 signoff SIGNOFF_FLAGS="--release -j 8"`), unless
the run column names another.

| target | limit | measured | run |
|---|---|---|---|
| slice setup at SS, 1.0 GHz, 5% OCV, 30 ps uncertainty | slack at least 0 | +70.6 ps | slice sign-off `--release`, clean run 6 |
| slice hold at FF, 8 ps uncertainty | slack at least 0 | +6.0 ps | slice sign-off `--release`, clean run 6 |
| slice static IR drop at 1.25 times the streaming power | 0.3% | 0.211% (1.48 mV) | slice sign-off `--release`, clean run 6 |
| slice DRC, LVS, routing | clean | clean | slice sign-off `--release`, clean run 6 |
| slice outline, frozen with the RTL | 32,482 um2 | 32,482 um2 | slice sign-off goals, clean run 6 |
| slice utilization | 54% | 54.88% placed, 56.5% routed | `make check-floorplan-slice`, slice sign-off, clean run 6 |
| slice clock: longest path from the clock pin to a sink, SS | at most 290 ps | 221.4 ps (347.6 ps in release 1.1) | `make check-clocks`, clean run 6 |
| slice clock network power, `test=stream_nopred` | no higher than release 1.1 (2.711 mW) | 2.641 mW | slice sign-off `power`, clean run 6 |
| slice standard-cell power, `test=stream_nopred` | no higher than release 1.1 (9.85 mW) | 9.71 mW (57.81 mW less 48.10 mW of macros) | slice sign-off `power`, clean run 6 |
| top clock: mean arrival at the top's registers, SS | at most 560 ps | 568.9 ps (**not met**; 747.2 ps in release 1.1) | `make check-clocks`, clean run 6 |
| clock slew at every register and memory clock pin, every corner and mode | at most 60 ps | worst 41.5 ps (top, SS), 42.6 ps (slice, SS), on sign-off's extraction | `make check-clocks`, clean run 6 |
| top port-register skew from the mean, clock slew at TT | 50 ps, 60 ps | 17.4 ps, 29.0 ps | top sign-off `--release`, clean run 6 |
| top clock network power, `test=stream_nopred` | no higher than release 1.1 (3.750 mW) | 5.380 mW (**not met**) | top sign-off `power`, clean run 6 |
| half-capacity data-macro enables per access | at most 1.25 | 1.198 on the workload's committed stream (generator seed 1), slices 1.190 to 1.203, the same at bench seeds 1 to 3, which move only the phase of `pclk`; further streams of generator seeds 4 to 6, reported and not held: 1.174 to 1.202, worst slice 1.207 | `make check-enables`, clean run 6 |
| predicted and non-predicted hit at the slice port | 6 and 8 cycles | 5 and 7 | slice bench `+test=latency`, clean run 6 |
| predicted and non-predicted hit at the cache ports | 14 and 16 cycles | 12 and 14 | top bench `+test=latency`, clean run 6 |
| coverage, lines and branches | 90% | slice 98.96% and 98.52%, top 99.25% and 97.80% | sign-off `coverage`, clean run 6 |
| mutants caught, main and control draws | 85% and 70% | slice 30 of 30 and 19 of 20, top 28 of 30 and 17 of 20 | sign-off `mutants`, clean run 6 |
| memory BIST through APB on the final netlists | passes | passes in all eight slices at both levels | `make check-bist`, clean run 6 |
| top port paths after placement and after the tree | at least 100 ps | outputs +155.3 and +151.2 ps (`req_ready` +199.8 and +160.7 ps); request inputs +47.3 and +72.2 ps, `rsp_ready` +140.3 and +9.0 ps (**not met**) | `make top-port-slack`, 3be5d06, `runs/sumatra_l2/port_paths.rst` |
| top setup at SS, every mode | slack at least 0 | +2.8 ps | top sign-off `--release`, clean run 6 |
| top hold at FF | slack at least 0 | +10.1 ps | top sign-off `--release`, clean run 6 |
| top static IR drop, fed at the 12x12 bumps | 2.1% | 1.78% VDD and 2.02% VSS | top sign-off `--release`, clean run 6 |
| top DRC deck | clean | clean in its windows (no marker outside the stock rules) | top sign-off `--release`, clean run 6 |
| top routing (router's check) and LVS | clean | clean; LVS clean | top sign-off `--release`, clean run 6 |
| top slew and load at every corner and mode | within the Liberty limits | none over; worst slew 159.5 ps against 320 ps at SS (`ctl_words_section_2/A`) | top sign-off `--release`, clean run 6 |
| power, `test=stream_nopred` | none | 475.1 mW (estimate; macros at the requirements' per-macro figures) | top sign-off `--release`, clean run 6 |
| read and write streams | 16 GB/s each | 16.0 and 16.0 | top bench `+test=stream_nopred`, `+test=write_stream`, clean run 6 |
| top channels between slices | at most 12 um | 11.760 to 11.952 um | `make check-floorplan-top`, clean run 6 |
| SLVT share of cells | at most 28% | 5.71% of the top's flat cells | `make check-slvt`, clean run 6 |
| idle standard-cell power against full load | at most 15% | 11.44% at TT (9.08% in release 1.1) | `make check-idle-power`, clean run 6 |
| flat timing, top with its routed slices | slack at least 0 | +16.2 ps setup at SS and +8.7 ps hold at FF | `make check-flat-timing`, clean run 6 |
| every device within 30 um of a well tap (ACTIVE.LUP.1) | both levels | 12.404 um at most, both levels | `make check-tap-reach`, clean run 6 |

Figures that rest on the macros' typical-only timing views or on the
per-macro power figures of the requirements (3.0 mW per enabled 256x128,
3.5 mW per 64x256) are estimates.

## Open items and known weaknesses

- **Input port paths.** After the tree the request inputs keep +72.2 ps and
  `rsp_ready` +9.0 ps, short of 100 ps (`make top-port-slack` on the placement
  and tree of 3be5d06). The clock rebuild took the insertion at the top's
  registers from 747 to about 555 ps, and with it most of the derate terms:
  the request inputs gained 65 ps. What is left is the hold repair at FF,
  since the ports' minimum input delay is 0: each request input needs about
  three hold buffers at FF, which cost about twice their FF delay at SS, and
  `rsp_ready`'s select into the twenty hold multiplexers of the output stage
  took a hold buffer of the smallest size at its fanout point (118 ps of slew
  at SS). Its figure moves with each tree (+95.7 ps and +9.0 ps on two trees
  of the same plan). Six attempts are in `runs/sumatra_l2/port_paths.rst`.
  The row stands in `signoff/pending`.
- **Mean clock arrival at the top (not met).** The mean arrival at the
  top's registers is 568.9 ps at SS on sign-off's extraction against 560 ps
  (554.8 ps on the router's). It is set by the depth of the top's own tree,
  about 430 ps from its tap at the trunk's centre node to the registers at
  the die's corners; the tree builder pads the trunk's slice branch by about
  80 ps to match it. Five other trees were built and not taken
  (`runs/clock_network.rst`): the tap on the riser (534 ps at the tree stage,
  but the slices were then not balanced and hold repair inserted 9,556
  buffers), the centre node on the tap's net (657 ps), no own root buffer
  (583 ps), branch buffers on the trunk (574 ps routed) and a slew aim of
  55 ps (555.4 ps routed, no gain). A lower mean needs a shallower tree of
  the top's own registers, for example taps of their own for the bands at
  the die's corners.
- **Clock network power at the top (not met).** Sign-off reads 5.380 mW at
  `test=stream_nopred` against release 1.1's 3.750 mW; the slice's fell from
  2.711 to 2.641 mW. The top's tree of super-low threshold `BUFx8` to
  `BUFx16f` has about twice the internal power of release 1.1's low threshold
  `BUFx4` to `BUFx12` (3.01 against 1.65 mW). A tree that also allows
  `BUFx4` read 13% less clock power than the release's by the project's own
  estimate (clocks ungated), still 15% over release 1.1's, and put the slice
  pins 46 ps later, which the mean cannot afford (`runs/clock_network.rst`,
  Clock power). Power and latency pull against each other here, and only one
  attempt at the power was made.
- **Slew inside the clock trees.** No register or memory clock pin is over
  60 ps at any corner, but the inputs of 60 of the top's and 7 of the slice's of the trees' own buffers
  and gates are, at SS up to 162 ps on the control words' section net and 129
  ps at the trunk's south node, where the router laid the trunk's long nets
  at the default width: the DEF shows the trunk's rule of twice the width and
  spacing tapered to the default on every segment. The clock report lists
  these pins; the constraints set no clock-path limit, and sign-off judges the
  register clock pins at TT.
- **DRC coverage.** Sign-off's deck judges a fifth of the windows in a run,
  and its draws never reach the slice's windows over the memory macros
  (`runs/l2_slice/drc_windows.rst`, `runs/sumatra_l2/drc_windows.rst`), so
  90% of each level is out of reach by seeds and the pending row starts with
  `tool:`. ACTIVE.LUP.1, which the stand-in could not decide in 77 windows, is
  now judged over each whole level by `make check-tap-reach` (every device
  within 12.404 um of a tap on both levels of release 1.2), and the stand-in
  leaves the rule to it. On the slice of release 1.2 the stand-in judged all 338 windows and found no marker outside the stock rules (ACTIVE.LUP.1 left to the tap reach check in 60 of them, 113 minutes). On the top it judged the 1,916 windows that sign-off's draws had left out on the layout of 1e29307, with no judged marker, and on the top of release 1.2 it judged 367 of the 1,208 windows outside the slices, with no marker outside the stock rules, before it was stopped for the release (`runs/tap_reach.rst`).
- **Parasitic correlation.** The flow's extraction reads long nets' slew up
  to 1.42 times below sign-off's, because sign-off's extractor lumps a long
  straight run's coupling at one end; the ECO stages keep 30% (top) and 20%
  (slice) of the slew and load limits in hand for it. The margins act only
  when the ECO stage finds a violation against the limits themselves, and the
  offset between the two extractions on setup reaches +30 ps on the control
  words outside the 200 worst endpoints
  (`runs/sumatra_l2/parasitic_correlation.rst`).
- **Record.** `runs/signoff.csv` still holds release 1.1's figures, which
  release 1.2's lie within 2% of (sign-off's `record` check).
- **Top placement is chaotic.** A change of the slice's views or of the RTL
  moves the top's worst paths between the control words that reach all
  eight slices in a cycle, the core reset synchronizer's synchronous resets
  across the die, and hold multiplexers whose select comes from a pin far
  from its bank.
- **Abstract near the side edges.** The abstract that the top routes against
  is redrawn from the slice's routed DEF; the views stage stops if it hides
  another net's shape, or if a wide shape lies where the narrow obstructions
  stand (`flow/l2_slice/pin_keepout.py`, `flow/l2_slice/pin_stubs.py`).
- **Enables.** The bench's `+seed` moves only the phase of `pclk`, so the
  three seeds of the workload give one figure. The further streams of
  generator seeds 4 to 6 are reported beside it and are not held to 1.25
  (`doc/workloads.rst`).
- **Mutants.** The main draw's two top survivors (the BIST shift register's reset, one pseudo-LRU reset bit) are argued equivalent at the ports and registers in the specification's verification section.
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
| `make slice-signoff`, `make top-signoff` | the whole sign-off run of a level (the slice's takes about 11 minutes, the top's about 100) |
| `make checks`, `make check-floorplan`, `make check-selftest` | the project's own checks on the final netlists, and each check seen failing on a bad input |
| `make check-clocks` | the clock report of both levels at SS, TT and FF on sign-off's extraction, with the insertion targets (after both sign-off runs) |
| `make check-tap-reach` | every device of each whole level within 30 um of a well tap (ACTIVE.LUP.1), about a minute |
| `make handoff` | the hand-off views of both levels with a manifest of their hashes, commit and verdict |
| `make check-drc-full` | the DRC deck on every window that sign-off's draws left out (the stand-in for DRC coverage; about 1.5 hours for the slice and 2.5 for the top with six decks side by side, and not part of `make signoff`) |
| `make signoff` | every level to GDS, its sign-off run, then the project's checks |
| `make ci` | the landing checks (`.ci/run`) |
