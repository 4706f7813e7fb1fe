# Snapshot cycler

The snapshot cycler is one block of an exchange market-data gateway chip. It keeps full-depth market-by-price books for 128 instruments, 32 levels a side, takes one normalized level update a cycle on a 128-bit valid/ready port, and streams snapshots of the books on a 512-bit valid/ready stream while the updates keep arriving. Updates to an instrument that is being walked are held in its delta queue and replayed once the walk is done. A neighbour's 576-bit order-entry bus passes through the block with two register stages. The block is flat, in ASAP7, on a 1.175 GHz core clock with a synchronous AXI4-Lite register clock at half that rate, and holds 16 book banks (`fakeram_256x128`) and 9 register files (`fakeregfile_128x64`).

It comes in two revisions with one outline (249.75 x 199.80 um), one pin list and one macro placement: the base revision, and the trailer revision, which ends each snapshot with a trailer beat.

<img src="runs/layout.png" alt="layout" width="360">

Routed base revision of run `route-26`: banks in two tiers at the north and south edges, register files in the side columns, logic in the four channels and the central band; signal wiring on M2 to M7 shown, supply straps hidden. The trailer revision's picture (`trailer-21`) is `runs/layout_trailer.png`, and the spare cells of both are mapped in `runs/spares.png` and `runs/spares_trailer.png`.

## Status

