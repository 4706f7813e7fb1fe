# Snapshot cycler

The snapshot cycler is one block of an exchange market-data gateway chip. It keeps full-depth market-by-price books for 128 instruments, 32 levels a side, takes one normalized level update a cycle on a 128-bit valid/ready port, and streams snapshots of the books on a 512-bit valid/ready stream while the updates keep arriving. Updates to an instrument that is being walked are held in its delta queue and replayed once the walk is done. A neighbour's 576-bit order-entry bus passes through the block with two register stages. The block is flat, in ASAP7, on a 1.175 GHz core clock with a synchronous AXI4-Lite register clock at half that rate, and holds 16 book banks (`fakeram_256x128`) and 9 register files (`fakeregfile_128x64`).

It comes in two revisions with one outline (249.75 x 199.80 um), one pin list and one macro placement: the base revision, and the trailer revision, which ends each snapshot with a trailer beat.

<img src="runs/layout.png" alt="layout" width="360">

Routed base revision of run `route-17`: banks in two tiers at the north and south edges, register files in the side columns, logic in the four channels and the central band; signal wiring on M2 to M7 shown, supply straps hidden. The trailer revision's picture (`trailer-11`) is `runs/layout_trailer.png`.

## Status

Release 1.0 (the release runs of commit `c145e4b`, layouts `route-16` and `trailer-10`) is the last release; its note is `doc/release.rst`. Release 1.1 is under way. Since 1.0 the RTL changed for two defects that the workload over eight seeds brought out (commits `4642925` and `36e45f8`), both revisions were laid out again by `make flow` (runs `route-17` and `trailer-11`, flow of commit `4849014`), and `make signoff RECORD=1` ran from a clean checkout of commit `37fa2ac` (run record `runs/release-1.1.rst`).

| revision | layout run | whole sign-off | verdict |
|---|---|---|---|
| base | `route-17` | `signoff-08`, in `make signoff` at `37fa2ac` | **SIGNOFF PASS**: 28 checks passed, 6 not applicable (no frozen table, no antenna rules in the kit, no rebuilt views, no hardened macros, no listed faults, figures recorded) |
| trailer | `trailer-11` | `signoff-09`, in `make signoff` at `37fa2ac`, stopped before its timing audit ended | no verdict: the 23 checks that ended passed (among them bench, coverage, frozen, slack, power, ir, drc and mutants, and the 96 gate-level runs passed in their logs); the timing audit and the checks that wait for it (exceptions, clocks, constrained, sdc) and goals did not end in the session, so the trailer is not signed off on `trailer-11` |

The release runs of 1.1 (`signoff run --release`) have not run yet. What stays open, with its reason, is listed under Open items below; `signoff/pending` is empty.

**RTL freeze:** declared at commit `97ce4b7` with `LANES = 8` and the outline frozen. Since then the trailer revision's walker changed for a setup miss (commit `5ed27b2`), and the bank engines and the walker for failing tests: commit `2a396d3` (an engine refused a new word in the cycle it wrote its queue head), commit `4642925` (a head held by the walker refused a merge, which held ingest in the workload with seed 3) and commit `36e45f8` (a yield to a full engine could cost the walker three cycles, and the merge fix's timing).

## Targets and results

