# Snapshot cycler

The snapshot cycler is one block of an exchange market-data gateway chip. It keeps full-depth market-by-price books for 128 instruments, 32 levels a side, takes one normalized level update a cycle on a 128-bit valid/ready port, and streams snapshots of the books on a 512-bit valid/ready stream while the updates keep arriving. Updates to an instrument that is being walked are held in its delta queue and replayed once the walk is done. A neighbour's 576-bit order-entry bus passes through the block with two register stages. The block is flat, in ASAP7, on a 1.175 GHz core clock with a synchronous AXI4-Lite register clock at half that rate, and holds 16 book banks (`fakeram_256x128`) and 9 register files (`fakeregfile_128x64`).

![layout](runs/layout.png)

The layout picture is the routed base revision of run `route-02` (banks in two tiers at the north and south edges, register files in the side columns, logic in the four channels and the central band).

**Status: not signed off.** The base revision is routed to GDS; the first whole sign-off run (`signoff-01`) ended SIGNOFF FAIL, and every failing item stands in `signoff/pending` with its figure. The trailer revision's RTL is written and synthesized, not laid out.

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| core clock, setup at SS with 5% OCV | 851 ps, slack >= 0 | -51 ps (17 endpoints, snap_ready into the packer's output gate; fixed in the RTL since) | signoff-01 |
| hold at FF, functional | slack >= 0 | met | signoff-01 |
| hold, scan shift | slack >= 0 | -47 ps at SS on the `axi_rst_n` synchronizer input | signoff-01 |
| ingest rate in the sustained workload | 1 update a cycle | 12,493 of 12,493 offered updates accepted | bench, test=workload |
| full-book snapshot, header to last data beat | 9 cycles (LANES = 8) | 9 cycles | bench, test=workload |
| update acceptance to bank or queue write | at most 6 cycles | 5 cycles to bank, 3 to queue; held by an assertion | microarchitecture |
| SLVT share | at most 35% of cells | 16.1% | synth-01 |
| starting utilization, trailer revision / base | 57% / near 53% of usable rows | 55.6% / 47.0% of 18,121 um2 (outline 249.75 x 199.80 um) | outline sizing, see runs/floorplan-01.rst |
| static IR drop per rail | 2% | 1.52% VDD, 1.94% VSS (flow's analysis, typical macro power; sign-off's figure not yet run) | route-02 |
| router DRC | none | 0 markers from the router's check | route-02 |
| kit DRC deck | no class beyond a stock block's | 2 rules (M6.W.2, V7.M7.EN.1) from the power grid's via stacks | signoff-01 |
| LVS, routing, placement, grid, macros, electrical, gate-level simulation, coverage | pass | pass | signoff-01 |
| mutants | 85% of 30, 70% of 20 in control | below the bar; see `signoff/pending` | signoff-01 |

The figures come from commit `5de5904` and earlier, as each run record in `runs/` says. Figures that depend on the macros' timing or power rest on the kit's typical-only macro views and are estimates.

## Building

The project needs the `signoff` command (the sign-off of record), OpenROAD-flow-scripts with its ASAP7 platform, KLayout, Verilator and Python 3. The synthesis, place-and-route, simulation and equivalence tools, their versions and which step each one runs, are described in [tools/README.rst](tools/README.rst).

| command | what it does |
|---|---|
| `make ci` | the test command: function checks (bench, coverage, mutants, goals), model tests, four-state reset check, the flow at full size through detailed routing, early sign-off on the placed DEF, floorplan, scan-flush and equivalence checks |
| `make flow` | synthesis, floorplan, placement, clock trees, routing, ECO, GDS and the hand-off views in `build/flow/final/` (DEF, GDS, netlist, SDC, SPEF, database) |
| `make signoff` | the layout, then the whole sign-off of the base revision |
| `make signoff-trailer` | the trailer revision's function checks |
| `make model` | the Murphi protocol and pipeline models (outside CI; needs the `rumur` package) |

`build/` may be a link to a cache folder; every result is rebuilt from the committed files.

## Documents

The specification, interface, microarchitecture, floorplan, verification plan, design review and integration notes are in `doc/` (start at `doc/index.rst`). `runs/` keeps the table of runs (`runs/runs.csv`) and a record of each run that decided something.
