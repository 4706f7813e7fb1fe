# Snapshot cycler

The snapshot cycler is one block of an exchange market-data gateway chip. It keeps full-depth market-by-price books for 128 instruments, 32 levels a side, takes one normalized level update a cycle on a 128-bit valid/ready port, and streams snapshots of the books on a 512-bit valid/ready stream while the updates keep arriving. Updates to an instrument that is being walked are held in its delta queue and replayed once the walk is done. A neighbour's 576-bit order-entry bus passes through the block with two register stages. The block is flat, in ASAP7, on a 1.175 GHz core clock with a synchronous AXI4-Lite register clock at half that rate, and holds 16 book banks (`fakeram_256x128`) and 9 register files (`fakeregfile_128x64`).

![layout](runs/layout.png)

The layout picture is the routed base revision of run `route-04` (banks in two tiers at the north and south edges, register files in the side columns, logic in the four channels and the central band).

**Status: not signed off.** The base revision is routed to GDS and meets sign-off timing in every mode and corner (`route-04`); the open items stand in `signoff/pending` with their figures. The trailer revision's RTL is written, tested by its own directed bench and synthesized, not laid out.

**RTL freeze:** declared at commit `97ce4b7` with `LANES = 8` and the outline frozen at 249.75 x 199.80 um (core 247.59 x 197.64 um). Any RTL change from here needs a reason from a report, a review or a failing test, written in its commit.

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| core clock, setup at SS with 5% OCV, extracted | 851 ps, slack >= 0 | +14.7 ps | route-04, sign-off slack check |
| hold at every corner, both modes | slack >= 0 | +8.5 ps | route-04, sign-off slack check |
| clk / axi_clk crossing skew | within 30 ps | 18.3 ps slow, 5.1 ps fast | route-04 |
| ingest rate in the sustained workload | 1 update a cycle | 12,493 of 12,493 offered updates accepted | bench, test=workload |
| full-book snapshot, header to last data beat | 9 cycles (LANES = 8) | 9 cycles | bench, test=workload |
| update acceptance to bank or queue write | at most 6 cycles | 5 cycles to bank, 3 to queue; held by an assertion | microarchitecture |
| SLVT share | at most 35% of cells | 15.6% | route-04 |
| starting utilization, trailer revision / base | 57% / near 53% of usable rows | 55.9% (estimate from synthesis) / 47.2% of 18,081 um2 | check_floorplan in CI |
| static IR drop per rail | 2% | 1.32% and 1.10% (workload activity, 2.5 and 1.2 mW per macro) | signoff-02 |
| router DRC | none | 0 markers | route-04 |
| kit DRC deck | no class beyond a stock block's | 2 rules (M6.W.2, V7.M7.EN.1) at the power grid's via stacks | signoff-01 |
| crossings, routing, power, LVS, placement, grid, macros, electrical, gate-level simulation, coverage | pass | pass | signoff-01, signoff-02 |
| mutants, all modules / control logic | 85% of 30 / 70% of 20 | 83% (25 of 30) / pass | CI at commit 6759d76 |

`signoff-01` is the whole sign-off on `route-02`; `signoff-02` is a partial run on `route-04` (structure, crossings, drc, power, ir, routing, equivalence). Figures that depend on the macros' timing or power rest on the kit's typical-only macro views and are estimates. The trailer revision's utilization rests on its synthesized area scaled by the base's scan overhead. Details, failures and what was not run are in `runs/`.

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