| target | specification | base (`route-17`, `signoff-08`) | trailer (`trailer-11`, partial sign-off runs, see below) |
|---|---|---|---|
| core clock, setup at SS with 5% OCV, extracted | 851 ps, slack >= 0 | +29.5 ps (`snap_ready` into a clock gate enable) | +21.0 ps (`--only slack`, also passed in `signoff-09`) |
| hold at every corner, both modes | slack >= 0 | +8.5 ps (FF, `upd_data[45]`) | +10.0 ps (FF) |
| port registers within 5% of the period of the mean clock arrival | 42.55 ps | 28.6 ps SS, 25.0 ps TT, 22.7 ps FF | 19.8 ps SS in the flow (`make check-clock-groups`); sign-off's clocks check did not end |
| clk / axi_clk crossing skew of the means (own script, flow) | within 30 ps | 6.5 ps SS, 20.4 ps FF | 15.7 ps SS, 3.8 ps FF |
| ingest rate in the sustained workload, seeds 1 to 8 | 1 update a cycle | 26,935 of 26,935 offered updates accepted | 27,055 of 27,055 offered updates accepted |
| full-book snapshot, header to last data beat | 9 cycles (LANES = 8) | 9 cycles | 9 cycles |
| full-book snapshot with its trailer (trailer goal) | 10 cycles | - | 10 cycles |
| update acceptance to bank or queue write | at most 6 cycles | 5 cycles to bank, 3 to queue; held by an assertion | same RTL path |
| SLVT share of the final layout's cells (`make vt-share-final`) | at most 35% | 18.5% of 62,265 | 19.4% of 73,395 |
| starting utilization of the usable rows | trailer 57%, base near 53% | 47.4% of 18,081 um2 (deviation, below) | 56.6% |
| static IR drop per rail | 2% | VDD 1.262% (8.84 mV), VSS 1.098% | VDD 1.49% (10.5 mV), VSS 1.31% (`signoff-09`, ir passed) |
| power in the workload, TT | no limit | 196.4 mW | about 199.8 mW (from the instance powers of `signoff-09` and the 50.8 mW of added macro power) |
| kit DRC deck, LVS, router DRC | pass | pass, 0 router markers | pass, 0 router markers (`signoff-09`) |
| coverage, lines / branches | 90% / 90% | 97.3% / 97.9% | at least 90% / 90% (`signoff-09` passed coverage; its figures are written only at the end of a run) |
| mutants, all modules / control logic, default draw | 85% of 30 / 70% of 20 | 86.7% (26 of 30) / 90% (18 of 20); 27 of 30 on the final testbench | 86.7% (26 of 30) / 90% (18 of 20), also on the final testbench |
| outline, pins, pin order, macro places equal to the base | equal | - | equal: sign-off's frozen check in `signoff-09` and the own macro match (25 macros) |
| placed instances (estimate) | about 80,000 | 62,265 cells, 5,724 taps, 25 macros (deviation, below) | 73,395 cells, 5,724 taps, 25 macros |

Figures that depend on the macros' timing or power rest on the kit's typical-only macro views and the specification's added macro power, and are estimates. The crossing skew is the flow's own figure on the routed trees (`make crossing`); sign-off's crossing check judges the synchronizers and passed in both runs.

**Deviations from the estimates.** The outline was sized, as the specification asks, so that the trailer revision starts at 57% of the usable rows; its synthesized cells fill 56.6% of them (`trailer-11`). The specification expected the base near 53%, but the trailer's records, trailer book and schedule registers add 19% to the base's cell area (8,565 to 10,229 um2) rather than the 7.5% that 57% against 53% assumed, so the base starts at 47.4% (`route-17`). The specification also sets `LANES` to bring the placed count nearest 80,000; 8 is the top of its range (4 or 8), and with it the base places 62,265 standard cells (68,014 with taps and macros) in `route-17` and the trailer 73,395 (79,144 with taps and macros) in `trailer-11`. The base's count lies below the estimate because `LANES` can go no higher: its synthesized netlist has 46,770 cells (8,565 um2, inside the specification's estimate of 7,000 to 12,000 um2), and placement, the clock tree, hold repair and the ECO add about 15,500 to them. The trailer revision, with taps, comes within 1.1% of the estimate.

## Open items

