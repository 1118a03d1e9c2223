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

The routed top of the layout built at commit a6bdd1b (clean-checkout run 5): two columns of four
slices, all R0, with the request bands on the west edge, the return queues and
arbiter on the east edge, and the buses crossing in the 12 um channels (M6
blue, M7 red). The routed slice alone, as built at commit 691d57a, is in
`doc/images/l2_slice.png`.

## Status

Both levels are **signed off** by the project's sign-off command, `signoff`,
with the release bars (`--release`), from a clean checkout:

- `make -j3 signoff SIGNOFF_FLAGS="--release -j 8"` in a fresh clone of
  commit a6bdd1b with an empty build folder rebuilt both levels from RTL to
  GDS and views, gave SIGNOFF PASS at both levels (29 checks for the slice,
  30 for the top) and passed every project check, in 163 minutes beside
  other work (run 5 of `runs/clean_checkout.rst`; the top's report in
  `runs/sumatra_l2/signoff_clean_run5.txt`). `make handoff` in that build
  wrote both manifests with the verdict SIGNOFF PASS
  (`runs/handoff_manifests.txt`).
- The top (layout of a6bdd1b): setup +11.0 ps at SS, hold +11.1 ps at FF, no
  pin over a slew or load limit (worst 210.3 ps against 320 ps), IR drop
  1.78% VDD and 2.02% VSS against 2.1%, power 474.7 mW, the DRC deck clean in
  its 673 windows, LVS and the router check clean. The slice (layout of
  691d57a, rebuilt equal in that run): setup +89.1 ps, hold +9.8 ps.
- Against release 1.0 (layout of 1e29307), the top's layout differs only by
  the ECO stage's repair of slew and load on `scan_mode`'s fanout, which the
  flow had held constant (commit cc195a0, `runs/sumatra_l2/scan_mode_slew.rst`);
  the hand-set upsizing list is gone. Every figure above equals release
  1.0's at the precision given.
- Open: 100 ps on the input port paths (the request inputs keep +7.1 ps and
  `rsp_ready` +52.2 ps after the tree; four attempts, the cause and the best
  figures in `runs/sumatra_l2/port_paths.rst`), and DRC window coverage of
  90% of each level, which sign-off's draws cannot reach and which the
  project's stand-in check leaves undecided for one rule. Both stand in
  `signoff/pending` and are listed below.

## Release 1.1

Release 1.1 is the commit tagged `v1.1`. Its design, constraints, flow and
sign-off configuration are those of commit a6bdd1b, signed off by clean run
5 above; the commits from a6bdd1b to `v1.1` change documents, run records,
the pending list and the stand-in DRC check (`scripts/drc_full.py` and its
make targets, which `make signoff` does not run). The landing checks
(`.ci/run`) on a clean clone of commit 677371b with an empty `HOME` passed
8 of 8 in 15.5 minutes. What is not signed off or not met is listed in the
status above and below.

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

