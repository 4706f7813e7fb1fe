# Snapshot cycler

The snapshot cycler is one block of an exchange market-data gateway chip. It keeps full-depth market-by-price books for 128 instruments, 32 levels a side, takes one normalized level update a cycle on a 128-bit valid/ready port, and streams snapshots of the books on a 512-bit valid/ready stream while the updates keep arriving. Updates to an instrument that is being walked are held in its delta queue and replayed once the walk is done. A neighbour's 576-bit order-entry bus passes through the block with two register stages. The block is flat, in ASAP7, on a 1.175 GHz core clock with a synchronous AXI4-Lite register clock at half that rate, and holds 16 book banks (`fakeram_256x128`) and 9 register files (`fakeregfile_128x64`).

It comes in two revisions with one outline (249.75 x 199.80 um), one pin list and one macro placement: the base revision, and the trailer revision, which ends each snapshot with a trailer beat.

<img src="runs/layout.png" alt="layout" width="360">

Routed base revision of run `route-17`: banks in two tiers at the north and south edges, register files in the side columns, logic in the four channels and the central band; signal wiring on M2 to M7 shown, supply straps hidden. The trailer revision's picture (`trailer-11`) is `runs/layout_trailer.png`.

## Status

Release 1.0: the release runs of the sign-off command ran at commit `c145e4b`; the layouts are built by the flow of commit `49dc19f` on the RTL of commit `2a396d3`, and the whole sign-offs ran at commits `49dc19f` (base) and `d977926` (trailer), whose differences touch neither the design nor the flow. The release note is `doc/release.rst`.

| revision | layout run | whole sign-off | verdict |
|---|---|---|---|
| base | `route-16` | `signoff-06` | **SIGNOFF PASS**: 28 checks passed, 6 not applicable (no frozen table, no antenna rules in the kit, no rebuilt views, no hardened macros, no listed faults, figures recorded) |
| trailer | `trailer-10` | `signoff-07` | **SIGNOFF OPEN**, not signed off: 28 checks passed, the mutant check open on its pending row, 5 not applicable |

Release runs (`signoff run --release`, which fails on any open item, at commit `c145e4b`): base `release-base` SIGNOFF PASS, 29 checks passed with the recorded figures matched; trailer `release-trailer` SIGNOFF FAIL, 29 checks passed (the record check too) and the mutant check failed on the open item of its pending row (24 of 30).

What stays open, with its reason, is listed under Open items below and in `signoff/pending`.

**RTL freeze:** declared at commit `97ce4b7` with `LANES = 8` and the outline frozen. Since then the trailer revision's walker changed for a setup miss (commit `5ed27b2`), and the bank engine changed for a failing test (commit `2a396d3`: an engine refused a new word in the cycle it wrote its queue head, which held ingest for 2 cycles in the trailer's workload run).

## Targets and results

| target | specification | base (`route-16`, `signoff-06`) | trailer (`trailer-10`, `signoff-07`) |
|---|---|---|---|
| core clock, setup at SS with 5% OCV, extracted | 851 ps, slack >= 0 | +26.0 ps | +10.5 ps (`snap_ready` into a clock gate enable) |
| hold at every corner, both modes | slack >= 0 | +7.7 ps (FF, `oe_in[480]`) | +10.4 ps (FF) |
| port registers within 5% of the period of the mean clock arrival | 42.55 ps | 27.7 ps SS, 25.4 ps TT, 23.8 ps FF | 21.3 ps SS, 16.7 ps TT, 13.5 ps FF |
| clk / axi_clk crossing skew of the means (own script, flow) | within 30 ps | 6.9 ps SS, 7.2 ps FF | 14.6 ps SS, 16.8 ps FF |
| ingest rate in the sustained workload | 1 update a cycle | 12,493 of 12,493 offered updates accepted | 12,507 of 12,507 offered updates accepted |
| full-book snapshot, header to last data beat | 9 cycles (LANES = 8) | 9 cycles | 9 cycles |
| full-book snapshot with its trailer (trailer goal) | 10 cycles | - | 10 cycles |
| update acceptance to bank or queue write | at most 6 cycles | 5 cycles to bank, 3 to queue; held by an assertion | same RTL path |
| SLVT share | at most 35% of cells | 18.3% (synthesis) | 13.8% (synthesis) |
| starting utilization of the usable rows | trailer 57%, base near 53% | 47.4% of 18,081 um2 (deviation, below) | 56.5% |
| static IR drop per rail | 2% | VDD 1.911% (13.4 mV), VSS 1.385% | VDD 1.418% (9.93 mV), VSS 1.093% |
| power in the workload, TT | no limit | 196.9 mW | 202.2 mW |
| kit DRC deck, LVS, router DRC | pass | pass, 0 router markers | pass, 0 router markers |
| coverage, lines / branches | 90% / 90% | 97.3% / 97.9% | 97.1% / 97.5% |
| mutants, all modules / control logic | 85% of 30 / 70% of 20 | 86.7% (26 of 30) / 90% (18 of 20) | 80% (24 of 30), open / 90% (18 of 20) |
| outline, pins, pin order, macro places equal to the base | equal | - | equal: sign-off's frozen check (pins, pin order, outline) and the own macro match (25 macros) |
| placed instances (estimate) | about 80,000 | 63,331 cells, 5,724 taps, 25 macros (deviation, below) | 73,756 cells, 5,724 taps, 25 macros |

