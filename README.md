# Snapshot cycler

The snapshot cycler is one block of an exchange market-data gateway chip. It keeps full-depth market-by-price books for 128 instruments, 32 levels a side, takes one normalized level update a cycle on a 128-bit valid/ready port, and streams snapshots of the books on a 512-bit valid/ready stream while the updates keep arriving. Updates to an instrument that is being walked are held in its delta queue and replayed once the walk is done. A neighbour's 576-bit order-entry bus passes through the block with two register stages. The block is flat, in ASAP7, on a 1.175 GHz core clock with a synchronous AXI4-Lite register clock at half that rate, and holds 16 book banks (`fakeram_256x128`) and 9 register files (`fakeregfile_128x64`).

It comes in two revisions with one outline (249.75 x 199.80 um), one pin list and one macro placement: the base revision, and the trailer revision, which ends each snapshot with a trailer beat.

<img src="runs/layout.png" alt="layout" width="360">

Routed base revision of run `route-27`: banks in two tiers at the north and south edges, register files in the side columns, logic in the four channels and the central band; signal wiring on M2 to M7 shown, supply straps hidden. The trailer revision's picture (`trailer-22`) is `runs/layout_trailer.png`, and the spare cells of both are mapped in `runs/spares.png` and `runs/spares_trailer.png`.

## Status

Release 1.2 is in progress and not signed off. Both revisions carry the pass number in the snapshot header and read `METAL_ID` 1, keep spare cells and the `METAL_ID` tie pairs for later metal-only changes, and carry the repair of four walker defects: every owed rewalk is kept, a `SCHEDULE` write in the cycle of an overflow no longer skips the new `first`, a rewalk's overflow holds ingest until the rewalk's last read while the stream accepts, so that every rewalk completes, the drain keeps serving a draining slot while such an overflow waits, and a full bank engine of the walked group retires an entry every three cycles. The constraints carry the 10 ps alignment error between `clk` and `axi_clk`, and the workload runs the plan's uniform traffic. The power grid adds short straps on the rail ends beside the macros (Floorplan, Power grid). Both revisions were laid out again by `make flow` for the drain repair and those straps (runs `route-27` and `trailer-22`, RTL of commit `60a2cdf`; DEF sha256 prefixes `8dde52acb03ba4cb` and `67f495b2b14f00a2`; record `runs/signoff-29.rst`). Release 1.1 (`runs/release-1.1.rst`, `doc/release.rst`) is the last released version.

| layout | run | sign-off | verdict |
|---|---|---|---|
| base | `route-27` | `signoff-29`, whole run with `--record` | SIGNOFF OPEN, not signed off: 27 checks passed, 6 not applicable; goals open (`ingest_rate`, `bench_snapshot_cycles`, listed) |
| trailer | `trailer-22` | `signoff-30`, whole run with `--record` | SIGNOFF OPEN, not signed off: 28 checks passed, 5 not applicable; goal `ingest_rate` open (listed) |

`signoff/pending` lists the known misses: the workload's ingest rate in both revisions and the base's full-book length under the plan's traffic (the goals `ingest_rate` and `bench_snapshot_cycles`), and two of the project's own checks, the trailer's starting utilization and one bank clock of the base 30.1 ps from its target against the flow's own bound of 30 ps. With the goals open neither revision can give SIGNOFF PASS or pass the release bars, which admit no open item. The release bars were not run on these layouts; on earlier ones (`signoff-25`, `signoff-26`) they failed on the listed goals alone. The records ran one after the other in a clean clone of commit `0373909`; the runs, their excerpts and the hand-off sets are recorded in `runs/signoff-29.rst`, and `runs/signoff.csv` holds the figures of `signoff-29` and `signoff-30`.

**RTL freeze:** declared at commit `97ce4b7` with `LANES = 8` and the outline frozen. Since then the trailer revision's walker changed for a setup miss (commit `5ed27b2`), the bank engines and the walker for failing tests (commits `2a396d3`, `4642925`, `36e45f8`), `METAL_ID` was added (commit `2a9ec2f`), the pass number was built in (commit `133324f`), the walker was repaired (commit `9dc83f6`, with the tests of commit `0940394` that failed before it), its rewalk hold was repaired again (commit `5be7b61`, with the tests `rewalk_stream` and `rewalk_header`, commits `5be7b61` and `0f18a30`, that fail before it), and the drain's choice of slot was repaired (commit `60a2cdf`, with the test `rewalk_drain`, commit `72776b7`, that hangs the trailer revision before it).