| target | limit | measured | run |
|---|---|---|---|
| slice setup at SS, 1.0 GHz, 5% OCV, 30 ps uncertainty | slack at least 0 | +89.1 ps | slice sign-off, 691d57a |
| slice hold at FF, 8 ps uncertainty | slack at least 0 | +9.8 ps | slice sign-off, 691d57a |
| slice static IR drop at 1.25 times the streaming power | 0.3% | 0.163% (1.14 mV) | slice sign-off, 691d57a |
| slice DRC (68 of 338 windows), LVS, routing | clean | clean | slice sign-off, 691d57a |
| slice outline, frozen with the RTL | 32,482 um2 | 32,482 um2 | slice sign-off goals, 691d57a |
| slice utilization | 54% | 54.88% placed, 56.8% routed | `make check-floorplan-slice`, slice sign-off, 691d57a |
| half-capacity data-macro enables per access | at most 1.25 | 1.198, worst of seeds 1 to 3, slices 1.190 to 1.203 | `make check-enables`, routed slice of 691d57a |
| predicted and non-predicted hit at the slice port | 6 and 8 cycles | 5 and 7 | slice bench `+test=latency`, 691d57a |
| predicted and non-predicted hit at the cache ports | 14 and 16 cycles | 12 and 14 | top bench `+test=latency`, 691d57a |
| coverage, lines and branches | 90% | slice 98.96% and 98.52%, top 99.25% and 97.80% | sign-off `coverage`, slice 691d57a, top a6bdd1b |
| mutants caught, main and control draws | 85% and 70% | slice 30 of 30 and 19 of 20, top 28 of 30 and 17 of 20 | sign-off `mutants`, slice 691d57a, top a6bdd1b |
| memory BIST through APB on the final netlists | passes | passes in all eight slices at both levels; a stuck cell fails its own slice | `make check-bist`, clean run 5 (a6bdd1b); `make check-selftest` |
| top port paths after placement and after the tree | at least 100 ps | outputs +162 and +127 ps, inputs +52.9 and +7.1 ps (**open**) | `make top-port-slack`, 691d57a, `runs/sumatra_l2/port_paths.rst` |
| top setup at SS, every mode | slack at least 0 | +11.0 ps | top sign-off `--release`, clean run 5, a6bdd1b |
| top hold at FF | slack at least 0 | +11.1 ps | top sign-off `--release`, clean run 5, a6bdd1b |
| top static IR drop, fed at the 12x12 bumps | 2.1% | 1.78% VDD, 2.02% VSS with 1.5 um M8 and M9 straps | top sign-off `--release`, clean run 5, a6bdd1b |
| top DRC deck | clean | clean in 673 of 3,364 windows (four runs on 1e29307: 1,448 windows, no marker) | top sign-off `--release`, clean run 5, a6bdd1b |
| top routing (router's check) and LVS | clean | clean; LVS clean | top sign-off `--release`, clean run 5, a6bdd1b |
| top port buffers | every port buffered | every port buffered | top sign-off `--release`, clean run 5, a6bdd1b |
| top slew and load at every corner and mode | within the Liberty limits | none over; worst slew 210 ps against 320 ps at SS (seven pins on the inverted `scan_mode` were over on b17f897, before the ECO stage repaired with `scan_mode` free) | top sign-off `--release`, clean run 5, a6bdd1b |
| power, `test=stream_nopred` | none | 474.7 mW (estimate; macros at the requirements' per-macro figures) | top sign-off `--release`, clean run 5, a6bdd1b |
| top port-register skew from the mean, clock slew at TT | 50 ps, 60 ps | 22.7 ps, 31.8 ps | top sign-off `--release`, clean run 5, a6bdd1b |
| read and write streams | 16 GB/s each | 16.0 and 16.0 | top bench `+test=stream_nopred`, `+test=write_stream` |
| top channels between slices | at most 12 um | 11.760 to 11.952 um | `make check-floorplan-top`, clean run 5 (a6bdd1b) |
| SLVT share of cells | at most 28% | 4.91% | `make check-slvt`, clean run 5 (a6bdd1b) |
| idle standard-cell power against full load | at most 15% | 9.08% at TT | `make check-idle-power`, clean run 5 (a6bdd1b) |
| flat timing, top with its routed slices | slack at least 0 | +5.3 ps setup at SS, +9.3 ps hold at FF | `make check-flat-timing`, clean run 5 (a6bdd1b) |

Figures that rest on the macros' typical-only timing views or on the
per-macro power figures of the requirements (3.0 mW per enabled 256x128,
3.5 mW per 64x256) are estimates.

## Open items and known weaknesses

- **Slew on the held test control.** The top's sign-off run of b17f897 failed
  on seven pins of net `_16618_`, the inverted `scan_mode`, which the flow
  never repaired: every stage of the top reads the functional constraints
  with `scan_mode` held at 0, and a constant net has no slew to the flow's
  timer. With `scan_mode` free the router's timer reads 348.6 ps there with
  sign-off's parasitics, as sign-off did (349 ps). Since commit cc195a0 the
  ECO stage counts and repairs slew and load with `scan_mode` free, in place
  of the hand-set upsizing list of 1e29307
  (`runs/sumatra_l2/scan_mode_slew.rst`). The stages before it still hold
  `scan_mode`, so its fanout is repaired only on the routed top. The flow's
  extraction reads some long nets' slew below sign-off's (`ctl_words_leaf_9/A`
  171 against 210 ps, 23% apart), more than the ECO's slew margin of 12%
  covers; it matters only while sign-off's worst slew (210 ps) stays well
  under the limit of 320 ps.
- **Input port paths.** After the tree the request inputs keep +7.1 ps, short
  of 100 ps, and `rsp_ready` +52.2 ps. The port registers are clocked within
  23 ps of the mean arrival at every corner; the 5% derates on about 760 ps of
  insertion take about 83 ps of setup at SS and 54 ps of hold at FF from each
  input, and the hold buffers that follow cost about 2.4 times their
  fast-corner delay at SS. Four attempts (registered handshakes and
  register-formed gate enables, cloned gates, gates re-hung by their
  fast-corner arrival, buffer chains whose delay grows more from FF to SS)
  and their figures are in `runs/sumatra_l2/port_paths.rst`; the top's worst
  path is therefore not a register path inside a band.
- **Top placement is chaotic.** A change of the slice abstract or of the
  RTL moves the top's worst paths between four classes: gates clocked about
  460 ps before their registers (the route stage's), hold multiplexers whose
  select comes from a slice pin far from its bank, the control words that
  reach all eight slices in a cycle, and the core reset synchronizer's
  synchronous resets across the die. The final layout keeps the placement and
  tree of commit 691d57a; later commits changed the abstract that routing
  reads and the ECO stage.
- **Abstract near the side edges.** The abstract that the top routes against
  is redrawn from the slice's routed DEF; the views stage stops if it hides
  another net's shape, or if a wide shape lies where the narrow obstructions
  stand (`flow/l2_slice/pin_keepout.py`, `flow/l2_slice/pin_stubs.py`).
- **DRC coverage.** Sign-off's deck judges a fifth of the windows in a run,
  and its draws never reach the slice's windows over the memory macros and
  reach about 8% of the top's windows inside the slices a run. Nine seeds
  judged 176 of the slice's 338 windows (52.1%), four seeds 1,448 of the top's
  3,364 (43.0%, layout of 1e29307), all without a marker, against a target of
  90%, which seeds would reach on the top only after about 22 runs of 76 to 97
  minutes (`runs/l2_slice/drc_windows.rst`, `runs/sumatra_l2/drc_windows.rst`).
  The pending row's reason therefore starts with `tool:`. `make
  check-drc-full` stands in: the same deck on each window left out, clipped
  with a halo of 1 um. It found no marker of a judged rule on the slice's 338
  windows and the top's 376 undrawn windows outside the slices, but it fails:
  ACTIVE.LUP.1 (a tap within 30 um of each device) reaches past the halo and
  stays undecided in 10 of the slice's undrawn windows (60 of all its
  windows) and in 67 of the top's, a wider halo taking over ten minutes a
  window. On the top's 1,540 undrawn windows
  inside the slices, judged on the top's own shapes over the slices and the
  slices' M6, it found no judged marker (`runs/sumatra_l2/drc_windows.rst`).
  The stand-in judged the top of 1e29307, which release 1.1 changes in seven
  nets. It reads a marker inside a cell at one placement of that cell, so
  such a marker is missed when that placement falls in a clip's halo
  (`runs/l2_slice/drc_windows.rst`).
- **Build order.** A clean `make signoff`, under `-j` or not, reproduces
  the signed-off layouts only since the makefile fixes of commits 7ea4b8d to
  aaeb395 (`runs/clean_checkout.rst`); the top's synthesis and floorplan now
  require the slice's slow timing view.
- **Mutants.** One slice survivor and two top survivors of the main draw
  (the BIST shift register's reset, one pseudo-LRU reset bit) are argued
  equivalent at the ports and registers in the specification's verification
  section.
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
| `make top-final top-views` | the top from synthesis to GDS and views on the slice's views (about 25 minutes, 21 GB at the floorplan) |
| `make top-port-slack` | the cache port paths' slack after placement and after the tree |
| `make slice-signoff`, `make top-signoff` | the whole sign-off run of a level (the slice's takes about 11 minutes, the top's about 100) |
| `make checks`, `make check-floorplan`, `make check-selftest` | the project's own checks on the final netlists, and each check seen failing on a bad input |
| `make handoff` | the hand-off views of both levels with a manifest of their hashes, commit and verdict |
| `make check-drc-full` | the DRC deck on every window that sign-off's draws left out (the stand-in for DRC coverage; about 1.5 hours for the slice and 2.5 for the top with six decks side by side, and not part of `make signoff`) |
| `make signoff` | every level to GDS, its sign-off run, then the project's checks |
| `make ci` | the landing checks (`.ci/run`) |
