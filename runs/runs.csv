run,date,level,stage reached,wns_ps,tns_ps,hold_ps,overflow,drc,cell_area_um2,cells,registers,note
01-first-synthesis,2026-12-20,meq_antenna,synthesis,,,,,,4408,30690,3897,TAPS=2 with 12-bit gradient; TAPS 1 and 3 also counted
02-gradient-synthesis,2026-12-20,meq_antenna,synthesis,,,,,,3320,22688,3230,TAPS=2 with 8-bit gradient
03-first-placement,2026-12-20,meq_antenna,detailed placement,0.0,0.0,,,,3435.8,25812,3230,utilization 52.3%; six chains of 538
03-first-placement,2026-12-20,meq_top,detailed placement,-342.7,-560,,,,3640,23959,5427,scan_en and ring_out port paths; reset inputs without delay
04-placement-after-fixes,2026-12-20,meq_top,detailed placement,0.0,0.0,,,,3853.5,25235,5436,ring_out register and reset input delays; worst +61.2 ps in the Wiener interpolator
05-partition-signoff,2026-12-20,meq_antenna,sign-off (whole run),+21.1,0,+1.0,0,0,3563.2,27058,3230,5 checks open: gatesim structure clocks electrical record
06-top-tree-and-global-route,2026-12-20,meq_top,global route,-223.4,,-192.7,788,,4169.3,30133,5436,not converged; top logic spills out of the centre column
07-partition-port-buffers-and-slew,2026-12-20,meq_antenna,sign-off (whole run),+16.7,0,-1.6,0,0,3661.9,27256,3230,hold 1.6 ps short in shift at FF on a ring input; all else passes
08-partition-routed-hold-repair,2026-12-20,meq_antenna,sign-off (whole run),+16.5,0,+8.4,0,0,3688.2,27709,3230,SIGNOFF PASS after hold repair on the routed database
09-top-floorplan-trees-scan-order,2026-12-21,meq_top,detailed route (1,166 violations; run i),+33.3,0,+12.5,0,1166,,25908,5436,run i: global route clean; detailed route violations at the register files' pins and partition pin edges
09-top-floorplan-trees-scan-order,2026-12-21,meq_top,global route (run j),+25.3,0,+10.7,1,,,25460,5436,run j (committed flow): one overflow at the corner of u_ant1
10-top-routed-and-signed-off,2026-12-21,meq_top,sign-off (whole run; run k),+38.1,0,+13.6,0,0,3813.9,26078,5436,run k: first clean detailed route; open: routing; grid; ir; clocks; electrical; drc; crossings
10-top-routed-and-signed-off,2026-12-21,meq_top,sign-off (whole run; run p),+46.9,0,+11.8,0,0,3779.2,25789,5436,run p: 28 checks pass; ir open at 9.10% VDD and 11.32% VSS against 1.6%
10-top-routed-and-signed-off,2026-12-21,meq_top,sign-off (whole run; run q),+40.5,0,+13.8,0,0,3819.6,26432,5436,run q (committed flow): 28 checks pass; ir open at 3.76% VDD and 3.48% VSS against 1.6% with the dense upper mesh
11-top-supply-grid,2026-12-21,meq_top,ECO (run r),+38.9,0,+15.1,0,0,4075.7,29351,5436,run r: new grid; the ECO padded 2132 endpoints that met its margin: hold buffers 9.7% against 8%
11-top-supply-grid,2026-12-21,meq_top,sign-off (whole run; run s),+45.4,0,+14.4,0,0,3967.6,27497,5436,run s (committed flow): SIGNOFF PASS; ir 1.37% VDD and 1.44% VSS against 1.6%
12-bench-additions-and-final-signoff,2026-12-21,meq_antenna,sign-off (whole run at 1173e07),+16.5,0,+8.4,0,0,3688.2,27709,3230,SIGNOFF PASS with the new bench runs; layout of record 08
12-bench-additions-and-final-signoff,2026-12-21,meq_top,sign-off (whole run at 1173e07),+45.4,0,+14.4,0,0,3967.6,27497,5436,SIGNOFF PASS with the new bench runs; layout of run s
13-rebuild-ring-node-and-top-eco,2026-12-21,meq_antenna,sign-off (make signoff at 98f215e on a new machine),+16.5,0,+8.4,0,0,3688.2,27709,3230,rebuilt from a clean clone: final DEF equal to record 08's; SIGNOFF PASS
13-rebuild-ring-node-and-top-eco,2026-12-21,meq_top,sign-off (make signoff at 98f215e on a new machine),+45.4,0,+14.4,0,0,3967.6,27497,5436,rebuilt from a clean clone: figures equal to run s; SIGNOFF PASS
13-rebuild-ring-node-and-top-eco,2026-12-21,meq_top,ECO (ring node change; hold repair),+37.1,0,+14.4,0,0,4005.4,29729,5436,the repair padded 2548 buffers for 8 short endpoints: hold buffers 9.9% against 8%
13-rebuild-ring-node-and-top-eco,2026-12-21,meq_antenna,sign-off (make signoff at e658cdf),+22.4,0,+6.2,0,0,3599.8,27514,3230,ring node change: SIGNOFF PASS
13-rebuild-ring-node-and-top-eco,2026-12-21,meq_top,sign-off (make signoff at e658cdf),+29.7,0,+5.8,0,0,3857.3,27189,5436,ECO delay cells on 8 endpoints: SIGNOFF PASS; ir 1.36% VDD and 1.43% VSS against 1.6%
15-closure-and-release,2026-12-21,meq_top,global route (clock muxes from kit cells; every scene loaded),-230.4,-19609.9,-472.8,0,,3917.6,27013,5436,functional port reference fell on a ring register; each mode now reads its own scenes
15-closure-and-release,2026-12-21,meq_top,detailed placement (held commit and head output),-179.6,-804.9,,,,3495.5,23140,5005,third chain balance attempt: ratio 1.55; not kept
15-closure-and-release,2026-12-21,meq_antenna,sign-off (make signoff at 204b8a5),+22.2,0,+4.3,0,0,3528.9,26900,3230,clock muxes from kit cells: SIGNOFF PASS; hold buffers 0.9%
15-closure-and-release,2026-12-21,meq_top,sign-off (make signoff at 204b8a5),+36.6,0,+8.7,0,0,3856.5,26449,5436,SIGNOFF PASS; ir 1.35% VDD and 1.43% VSS against 1.6%; hold buffers 4.5%
16-status-clear-eco,2026-12-21,meq_top,ECO stage (router on the whole database),+19.6,0,+10.6,0,0,3863.1,26487,5449,flow figures; frozen check: 173 nets rerouted against the goal of 150 (79 neighbours and a clock trunk moved)
16-status-clear-eco,2026-12-21,meq_top,ECO stage (changed nets routed with every other net held),+12.0,0,+10.6,0,0,3863.1,26487,5449,flow figures; frozen check: 42 cells added, 4 removed, 0 moved, 89 nets rerouted
16-status-clear-eco,2026-12-22,meq_antenna,sign-off (make signoff at 59e9536),+22.2,0,+4.3,0,0,3528.9,26900,3230,unchanged since 1.0: SIGNOFF PASS; release run SIGNOFF PASS
16-status-clear-eco,2026-12-22,meq_top,sign-off of the ECO's top (make signoff at 59e9536),+29.6,0,+10.4,0,0,3863.1,26487,5449,SIGNOFF PASS with frozen check and ECO goals; ir 1.35% VDD and 1.43% VSS against 1.6%; release run SIGNOFF PASS
18-clock-gating-and-release-1.2,2026-12-22,meq_antenna,trial sign-off power (gated RTL before the reset term),+26.6,0,+2.9,0,0,3553.9,26968,3230,power 12.76 mW and logic 7.42 mW against 18.27 and 9.61; layout not committed
18-clock-gating-and-release-1.2,2026-12-22,meq_top,trial sign-off power (gated RTL before the reset term),,,,0,0,,26721,5453,workload failed on the final netlist: a register file's gates fed from a data net
18-clock-gating-and-release-1.2,2026-12-22,meq_antenna,sign-off (make signoff at 5412138),+16.6,0,+9.1,0,0,3551.8,26843,3230,SIGNOFF PASS; power 12.75 mW and logic 7.41 mW
18-clock-gating-and-release-1.2,2026-12-22,meq_top,sign-off (make signoff at 5412138),+31.9,0,+10.2,0,0,3913.5,26645,5453,SIGNOFF PASS; power 75.27 mW and own logic 6.39 mW; ir 0.82% VDD and 0.88% VSS against 1.6%
20-power-in-the-tracking-window,2026-12-22,meq_antenna,sign-off of the 1.2 layouts with power in the tracking window (e18a7be),+16.6,0,+9.1,0,0,3551.8,26843,3230,SIGNOFF FAIL on the 1.2 logic goal and record only; power 15.28 mW and logic 9.29 mW from 8281.7 to 28349.5 ns; ir 0.21%
20-power-in-the-tracking-window,2026-12-22,meq_top,sign-off of the 1.2 layouts with power in the tracking window (e18a7be),+31.9,0,+10.2,0,0,3913.5,26645,5453,SIGNOFF FAIL on levels and the 1.2 logic goal and record only; power 89.04 mW and own logic 7.75 mW; ir 0.93% VDD and 1.02% VSS against 1.6%
21-spares-metal-eco-and-release-1.3,2026-12-22,meq_top,global route with the first spare grid (flow before 4e8940c),,,,1,,,,,one gcell over by one track at x 247 y 84 beside a register file's pin column; stopped before detailed route
21-spares-metal-eco-and-release-1.3,2026-12-22,meq_antenna,trial metal-only change: sticky freeze bit (scratch copy; signoff --only),+26.8,0,+9.1,0,0,,,,5 spares used; 13 nets rerouted; frozen with base_layers passed; SIGNOFF PARTIAL 13 passed
21-spares-metal-eco-and-release-1.3,2026-12-22,meq_antenna,trial metal-only change: ring read-back bit (scratch copy; signoff --only),-128.8,,+8.2,0,0,,,,9 spares used; 24 nets rerouted; frozen passed; setup in capture at SS missed
21-spares-metal-eco-and-release-1.3,2026-12-22,meq_antenna,sign-off (make signoff at 51ccb63),+28.0,0,+9.1,0,0,3554.1,26868,3230,SIGNOFF PASS; power 15.25 mW and logic 9.27 mW in the tracking window; 312 spare cells
21-spares-metal-eco-and-release-1.3,2026-12-22,meq_top,sign-off (make signoff at 51ccb63),+38.1,0,+10.9,0,0,3789.8,25531,5453,SIGNOFF PASS; power 88.50 mW and own logic 7.30 mW in the tracking window; ir 0.92% VDD and 1.01% VSS against 1.6%; 443 spare cells
22-shift-current-and-release-1.3,2026-12-23,meq_top,tree stage without the spare groups (scratch copy; diagnosis),,,,,,,,5453,249 leaf buffers against 370 with the groups; not routed
22-shift-current-and-release-1.3,2026-12-23,meq_top,global route; leaves driven by BUFx12f (scratch copy),+17.6,0,+10.1,2,,3851.5,26213,5453,301 leaf buffers; two gcells over by one track at the corridor's mouth (x 216.6 y 9.7-11.4); stopped
22-shift-current-and-release-1.3,2026-12-23,meq_top,views; leaf slew aim 0.8 on five threads (scratch copy),+28.2,0,+7.2,0,0,,26167,5453,317 leaf buffers; shift current peak 163.65 mA in 10 ps
22-shift-current-and-release-1.3,2026-12-23,meq_top,global route; leaf slew aim 1.0 (scratch copy),+35.4,0,+8.9,1,,3876.1,26998,5453,one gcell over by one track at the corridor's mouth; stopped
22-shift-current-and-release-1.3,2026-12-23,meq_top,views; leaf slew aim 0.9 (scratch copy),+32.0,0,+10.0,0,0,,25986,5453,333 leaf buffers; shift current peak 150.22 mA in 10 ps; final DEF equal to the release build's
22-shift-current-and-release-1.3,2026-12-23,meq_antenna,sign-off (make signoff at 68cef85),+28.0,0,+9.1,0,0,3554.1,26868,3230,SIGNOFF PASS; final DEF equal to record 21's; power 15.25 mW and logic 9.27 mW in the tracking window
22-shift-current-and-release-1.3,2026-12-23,meq_top,sign-off (make signoff at 68cef85),+30.9,0,+10.0,0,0,3799.4,25986,5453,SIGNOFF PASS; power 88.37 mW and own logic 7.18 mW in the tracking window; ir 0.93% VDD and 0.96% VSS against 1.6%; shift current peak 150.22 mA; 443 spare cells
22-shift-current-and-release-1.3,2026-12-23,meq_antenna,sign-off (make signoff at the release commit a957478),+28.0,0,+9.1,0,0,3554.1,26868,3230,SIGNOFF PASS; final DEF and sign-off figures equal to the 68cef85 build's
22-shift-current-and-release-1.3,2026-12-23,meq_top,sign-off (make signoff at the release commit a957478),+30.9,0,+10.0,0,0,3799.4,25986,5453,SIGNOFF PASS; final DEF and sign-off figures equal to the 68cef85 build's; shift current peak 150.22 mA
23-power-up-and-acquisition,2026-12-23,meq_antenna,sign-off (make signoff at a469875),+22.7,0,+5.4,0,0,3610.7,26937,3232,SIGNOFF PASS; power 15.42 mW and logic 9.43 mW in the tracking window from 9793.7 ns; ring reset synchronizer of the core domain
23-power-up-and-acquisition,2026-12-23,meq_top,sign-off (make signoff at a469875),+12.4,0,+10.5,0,0,3814.1,25210,5487,SIGNOFF PASS; power 89.05 mW and own logic 7.19 mW in the tracking window; ir 0.94% VDD and 0.96% VSS; shift current peak 164.57 mA; acquisition data windows and core reset hold
24-setup-margin-and-shift-current,2026-12-24,meq_antenna,sign-off (make signoff at 72d7f5c),+22.7,0,+5.4,0,0,3610.7,26937,3232,SIGNOFF PASS; final DEF equal to record 23's
24-setup-margin-and-shift-current,2026-12-24,meq_top,sign-off (make signoff at 72d7f5c),+44.1,0,+9.2,0,0,3793.5,24922,5487,SIGNOFF PASS; power 89.10 mW and own logic 7.25 mW in the tracking window; shift current peak 144.92 mA; leaf aim 1.0; hold repair keeps a 25 ps setup margin; no route reserve