Release 1.2 is in progress and not signed off. Both revisions carry the pass number in the snapshot header and read `METAL_ID` 1, keep spare cells and the `METAL_ID` tie pairs for later metal-only changes, and carry the repair of four walker defects: every owed rewalk is kept, a `SCHEDULE` write in the cycle of an overflow no longer skips the new `first`, a rewalk's overflow holds ingest for at most eight cycles, and a full bank engine of the walked group retires an entry every three cycles. The constraints carry the 10 ps alignment error between `clk` and `axi_clk`, and the workload runs the plan's uniform traffic. Both revisions were laid out again by `make flow` (runs `route-23` and `trailer-20`, flow of commit `e373843`, with which the trailer's layout of commit `45279f8` rebuilds unchanged; DEF sha256 prefixes `cf3789bae12581df` and `b57f2f8879cc1df3`; record `runs/route-23.rst`). Release 1.1 (`runs/release-1.1.rst`, `doc/release.rst`) is the last released version.

| layout | run | sign-off | verdict |
|---|---|---|---|
| base | `route-23` | `signoff-23`, whole run with `--record`; `signoff-25`, whole run under `--release` | SIGNOFF OPEN, not signed off: 27 checks passed, 6 not applicable; goals open (`ingest_rate`, `bench_snapshot_cycles`, listed). Release bars: SIGNOFF FAIL, 28 passed (the record check among them), failed only the goals |
| trailer | `trailer-20` | `signoff-24`, whole run with `--record`; `signoff-26`, whole run under `--release` | SIGNOFF OPEN, not signed off: 28 checks passed, 5 not applicable; goals open (`ingest_rate`, listed). Release bars: SIGNOFF FAIL, 29 passed (the record check among them), failed only the goal `ingest_rate` |

`signoff/pending` lists what is missed, and with it neither revision can give SIGNOFF PASS or pass the release bars: the workload's ingest rate in both revisions and the base's full-book length under the plan's traffic (the goals `ingest_rate` and `bench_snapshot_cycles`), the trailer's starting utilization, and the base's bank clocks against the flow's own bound (own checks). The release runs (`signoff-25`, `signoff-26`) fail on those goals alone, since the release bars admit no open item. The records ran in a clean clone of commit `17f0c0e` and the release runs in one of commit `dd20337`, which holds both records; the runs, their excerpts and the hand-off sets are recorded in `runs/signoff-23.rst`; `runs/signoff.csv` holds the figures of `signoff-23` and `signoff-24`.

**RTL freeze:** declared at commit `97ce4b7` with `LANES = 8` and the outline frozen. Since then the trailer revision's walker changed for a setup miss (commit `5ed27b2`), the bank engines and the walker for failing tests (commits `2a396d3`, `4642925`, `36e45f8`), `METAL_ID` was added (commit `2a9ec2f`), the pass number was built in (commit `133324f`) and the walker was repaired (commit `9dc83f6`, with the tests of commit `0940394` that failed before it).

## Targets and results

| target | specification | base (`route-23`) | trailer (`trailer-20`) |
|---|---|---|---|
| core clock, setup at SS with 5% OCV, extracted | 851 ps, slack >= 0 | +19.2 ps (`cfg_stride[4]` into the walker's `pointer[3]`) | +4.7 ps (`snap_ready` into a clock gate's enable) |
| hold at every corner, both modes | slack >= 0 | +4.8 ps (FF, a bank engine's entry data into the write data of bank `g0_k2`) | +9.8 ps (FF, `upd_data[67]`) |
| port registers within 5% of the period of the mean clock arrival | 42.55 ps | 38.2 ps SS, 36.8 ps TT, 34.8 ps FF | 24.5 ps SS, 20.5 ps TT, 18.4 ps FF |
| clk / axi_clk crossing skew of the means (own script, flow) | within 30 ps | 14.1 ps SS, 12.9 ps FF | 12.0 ps SS, 19.0 ps FF |
| ingest rate in the sustained workload, plan's traffic, seeds 1 to 8 | 1 update a cycle | **missed**: 27,046 of 27,049 offered updates accepted (listed) | **missed**: 27,193 of 27,197 (listed) |
| full-book snapshot, header to last data beat | 9 cycles (LANES = 8) | **missed**: 13 cycles, 3 of 2,450 full books over 9 (listed) | 9 cycles |
| full-book snapshot with its trailer (trailer goal) | 10 cycles | - | 10 cycles |
| update acceptance to bank or queue write | at most 6 cycles | 5 cycles to bank, 3 to queue; held by an assertion | same RTL path |
| SLVT share of the final layout's cells (`make vt-share-final`) | at most 35% | 16.0% of 66,227 | 19.7% of 79,026 |
| starting utilization of the usable rows | trailer 57%, base near 53% | 48.7% of 18,081 um2 (deviation, below) | **missed**: 58.1% (listed) |
| spare cells (own plan, `make check-floorplan`) | about 1 to 2% of the cell area | 1,512 cells, 1.88%; placed utilization 53.8% without, 54.8% with them | 1,782 cells, 1.91%; 62.6% without, 63.7% with |
| static IR drop per rail | 2% | VDD 1.375% (9.62 mV), VSS 1.051% | VDD 1.401% (9.81 mV), VSS 1.098% |
| power in the workload, TT | no limit | 196.7 mW | 202.4 mW |
| kit DRC deck, LVS, router DRC | pass | pass, 0 router markers | pass, 0 router markers |
| coverage, lines / branches | 90% / 90% | 99.8% / 99.4% | 99.6% / 98.9% |
| mutants, all modules / control logic, default draw | 85% of 30 / 70% of 20 | 90% (27 of 30) / 90% (18 of 20) | 86.7% (26 of 30) / 90% (18 of 20) |
| outline, pins, pin order, macro places equal to the base | equal | - | equal: sign-off's frozen check (pins, pin order, outline) and the own macro match (25 macros) |
| placed instances (estimate) | about 80,000 | 66,227 cells with 1,512 spare cells, 5,724 taps, 25 macros (deviation, below) | 79,026 cells with 1,782 spare cells, 5,724 taps, 25 macros |

Sign-off figures in this table are those of the whole runs `signoff-23` (base) and `signoff-24` (trailer). Figures that depend on the macros' timing or power rest on the kit's typical-only macro views and the specification's added macro power, and are estimates. The crossing skew is the flow's own figure on the routed trees (`make crossing`); sign-off's crossing check judges the synchronizers.

**Deviations from the estimates.** The outline was sized, as the specification asks, so that the trailer revision started at 57% of the usable rows (56.6% in `trailer-11`); the pass number and the walker's owed-rewalk bits have since taken it to 58.1%, which `signoff/pending` lists, and the outline stays frozen. The specification expected the base near 53%, but the trailer's records, trailer book and schedule registers add 19% to the base's cell area (8,813 to 10,507 um2) rather than the 7.5% that 57% against 53% assumed, so the base starts at 48.7%. The specification also sets `LANES` to bring the placed count nearest 80,000; 8 is the top of its range (4 or 8), so the base's count lies below the estimate.

## Open items

- The workload's goals are missed under the plan's traffic (uniform random updates with a hot instrument on its best levels). A bank engine's pending queue of four entries can take four distinct words while the walker holds its group for a snapshot; ingest is then held a cycle or two, or the walker yields to the engine and the snapshot takes up to 13 cycles. The specification allows both (Worst cases); meeting the goals takes a deeper pending queue, a change of the architecture that has not been made.
- The trailer revision starts at 58.1% of the usable rows against 57%.
- Both revisions fail the release bars (`signoff-25`, `signoff-26`) on the listed goals alone, and pass every other check there, the comparison with the record among them. Release 1.2 is not recorded. The rows of `runs/signoff.csv` named `snap_cycler-eco` are still those of the metal-only change of commit `a1f3ade` (`metal-01`), which stays outside the build.
- The base and the trailer revision build their clock trees from different buffer sizes (BUFx8 and BUFx12 for the base; BUFx8, BUFx12 and BUFx16f for the trailer), chosen by the runs in `runs/route-23.rst`: with the trailer's list the base's port registers lay 45.2 ps from the mean, and with BUFx12 alone its static drop on `VDD` read 2.128%. Five of the base's bank clocks lie 31 to 37 ps from their targets, against the flow's own bound of 30 ps (listed in `signoff/pending`); their read paths keep over 300 ps and their hold is met.
- A rewalk's abort is judged at the ports only in the bench tests `rewalk_stream` and `rewalk_header`, whose stream accepts throughout each judged rewalk; elsewhere the bench accepts the abort of a rewalk in any cycle and bounds only the hold. The bench test `rewalk_header` overflows a rewalk in the cycle of its header in 9 of its 99 rounds, which only a probe of the design shows. The rewalk hold's bounds of 66 cycles, and 28 in the trailer revision where no bank has two words in flight, rest on the derivation in `doc/microarchitecture.rst` (Rewalk hold); no run aims at them, and the bench's longest rewalk hold is 14 cycles.
- The scan flush check counts an unused spare flip-flop as outside the chains by its name, so a spare flip-flop that a change used but did not stitch would pass it.
- The AXI input paths' hold carries the alignment error twice in the timer (20 ps), since their budgets count from a register's clock pin; the flow pads them.
- The equivalence proof of the routed netlist treats the reference's unknown values as free (see tools/README.rst), a weaker claim than a proof with them held; the trailer's synthesized netlist was undecided without it.
- Scan capture, with `test_mode` high and `scan_en` low, is timed by neither sign-off mode. The hand-off times it in a mode of its own (`constraints/capture.sdc`, `make handoff`), outside the sign-off of record; in the hand-off sets of `route-23` and `trailer-20` it has over 3.3 ns of setup and the same hold as the functional mode.
- The hand-off timing report is the flow's timer on the flow's own extraction, not sign-off's: for `route-23` it reads hold at FF 5 ps better than sign-off (+9.8 against +4.8 ps) and setup at SS 14 ps worse (+5.4 against +19.2 ps). Sign-off's figures, in `runs/signoff.csv` and this README, are the measure.
- The trailer revision follows the revised feed specification. If it is not approved, the base revision ships alone; each revision's hand-off stands alone.

## Building

The project needs the `signoff` command (the sign-off of record), OpenROAD-flow-scripts with its ASAP7 platform, KLayout, Verilator and Python 3. The synthesis, place-and-route and simulation tools, their versions and which step each one runs, are described in [tools/README.rst](tools/README.rst). `REVISION=trailer` selects the trailer revision wherever a target builds one revision.

| command | what it does |
|---|---|
| `make ci` | the test command: both revisions' function checks (bench, coverage, mutants), model tests, four-state reset check, both revisions' flows at full size through detailed routing and the timing ECO side by side, and for each revision the early sign-off on its placed DEF, the floorplan check, the routed check, the equivalence proof of the routed netlist and the scan flush of the routed database |
| `make check-routed`, `make check-routed-bad` | setup and hold slack of the CI flow's routed database in both modes at SS and FF on its extracted wires, and the router's DRC markers of the route and the ECO, failing on any miss that `signoff/pending` does not list (rows `routed/<revision>/<mode>/<setup or hold>/<corner>` and `routed/<revision>/drc/<step>`); and the check on altered copies of those results |
| `make equiv`, `make equiv-bad` | the proof of the CI flow's routed netlist against the RTL, which fails when undecided unless `signoff/pending` lists it as `equiv/<revision>/routed`, and the proof that must find that netlist with two bank address bits swapped to differ |
| `make flow` | synthesis, floorplan, placement, spare cells, clock trees, routing, ECO, GDS, picture, floorplan check, hand-off views and the clock group check, in `build/flow/final/` (`build/trailer/flow/final/` for the trailer) |
| `make signoff` | both revisions from a clean checkout: both layouts, the whole sign-off of each (`RECORD=1` records the figures, `RELEASE=1` runs the release bars; the sign-off command takes the two only in runs of their own, the record first), and the own checks of each (four-state reset of the final netlist, scan flush, floorplan, crossing balance, SLVT share, clock groups, macro match); summary in `build/signoff/summary.txt` |
| `make handoff` | the hand-off set of one revision in `build/handoff/<revision>/`: database, GDS, netlist, SPEF per corner, SDC per mode (functional, shift, capture), abstract LEF, Liberty at SS, TT and FF, the timing report, and the drop report and voltage files per rail of the revision's sign-off run (`build/signoff/snap_cycler` or `build/signoff/snap_cycler_trailer`, or `HANDOFF_SIGNOFF_RUN=DIR`) |
| `make clock-groups`, `make check-clock-groups` | clock insertion and spread by group (port registers by edge, macros, clock gates, other registers) at SS and FF, and the check that holds port registers within 5% of the period and macros within 30 ps of their targets |
| `make spares`, `make spares-map` | the spare-cell stage of the flow (clusters by reach and region, tie-off, `METAL_ID` tie pairs), and the map of the spares over the finished layout |
| `make drop-note` | the note of what the trailer revision changes against the base (`doc/trailer_changes.rst`), from both sign-off reports; needs the run names, see `flow/drop_note.mk` |
| `make views` | the abstract LEF and Liberty models at SS, TT and FF of a final folder, checked against the routed netlist |
| `make congestion-map` | the first global route's overflow of one revision by floorplan region, and its map |
| `make workload-probe` | the cause of every held cycle and long full book in the workload, by a probe inside the design, outside the sign-off bench (`PROBE_SEEDS`) |
| `make model` | the Murphi protocol and pipeline models (outside CI; needs the `rumur` package) |

`build/` may be a link to a cache folder; every result is rebuilt from the committed files. The layouts are built with `THREADS=8`, at which they repeat exactly. Release 1.1 is built from its commit: `git checkout 8ea33fc` in a clean clone, then `make signoff RELEASE=1 THREADS=8` with an empty `build/`. The metal-only change of the pass number on the first base layers of release 1.2 (`eco/`, `flow/metal_eco.tcl`, `flow/eco_note.py`, `signoff/snap_cycler_eco*.toml`) stays in the tree outside the build and CI; it runs at commit `a1f3ade` (`make metal-eco`, `make signoff-eco`, record `runs/metal-01.rst`).

## Documents

The specification, interface, microarchitecture, floorplan, verification plan, design review, integration notes, the notes of what the trailer revision changes and of the metal-only change of the first base layers of release 1.2, and the release note are in `doc/` (start at `doc/index.rst`). `runs/` keeps the table of runs (`runs/runs.csv`), the sign-off figures (`runs/signoff.csv`, written by the sign-off command), and a record of each run that decided something, with short excerpts of the sign-off and timing reports.
