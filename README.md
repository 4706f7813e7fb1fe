# Snapshot cycler

The snapshot cycler is one block of an exchange market-data gateway chip. It keeps full-depth market-by-price books for 128 instruments, 32 levels a side, takes one normalized level update a cycle on a 128-bit valid/ready port, and streams snapshots of the books on a 512-bit valid/ready stream while the updates keep arriving. Updates to an instrument that is being walked are held in its delta queue and replayed once the walk is done. A neighbour's 576-bit order-entry bus passes through the block with two register stages. The block is flat, in ASAP7, on a 1.175 GHz core clock with a synchronous AXI4-Lite register clock at half that rate, and holds 16 book banks (`fakeram_256x128`) and 9 register files (`fakeregfile_128x64`).

It comes in two revisions with one outline (249.75 x 199.80 um), one pin list and one macro placement: the base revision, and the trailer revision, which ends each snapshot with a trailer beat.

<img src="runs/layout.png" alt="layout" width="360">

Routed base revision of run `route-18`: banks in two tiers at the north and south edges, register files in the side columns, logic in the four channels and the central band; signal wiring on M2 to M7 shown, supply straps hidden. The trailer revision's picture (`trailer-12`) is `runs/layout_trailer.png`, the spare cells of both are mapped in `runs/spares.png` and `runs/spares_trailer.png`, and the metal-only change of the base revision (`metal-01`: spare cells taken in red, new nets in blue, changed nets in orange) in `runs/metal_changes.png`.

## Status

Release 1.2 is in progress. Its base layers carry spare cells for metal-only changes and the metal-programmable revision field `METAL_ID` (0x01C, reading 0). Both revisions were laid out again by `make flow` with them (runs `route-18` and `trailer-12`, flow of commit `817d357`, DEF sha256 prefixes `9a0d8d450a2095b1` and `74573b5c3899d426`, record `runs/route-18.rst`), and both are signed off with `--record`. The functional change of the release, the pass number in the snapshot header with `METAL_ID` reading 1, stands as a patch of the RTL and tests in `eco/` and is built on each revision's base layers by a metal-only change from the spare cells (`make metal-eco`, runs `metal-01` and `metal-trailer-01`, record `runs/metal-01.rst`). Release 1.1 (`runs/release-1.1.rst`, `doc/release.rst`), on layouts `route-17` and `trailer-11`, is the last released version.

| layout | run | sign-off | verdict |
|---|---|---|---|
| base layers, base | `route-18` | `signoff-11`, whole run with `--record` (work tree of commit `8d34c29`) | **SIGNOFF PASS**: 28 checks passed, 6 not applicable |
| base layers, trailer | `trailer-12` | `signoff-13`, whole run with `--record` (clean clone of commit `cdee288`) | **SIGNOFF PASS**: 29 checks passed, 5 not applicable |
| metal revision, base | `metal-01` | `signoff-17`, whole run with `--record` (`make signoff-eco REVISION=base RECORD=1`, clean clone of commit `7605cf0`) | **SIGNOFF PASS**: 29 checks passed, 5 not applicable |
| metal revision, trailer | `metal-trailer-01` | `signoff-15`, `--only frozen,equiv,structure,slack,electrical`, and `signoff-16`, every other check but the timing audit of clocks, SDC, constraints and exceptions (`snap_cycler-eco-trailer`) | **SIGNOFF PARTIAL**: 25 checks passed, antenna not applicable; clocks, sdc, constrained, exceptions and record not run |

The metal revisions are signed off by configurations of their own (`signoff/snap_cycler_eco.toml`, `signoff/snap_cycler_eco_trailer.toml`) with the specification's limits, the patched sources and a frozen table that holds the base layers, pins, pin order, outline and the grid layers M8 and M9 to the revision's base layers of record. The base's metal revision passed its whole run with `--record`; the trailer's whole run and both runs under `--release` are not yet made (open items). `signoff/pending` is empty.

**RTL freeze:** declared at commit `97ce4b7` with `LANES = 8` and the outline frozen. Since then the trailer revision's walker changed for a setup miss (commit `5ed27b2`), and the bank engines and the walker for failing tests: commit `2a396d3` (an engine refused a new word in the cycle it wrote its queue head), commit `4642925` (a head held by the walker refused a merge, which held ingest in the workload with seed 3) and commit `36e45f8` (a yield to a full engine could cost the walker three cycles, and the merge fix's timing). Commit `2a9ec2f` added `METAL_ID`. The base layers' RTL and scripts stay as they are, so `make flow` rebuilds `route-18` and `trailer-12` from the committed sources, and the functional change goes in as `eco/pass_number.patch`, applied to a copy in `build/eco/src`.

