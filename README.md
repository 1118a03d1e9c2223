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
port handshakes were registered (the layout of cc9c501 is not drawn yet): two columns of four slices, all R0, with
the request bands on the west edge, the return queues and arbiter on the east
edge, and the buses crossing in the 12 um channels (M6 blue, M7 red). The
routed slice alone, as built at commit 691d57a, is in
`doc/images/l2_slice.png`.

## Status

The design is **not signed off**.

- The slice is signed off on the RTL of this revision:
  `signoff run signoff/l2_slice.toml` gives SIGNOFF PASS on the layout built
  at commit 691d57a (`runs/l2_slice/signoff_inputs.txt`), and again with
  `--release` on the same layout (29 checks passing, about 10 minutes).
- The top of this revision's RTL now routes clean in the flow (0 router
  markers after fill, setup +10.0 ps and hold +10.2 ps after the ECO stage):
  the slice abstract that the top routes against closes M3 and M5 along the
  slice's side edges, gives the obstructions near those edges the width of
  the wires they stand for, and closes M4 and M6 over each south pin
  (`runs/sumatra_l2/side_pin_abstract.rst`).
- The top's whole sign-off run of the layout built at commit cc9c501 passed
  26 checks, the DRC deck with no marker in its 673 windows, LVS, timing, IR
  drop and power among them, and failed three
  (`runs/sumatra_l2/signoff_side_pins.txt`): two stale pending rows (the V5
  and M2 markers are gone, and so are the rows), one port without a buffer
  (`rst_n`, buffered by the ECO stage since commit 35d8af2, not yet judged by
  a whole run), and 324 end-of-line keep-out markers at the slices' side pins
  in OpenROAD's router check, which the flow's own check does not count.
  These stand on the pending list.
- The project's checks ran on that layout and all pass: SLVT share, pin vias,
  clock report, four-state check, scan shift through all 17 chains, BIST at
  both levels, idle power, flat timing at every corner and mode, floorplan
  (`runs/sumatra_l2/netlist_checks.rst`).
- `make signoff` has not been run in one go from a clean checkout: a clean
  clone of commit cc9c501 rebuilt the slice and passed its sign-off run, and
  was stopped before the top, once the top's run had found the failures above.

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
| top setup at SS, every mode | slack at least 0 | +10.6 ps | top sign-off, cc9c501 |
| top hold at FF | slack at least 0 | +10.1 ps | top sign-off, cc9c501 |
| top static IR drop, fed at the 12x12 bumps | 2.1% | 1.78% VDD, 2.02% VSS (14.2 mV) with 1.5 um M8 and M9 straps | top sign-off, cc9c501 |
| top DRC deck | clean | clean in 673 of 3,364 windows | top sign-off, cc9c501 |
| top routing (router's check) and LVS | clean | LVS clean; **324 end-of-line keep-out markers** at the slices' side pins | top sign-off, cc9c501 |
| top port buffers | every port buffered | **`rst_n` bare** (buffered by the ECO stage since 35d8af2, not yet judged) | top sign-off, cc9c501 |
| power, `test=stream_nopred` | none | 474.9 mW (estimate; macros at the requirements' per-macro figures) | top sign-off, cc9c501 |
| read and write streams | 16 GB/s each | 16.0 and 16.0 | top bench `+test=stream_nopred`, `+test=write_stream` |
| top channels between slices | at most 12 um | 11.760 to 11.952 um | `make check-floorplan-top`, cc9c501 |
| SLVT share of cells | at most 28% | 5.51% | `make check-slvt`, cc9c501 |
| idle standard-cell power against full load | at most 15% | 9.30% at TT | `make check-idle-power`, cc9c501 |
| flat timing, top with its routed slices | slack at least 0 | +5.8 ps setup at SS, +9.3 ps hold at FF | `make check-flat-timing`, cc9c501 |

Figures that rest on the macros' typical-only timing views or on the
per-macro power figures of the requirements (3.0 mW per enabled 256x128,
3.5 mW per 64x256) are estimates.

## Open items and known weaknesses

- **Top routing check, end-of-line keep-outs.** OpenROAD's router check finds
  324 markers where a top wire ends inside a slice's side pin and a corner of
  the abstract's obstruction round the pin lies in the line end's keep-out
  (the M6 pins are 0.070 um deep in an obstruction 0.083 um deep). The flow's
  own router check does not count them. Clearing the obstruction round each
  pin hid six other nets' wires that the slice runs 24 nm beside a pin, and
  the top's route then left 221 markers. The cure is in the slice: room round
  each side pin, and an abstract in which each pin carries its own stub
  (`runs/sumatra_l2/side_pin_abstract.rst`).
- **Port buffer of `rst_n`.** The placement stage's repair takes the port
  buffer out; the ECO stage puts one back since commit 35d8af2, which no
  whole sign-off run has judged yet.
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
- **Pending list.** `signoff/pending` holds the two routing rows, the port
  buffer row and the DRC window coverage.
- **Top DRC, M2 and V5.** The layout of cc9c501 showed neither the V5 nor the
  M2 marker of the earlier layouts in its 673 windows; the side strips keep
  top vias off the side pins, and `make check-pin-vias` passes against the
  abstract. The M2 corner spacing was seen once at a slice's edge and its
  cause (top M2 through gaps of the abstract's M2 obstruction) is unchanged,
  so a window that the deck did not draw may still hold it.
- **DRC sampling.** The deck judges a fifth of the windows in a run. Nine
  seeds on the slice of 691d57a judged 171 of its 338 windows (50.6%) with no
  marker, against a target of 90%: the windows over the memory macros were
  never drawn (`runs/l2_slice/drc_windows.rst`). The top's other windows were
  not drawn.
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
| `make signoff` | every level to GDS, its sign-off run, then the project's checks |
| `make ci` | the landing checks (`.ci/run`) |
