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

The routed top of the layout built at commit e595fd9, on the RTL before the
port handshakes were registered: two columns of four slices, all R0, with
the request bands on the west edge, the return queues and arbiter on the east
edge, and the buses crossing in the 12 um channels (M6 blue, M7 red). The
routed slice alone, as built at commit 691d57a, is in
`doc/images/l2_slice.png`.

## Status

The design is **not signed off**.

- The slice is signed off on the RTL of this revision:
  `signoff run signoff/l2_slice.toml` gives SIGNOFF PASS on the layout built
  at commit 691d57a (`runs/l2_slice/signoff_inputs.txt`), as it did at
  0b5f8f1 and at 47ab136 on earlier RTL.
- The top of this revision's RTL (registered port handshakes, a reset stage
  in each port band, clock-gate enables formed from registers, way predictor
  at `ADD_AFTER` = 3) has no routed database. Its best layout met setup and
  hold after the ECO stage, but five shorts at the slices' side pins stopped
  extraction, so it has no GDS and no sign-off run
  (`runs/sumatra_l2/port_rtl_layout.rst`).
- The top's last whole sign-off run is of the layout built at commit e595fd9
  on the earlier RTL: SIGNOFF FAIL on the DRC deck alone (4 V5 and 1 M2
  markers), 28 checks passing (`runs/sumatra_l2/pin_keepouts.rst`). Its
  figures below are marked as such.
- `make signoff` has not been run in one go from a clean checkout. Its
  stages ran by make in the build folder.

## Targets and results

