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

The routed top: two columns of four slices, all R0, with the request bands on
the west edge, the return queues and arbiter on the east edge, and the buses
crossing in the 12 um channels (M6 blue, M7 red). The routed slice alone is
in `doc/images/l2_slice.png`.

## Status

The slice is signed off: `signoff run signoff/l2_slice.toml` gives SIGNOFF
PASS at commit 47ab136 and again at 97b065f. The top is routed to GDS with
its views, and its whole sign-off run on the layout built at commit e595fd9
gives **SIGNOFF FAIL** on one check, the DRC deck: four V5 spacing markers at
the slices' `rsp_valid` pins, which stand in `signoff/pending`, and one M2
corner-spacing marker where top M2 crosses the edge of `u_slice6`. The other
28 checks pass, routing, LVS, grid, IR drop, power, timing, clocks, mutants,
coverage and levels among them. The design as a whole is **not signed off**.
The run record is `runs/sumatra_l2/pin_keepouts.rst`, with the verdict lines
in `runs/sumatra_l2/signoff_pin_keepouts.txt`.

Figures in the table come from the layouts of commit e595fd9 (top) and
47ab136 (slice) unless the row names another run.

## Targets and results

| target | limit | measured | run |
|---|---|---|---|
| slice setup at SS, 1.0 GHz, 5% OCV, 30 ps uncertainty | slack at least 0 | +68.8 ps | slice sign-off, 47ab136 |
| slice hold at FF, 8 ps uncertainty | slack at least 0 | +5.3 ps | slice sign-off, 47ab136 |
| slice static IR drop, at the streaming power | 0.3% | 0.142% (VDD), 0.133% (VSS) | slice sign-off, 47ab136 |
| slice DRC, LVS, routing | clean | clean | slice sign-off, 47ab136 |
| slice utilization | 54% | 54.18% placed, 56.0% routed | `make check-floorplan`, slice sign-off |
| top setup at SS, every mode | slack at least 0 | +13.1 ps | top sign-off, e595fd9 |
| top hold at FF | slack at least 0 | +6.3 ps | top sign-off, e595fd9 |
| top static IR drop, fed at the 12x12 bumps | 2.1% | 1.90% (13.3 mV) | top sign-off, e595fd9 |
| top routing (router's check) and LVS | clean | clean | top sign-off, e595fd9 |
| top DRC deck | clean | **5 markers** in the 673 of 3,364 windows drawn: 4 V5 at `rsp_valid` pins (open), 1 M2 corner spacing | top sign-off, e595fd9 |
| top port skew and clock slew at registers | sign-off limits | 31 ps, 33.5 ps | top sign-off, e595fd9 |
| power, `test=stream_nopred` | none | 468.1 mW, 459.3 mW of it in the macros (estimate) | top sign-off, e595fd9 |
| predicted hit, first beat at the slice port | 6 cycles | 5 | slice bench `+test=latency` |
| non-predicted hit at the slice port | 8 cycles | 7 | slice bench `+test=latency` |
| predicted hit at the cache ports | 14 cycles | 12 | top bench `+test=latency` |
| non-predicted hit at the cache ports | 16 cycles | 14 | top bench `+test=latency` |
| read and write streams | 16 GB/s each | 16.0 and 16.0 | top bench `+test=stream_nopred`, `+test=write_stream` |
| coverage, lines and branches | 90% | slice 98.9% and 98.5%, top 99.2% and 97.7% | sign-off `coverage` |
| mutants caught, main and control draws | 85% and 70% | slice 30 of 30 and 19 of 20, top 27 of 30 and 17 of 20 | sign-off `mutants` |
| top channels between slices | at most 12 um | 11.760 to 11.952 um | `make check-floorplan` |
| SLVT share of cells | at most 28% | 5.07% (final netlists) | `make check-slvt` |
| idle standard-cell power against full load | at most 15% | 9.01% at TT (3.34 mW against 37.11 mW) | `make check-idle-power` |
| half-capacity data-macro enables per access | at most 1.25 | **1.384**, open | `make check-enables` on the routed slice netlist, 47ab136 |
| no control output unknown after reset | none | none, RTL and final netlists of both levels | `make check-x` |
| scan shift through every chain | all chains | 8 slice chains and 9 top chains shift on the final netlists | `make check-scan` |
| flat timing, top with its routed slices, every corner and mode | slack at least 0 | every session passes: +13.3 ps setup at SS, +4.5 ps hold at FF | `make check-flat-timing` |

Figures are from the commits named in the table. Figures that rest on the
macros' typical-only timing views or on the per-macro power figures of the
requirements (3.0 mW per enabled 256x128, 3.5 mW per 64x256) are estimates.

## Open items and known weaknesses

- **Top DRC, V5.** The slice abstract holds no cut shapes, so the router
  drops a via onto each slice's `rsp_valid` pin (M6, east edge) 24 nm from
  the slice's own via under the pin, where the deck asks for 33 nm. Small
  blockages, a keep-out on the layers next to side pins, and moving the via
  along the pin's track on the routed DEF all failed
  (`runs/sumatra_l2/pin_keepouts.rst`). The fix belongs in the slice: side
  pins deep enough, or its own via kept clear of the pin's outer part.
- **Top DRC, M2.** Top M2 runs past the slice edges through gaps of the
  abstract's M2 obstruction. Covering M1 to M3 of the abstract over the
  slice's rows routed with 2 gcells over capacity and met +10.9 ps setup and
  +11.8 ps hold after the ECO stage, but the deck then found 19 M2 width and
  V2 markers at the slice edges, where the top's pin access was squeezed into
  the margin outside the rows. It is not part of this revision.
- **DRC sampling.** The deck judges 673 of the top's 3,364 windows in a run,
  so markers of either kind may stand in the windows it left out.
- **Half-capacity enables**, 1.384 per access against 1.25 (open). At
  `ADD_AFTER` = 2 the routed slice gives 1.239 and passes its own sign-off
  (+56.1 ps setup, +7.0 ps hold, 0.218% drop), but the top built on that slice
  still misses setup by 22.9 ps after two ECO rounds, so the change is not
  part of this revision (`runs/l2_slice/predictor_threshold.rst`).
- **Fragile top paths.** The request port's clock-gate enables (the gates sit
  about 460 ps ahead of their registers in the tree) and the core reset
  synchronizer's paths to `req_ready` and `rsp_valid` at opposite die edges
  (-13.6 ps at global route in the signed layout) swing by up to 300 ps with
  small changes of placement. For that reason the top's floorplan, placement
  and tree read the plain slice abstract and only routing reads the one with
  pin keep-outs.
