# Snapshot cycler

The snapshot cycler is one block of an exchange market-data gateway chip. It keeps full-depth market-by-price books for 128 instruments, 32 levels a side, takes one normalized level update a cycle on a 128-bit valid/ready port, and streams snapshots of the books on a 512-bit valid/ready stream while the updates keep arriving. Updates to an instrument that is being walked are held in its delta queue and replayed once the walk is done. A neighbour's 576-bit order-entry bus passes through the block with two register stages. The block is flat, in ASAP7, on a 1.175 GHz core clock with a synchronous AXI4-Lite register clock at half that rate, and holds 16 book banks (`fakeram_256x128`) and 9 register files (`fakeregfile_128x64`).

![layout](runs/layout.png)

The layout picture is the routed base revision of run `route-06` (banks in two tiers at the north and south edges, register files in the side columns, logic in the four channels and the central band; signal wiring on M2 to M7 shown, supply straps hidden).

**Status: not signed off.** The whole sign-off of the base revision ran to a verdict on the layout of `route-05` (`signoff-03`, SIGNOFF FAIL, 25 checks passed). Its three failures were the mutant row of the pending list, which the bench had outgrown (26 of 30 caught), two ports without a buffer of their own, which the flow now buffers (`route-06` passes the electrical check), and the clock check's port skew at SS, which stays open in `signoff/pending`. The trailer revision is laid out in the same outline (`trailer-02`) and misses setup at SS by 32.4 ps.

**RTL freeze:** declared at commit `97ce4b7` with `LANES = 8` and the outline frozen at 249.75 x 199.80 um (core 247.59 x 197.64 um). Any RTL change from here needs a reason from a report, a review or a failing test, written in its commit. Since the freeze only the trailer revision's walker has changed (commit `5ed27b2`, for the setup miss of `trailer-01`); the base revision's synthesized netlist is unchanged.

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| core clock, setup at SS with 5% OCV, extracted | 851 ps, slack >= 0 | +12.9 ps / +2.6 ps | signoff-03 (route-05) / route-06, sign-off slack check |
| hold at every corner, both modes | slack >= 0 | +10.3 ps / +10.2 ps | signoff-03 / route-06 |
| clk / axi_clk crossing skew (means, own script) | within 30 ps | 15.5 ps / 15.0 ps, every pair within 27 ps in route-06 | route-05 / route-06 |
| port registers within 5% of the period of the mean clock arrival | 42.55 ps | 55.3 ps at SS (70 of 1,891 over); 39.9 ps TT, 32.6 ps FF | signoff-03, open |
| ingest rate in the sustained workload | 1 update a cycle | 12,493 of 12,493 offered updates accepted | signoff-03, bench |
| full-book snapshot, header to last data beat | 9 cycles (LANES = 8) | 9 cycles | signoff-03, bench |
| update acceptance to bank or queue write | at most 6 cycles | 5 cycles to bank, 3 to queue; held by an assertion | microarchitecture |
| SLVT share | at most 35% of cells | 18.9% / 16.7% | route-05 / route-06 |
| starting utilization, trailer revision / base | 57% / near 53% of usable rows | 56.6% (trailer-02 synthesis) / 47.2% of 18,081 um2 | trailer-02, check_floorplan in CI |
| static IR drop per rail | 2% | 1.27% and 1.00% / 1.47% and 1.02% | signoff-03 / route-06 |
| kit DRC deck, LVS | no class beyond a stock block's | pass | signoff-03, route-06 |
| router DRC | none | 0 markers | route-05, route-06 |
| crossings, routing, power, placement, grid, macros, equivalence to RTL, gate-level simulation, coverage (97.1% lines, 97.5% branches) | pass | pass | signoff-03 |
| mutants, all modules / control logic | 85% of 30 / 70% of 20 | 86.7% (26 of 30) / 90% (18 of 20) | signoff-03 |

`signoff-03` is the whole sign-off on `route-05`; `route-06` has partial sign-off runs only (slack, electrical, structure, equivalence, routing, power, drop, deck, LVS), so no whole-run verdict exists for the layout that `make flow` builds now. Figures that depend on the macros' timing or power rest on the kit's typical-only macro views and are estimates. Details, failures and what was not run are in `runs/`.

## Building

The project needs the `signoff` command (the sign-off of record), OpenROAD-flow-scripts with its ASAP7 platform, KLayout, Verilator and Python 3. The synthesis, place-and-route, simulation and equivalence tools, their versions and which step each one runs, are described in [tools/README.rst](tools/README.rst).

| command | what it does |
|---|---|
| `make ci` | the test command: function checks (bench, coverage, mutants, goals), model tests, four-state reset check, the flow at full size through detailed routing, early sign-off on the placed DEF, floorplan, scan-flush and equivalence checks |
| `make flow` | synthesis, floorplan, placement, clock trees, routing, ECO, GDS and the hand-off views in `build/flow/final/` (DEF, GDS, netlist, SDC, SPEF, database, abstract LEF and Liberty models) |
| `make views` | the abstract LEF and Liberty timing models at SS, TT and FF (functional mode) of the routed block in `build/flow/final/`, checked against the routed netlist; `FLOW_FINAL=DIR` makes them from an existing final folder |
| `make signoff` | the layout, then the whole sign-off of the base revision |
| `make signoff-trailer` | the trailer revision's function checks |
| `make model` | the Murphi protocol and pipeline models (outside CI; needs the `rumur` package) |

`build/` may be a link to a cache folder; every result is rebuilt from the committed files.

## Documents

The specification, interface, microarchitecture, floorplan, verification plan, design review and integration notes are in `doc/` (start at `doc/index.rst`). `runs/` keeps the table of runs (`runs/runs.csv`) and a record of each run that decided something.
