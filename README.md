# Snapshot cycler

The snapshot cycler is one block of an exchange market-data gateway chip. It keeps full-depth market-by-price books for 128 instruments, 32 levels a side, takes one normalized level update a cycle on a 128-bit valid/ready port, and streams snapshots of the books on a 512-bit valid/ready stream while the updates keep arriving. Updates to an instrument that is being walked are held in its delta queue and replayed once the walk is done. A neighbour's 576-bit order-entry bus passes through the block with two register stages. The block is flat, in ASAP7, on a 1.175 GHz core clock with a synchronous AXI4-Lite register clock at half that rate, and holds 16 book banks (`fakeram_256x128`) and 9 register files (`fakeregfile_128x64`).

It comes in two revisions with one outline (249.75 x 199.80 um), one pin list and one macro placement: the base revision, and the trailer revision, which ends each snapshot with a trailer beat.

<img src="runs/layout.png" alt="layout" width="360">

Routed base revision of run `route-17`: banks in two tiers at the north and south edges, register files in the side columns, logic in the four channels and the central band; signal wiring on M2 to M7 shown, supply straps hidden. The trailer revision's picture (`trailer-11`) is `runs/layout_trailer.png`.

## Status

Release 1.1 is the current release: both revisions are signed off, each by a whole sign-off under the release bars, in one `make signoff RELEASE=1` from a clean checkout of commit `8ea33fc` (run record `runs/release-1.1.rst`, release note `doc/release.rst`). Since release 1.0 the RTL changed for two defects that the workload over eight seeds brought out (commits `4642925` and `36e45f8`), and both revisions were laid out again by `make flow` (runs `route-17` and `trailer-11`, flow of commit `4849014`), which `make signoff` rebuilt byte-identical.

| revision | layout run | release run (`signoff run --release`) | verdict |
|---|---|---|---|
| base | `route-17` | `release-1.1-base` | **SIGNOFF PASS**: 29 checks passed (record matched), 5 not applicable (no frozen table, no antenna rules in the kit, no rebuilt views, no hardened macros, no listed faults) |
| trailer | `trailer-11` | `release-1.1-trailer` | **SIGNOFF PASS**: 30 checks passed (record matched; frozen: pins, pin order and outline equal to the base's), 4 not applicable (no antenna rules in the kit, no rebuilt views, no hardened macros, no listed faults) |

The base's figures in `runs/signoff.csv` were recorded by its whole sign-off `signoff-08` (`make signoff RECORD=1` at commit `37fa2ac`, same layout), the trailer's by `signoff-10`, a run with `--record` of the nine checks that give recorded figures; a whole trailer run with `--record` was not made, and the release run above is the trailer's whole run. `signoff/pending` is empty.

**RTL freeze:** declared at commit `97ce4b7` with `LANES = 8` and the outline frozen. Since then the trailer revision's walker changed for a setup miss (commit `5ed27b2`), and the bank engines and the walker for failing tests: commit `2a396d3` (an engine refused a new word in the cycle it wrote its queue head), commit `4642925` (a head held by the walker refused a merge, which held ingest in the workload with seed 3) and commit `36e45f8` (a yield to a full engine could cost the walker three cycles, and the merge fix's timing).

## Targets and results

