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
PASS at commit 47ab136 and again at 97b065f. The top is routed to GDS (commit
cc4ea3b) and its first whole sign-off run is recorded in `runs/sumatra_l2/`.
The design as a whole is **not signed off**. Open items stand in
`signoff/pending`: the half-capacity enables figure, the top bench's mutant
score and the failing items of the top's sign-off run.

## Targets and results

| target | limit | measured | run |
|---|---|---|---|
| slice setup at SS, 1.0 GHz, 5% OCV, 30 ps uncertainty | slack at least 0 | +68.8 ps | slice sign-off, 47ab136 |
| slice hold at FF, 8 ps uncertainty | slack at least 0 | +5.3 ps | slice sign-off, 47ab136 |
| slice static IR drop, at the streaming power | 0.3% | 0.142% (VDD), 0.133% (VSS) | slice sign-off, 47ab136 |
| slice DRC, LVS, routing, antennas | clean | clean | slice sign-off, 47ab136 |
| slice utilization | 54% | 54.18% placed, 56.0% routed | `make slice-check`, slice sign-off |
| predicted hit, first beat at the slice port | 6 cycles | 5 | slice bench `+test=latency` |
| non-predicted hit at the slice port | 8 cycles | 7 | slice bench `+test=latency` |
| predicted hit at the cache ports | 14 cycles | 12 | top bench `+test=latency` |
| non-predicted hit at the cache ports | 16 cycles | 14 | top bench `+test=latency` |
| read and write streams | 16 GB/s each | 16.0 and 16.0 | top bench `+test=stream_nopred`, `+test=write_stream` |
| top setup at SS | slack at least 0 | -2.8 ps (one clock-gate enable), routed, flow timing | `make top-final`, cc4ea3b |
| top port budgets, 500 ps in, 550 ps out, APB 4 ns | met | early check passes; routed slack at the ports not yet judged by sign-off | `signoff --early` |
| top router DRC | clean | 469 spacing markers, 456 of them between VDD and VSS straps on M8 and M9 | `reports/route_drc.rpt` of `make top-route`, cc4ea3b |
| mutants caught | 85% and 70% | slice 30 of 30 and 19 of 20; top 25 of 30 (open) and control passing | `signoff --only coverage,mutants` |
| top channels | at most 12 um | 11.88 and 11.988 um | `reports/channels.rpt` of `make top-floorplan` |
| SLVT share | at most 28% | 5.04% (placed) | `make check-slvt` on placed netlists |
| static IR drop at the top | 2.1% | whole sign-off run of the top under way, not recorded | |
| idle standard-cell power | at most 15% of full load | 0.40%, estimate on the synthesized slice without parasitics; not yet run on the routed netlists | `scripts/idle_power.py --estimate` |
| half-capacity enables per access | at most 1.25 | **1.384**, listed as open | `make check-enables` on the routed slice netlist, 47ab136 |
| no control output unknown after reset | none | none, RTL and final netlists of both levels | `make check-x` |
| scan shift through every chain | all chains | 8 slice chains, 9 top chains (placed netlists) | `make check-scan` |

Figures are from the commits named in the table. Figures that rest on the
macros' typical-only timing views or on the per-macro power figures of the
requirements (3.0 mW per enabled 256x128, 3.5 mW per 64x256) are estimates.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | the self-checking benches of both levels, and models of the two macros and the clock gate |
| `model/` | the reference model in Python and the two Murphi protocol models |
| `tests/` | benches of the project checks, and test inputs in `tests/cases/` |
| `constraints/` | SDC for each level and mode |
| `flow/` | the layout stages of both levels, as Tcl run by the place-and-route tool, with Python for floorplan and pin work |
| `scripts/` | the project's own checks of the targets that sign-off does not measure |
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `tools/` | tool bindings, the synthesis script and hooks; see `tools/README.rst` |
| `doc/` | the specification, the interface specification, integration notes, workloads, protocol models and the design review |
| `runs/` | the table of layout runs (`runs.csv`) and a record of each run that decided something |

## Building

The project needs the four EDA tools named in `tools/README.rst`, OpenROAD,
KLayout, Verilator, rumur (for `make model`) and the `signoff` command, which is
the project's sign-off. `build/` is a link to a folder under `/var/cache`.

| command | what it does |
|---|---|
| `make bench-slice`, `make bench-top` | every bench run of a level in the four-state simulator |
| `make model` | the protocol models (outside CI, about 4 minutes) |
| `make slice-place`, `make top-place` | synthesis, floorplan, scan and placement |
| `make slice-signoff` | the slice to GDS and views, then its whole sign-off run |
| `make signoff` | sign-off of the slice, then of the top |
| `make checks` | the project's own checks on the final netlists |
| `make ci` | the landing checks (`.ci/run`) |