| target | limit | measured | run |
|---|---|---|---|
| slice setup at SS, 1.0 GHz, 5% OCV, 30 ps uncertainty | slack at least 0 | +89.1 ps | slice sign-off, 691d57a |
| slice hold at FF, 8 ps uncertainty | slack at least 0 | +9.8 ps | slice sign-off, 691d57a |
| slice static IR drop at 1.25 times the streaming power | 0.3% | 0.163% (1.14 mV) | slice sign-off, 691d57a |
| slice DRC (68 of 338 windows), LVS, routing | clean | clean | slice sign-off, 691d57a |
| slice outline, frozen with the RTL | 32,482 um2 | 32,482 um2 | slice sign-off goals, 691d57a |
| slice utilization | 54% | 54.88% placed, 56.8% routed | `make check-floorplan-slice`, slice sign-off, 691d57a |
| half-capacity data-macro enables per access | at most 1.25 | 1.198, worst of seeds 1 to 3, slices 1.190 to 1.203 | `make check-enables`, routed slice of 0b5f8f1 in the top RTL |
| predicted and non-predicted hit at the slice port | 6 and 8 cycles | 5 and 7 | slice bench `+test=latency`, 691d57a |
| predicted and non-predicted hit at the cache ports | 14 and 16 cycles | 12 and 14 | top bench `+test=latency`, 691d57a |
| coverage, lines and branches | 90% | slice 98.96% and 98.52%, top 99.25% and 97.80% | sign-off `coverage`, 691d57a |
| mutants caught, main and control draws | 85% and 70% | slice 30 of 30 and 19 of 20, top 28 of 30 and 17 of 20 | sign-off `mutants`, 691d57a |
| memory BIST through APB on the final netlist | passes | passes in all eight slices; a stuck cell fails its own slice | `make check-bist`, `runs/l2_slice/bist_netlist.rst` |
| top port paths after placement and after the tree | at least 100 ps | outputs +162 and +127 ps, inputs +52.9 and +7.1 ps (**open**) | `make top-port-slack`, 691d57a, `runs/sumatra_l2/port_paths.rst` |
| top setup at SS, every mode | slack at least 0 | +13.1 ps (earlier RTL) | top sign-off, e595fd9 |
| top hold at FF | slack at least 0 | +6.3 ps (earlier RTL) | top sign-off, e595fd9 |
| top static IR drop, fed at the 12x12 bumps | 2.1% | 1.76% VDD, 2.01% VSS with 1.5 um M8 and M9 straps (earlier RTL) | `--only grid,ir,slack`, 1c5e4bd, `runs/sumatra_l2/strap_spacing.rst` |
| top DRC deck | clean | **5 markers** in 673 of 3,364 windows (earlier RTL) | top sign-off, e595fd9 |
| top routing (router's check) and LVS | clean | clean (earlier RTL) | top sign-off, e595fd9 |
| power, `test=stream_nopred` | none | 468.1 mW, 459.3 mW of it in the macros (estimate, earlier RTL) | top sign-off, e595fd9 |
| read and write streams | 16 GB/s each | 16.0 and 16.0 | top bench `+test=stream_nopred`, `+test=write_stream` |
| top channels between slices | at most 12 um | 11.760 to 11.952 um | `make check-floorplan-top`, e595fd9 |
| SLVT share of cells | at most 28% | 5.07% (earlier RTL) | `make check-slvt`, e595fd9 |
| idle standard-cell power against full load | at most 15% | 9.01% at TT (earlier RTL) | `make check-idle-power`, e595fd9 |
| flat timing, top with its routed slices | slack at least 0 | +13.3 ps setup at SS, +4.5 ps hold at FF (earlier RTL) | `make check-flat-timing`, e595fd9 |

Figures that rest on the macros' typical-only timing views or on the
per-macro power figures of the requirements (3.0 mW per enabled 256x128,
3.5 mW per 64x256) are estimates.

## Open items and known weaknesses

- **No routed top on this RTL.** Every top layout of this revision's RTL
  failed somewhere: closed slice abstracts overflowed the centre channel, the
  slice's cut keep-outs at its pins merged into obstructions that left 4,081
  router markers, and the last layout ended with five shorts where top M4 and
  M5 reach the slices' side pins next to the abstract's obstructions
  (`runs/sumatra_l2/port_rtl_layout.rst`, `runs/sumatra_l2/abstract_closure.rst`).
- **Top placement is chaotic.** A change of the slice abstract or of the
  RTL moves the top's worst paths between four classes: gates clocked about
  460 ps before their registers (the route stage's), hold multiplexers whose
  select comes from a slice pin far from its bank, the control words that
  reach all eight slices in a cycle, and the core reset synchronizer's
  synchronous resets across the die.
- **Input port paths.** After the tree the request inputs keep +7.1 ps, short
  of 100 ps: the port register is clocked 95 ps before the tree's mean arrival
  at SS and 52 ps after it at FF, so hold repair adds eight buffers to each
  input (`runs/sumatra_l2/port_paths.rst`).
- **Pending list.** `signoff/pending` holds the top's V5 and M2 rows, the
  failing `make check-pin-vias` and the DRC window coverage.
- **Top DRC, V5.** The top drops its via onto a slice's M6 side pin within
  the cut spacing of the slice's own via. Cut keep-outs at the slice's pins
  fixed that (`make check-pin-vias` passed) but broke the top's route, so they
  were taken out again and `make check-pin-vias` fails as a listed miss
  (`runs/l2_slice/pin_vias.rst`).
- **Top DRC, M2.** Top M2 passes the slice edges through gaps of the
  abstract's M2 obstruction. Five abstracts closed over the slice or its
  margin failed at global route (`runs/sumatra_l2/abstract_closure.rst`).
- **DRC sampling.** The deck judges a fifth of the windows in a run. Nine
  seeds on the slice of 691d57a judged 171 of its 338 windows (50.6%) with no
  marker, against a target of 90%: the windows over the memory macros were
  never drawn (`runs/l2_slice/drc_windows.rst`). The top's other windows were
  not drawn.
- **Mutants.** One slice survivor and three top survivors of the main draw
  (the BIST shift register's reset, one pseudo-LRU reset bit, the slice
  clock hold count) are argued equivalent at the ports and registers in the
  specification's verification section.
- **Checks.** Idle power is measured at the typical corner and without
  glitches. Flat timing reads the router's extraction, not sign-off's. The
  checks that need the routed top (flat timing, idle power, SLVT share, scan
  and the four-state check of the top, BIST at the top) have no netlist of
  this RTL to run on.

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
| `make signoff` | every level to GDS, its sign-off run, then the project's checks |
| `make ci` | the landing checks (`.ci/run`) |
