run,date,commit,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cell_area_um2,instances,note
synth-01,2026-12-22,30a5e06,synthesis,-164,,,,,7245,48749,first synthesis of the RTL; estimate of layout; SLVT 16.1%
floorplan-01,2026-12-22,30a5e06,floorplan,,,,,,8682,48724,outline 247.05 x 197.64 um; trailer estimate 56.9% and base 50.7% of 17122 um2 of rows
place-01,2026-12-22,6e85d1b,placement,-57.2,-1567.0,22.8,,,,57643,after placement repair; -169.9 and -13452 before it; slow corner with scan
cts-01,2026-12-22,c0a2029,clock tree,,,,,,,,9988 hold buffers; root delay removed again by setup repair
cts-02,2026-12-22,bd536ab,clock tree,-133.7,-1774.1,1.6,,,,63183,root delay kept; chains reordered by leaf; 2828 hold buffers
route-01,2026-12-22,bd536ab,route,-138.8,-842.5,,462,0,,,global route figures; IR 15.8% on the first grid
route-02,2026-12-22,a1739d2,route,-55.1,-586.6,10.1,1786,0,9874,61994,tree held to 30 ps; extracted both corners after the ECO; IR 1.52% VDD and 1.94% VSS
route-03,2026-12-22,5de5904,route,2.5,0.0,10.2,2281,0,9934,62713,packer gates off snap_ready; macro halo 2 um; outline 249.75 x 199.80; sign-off setup +10.6 and shift hold -23.4 ps
signoff-01,2026-12-23,a1739d2,sign-off,-51.2,-365.9,-47.2,,437,9874,61994,route-02 layout; structure crossings equiv rtl slack drc mutants failed; power and ir not run
route-04,2026-12-22,20e374a,route,0.3,0.0,10.5,2930,0,10029,63917,test bypass repaired; sign-off slack passes all modes and corners: setup +14.7 and hold +8.5 ps
trailer-01,2026-12-22,1ca1b7c,route,-40.1,-285.5,10.4,4354,0,12038,74510,trailer revision in the same outline and pin and macro places; AXI stride into the walker pointer misses
signoff-02,2026-12-23,20e374a,sign-off (partial),14.7,0.0,8.5,,500,10029,63917,route-04 layout; crossings routing power ir pass; IR 1.32% and 1.10%; structure equiv drc failed
trailer-02,2026-12-23,5ed27b2,route,-39.3,-565.3,10.2,1537,0,12193,75354,schedule registers taken into clk so no walker endpoint fails; sign-off setup -32.4 ps on queue read enables and ports and hold +9.9 ps
route-05,2026-12-23,9f325cb,route,1.1,0.0,10.5,1289,0,10245,64296,grid with M6 and M7 straps in place of via stacks and M7 straps over the register files; ECO reads the port budgets on the routed tree; sign-off setup +12.9 and hold +10.3 ps
signoff-03,2026-12-23,2c60fb8,sign-off,12.9,0.0,10.3,,0,10078,64296,route-05 layout; whole run FAIL with 25 checks passed; mutants (stale pending row) clocks (port skew 55.3 ps at SS) electrical (2 unbuffered ports) failed
route-06,2026-12-23,c79d15d,route,0.9,0.0,10.4,657,0,10196,63953,scan outputs and snap_ready buffered; partial sign-off passes slack (setup +2.6 and hold +10.2 ps) electrical drc lvs ir routing structure equiv
route-14,2026-12-23,4790fad,route,7.6,0.0,7.1,,0,,,clock gates over 32 registers split and ECO useful skew; partial sign-off setup +7.7 and hold +4.8 ps; no whole sign-off (see route-14.rst)
trailer-05,2026-12-23,281c9d3,route,4.8,0.0,5.7,,0,,,trailer on the split-gate tree and trimmed input hold chains; partial sign-off setup +17.8 and hold +1.6 ps (see trailer-05.rst)
route-15,2026-12-23,2a396d3,route,35.6,0.0,10.5,642,0,,,bank engine takes a word in the cycle it writes its head; flow of 2a396d3; superseded by route-16 (see trailer-10.rst)
trailer-08,2026-12-23,2a396d3,route,-45.3,-272.8,4.7,745,0,,,bank engine fix moved placement; snap_ready into small far-spread clock gates -45.3 ps; trailer sum and queue read enables miss
trailer-09,2026-12-23,49dc19f,route,12.2,0.0,-0.4,1515,0,,,gates copied until registers lie within 24 um; hold on upd_data[73] lost 11 ps from estimated to routed wires (flow before the last hold pass)
route-16,2026-12-23,49dc19f,route,14.4,0.0,6.1,526,0,10054,63356,gates at their registers; final base layout; cells and macros without taps or fill
trailer-10,2026-12-23,49dc19f,route,12.2,0.0,10.7,1515,0,12076,73781,ECO pads hold under 5 ps on extracted wires; final trailer layout; partial sign-off setup +10.5 and hold +10.4 ps
signoff-06,2026-12-23,49dc19f,sign-off,26.0,0.0,7.7,,0,10054,63356,route-16 layout; SIGNOFF PASS with 28 checks passed; IR VDD 1.911%
signoff-07,2026-12-23,d977926,sign-off,10.5,0.0,10.4,,0,12076,73781,trailer-10 layout; SIGNOFF OPEN on the pending mutant row alone (24 of 30); 28 checks passed
synth-02,2026-12-23,2a396d3,synthesis (by module),,,,,,,,both revisions synthesized with module boundaries kept for the cell and area figures by unit of the drop note; not laid out
release-base,2026-12-23,c145e4b,sign-off (release),26.0,0.0,7.7,,0,10054,63356,route-16 layout under the release bars; SIGNOFF PASS with 29 checks passed, record matched
release-trailer,2026-12-23,c145e4b,sign-off (release),10.5,0.0,10.4,,0,12076,73781,trailer-10 layout under the release bars; SIGNOFF FAIL on the open mutant item alone (24 of 30); 29 checks passed
route-17-pre,2026-12-24,4642925,route,5.0,0.0,10.3,,0,,,first form of the merge fix (walker's read decision in the engines' room and merge logic); flow passed but superseded by route-17 on the RTL of 36e45f8; not signed off
trailer-11-pre,2026-12-24,4642925,route (failed),-43.1,-554.6,5.7,,,,,first form of the merge fix; setup -43.1 ps before the ECO (u_walk_ctrl.current_instrument into engine entry gates) and ECO stopped on RSZ-3003 at the axi_clk root; see route-17.rst
route-17,2026-12-24,4849014,route,23.7,0.0,9.8,421,0,,62290,RTL of 36e45f8 (merge into a held head; no read started in a yield's second cycle); final base layout; sign-off setup +29.5 and hold +8.5 ps (--only slack)
trailer-11,2026-12-24,4849014,route,12.0,0.0,10.1,595,0,,73420,RTL of 36e45f8; final trailer layout; sign-off setup +21.0 and hold +10.0 ps (--only slack)
signoff-08,2026-12-24,37fa2ac,sign-off,29.5,0.0,8.5,,0,10022,62290,route-17 layout; make signoff RECORD=1 from a clean checkout; SIGNOFF PASS with 28 checks passed; IR VDD 1.262%; 6508 s
synth-03,2026-12-24,36e45f8,synthesis (by module),,,,,,,,both revisions synthesized with module boundaries kept, on the RTL of release 1.1; not laid out
signoff-09,2026-12-24,37fa2ac,sign-off (stopped),21.0,0.0,10.0,,0,,73420,trailer-11 layout; make signoff RECORD=1; stopped by hand after 62 min during the timing audit; 23 checks passed, no verdict; IR VDD 1.49%; setup and hold from --only slack
signoff-10,2026-12-24,8ea33fc,sign-off (--only record),21.0,0.0,10.0,,0,12131,73420,trailer-11 layout; --only of the nine checks that give recorded figures (bench placement size routing slack power constrained exceptions goals) with --record; 9 passed; 37 figures written; 8678 s
release-1.1-base,2026-12-24,8ea33fc,sign-off (--release),29.5,0.0,8.5,,0,10022,62290,route-17 layout rebuilt by make signoff RELEASE=1 from a clean checkout; SIGNOFF PASS with 29 checks passed (record matched); 6985 s
release-1.1-trailer,2026-12-24,1646ac5,sign-off (--release),21.0,0.0,10.0,,0,12131,73420,trailer-11 layout rebuilt by make signoff RELEASE=1 from a clean checkout; SIGNOFF PASS with 30 checks passed (record matched); IR VDD 1.494%; 7978 s
route-18-pre1,2026-12-24,2a9ec2f,route,0.5,0.0,10.4,,0,,,spare plan by region area with clusters added for reach (uncommitted flow); check-floorplan FAIL: spares 2.05% of the cell area over 2%; superseded
trailer-12-pre1,2026-12-24,2a9ec2f,route,1.9,0.0,5.1,,0,,,same spare plan as route-18-pre1; check-clock-groups FAIL: port registers 69.1 ps from the mean at SS and a register file clock 42.2 ps from its target; superseded
route-18-pre2,2026-12-24,2a9ec2f,route,13.1,0.0,10.1,,0,,,spare total from the share then reach (1.91%); ports classed by register place (uncommitted flow); check-clock-groups FAIL: port registers 44.8 ps from the mean at SS; the next plan classes port registers by their pin edge
route-18,2026-12-24,817d357,route,16.4,0.0,10.1,684,0,,64865,base layers of release 1.2: RTL with METAL_ID (0) and spare cells (54 clusters; 1458 cells; 1.90% of the placed cell area); flow setup before ECO -17.6 ps; port registers 19.4 ps at SS from the mean
trailer-12,2026-12-24,817d357,route,15.1,0.0,10.3,1553,0,,72798,trailer base layers of release 1.2: RTL with METAL_ID (0) and spare cells (64 clusters; 1728 cells; 1.90% of the placed cell area); flow hold before useful skew +0.7 ps; port registers 24.1 ps at SS
signoff-11,2026-12-24,8d34c29,sign-off (--record),32.0,0.0,10.1,,0,10231,64861,route-18 layout (base layers of release 1.2); make signoff-revision RECORD=1; SIGNOFF PASS with 28 checks passed; port skew 20.7 ps SS; IR VDD 1.481%; 196.6 mW; 8993 s
signoff-12,2026-12-24,2dec733,sign-off (--only),24.1,0.0,7.9,,0,12125,72794,trailer-12 layout (trailer base layers of release 1.2); every check but clocks sdc constrained exceptions goals record; SIGNOFF PARTIAL with 24 passed; IR VDD 1.351%; 199.0 mW; 2759 s
metal-01,2026-12-24,e3ffd74,metal-only ECO,16.5,0.0,10.2,,0,,64861,pass number and METAL_ID 1 on route-18 from 140 spare cells (6 long-net buffers); 285 nets changed; stage's own slack (base layers 16.4 ps); record runs/metal-01.rst
metal-trailer-01,2026-12-24,e3ffd74,metal-only ECO,15.1,0.0,10.5,,0,,72794,pass number and METAL_ID 1 on trailer-12 from 142 spare cells (7 long-net buffers); 283 nets changed; stage's own slack (base layers 15.1 ps)
signoff-14,2026-12-24,e3ffd74,sign-off (--only),30.2,0.0,9.8,,0,,64861,metal-01 (snap_cycler-eco); frozen equiv structure slack electrical all passed; frozen: 1 added 1 removed (METAL_ID bit 0 tie pair) 0 resized 0 moved 347 nets rerouted; out eco_base_d
signoff-15,2026-12-24,e3ffd74,sign-off (--only),23.9,0.0,7.9,,0,,72794,metal-trailer-01 (snap_cycler-eco-trailer); frozen equiv structure slack electrical all passed; frozen: 1 added 1 removed 0 resized 0 moved 309 nets rerouted; out eco_trailer_b
signoff-13,2026-12-24,cdee288,sign-off (--record),24.1,0.0,7.9,,0,12125,72794,trailer-12 layout (trailer base layers of release 1.2); make signoff-revision REVISION=trailer RECORD=1; SIGNOFF PASS with 29 checks passed; port skew 27.3 ps SS; IR VDD 1.351%; 199.0 mW; 9342 s
signoff-16,2026-12-24,1086467,sign-off (--only),,,,,0,,72794,metal-trailer-01 (snap_cycler-eco-trailer); every check but clocks sdc constrained exceptions and those of signoff-15; 20 passed; bench 16 of 16 on the patched bench; coverage 97.9/97.9; mutants 26/30 18/20; IR VDD 1.351%; 199.1 mW; 4932 s; out eco_trailer_c
signoff-17,2026-12-25,7605cf0,sign-off (--record),30.2,0.0,9.8,,0,,64861,metal-01 (snap_cycler-eco); make signoff-eco REVISION=base RECORD=1 from a clean clone; SIGNOFF PASS with 29 checks passed; port skew 20.7 ps SS; coverage 98.2/98.3; mutants 27/30 18/20; IR VDD 1.481%; 196.7 mW; 10426 s; hand-off set built with its drop report
route-19,2026-12-25,9dc83f6,route (flow),-0.3,-0.3,6.4,,0,,,walker repair and pass number built in; sign-off slack +4.8 ps setup +5.2 ps hold (--only slack); floorplan check failed on the trailer's utilization estimate 57.6%
trailer-13,2026-12-25,9dc83f6,route (flow),-30.6,-589.7,7.2,,0,,,sign-off slack -23.5 ps (drain and delta-queue positions into register-file read enables; engine heads into clock-gate enables); trailer utilization 58.1%
trailer-14,2026-12-25,9dc83f6,route (flow),17.5,0.0,7.3,,0,,,SETUP_SLACK_MARGIN 30: routed ECO from -40.5 to +25.9 ps before hold repair
route-20,2026-12-25,9c636f5,route (flow),26.5,0.0,10.3,,0,,,10 ps alignment error on axi_clk and the setup margin
trailer-15,2026-12-25,9c636f5,route (flow),-34.3,-156.1,10.2,,0,,,10 ps alignment error; register files clocked 384 ps against delta-queue registers at 507 ps
route-21,2026-12-25,cc98418,route (flow),30.6,0.0,10.1,,0,,,register files 30 ps after the mean; own clock-group check failed: port registers 89.6 ps from the mean at SS (BUFx4 branches to the west and east edges)
trailer-16,2026-12-25,cc98418,route (flow),1.8,0.0,10.5,,0,,,register files 30 ps after the mean; port registers 57.6 ps from the mean at SS
route-22,2026-12-25,8f1c55a,route (flow),7.1,0.0,10.1,,0,,,tree without BUFx4; port registers 37.3 ps; four bank clocks up to 37.1 ps from their targets (own bound 30)
trailer-17,2026-12-25,8f1c55a,route (flow),4.2,0.0,10.8,,0,,,tree without BUFx4; port registers 60.0 ps
route-23,2026-12-25,c7ce60e,route (flow),5.4,0.0,10.2,,0,,,port balance within 40 um in up to three rounds; port registers 37.7 ps; bank clocks up to 36.8 ps from target
trailer-18,2026-12-25,c7ce60e,route (flow),4.0,0.0,10.7,,0,,,port balance within 40 um in up to three rounds; port registers 49.6 ps
route-24,2026-12-25,82a3db4,route (flow),1.9,0.0,10.3,,0,,,tree of BUFx12 alone; every own check of the tree passed (ports 35.5 ps, macros 19.1 ps); sign-off slack +17.1 ps setup +10.1 ps hold; sign-off IR VDD 2.128% (over 2%) in a whole run stopped after it; record runs/route-23.rst
trailer-19,2026-12-25,82a3db4,route (flow),-10.0,-17.4,10.3,,0,,,tree of BUFx12 alone; port registers 72.4 ps
trailer-20,2026-12-25,45279f8,route (flow),9.2,0.0,10.4,,0,,,tree of BUFx8 BUFx12 BUFx16f; port registers 23.5 ps, macros 21.6 ps; DEF b57f2f8879cc1df3; record runs/route-23.rst
route-25,2026-12-25,82a3db4,route (flow),1.7,0.0,10.3,,0,,,tree of BUFx8 BUFx12 BUFx16f as the trailer's; port registers 45.2 ps from the mean at SS
route-23,2026-12-25,e373843,route (flow),5.4,0.0,10.2,,0,,,route-23 rebuilt identically as the final base (BUFx8 BUFx12); bank clocks up to 36.8 ps from target (listed); sign-off setup +19.2 ps hold +4.8 ps IR VDD 1.375% VSS 1.051% (--only slack electrical ir); DEF cf3789bae12581df; record runs/route-23.rst
signoff-18,2026-12-25,45279f8,sign-off (--record),17.1,0.0,10.1,,0,,,route-24; whole run with --record from a clean clone stopped after ir failed (VDD 2.128%, 14.9 mV at the south end of the east channel); 20 checks passed before it
signoff-19,2026-12-25,45279f8,sign-off (--only),4.7,0.0,9.8,,0,12867,79026,trailer-20; every check but clocks sdc constrained exceptions record; 24 passed; goals open (ingest_rate listed); IR VDD 1.401%; 202.4 mW; coverage 99.6/98.9; mutants 26/30 18/20; out trailer20_a
signoff-21,2026-12-25,e373843,sign-off (--only),19.2,0.0,4.8,,0,10591,66227,route-23; every check but clocks sdc constrained exceptions record; 23 passed; goals open (ingest_rate and bench_snapshot_cycles listed); IR VDD 1.375%; 196.7 mW; coverage 99.8/99.4; mutants 27/30 18/20; out base23_a
signoff-20,2026-12-25,45279f8,sign-off (--only),,,,,,,79026,trailer-20; clocks sdc constrained exceptions (timing audit of every port); 4 passed; port skew 24.5 ps SS 20.5 ps TT 18.4 ps FF; 78516 endpoints timed; 8761 s; out trailer20_b
signoff-22,2026-12-25,e373843,sign-off (--only),,,,,,,66227,route-23; clocks sdc constrained exceptions (timing audit of every port); 4 passed; port skew 38.2 ps SS 36.8 ps TT 34.8 ps FF; clock slew 53.2 ps TT; 64008 endpoints timed; 6679 s; out base23_b
synth-04,2026-12-25,17f0c0e,synthesis (by module),,,,,,,,both revisions synthesized with module boundaries kept, on the sources of route-23 and trailer-20 (pass number and repaired walker); for the drop note; not laid out
signoff-23,2026-12-25,17f0c0e,sign-off (--record),19.2,0.0,4.8,,0,10591,66227,route-23; whole run with --record from a clean clone; SIGNOFF OPEN: 27 passed; goals open (ingest_rate 0.99989 and bench_snapshot_cycles 13; listed); 6 not applicable; IR VDD 1.375%; 196.7 mW; coverage 99.8/99.4; mutants 27/30 18/20; port skew 38.2 ps SS; 64008 endpoints timed; about 3780 s at 8 threads
signoff-24,2026-12-25,17f0c0e,sign-off (--record),4.7,0.0,9.8,,0,12867,79026,trailer-20; whole run with --record from a clean clone; SIGNOFF OPEN: 28 passed; goals open (ingest_rate 0.99985; listed); 5 not applicable; frozen pins pin_order outline 0 changes; IR VDD 1.401%; 202.4 mW; coverage 99.6/98.9; mutants 26/30 18/20; port skew 24.5 ps SS; 78516 endpoints timed; about 4180 s at 8 threads
signoff-25,2026-12-25,dd20337,sign-off (--release),19.2,0.0,4.8,,0,10591,66227,route-23; whole run under the release bars from a clean clone; SIGNOFF FAIL: 28 passed (record 22 of 22 figures within the record); goals failed (ingest_rate 0.99989 and bench_snapshot_cycles 13; listed but the release bars admit no open item); 5 not applicable; about 54 minutes at 8 threads
signoff-26,2026-12-25,dd20337,sign-off (--release),4.7,0.0,9.8,,0,12867,79026,trailer-20; whole run under the release bars from a clean clone; SIGNOFF FAIL: 29 passed (record 39 of 39 figures within the record; frozen pins pin_order outline 0 changes); goals failed (ingest_rate 0.99985; listed but the release bars admit no open item); 4 not applicable; about 67 minutes at 8 threads
route-26,2026-12-25,5be7b61,route (flow),3.6,0.0,10.1,,0,,,rewalk hold repair laid out by make flow with the flow of route-23; port registers 30.8 ps; bank clocks up to 29.0 ps from target; 72648 instances without fillers (66899 standard cells with 5724 taps and 25 macros); DEF 7426708db4d530b2; record runs/signoff-27.rst
trailer-21,2026-12-25,5be7b61,route (flow),36.5,0.0,10.7,,0,,,rewalk hold repair laid out by make flow with the flow of trailer-20; port registers 28.2 ps; macro clocks up to 18.5 ps from target; 83166 instances without fillers (77417 standard cells with 5724 taps and 25 macros); DEF b5ab348c49d10426; record runs/signoff-27.rst
synth-05,2026-12-25,afd038b,synthesis (by module),,,,,,,,both revisions synthesized with module boundaries kept, on the sources of route-26 and trailer-21 (rewalk hold repair); for the drop note; not laid out
signoff-27,2026-12-26,0f18a30,sign-off (--record),3.3,0.0,8.8,,0,10594,66899,route-26; whole run with --record from a clean clone; SIGNOFF OPEN: 27 passed; goals open (ingest_rate 0.99989 and bench_snapshot_cycles 13; listed); 6 not applicable; IR VDD 1.403%; 196.9 mW; coverage 99.8/99.4; mutants 27/30 18/20; port skew 33.3 ps SS; 63784 endpoints timed; about 3400 s at 8 threads; record runs/signoff-27.rst
signoff-28,2026-12-26,0f18a30,sign-off (--record),45.0,0.0,10.1,,0,12738,77417,trailer-21; whole run with --record from a clean clone; SIGNOFF FAIL: 27 passed; failed ir (VDD 2.046% against 2% at a clock leaf buffer on a row end beside a north-tier bank); goals open (ingest_rate 0.99985; listed); 5 not applicable; frozen pins pin_order outline 0 changes; VSS 1.401%; 202.1 mW; coverage 99.6/98.9; mutants 26/30 18/20; port skew 28.8 ps SS; 78392 endpoints timed; about 4100 s at 8 threads; record runs/signoff-27.rst
route-27,2026-12-26,a6a780d,route (flow),20.0,0.0,10.5,,0,,,drain choice repair (commit 60a2cdf) and rail-end straps of the power grid laid out by make flow with the flow of route-26; port registers 33.7 ps; bank clocks up to 30.1 ps from target (u_bank_g3_k2; listed); 73006 instances without fillers (67257 standard cells with 5724 taps and 25 macros); DEF 8dde52acb03ba4cb; sign-off slack alone +27.1 ps setup and +4.5 ps hold; ir alone VDD 1.136% VSS 0.816%; record runs/signoff-29.rst
trailer-22,2026-12-26,a6a780d,route (flow),1.4,0.0,10.2,,0,,,drain choice repair and rail-end straps laid out by make flow with the flow of trailer-21; port registers 29.7 ps; macro clocks up to 22.9 ps from target; 84784 instances without fillers (79035 standard cells with 5724 taps and 25 macros); DEF 67f495b2b14f00a2; sign-off slack alone +8.6 ps setup and +8.3 ps hold; ir alone VDD 1.106% VSS 0.993%; record runs/signoff-29.rst
synth-06,2026-12-26,5a7b627,synthesis (by module),,,,,,,,both revisions synthesized with module boundaries kept at 8 threads, on the sources of route-27 and trailer-22 (drain choice repair); for the drop note; not laid out
signoff-29,2026-12-26,0373909,sign-off (--record),27.1,0.0,4.5,,0,10613,67257,route-27; whole run with --record from a clean clone; SIGNOFF OPEN: 27 passed; goals open (ingest_rate 0.99989 and bench_snapshot_cycles 13; listed); 6 not applicable; IR VDD 1.136% VSS 0.816%; 197.7 mW; coverage 99.8/99.4; mutants 27/30 18/20; record runs/signoff-29.rst
signoff-30,2026-12-26,0373909,sign-off (--record),8.6,0.0,8.3,,0,12920,79035,trailer-22; whole run with --record from a clean clone; SIGNOFF OPEN: 28 passed; goals open (ingest_rate 0.99985; listed); 5 not applicable; IR VDD 1.106% VSS 0.993%; 202.1 mW; coverage 99.8/99.25; mutants 26/30 18/20; frozen 0 changes; record runs/signoff-29.rst