## Targets and results

| target | specification | base (`route-18`, `signoff-11`) | trailer (`trailer-12`, `signoff-13`) |
|---|---|---|---|
| core clock, setup at SS with 5% OCV, extracted | 851 ps, slack >= 0 | +32.0 ps (`cfg_stride[4]` into the walker's `pointer[4]`) | +24.1 ps (the delta queue's `write_position[0]` into a register file's read enable) |
| hold at every corner, both modes | slack >= 0 | +10.1 ps (FF, the walker's `next_phase[0]` into the scan input of `current_instrument[4]`) | +7.9 ps (FF, `upd_data[79]`) |
| port registers within 5% of the period of the mean clock arrival | 42.55 ps | 20.7 ps SS, 18.5 ps TT, 17.0 ps FF | 27.3 ps SS, 24.5 ps TT, 22.2 ps FF |
| clk / axi_clk crossing skew of the means (own script, flow) | within 30 ps | 2.1 ps SS, 10.3 ps FF | 9.7 ps SS, 28.6 ps FF |
| ingest rate in the sustained workload, seeds 1 to 8 | 1 update a cycle | 26,935 of 26,935 offered updates accepted | 27,055 of 27,055 offered updates accepted |
| full-book snapshot, header to last data beat | 9 cycles (LANES = 8) | 9 cycles | 9 cycles |
| full-book snapshot with its trailer (trailer goal) | 10 cycles | - | 10 cycles |
| update acceptance to bank or queue write | at most 6 cycles | 5 cycles to bank, 3 to queue; held by an assertion | same RTL path |
| SLVT share of the final layout's cells (`make vt-share-final`) | at most 35% | 16.7% of 64,861 | 17.2% of 72,794 |
| starting utilization of the usable rows | trailer 57%, base near 53% | 47.9% of 18,081 um2 (deviation, below) | 56.7% |
| spare cells (own plan, `make check-floorplan`) | about 1 to 2% of the cell area | 1,458 cells, 1.90%; placed utilization 51.4% without, 52.3% with them | 1,728 cells, 1.90%; 60.8% without, 62.0% with |
| static IR drop per rail | 2% | VDD 1.481% (10.4 mV), VSS 1.156% | VDD 1.351% (9.45 mV), VSS 1.223% |
| power in the workload, TT | no limit | 196.6 mW | 199.0 mW |
| kit DRC deck, LVS, router DRC | pass | pass, 0 router markers | pass, 0 router markers |
| coverage, lines / branches | 90% / 90% | 97.3% / 97.9% | 97.1% / 97.5% |
| mutants, all modules / control logic, default draw | 85% of 30 / 70% of 20 | 90% (27 of 30) / 90% (18 of 20) | 86.7% (26 of 30) / 90% (18 of 20) |
| outline, pins, pin order, macro places equal to the base | equal | - | equal: sign-off's frozen check (pins, pin order, outline) and the own macro match (25 macros) |
| placed instances (estimate) | about 80,000 | 64,861 cells with 1,462 spare cells, 5,724 taps, 25 macros (deviation, below) | 72,794 cells with 1,732 spare cells, 5,724 taps, 25 macros |

Metal revisions, with the pass number and `METAL_ID` 1 (figures of `signoff-17` for the base, whose setup, hold and frozen figures equal those of `signoff-14`, and of `signoff-15` for the trailer):

| target | specification | base (`metal-01`) | trailer (`metal-trailer-01`) |
|---|---|---|---|
| setup at SS with 5% OCV, extracted | slack >= 0 | +30.2 ps (base layers +32.0) | +23.9 ps (base layers +24.1) |
| hold at every corner, both modes | slack >= 0 | +9.8 ps (base layers +10.1) | +7.9 ps (base layers +7.9) |
| slew, capacitance, fanout | Liberty and SDC limits | pass | pass |
| frozen: base layers, pins, pin order, outline, M8 and M9 | unchanged | unchanged; 1 cell added and 1 removed as counted by sign-off (the `METAL_ID` bit 0 tie pair), 0 resized, 0 moved, 347 nets rerouted | unchanged; 1 added, 1 removed, 0 resized, 0 moved, 309 nets rerouted |
| equivalence with the patched RTL's synthesis | proved | pass | pass |
| spare cells taken, nets changed (stage) | no cell added, moved or resized | 140 of 1,458, 285 nets, M2 to M7 | 142 of 1,728, 283 nets, M2 to M7 |
| port registers, crossing, SLVT share (own checks, `make eco-checks`) | 42.55 ps, 30 ps, 35% | 19.4 ps SS; 0.4 ps SS, 10.6 ps FF; 16.7% | 24.3 ps SS; 8.2 ps SS, 28.2 ps FF; 17.2% |
| scan flush through the chains with the 24 new flops (own check) | pass | pass, 12,853 flops | pass, 16,244 flops |

Figures that depend on the macros' timing or power rest on the kit's typical-only macro views and the specification's added macro power, and are estimates. The crossing skew is the flow's own figure on the routed trees (`make crossing`); sign-off's crossing check judges the synchronizers and passed in both runs.

**Deviations from the estimates.** The figures of this paragraph are those of release 1.1 (`route-17`, `trailer-11`); the base layers of release 1.2 start at 47.9% and 56.7%. The outline was sized, as the specification asks, so that the trailer revision starts at 57% of the usable rows; its synthesized cells fill 56.6% of them (`trailer-11`). The specification expected the base near 53%, but the trailer's records, trailer book and schedule registers add 19% to the base's cell area (8,565 to 10,229 um2) rather than the 7.5% that 57% against 53% assumed, so the base starts at 47.4% (`route-17`). The specification also sets `LANES` to bring the placed count nearest 80,000; 8 is the top of its range (4 or 8), and with it the base places 62,265 standard cells (68,014 with taps and macros) in `route-17` and the trailer 73,395 (79,144 with taps and macros) in `trailer-11`. The base's count lies below the estimate because `LANES` can go no higher: its synthesized netlist has 46,770 cells (8,565 um2, inside the specification's estimate of 7,000 to 12,000 um2), and placement, the clock tree, hold repair and the ECO add about 15,500 to them. The trailer revision, with taps, comes within 1.1% of the estimate.

## Open items

- Release 1.2 is not finished. The base's metal revision gave SIGNOFF PASS in its whole run with `--record` (`signoff-17`). The trailer's metal revision has passed every check but the per-port timing audit and the record in part runs (`signoff-15`, `signoff-16`), and its whole run with `--record` is not made; neither metal revision has a run under `--release`. Each whole run takes about three hours, because of the sign-off command's timing audit of every port, and only one runs at a time. Release 1.2 is therefore not recorded, and the trailer's hand-off set (`make eco-handoff REVISION=trailer`) lacks the drop report that comes from its whole run; the base's set was built with the drop report of `signoff-17`.
- The metal-only change leaves seven hold buffers of the base revision without a load, where the new OR gates of header bits 72:65 took their place in the D paths (`runs/metal-01.rst`). They stay placed and powered.
- The scan flush check counts an unused spare flip-flop as outside the chains by its name, so a spare flip-flop that a change used but did not stitch would pass it. The metal change stitches all 24 of its flip-flops, which the chain description shows.
- The trailer's crossing balance at FF (own check, `make crossing`) is 28.6 ps of 30 on `trailer-12` and 28.2 ps on `metal-trailer-01`, against 3.8 ps on `trailer-11`; the sign-off crossing check of the synchronizers passed.
- The base revision's static drop on `VDD` rose from 1.262% (`route-17`) to 1.481% (`route-18`); the cause was not traced.
- `eco/make_patch.sh` writes the patch from the branch that holds the change, which is not part of the hand-off; the patch itself is committed and applies to the base sources with no fuzz.
- The specification's worst-case snapshot of 25 cycles assumes that a yield to a full engine costs the walker two cycles. Before commit `36e45f8` it could cost three; a probe of 128 load phases of the old uniform traffic now sees two in every yield, but no check at the ports holds it.
- The block's constraints take `clk` and `axi_clk` as exactly aligned at the pins; the chip must time the crossing paths with its own alignment error.
- Scan capture, with `test_mode` high and `scan_en` low, is timed by neither sign-off mode. The hand-off times it in a mode of its own (`constraints/capture.sdc`, `make handoff`): hold +9.6 ps at FF on `route-17` and +10.1 ps on `trailer-11`, with the same worst ends as shift mode. It stays an own figure, outside the sign-off of record.
- The hand-off's drop report now gives sign-off's own figures, from the `ir` check of the revision's sign-off run at the workload's activity (Integration notes, Power). The flow's own analysis at default activity, which read 2.01% on `VDD` at FF for `trailer-11` in the hand-off of release 1.1, above the 2% that sign-off meets, is no longer made. The hand-off sets of `route-18` and `trailer-12` were not built for the record.
- Continuous integration runs the layout through detailed routing only, so the metal-only change, which starts from the finished layout, is not run there; `make signoff` runs it.
- The trailer revision follows the revised feed specification. If it is not approved, the base revision ships alone; each revision's hand-off stands alone.

## Building

The project needs the `signoff` command (the sign-off of record), OpenROAD-flow-scripts with its ASAP7 platform, KLayout, Verilator and Python 3. The synthesis, place-and-route and simulation tools, their versions and which step each one runs, are described in [tools/README.rst](tools/README.rst). `REVISION=trailer` selects the trailer revision wherever a target builds one revision.

| command | what it does |
|---|---|
| `make ci` | the test command: both revisions' function checks (bench, coverage, mutants), model tests, four-state reset check, both revisions' flows at full size through detailed routing and the timing ECO side by side, and for each revision the early sign-off on its placed DEF, the floorplan check, the routed check, the equivalence proof of the routed netlist and the scan flush of the routed database |
| `make check-routed`, `make check-routed-bad` | setup and hold slack of the CI flow's routed database in both modes at SS and FF on its extracted wires, and the router's DRC markers of the route and the ECO, failing on any miss that `signoff/pending` does not list (rows `routed/<revision>/<mode>/<setup or hold>/<corner>` and `routed/<revision>/drc/<step>`); and the check on altered copies of those results |
| `make equiv`, `make equiv-bad` | the proof of the CI flow's routed netlist against the RTL, which fails when undecided unless `signoff/pending` lists it as `equiv/<revision>/routed`, and the proof that must find that netlist with two bank address bits swapped to differ |
| `make flow` | synthesis, floorplan, placement, spare cells, clock trees, routing, ECO, GDS, picture, floorplan check, hand-off views and the clock group check, in `build/flow/final/` (`build/trailer/flow/final/` for the trailer) |
| `make signoff` | release 1.2 from a clean checkout: both revisions' base layers, the metal-only change on each and the synthesis of the patched RTL, the whole sign-off of each metal revision (`RECORD=1` records the figures, `RELEASE=1` runs the release bars), the own checks of the base layers and of the metal revisions, and the notes of the change; summary in `build/signoff/summary.txt`. `make signoff-base-layers` gives the base layers their own whole sign-offs |
| `make handoff` | the hand-off set of one revision in `build/handoff/<revision>/`: database, GDS, netlist, SPEF per corner, SDC per mode (functional, shift, capture), abstract LEF, Liberty at SS, TT and FF, the timing report, and the drop report and voltage files per rail of the revision's sign-off run (`build/signoff/snap_cycler` or `build/signoff/snap_cycler_trailer`, or `HANDOFF_SIGNOFF_RUN=DIR`) |
| `make clock-groups`, `make check-clock-groups` | clock insertion and spread by group (port registers by edge, macros, clock gates, other registers) at SS and FF, and the check that holds port registers within 5% of the period and macros within 30 ps of their targets |
| `make spares`, `make spares-map` | the spare-cell stage of the flow (clusters by reach and region, tie-off, `METAL_ID` tie pairs), and the map of the spares over the finished layout |
| `make eco-source`, `make eco-function` | the metal revision's sources, the base's with `eco/pass_number.patch` applied in `build/eco/src`, and the design and bench checks of both revisions on them |
| `make metal-eco`, `make eco-synth` | the metal-only change of the pass number on one revision's routed base layers (`flow/metal_eco.tcl`, in `build/eco/<revision>/final/`), and the synthesis of the patched RTL that its sign-off proves it against |
| `make signoff-eco`, `make eco-checks`, `make eco-note`, `make eco-handoff` | the metal revision's whole sign-off, its own checks, the note and map of what the change moved (`doc/metal_changes.rst`, `doc/metal_changes_trailer.rst`) and its hand-off set |
| `make drop-note` | the note of what the trailer revision changes against the base (`doc/trailer_changes.rst`), from both sign-off reports; needs the run names, see `flow/drop_note.mk` |
| `make views` | the abstract LEF and Liberty models at SS, TT and FF of a final folder, checked against the routed netlist |
| `make congestion-map` | the first global route's overflow of one revision by floorplan region, and its map |
| `make workload-probe` | the cause of every held cycle and long full book in the workload, by a probe inside the design, outside the sign-off bench (`PROBE_SEEDS`) |
| `make model` | the Murphi protocol and pipeline models (outside CI; needs the `rumur` package) |

`build/` may be a link to a cache folder; every result is rebuilt from the committed files. Release 1.1 is built from its commit: `git checkout 8ea33fc` in a clean clone, then `make signoff RELEASE=1 THREADS=8` with an empty `build/`.

## Documents

The specification, interface, microarchitecture, floorplan, verification plan, design review, integration notes, the notes of what the trailer revision and the metal-only changes change, and the release note are in `doc/` (start at `doc/index.rst`). `runs/` keeps the table of runs (`runs/runs.csv`), the sign-off figures (`runs/signoff.csv`, written by the sign-off command), and a record of each run that decided something, with short excerpts of the sign-off and timing reports.