- **M8 and M9 straps**, 1.6 um wide at 0.9 um spacing: the router's check
  reports 456 spacing markers between them that the DRC deck does not flag.
- **Mutants.** One slice survivor (`rtl/l2_tag_lookup.sv` line 227) is
  argued unobservable in the specification. Three top survivors of the main
  draw, the BIST shift register's reset, one PLRU reset bit and the slice
  clock hold count, change no port-visible behaviour in any run.
- **Checks.** Idle power is measured at the typical corner and without
  glitches. Flat timing reads the router's extraction, not sign-off's, which
  read up to 12 ps less setup on the earlier layout. `make signoff` chains the
  whole build, both sign-off runs and the checks, but has not been run in one
  go from a clean checkout; its stages were run by make in the build folder.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | the self-checking benches of both levels, and models of the two macros and the clock gate |
| `model/` | the reference model in Python and the two Murphi protocol models |
| `tests/` | benches of the project checks, and test inputs in `tests/cases/` |
| `constraints/` | SDC for each level and mode |
| `flow/` | the layout stages of both levels, as Tcl run by the place-and-route tool, with Python for floorplan, pin and abstract work |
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
| `make slice-views` | the slice from synthesis to GDS, abstract and timing views (a few minutes) |
| `make top-final top-views` | the top from synthesis to GDS and views on the slice's views (about 30 minutes, 26 GB at the floorplan) |
| `make slice-signoff`, `make top-signoff` | the whole sign-off run of a level (the top's takes about two hours) |
| `make checks`, `make check-floorplan`, `make check-selftest` | the project's own checks on the final netlists, and each check seen failing on a bad input |
| `make signoff` | every level to GDS, its sign-off run, then the project's checks |
| `make ci` | the landing checks (`.ci/run`) |