Figures that depend on the macros' timing or power rest on the kit's typical-only macro views and the specification's added macro power, and are estimates. The crossing skew is the flow's own figure on the routed trees (`make crossing`); sign-off's crossing check judges the synchronizers and passed in both runs.

**Deviations from the estimates.** The outline was sized, as the specification asks, so that the trailer revision starts at 57% of the usable rows; its synthesized cells fill 56.6% of them (`trailer-11`). The specification expected the base near 53%, but the trailer's records, trailer book and schedule registers add 19% to the base's cell area (8,565 to 10,229 um2) rather than the 7.5% that 57% against 53% assumed, so the base starts at 47.4% (`route-17`). The specification also sets `LANES` to bring the placed count nearest 80,000; 8 is the top of its range (4 or 8), and with it the base places 62,265 standard cells (68,014 with taps and macros) in `route-17` and the trailer 73,395 (79,144 with taps and macros) in `trailer-11`. The base's count lies below the estimate because `LANES` can go no higher: its synthesized netlist has 46,770 cells (8,565 um2, inside the specification's estimate of 7,000 to 12,000 um2), and placement, the clock tree, hold repair and the ECO add about 15,500 to them. The trailer revision, with taps, comes within 1.1% of the estimate.

## Open items

- Trailer revision, mutants: the bench catches 24 of 30 (bar 26). No check that the specification supports sees the six survivors: one changes a trailer's `last_sequence` only when an update is accepted in the cycle the drain ends, a cycle that the specification bounds but does not fix; one delays a walk start by a cycle, a latency the specification does not give; four change nothing at the ports in any run. Kept in `signoff/pending`.
- `make signoff` from a clean checkout was not run end to end for this release. Its steps were run one by one at the commits named above: `make flow` for each revision, the two whole sign-offs in clean work trees, and each of its own checks on both final layouts, all of which passed.
- The specification says that with a one-instrument schedule the walker reads that group in eight of nine cycles (Walk schedule on one group); since each walk waits for its own drain, the bench sees a header every 14 cycles with one instrument, so the figure holds only for a stride of 4. The specification is not changed here.
- The block's constraints take `clk` and `axi_clk` as exactly aligned at the pins; the chip must time the crossing paths with its own alignment error.
- Scan capture, with `test_mode` high and `scan_en` low, is timed by neither sign-off mode. The hand-off times it in a mode of its own (`constraints/capture.sdc`, `make handoff`): hold +6.6 ps at FF on `route-16` and +10.7 ps on `trailer-10`, with the same worst ends and, on `route-16` at FF, the same 31,407 hold ends as shift mode. It stays an own figure, outside the sign-off of record.
- The trailer revision follows the revised feed specification. If it is not approved, the base revision ships alone; each revision's hand-off stands alone.

## Building

The project needs the `signoff` command (the sign-off of record), OpenROAD-flow-scripts with its ASAP7 platform, KLayout, Verilator and Python 3. The synthesis, place-and-route and simulation tools, their versions and which step each one runs, are described in [tools/README.rst](tools/README.rst). `REVISION=trailer` selects the trailer revision wherever a target builds one revision.

| command | what it does |
|---|---|
| `make ci` | the test command: both revisions' function checks (bench, coverage, mutants), model tests, four-state reset check, both revisions' flows at full size through detailed routing side by side, early sign-off on the placed DEF, floorplan and scan-flush checks |
| `make flow` | synthesis, floorplan, placement, clock trees, routing, ECO, GDS, picture, floorplan check, hand-off views and the clock group check, in `build/flow/final/` (`build/trailer/flow/final/` for the trailer) |
| `make signoff` | both revisions from a clean checkout to GDS, each one's whole sign-off in turn, and the own checks (four-state reset, scan flush, floorplan, crossing balance, SLVT share, clock groups, macro match); summary in `build/signoff/summary.txt` |
| `make handoff` | the hand-off set of one revision in `build/handoff/<revision>/`: database, GDS, netlist, SPEF per corner, SDC per mode (functional, shift, capture), abstract LEF, Liberty at SS, TT and FF, timing and IR reports |
| `make clock-groups`, `make check-clock-groups` | clock insertion and spread by group (port registers by edge, macros, clock gates, other registers) at SS and FF, and the check that holds port registers within 5% of the period and macros within 30 ps of their targets |
| `make drop-note` | the note of what the trailer revision changes against the base (`doc/trailer_changes.rst`), from both sign-off reports; needs the run names, see `flow/drop_note.mk` |
| `make views` | the abstract LEF and Liberty models at SS, TT and FF of a final folder, checked against the routed netlist |
| `make model` | the Murphi protocol and pipeline models (outside CI; needs the `rumur` package) |

`build/` may be a link to a cache folder; every result is rebuilt from the committed files.

## Documents

The specification, interface, microarchitecture, floorplan, verification plan, design review, integration notes, the note of what the trailer revision changes and the release note are in `doc/` (start at `doc/index.rst`). `runs/` keeps the table of runs (`runs/runs.csv`), the sign-off figures (`runs/signoff.csv`, written by the sign-off command), and a record of each run that decided something, with short excerpts of the sign-off and timing reports.