- Release 1.1 is not complete. The base revision's whole sign-off on the RTL of release 1.1 gave SIGNOFF PASS (`signoff-08`). The trailer revision's whole sign-off (`signoff-09`, in the same `make signoff` run) passed every check that ended, 23 of them, among them bench, coverage, mutants (26 of 30 and 18 of 20), frozen, slack, power, drop and DRC, and its 96 gate-level runs passed, but was stopped before the timing audit and the checks that wait for it ended, so the trailer revision is not signed off yet. The release runs (`signoff run --release`) of both revisions have not run. The sign-off command's timing audit of each port at the slow corner took 100 minutes of the base's 108-minute run, so the trailer's whole sign-off and the two release runs did not fit in the same session as the layouts.
- `make signoff` from a clean checkout (commit `37fa2ac`, `RECORD=1`) built both layouts byte-identical to `route-17` and `trailer-11` and passed the base's whole sign-off; the trailer's whole sign-off was stopped before its timing audit ended, so the run did not reach its own checks. Its own checks were run one by one on both final layouts (four-state reset, scan flush, floorplan, crossing balance, SLVT share, clock groups, macro match), and all passed.
- The specification's worst-case snapshot of 25 cycles assumes that a yield to a full engine costs the walker two cycles. Before commit `36e45f8` it could cost three; a probe of 128 load phases of the old uniform traffic now sees two in every yield, but no check at the ports holds it.
- The block's constraints take `clk` and `axi_clk` as exactly aligned at the pins; the chip must time the crossing paths with its own alignment error.
- Scan capture, with `test_mode` high and `scan_en` low, is timed by neither sign-off mode. The hand-off times it in a mode of its own (`constraints/capture.sdc`, `make handoff`): hold +9.6 ps at FF on `route-17` and +10.1 ps on `trailer-11`, with the same worst ends as shift mode. It stays an own figure, outside the sign-off of record.
- The hand-off's own drop report (the flow's analysis at default activity, a cross-check) reads 2.01% on `VDD` at FF for `trailer-11`, above the 2% that sign-off holds with the workload's currents. Sign-off's own drop of `trailer-11`, 1.49% in `signoff-09`, is the measure.
- The note of what the trailer revision changes (`doc/trailer_changes.rst`) is still the one generated from `signoff-06` and `signoff-07` on the 1.0 layouts; it needs the trailer's whole sign-off of `trailer-11` to be generated again. `runs/signoff.csv` holds the base's figures of `signoff-08` and the trailer's of `signoff-07`.
- The trailer revision follows the revised feed specification. If it is not approved, the base revision ships alone; each revision's hand-off stands alone.

## Building

The project needs the `signoff` command (the sign-off of record), OpenROAD-flow-scripts with its ASAP7 platform, KLayout, Verilator and Python 3. The synthesis, place-and-route and simulation tools, their versions and which step each one runs, are described in [tools/README.rst](tools/README.rst). `REVISION=trailer` selects the trailer revision wherever a target builds one revision.

| command | what it does |
|---|---|
| `make ci` | the test command: both revisions' function checks (bench, coverage, mutants), model tests, four-state reset check, both revisions' flows at full size through detailed routing side by side, early sign-off on the placed DEF, floorplan and scan-flush checks |
| `make flow` | synthesis, floorplan, placement, clock trees, routing, ECO, GDS, picture, floorplan check, hand-off views and the clock group check, in `build/flow/final/` (`build/trailer/flow/final/` for the trailer) |
| `make signoff` | both revisions from a clean checkout to GDS, each one's whole sign-off in turn (`RECORD=1` records the figures, `RELEASE=1` runs the release bars), and the own checks (four-state reset, scan flush, floorplan, crossing balance, SLVT share, clock groups, macro match); summary in `build/signoff/summary.txt` |
| `make handoff` | the hand-off set of one revision in `build/handoff/<revision>/`: database, GDS, netlist, SPEF per corner, SDC per mode (functional, shift, capture), abstract LEF, Liberty at SS, TT and FF, timing and IR reports |
| `make clock-groups`, `make check-clock-groups` | clock insertion and spread by group (port registers by edge, macros, clock gates, other registers) at SS and FF, and the check that holds port registers within 5% of the period and macros within 30 ps of their targets |
| `make drop-note` | the note of what the trailer revision changes against the base (`doc/trailer_changes.rst`), from both sign-off reports; needs the run names, see `flow/drop_note.mk` |
| `make views` | the abstract LEF and Liberty models at SS, TT and FF of a final folder, checked against the routed netlist |
| `make congestion-map` | the first global route's overflow of one revision by floorplan region, and its map |
| `make workload-probe` | the cause of every held cycle and long full book in the workload, by a probe inside the design, outside the sign-off bench (`PROBE_SEEDS`) |
| `make model` | the Murphi protocol and pipeline models (outside CI; needs the `rumur` package) |

`build/` may be a link to a cache folder; every result is rebuilt from the committed files.

## Documents

The specification, interface, microarchitecture, floorplan, verification plan, design review, integration notes, the note of what the trailer revision changes and the release note are in `doc/` (start at `doc/index.rst`). `runs/` keeps the table of runs (`runs/runs.csv`), the sign-off figures (`runs/signoff.csv`, written by the sign-off command), and a record of each run that decided something, with short excerpts of the sign-off and timing reports.