| target | specification | base (`route-17`, `release-1.1-base`) | trailer (`trailer-11`, `release-1.1-trailer`) |
|---|---|---|---|
| core clock, setup at SS with 5% OCV, extracted | 851 ps, slack >= 0 | +29.5 ps (`snap_ready` into a clock gate enable) | +21.0 ps (walk lane 7's `record[27]` into the packer's `held_quantity[18]`) |
| hold at every corner, both modes | slack >= 0 | +8.5 ps (FF, `upd_data[45]`) | +10.0 ps (FF, the walker's `next_phase[2]` into the scan input of `next_phase[1]`) |
| port registers within 5% of the period of the mean clock arrival | 42.55 ps | 28.6 ps SS, 25.0 ps TT, 22.7 ps FF | 22.2 ps SS, 17.2 ps TT, 15.0 ps FF |
| clk / axi_clk crossing skew of the means (own script, flow) | within 30 ps | 6.5 ps SS, 20.4 ps FF | 15.7 ps SS, 3.8 ps FF |
| ingest rate in the sustained workload, seeds 1 to 8 | 1 update a cycle | 26,935 of 26,935 offered updates accepted | 27,055 of 27,055 offered updates accepted |
| full-book snapshot, header to last data beat | 9 cycles (LANES = 8) | 9 cycles | 9 cycles |
| full-book snapshot with its trailer (trailer goal) | 10 cycles | - | 10 cycles |
| update acceptance to bank or queue write | at most 6 cycles | 5 cycles to bank, 3 to queue; held by an assertion | same RTL path |
| SLVT share of the final layout's cells (`make vt-share-final`) | at most 35% | 18.5% of 62,265 | 19.4% of 73,395 |
| starting utilization of the usable rows | trailer 57%, base near 53% | 47.4% of 18,081 um2 (deviation, below) | 56.6% |
| static IR drop per rail | 2% | VDD 1.262% (8.84 mV), VSS 1.098% | VDD 1.494% (10.5 mV), VSS 1.309% |
| power in the workload, TT | no limit | 196.4 mW | 199.8 mW |
| kit DRC deck, LVS, router DRC | pass | pass, 0 router markers | pass, 0 router markers |
| coverage, lines / branches | 90% / 90% | 97.3% / 97.9% | 97.1% / 97.5% |
| mutants, all modules / control logic, default draw | 85% of 30 / 70% of 20 | 90% (27 of 30) / 90% (18 of 20) | 86.7% (26 of 30) / 90% (18 of 20) |
| outline, pins, pin order, macro places equal to the base | equal | - | equal: sign-off's frozen check (pins, pin order, outline) and the own macro match (25 macros) |
| placed instances (estimate) | about 80,000 | 62,265 cells, 5,724 taps, 25 macros (deviation, below) | 73,395 cells, 5,724 taps, 25 macros |

Figures that depend on the macros' timing or power rest on the kit's typical-only macro views and the specification's added macro power, and are estimates. The crossing skew is the flow's own figure on the routed trees (`make crossing`); sign-off's crossing check judges the synchronizers and passed in both runs.

**Deviations from the estimates.** The outline was sized, as the specification asks, so that the trailer revision starts at 57% of the usable rows; its synthesized cells fill 56.6% of them (`trailer-11`). The specification expected the base near 53%, but the trailer's records, trailer book and schedule registers add 19% to the base's cell area (8,565 to 10,229 um2) rather than the 7.5% that 57% against 53% assumed, so the base starts at 47.4% (`route-17`). The specification also sets `LANES` to bring the placed count nearest 80,000; 8 is the top of its range (4 or 8), and with it the base places 62,265 standard cells (68,014 with taps and macros) in `route-17` and the trailer 73,395 (79,144 with taps and macros) in `trailer-11`. The base's count lies below the estimate because `LANES` can go no higher: its synthesized netlist has 46,770 cells (8,565 um2, inside the specification's estimate of 7,000 to 12,000 um2), and placement, the clock tree, hold repair and the ECO add about 15,500 to them. The trailer revision, with taps, comes within 1.1% of the estimate.

## Open items

- The trailer revision's figures in `runs/signoff.csv` come from `signoff-10`, which ran with `--record` the nine checks that give recorded figures, not from a whole run with `--record`; its whole run is the release run `release-1.1-trailer`, whose record check compared those figures. The sign-off command's timing audit of every port at the slow corner sets the length of each run (about 2 hours of a trailer run), which is why the trailer's figures were recorded beside the base's release run and not in a whole run of their own.
- The specification's worst-case snapshot of 25 cycles assumes that a yield to a full engine costs the walker two cycles. Before commit `36e45f8` it could cost three; a probe of 128 load phases of the old uniform traffic now sees two in every yield, but no check at the ports holds it.
- The block's constraints take `clk` and `axi_clk` as exactly aligned at the pins; the chip must time the crossing paths with its own alignment error.
- Scan capture, with `test_mode` high and `scan_en` low, is timed by neither sign-off mode. The hand-off times it in a mode of its own (`constraints/capture.sdc`, `make handoff`): hold +9.6 ps at FF on `route-17` and +10.1 ps on `trailer-11`, with the same worst ends as shift mode. It stays an own figure, outside the sign-off of record.
- The hand-off's own drop report (the flow's analysis at default activity, a cross-check) reads 2.01% on `VDD` at FF for `trailer-11`, above the 2% that sign-off holds with the workload's currents. Sign-off's own drop of `trailer-11`, 1.494% in `release-1.1-trailer`, is the measure.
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
