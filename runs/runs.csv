run,date,commit,stage,wns_ps,tns_ps,hold_ps,overflow,drc,core_area_um2,cells,record,notes
synth-rank8,2026-12-24,ea98220,synthesis,,,,,,,52463,2026-12-24-synthesis-ranks.rst,RANKS 8
synth-rank6,2026-12-24,ea98220,synthesis,,,,,,,49058,2026-12-24-synthesis-ranks.rst,RANKS 6
synth-rank5,2026-12-24,ea98220,synthesis,,,,,,,47448,2026-12-24-synthesis-ranks.rst,RANKS 5
place-1,2026-12-24,64f54ad,global route after placement,-48.77,-2146.1,-6.05,0,,19102,47438,2026-12-24-placement.rst,RANKS 5; misses all start at s2m_rsp_ready
place-2,2026-12-24,7944bdb,global route after placement,34.84,0,-5.64,0,,,44484,2026-12-24-placement.rst,RANKS 5; output-stage leaf gates
place-3,2026-12-24,74ab31f,global route after placement,40.14,0,-9.03,0,,19682,49032,2026-12-24-placement.rst,RANKS 7
cts-stock,2026-12-24,74ab31f,clock tree (stopped),-279,,,,,19682,49032,2026-12-24-cts-stock.rst,stock builder; hold repair hit the buffer limit (11542)
place-4,2026-12-24,cb28380,global route after placement,45.51,0,-5.46,0,,19682,49032,2026-12-24-clock-trunk.rst,variant t2: trunk fixed before placement; chains by gated net
cts-trunk-1,2026-12-24,cb28380,clock tree and repair,4.08,,9.20,,,19682,49032,2026-12-24-clock-trunk.rst,builder's memory trees 210-412 ps; 4811 hold buffers
cts-trunk-2,2026-12-24,cb28380,clock tree and repair,8.98,,8.16,,,19682,49032,2026-12-24-clock-trunk.rst,a buffer per memory; skew 68.4 ps SS; 3182 hold buffers
route-trunk-1,2026-12-24,cb28380,detailed route (stopped),,,,0,7586,19682,49032,2026-12-24-clock-trunk.rst,cts-trunk-1 database; stopped in the second router pass to free memory (22.5 GB) for cts-trunk-2
route-trunk-2,2026-12-24,cb28380,detailed route,,,,0,9,19682,49032,2026-12-24-routing.rst,variant t2; 9 Rect Only markers on the core_clk pin net
eco-1,2026-12-24,cb28380,routed-database ECO and final,-16.13,-71.78,-25.89,0,0,19682,49032,2026-12-24-routing.rst,pin net without its NDR; ORFS final report figures
eco-2,2026-12-24,d0025ef,routed-database ECO (crashed),,,,,,19682,49032,2026-12-24-signoff.rst,repair on extracted parasitics and scan port buffers; detailed router segfault
grid-trial,2026-12-24,6e87d5c,power grid rebuilt on the eco-1 routed database,,,,,,19682,49032,2026-12-24-power-grid.rst,sign-off drop script with the eco-1 feed points: VDD 1.44% VSS 1.29% (was 9.73% and 2.90%); no M6 landing over 640 nm
place-5,2026-12-24,979c1ac,global route after placement,-306.00,-9435.86,-5.95,0,,19682,49032,2026-12-24-closure-1.rst,variant t3 (979c1ac scripts without the keep-flops hook) with soft blockages over the SRAM pin channels (dropped): output stage moved away from the SRAM data pins; wirelength 716819 um against 649568
cts-5,2026-12-24,979c1ac,clock tree and repair,20.25,,9.04,,,19682,49032,2026-12-24-closure-1.rst,variant t3; channel buffers: memory groups within 5 ps per channel before balancing; trunk report SS placement parasitics: skew 68.1 ps, log region 357.3 ps (spread placement)
place-6,2026-12-24,b685d77,global route after placement,22.40,0,-1.93,0,,19673,48970,2026-12-24-closure-1.rst,variant t4: every change of this round without the channel blockages; wirelength 646572 um
cts-6,2026-12-24,b685d77,clock tree and repair,22.14,,8.05,,,19673,48970,2026-12-24-closure-1.rst,variant t4: memory groups 289-297 ps after balancing; trunk report SS placement parasitics core_clk 293.6-371.0 ps skew 77.4 ps; 2825 hold buffers
grt-6,2026-12-24,b685d77,global route and repair,26.43,0,9.68,0,,19673,48970,2026-12-24-closure-1.rst,variant t4: 11 setup endpoints inside the 20 ps margin repaired; 398 hold buffers; wirelength 697290 um
route-7,2026-12-24,abd3bf2,detailed route,-3.24,,-3.82,0,6,19673,48970,2026-12-24-closure-2.rst,variant t4; 6 Rect Only markers on the core_clk pin net; slacks from the ECO stage's extraction; trunk report SS core_clk 262.6-326.9 ps skew 64.3 ps
eco-3,2026-12-24,02d9775,routed-database ECO (stopped),,,,,,19673,48970,2026-12-24-closure-2.rst,variant t4: 11 slew buffers 51 hold buffers 136 nets; incremental detailed route stopped with DRT-1231 on an untouched pin
release-1,2026-12-24,30552e9,detailed route ECO and final,-3.24,,-3.82,0,0,19673,48960,2026-12-24-release.rst,release build from an empty folder (started at 02d9775); ECO 11 slew and 51 hold buffers then every net routed again; slacks before the ECO
record-1,2026-12-24,30552e9,full sign-off on release-1,-3.96,-3.96,3.99,0,0,19673,48960,2026-12-24-release.rst,SIGNOFF FAIL: setup -3.96 ps at one log endpoint; rtl ir drc electrical pass (their old pending rows removed); IR 1.44%/1.29%
release-2,2026-12-24,784a8ca,swap final and release sign-off,13.57,0,3.99,0,0,19673,48960,2026-12-24-release.rst,SIGNOFF PASS with --release; 8 threshold swaps on the one log path; own checks pass (trunk 326.7 ps / 63.5 ps SS; idle 12.23%)
release-3,2026-12-25,11633cc,clean make signoff from an empty build folder,13.57,0,3.99,0,0,19673,48960,2026-12-25-release-3.rst,SIGNOFF PASS with --release in one uninterrupted make signoff (3 h 22 min); own checks pass; every sign-off figure equals release-2
release-3-head,2026-12-25,898e8bf,sign-off of the release-3 database with the scrub saturation checks,13.57,0,3.99,0,0,19673,48960,2026-12-25-release-3.rst,SIGNOFF PASS with --release; coverage 100% of lines and branches; CI from a fresh clone exit 0 in 1500 s
record-2,2026-12-25,75d1432,sign-off of the release-3 database with --record,13.57,0,3.99,0,0,19673,48960,2026-12-25-eco1.rst,SIGNOFF PASS 28 checks; runs/signoff.csv renewed (setup +13.571 ps in place of record-1's -3.96 ps)
eco1-3,2026-12-25,024a94a,release 1.1 ECO with two router passes,,,,,326,19673,48967,2026-12-25-eco1.rst,sign-off routing found 33 violations beside the new cells (shorts to the scan flop's M2 and spacing to rails); 75 nets rerouted; store decision -55.4 ps
eco1-6,2026-12-25,33d437f,release 1.1 ECO with the rules off the nets for the route,6.40,0,4.04,0,0,19673,48967,2026-12-25-eco1.rst,SIGNOFF FAIL on equiv (1 register undecided) and nets_rerouted 112 > 100: 76 rule nets written back at default width
eco1,2026-12-25,5485701,release 1.1 ECO on the release-3 database: edit route swaps final and sign-off,6.39,0,4.00,0,0,19673,48967,2026-12-25-eco1.rst,SIGNOFF FAIL on equiv alone (1 of 13222 registers undecided; pending); 7 cells added 0 moved 91 nets rerouted; 0 router markers; own checks pass; ECO 23 min against 58
eco1-open,2026-12-25,9e122a2,sign-off of the eco1 database with the equiv row pending,6.39,0,4.00,0,0,19673,48967,2026-12-25-eco1.rst,SIGNOFF OPEN: 29 passed; open: equiv; record 21 of 21
eco1-tool,2026-12-25,598f84c,sign-off of the eco1 database with the equiv row as a tool row,6.39,0,4.00,0,0,19673,48967,2026-12-25-eco1.rst,SIGNOFF OPEN: 29 passed; open: equiv (tool: ABC conflict limit fixed at 50000); equiv_rest_check proves the one open point by SAT at 1e6 conflicts and BDD; record 21 of 21
release-4,2026-12-25,30fa89b,clean make signoff --release of both configurations from an empty build folder,13.57,0,3.99,0,0,19673,48960,2026-12-25-release-4.rst,northing_ecc SIGNOFF PASS with --release; own checks pass; figures equal release-3 (2 h 45 min for the whole target on this machine)
release-4-eco1,2026-12-25,30fa89b,release 1.1 ECO and its sign-off in the same make signoff --release,6.39,0,4.00,0,0,19673,48967,2026-12-25-release-4.rst,northing_ecc_eco1 SIGNOFF FAIL with --release on equiv alone (the tool row; signoff 1.6d runs the same ABC limit); 29 passed; own checks pass incl. the equiv stand-in; figures equal eco1; make signoff exits non-zero
r12-place-a,2026-12-25,e3cc6c6,placement with the log region as a fence through legalization (attempt A),-1611.68,-587583.75,-1.22,1223,,19673,,2026-12-25-r12-region.rst,region at 54% of the log's cells; the global placer's region stayed over its density target and legalization packed it; stopped at placement; the attempt's region script was not committed, the rest of the flow is that of the commit
r12-place-c,2026-12-25,e3cc6c6,placement and global route with the log region steering the global placement only (attempt C),21.35,0,9.32,0,,19673,,2026-12-25-r12-region.rst,arbiter loop across the region is the worst path after global-route repair (margin 20 ps); placed wire 677414 um; the attempt's region script was not committed, the rest of the flow is that of the commit
r12-place-d,2026-12-25,e3cc6c6,placement with the log region in the north-west (attempt D),,,,,,19673,,2026-12-25-r12-region.rst,global placement diverged (GPL-0307); the attempt's region script was not committed, the rest of the flow is that of the commit
r12-place-e,2026-12-25,e3cc6c6,placement with a two-box log region (attempt E),-138.73,,-1.56,265,,19673,,2026-12-25-r12-region.rst,channel between buffer columns at 72%; stopped at placement; the attempt's region script was not committed, the rest of the flow is that of the commit
r12-place-g,2026-12-25,e3cc6c6,placement and global route with the register block in the log region (attempt G),44.45,0,-5.60,0,,19673,,2026-12-25-r12-region.rst,setup margin 50 ps; arbiter input path worst; the attempt's region script was not committed, the rest of the flow is that of the commit
r12-place-c2,2026-12-25,e3cc6c6,placement with the log region raised 10 um (attempt C2; the committed floorplan),-42.45,,-0.96,0,,19673,,2026-12-25-r12-region.rst,placed wire 697644 um; after the tree and global-route repair (margin 50 ps) +50.40 ps and overflow 0
r12-1,2026-12-26,e3cc6c6,release 1.2 to GDS from attempt C2 and sign-off with --record,33.36,0,4.40,0,0,19673,59515,2026-12-26-r12-1.rst,SIGNOFF FAIL: 27 passed; failed: clocks (slew 73.7 ps at TT on one pin) and goals (cells 59515, wire 631679 um, power 72.8 mW); equiv every point decided; own checks pass but core_clk skew 88.0 ps
r12-2,2026-12-26,518d8c2,release 1.2 with the write-back wait repair to GDS and sign-off with --record,30.19,0,2.51,0,0,19673,61022,2026-12-26-r12-2.rst,"SIGNOFF OPEN: drc (6 markers M4.W.3/M5.W.3 at the core_clk pin), clocks (port skew 57.5 ps), electrical (5 slew pins), goals (hold FF +2.5 ps, cells 61022, wire 632903 um, power 72.9 mW), each on a pending row; frozen passes; clock trunk 363.7 ps and 92.1 ps skew; routes on 14 threads"
r12-3a,2026-12-26,uncommitted (round 1 of 6255e03 alone),closing ECO round 1 on the r12-2 database and sign-off,46.51,0,0.53,0,0,19673,61044,2026-12-26-r12-3.rst,"SIGNOFF FAIL only on pending rows with nothing left to hold (drc, clocks port skew 25.4 ps, electrical); hold FF +0.5 ps at the log SRAM after the leaf buffer removal lightened clknet_1_0; trunk report passes (335.9 ps, 64.0 ps skew)"
r12-3b,2026-12-26,6255e03,closing ECO both rounds and sign-off,45.92,0,6.22,0,1,19673,61054,2026-12-26-r12-3.rst,"SIGNOFF FAIL: M2.S.1 and routing Metal_Spacing between the rerouted trunk clk_root696 (36 nm M2 at a gate CLK pin) and net2038; hold goals pass; handoff stopped"
r12-3,2026-12-26,9cff6ba,closing ECO both rounds with the trunk rule at the layer's width on M1 to M3 and sign-off with --record,46.25,0,6.22,0,0,19673,61054,2026-12-26-r12-3.rst,"SIGNOFF OPEN: goals only (cells 61054, wire 632389 um, power 72.8 mW), each on a pending row; drc, routing, clocks, electrical pass; project checks pass, trunk 335.7 ps and 64.2 ps skew; 11 rerouted nets at LEF spacing beside ruled clock nets"