## Targets and results

| target | specification | base (`route-27`) | trailer (`trailer-22`) |
|---|---|---|---|
| core clock, setup at SS with 5% OCV, extracted | 851 ps, slack >= 0 | +27.1 ps (`snap_ready` into a clock gate's enable) | +8.6 ps (the delta queue's write position into a register file's read enable) |
| hold at every corner, both modes | slack >= 0 | +4.5 ps (SS, `scan_in[12]` into the scan input of a pass-through east stage) | +8.3 ps (FF, a scan path from the pass-through's east stage into a bank engine) |
| port registers within 5% of the period of the mean clock arrival | 42.55 ps | 38.0 ps SS, 24.2 ps TT, 20.1 ps FF | 30.7 ps SS, 28.6 ps TT, 26.7 ps FF |
| clk / axi_clk crossing skew of the means (own script, flow) | within 30 ps | 3.5 ps SS, 10.1 ps FF | 2.3 ps SS, 19.5 ps FF |
| ingest rate in the sustained workload, plan's traffic, seeds 1 to 8 | 1 update a cycle | **missed**: 27,046 of 27,049 offered updates accepted (listed) | **missed**: 27,193 of 27,197 (listed) |
| full-book snapshot, header to last data beat | 9 cycles (LANES = 8) | **missed**: 13 cycles, 3 of 2,450 full books over 9 (listed) | 9 cycles |
| full-book snapshot with its trailer (trailer goal) | 10 cycles | - | 10 cycles |
| update acceptance to bank or queue write | at most 6 cycles | 5 cycles to bank, 3 to queue; held by an assertion | same RTL path |
| SLVT share of the final layout's cells (`make vt-share-final`) | at most 35% | 19.0% of 67,257 | 18.4% of 79,035 |
| starting utilization of the usable rows | trailer 57%, base near 53% | 48.9% of 18,081 um2 (deviation, below) | **missed**: 58.3% (listed) |
| spare cells (own plan, `make check-floorplan`) | about 1 to 2% of the cell area | 1,512 cells, 1.91%; placed utilization 53.0% without, 54.0% with them | 1,782 cells, 1.89%; 63.1% without, 64.3% with |
| static IR drop per rail | 2% | VDD 1.136% (7.95 mV), VSS 0.816% | VDD 1.106% (7.74 mV), VSS 0.993% |
| power in the workload, TT | no limit | 197.7 mW | 202.1 mW |
| kit DRC deck, LVS, router DRC | pass | pass, 0 router markers | pass, 0 router markers |
| coverage, lines / branches | 90% / 90% | 99.8% / 99.4% | 99.8% / 99.25% |
| mutants, all modules / control logic, default draw | 85% of 30 / 70% of 20 | 90% (27 of 30) / 90% (18 of 20) | 86.7% (26 of 30) / 90% (18 of 20) |
| outline, pins, pin order, macro places equal to the base | equal | - | equal: sign-off's frozen check (pins, pin order, outline) and the own macro match (25 macros) |
| placed instances (estimate) | about 80,000 | 67,257 cells with 1,512 spare cells, 5,724 taps, 25 macros (deviation, below) | 79,035 cells with 1,782 spare cells, 5,724 taps, 25 macros |

Sign-off figures in this table are those of the whole runs `signoff-29` (base) and `signoff-30` (trailer). Figures that depend on the macros' timing or power rest on the kit's typical-only macro views and the specification's added macro power, and are estimates. The crossing skew is the flow's own figure on the routed trees (`make crossing`); sign-off's crossing check judges the synchronizers.

**Deviations from the estimates.** The outline was sized, as the specification asks, so that the trailer revision started at 57% of the usable rows (56.6% in `trailer-11`); the pass number, the walker's owed-rewalk bits and the rewalk hold have since taken it to 58.3% (`trailer-22`), which `signoff/pending` lists, and the outline stays frozen. The specification expected the base near 53%, but the trailer's records, trailer book and schedule registers add 19% to the base's cell area (8,838 to 10,540 um2) rather than the 7.5% that 57% against 53% assumed, so the base starts at 48.9% (`route-27`). The specification also sets `LANES` to bring the placed count nearest 80,000; 8 is the top of its range (4 or 8), so the base's count lies below the estimate.

## Open items

- The workload's goals are missed under the plan's traffic (uniform random updates with a hot instrument on its best levels). A bank engine's pending queue of four entries can take four distinct words while the walker holds its group for a snapshot; ingest is then held a cycle or two, or the walker yields to the engine and the snapshot takes up to 13 cycles. The specification allows both (Worst cases); meeting the goals takes a deeper pending queue, a change of the architecture that has not been made.
- The trailer revision starts at 58.3% of the usable rows against 57%.
- One bank clock of the base, `u_bank_g3_k2`, lies 30.1 ps from its target (427.5 against 397.4 ps at SS) in `route-27`, over the flow's own bound of 30 ps, and is listed in `signoff/pending`; the other 33 macro clocks are within it, and sign-off's timing of the layout passes. Bringing it within would take a new tree in both revisions.
- The release bars were not run on `route-27` and `trailer-22`. On earlier layouts both revisions failed them on the listed goals alone (`signoff-25`, `signoff-26`) and passed every other check there, the comparison with the record among them. Release 1.2 is not recorded. The rows of `runs/signoff.csv` named `snap_cycler-eco` are still those of the metal-only change of commit `a1f3ade` (`metal-01`), which stays outside the build.
- The base and the trailer revision build their clock trees from different buffer sizes (BUFx8 and BUFx12 for the base; BUFx8, BUFx12 and BUFx16f for the trailer), chosen by the runs in `runs/route-23.rst`: with the trailer's list the base's port registers lay 45.2 ps from the mean, and with BUFx12 alone its static drop on `VDD` read 2.128%.
- A rewalk's abort is judged at the ports only in the bench tests `rewalk_stream`, `rewalk_header` and `rewalk_drain`, whose stream accepts throughout each judged rewalk; elsewhere the bench accepts the abort of a rewalk in any cycle and bounds only the hold. The bench test `rewalk_header` overflows a rewalk in the cycle of its header in 9 of its 99 rounds, which only a probe of the design shows. The rewalk hold's bounds of 66 cycles, and 28 in the trailer revision where no bank has two words in flight, rest on the derivation in `doc/microarchitecture.rst` (Rewalk hold); no run aims at them. The bench's longest rewalk hold is 14 cycles where no bank has two words in flight, and ingest is held for at most 27 cycles in `rewalk_drain`. That test sends one fixed order of updates, which brings a held overflow and a draining slot together in 15 of its 16 rounds by a probe of the drain; the ports do not show that state.
- The scan flush check counts an unused spare flip-flop as outside the chains by its name, so a spare flip-flop that a change used but did not stitch would pass it.
- The AXI input paths' hold carries the alignment error twice in the timer (20 ps), since their budgets count from a register's clock pin; the flow pads them.
- The equivalence proof of the routed netlist treats the reference's unknown values as free (see tools/README.rst), a weaker claim than a proof with them held; the trailer's synthesized netlist was undecided without it.
- Scan capture, with `test_mode` high and `scan_en` low, is timed by neither sign-off mode. The hand-off times it in a mode of its own (`constraints/capture.sdc`, `make handoff`), outside the sign-off of record; in the hand-off sessions of `route-27` and `trailer-22` it has over 3.4 ns of setup and the same hold as the functional mode.
- The hand-off timing report is the flow's timer on the flow's own extraction, not sign-off's: for `route-27` it reads hold at SS 6.1 ps better than sign-off (+10.6 against +4.5 ps) and setup at SS 7.1 ps worse (+20.0 against +27.1 ps), and for `trailer-22` setup 7.2 ps worse (+1.4 against +8.6 ps). Sign-off's figures, in `runs/signoff.csv` and this README, are the measure.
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
