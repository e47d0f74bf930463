run,level,commit,stage reached,WNS,TNS,hold,overflow,DRC,area,record
synth-1,cau_part,277a830,synthesis,-,-,-,-,-,2498,synth-1.rst
synth-1,cau_top,277a830,synthesis,-,-,-,-,-,-,synth-1.rst
part-place-1,cau_part,d227376,global placement,0.000,0.000,0.0005 (ideal clocks),-,-,-,part-place-1.rst
part-route-1,cau_part,54626eb,routed (sign-off),0.043,0.000,0.0095,0,0,2919,part-route-1.rst
top-route-1,cau_top,343b623,routed,-0.390,-0.446,-0.064,0,0,5119,top-route-1.rst
top-route-2,cau_top,0237725,routed (partial sign-off),0.064,0.000,0.0098,0,0,5361,top-route-2.rst
top-signoff-1,cau_top,0237725,whole sign-off,0.064,0.000,0.0098,0,32,5361,top-signoff-1.rst
top-hold-1,cau_top,adbf80b,routed (partial sign-off),0.060,0.000,0.0031,0,-,-,top-hold-1.rst
checks-final-1,both,3f8e19f,project checks on the routed layouts,-,-,-,-,-,-,checks-final-1.rst
flat-timing-1,both,3f8e19f,flat timing of the routed layouts,0.0375,0.000,0.0098,-,-,-,flat-timing-1.rst
part-signoff-2,cau_part,40b60fd,whole sign-off: SIGNOFF PASS,0.043,0.000,0.0095,0,0,2919,part-signoff-2.rst
top-grid-1,cau_top,40b60fd,whole sign-off,0.0535,0.000,-0.0107,0,0,5032,top-grid-1.rst
top-eco-1,cau_top,1ed7f05,ECO and whole sign-off: SIGNOFF PASS,0.0535,0.000,0.0029,0,0,5035,top-eco-1.rst
checks-final-2,both,1ed7f05,project checks on the routed layouts,0.0375,0.000,0.0024,-,-,-,checks-final-2.rst
part-signoff-3,cau_part,0d1e6c7,whole sign-off: SIGNOFF PASS,0.0296,0.000,0.0053,0,0,2913,part-signoff-3.rst
top-signoff-3,cau_top,68c5529,ECO stage and whole sign-off: SIGNOFF PASS,0.0694,0.000,0.0075,0,0,5108,top-signoff-3.rst
flat-timing-2,both,1f3178c,flat timing of the signed-off layouts,0.0269,0.000,0.0000,-,-,-,flat-timing-2.rst
ir-handoff-1,both,30b9644,static drop of the functional and five shift cases,-,-,-,-,-,-,ir-handoff-1.rst
release-1,both,726835d,make signoff from a clean clone and signoff --release: SIGNOFF PASS at both levels,0.0296/0.0694,0.000,0.0053/0.0075,0,0,-,release-1.rst
census-1,both,34bc1d4,cell census of the routed layouts and the shares with the census's hold cells,-,-,-,-,-,-,census-1.rst
eco-ready-1,cau_top,2def7b6,aff_ready ECO on the routed 1.0 top: logic and timing groups of the sign-off,0.0926,0.000,0.0075,0,0,5108,eco-ready-1.rst
models-1,both,047c6f3,hand-off timing models of func/mbist shift and capture and their check: every model passes,-,-,-,-,-,-,models-1.rst
scan-en-1,both,d4252e1,scan_en timed in capture on the signed-off layouts (timing and crossings; flat timing): partition electrical open,0.0296/0.0694,0.000,0.0053/0.0075,-,-,-,scan-en-1.rst
release-2,both,fd6c39f,clean clone: make signoff --release (partition PASS; top rebuilt failed at 72a2280; top PASS and checks rerun at fd6c39f),0.0296/0.0926,0.000,0.0053/0.0075,0,0,-,release-2.rst
models-2,both,ad1cf6a,capture models with scan_en free at both levels and the untimed hold from tck left out: every model passes,-,-,-,-,-,-,models-2.rst
part-eco-1,cau_part,c250d5a,scan_en buffer ECO on the routed 1.0 partition and its whole sign-off: SIGNOFF PASS (30 checks),0.0296,0.000,0.0053,0,0,2913,part-eco-1.rst
capture-sim-1,both,0627a11,capture-cycle simulation of the 1.1 netlists: 63904 bits equal the reference,-,-,-,-,-,-,capture-sim-1.rst
release-3,both,32354df,clean clone: make signoff --release exit 0 in 5880 s (partition PASS 31; top PASS 32; every project check passes),0.0296/0.0926,0.000,0.0053/0.0075,0,0,-,release-3.rst
checks-bars-1,both,1507731,the project's checks with the release 1.3 bars on the release 1.2 layouts: census and shares and flat timing miss the new bars as expected and every bad case fails as it must,-,-,-,-,-,-,checks-bars-1.rst
repair-plan,cau_top,c1732f6,analysis of the 1.2 top's long buses: 299 repeaters at the slew limit for 7806 repair cells; power check alone (199.23 mW) by cell class,-,-,-,-,-,-,repair-plan.rst
spares-1,cau_top,169f6a3,1.0 top laid out again from global placement with 235 spare cells: every spare fixed and dont_touch and tied after the clock tree and global routing and fill (flow's own timing),-0.0035,-0.0035,-0.0173,-,0,5149,spares-1.rst
power-recovery-1,cau_top,7684641,Vt swaps on the routed 1.2 top: 3616 cells to a higher Vt and leakage of the top's cells 54.2 to 30.3 uW at TT; sign-off slack and electrical PASS,0.0565,0.000,0.0075,-,-,5108,power-recovery-1.rst
top-layout-1,cau_top,28170d7,global route of each idea (runs a to m); routed run m with its hold ECO,0.0585 (grt),0.000,0.0058 (grt),0,-,3689,top-layout-1.rst
release-4,both,565949e,clean clone: make signoff --release (partition PASS 31; top PASS 32; every project check passes),0.0296/0.0543,0.000,0.0053/0.0086,0,0,3713,release-4.rst
census-2,both,f4fbe2a,census of the release-4 layouts with buffers classed by the scan_en or clock tree that they drive: the top's 490 scan_en buffers move to scan and its bars still pass,-,-,-,-,-,-,census-2.rst
crosstalk-1,cau_top,b990963,coupling estimate (2x late and 0x early) on the signed-off 1.3 top at the top alone and flat in every mode at SS and FF: setup fails in func and mbist at SS and hold in every mode,-0.1147 (est),-1.444 (est),-0.0343 (est),-,-,3713,crosstalk-1.rst
checks-rev2-1,cau_top,3a50516,scan shift and capture and reset and MBIST checks on the 1.4 top: chain 0 of 1997 flops inverted; 63908 captured bits equal; IDCODE 0x1CA00001; every bad case fails,-,-,-,-,-,-,checks-rev2-1.rst
eco-rev2-1,cau_top,872423b,metal-only ECO of revision 2 on the routed 1.3 top: 0 cells added removed moved or resized; 42 nets wired again; only M1 to M4 and V1 to V3 change; sign-off PASS 31 on the working build,0.0543,0.000,0.0085,0,0,3713,eco-rev2-1.rst
crosstalk-2,cau_top,872423b,coupling estimate (2x late and 0x early) on the 1.4 top at the top alone and flat in every mode at SS and FF: the same worst figures as on the 1.3 top,-0.1147 (est),-,-0.0343 (est),-,-,3713,crosstalk-2.rst
bench-rev2-1,cau_top,1be3b74,testbench patch of revision 2 on the patched RTL: 22 of 22 runs pass; coverage 701 of 701 lines and 307 of 307 branches; mutants 30 of 30 and 20 of 20; the patched bench fails 6 of 12 runs on the released RTL,-,-,-,-,-,-,bench-rev2-1.rst
release-5,both,872423b,clean clone: make signoff --release (partition PASS 31; top PASS 32 on the 1.4 ECO; every project check passes),0.0296/0.0543,0.000,0.0053/0.0085,0,0,3713,release-5.rst
bench-rev2-2,cau_top,6bfce5a,pass-end check of the bench patch in pairs from one clock phase: a START meets the clearing cycle once in each of 4 pairs and the early-START variant fails; 22 of 22 runs pass; coverage 701 of 701 lines and 307 of 307 branches; mutants 30 of 30 and 20 of 20; changed-module draws 28 of 30 and 19 of 20 (default) and 27 of 30 and 20 of 20 (seed 2),-,-,-,-,-,-,bench-rev2-2.rst
crosstalk-windowed-1,cau_top,324282c,windowed crosstalk estimate with the router's own terms at the top alone and flat and in the partition in every mode at SS and FF: fails because the terms give the same slack with every coupling grounded,-0.1168 (terms),-,-0.0535 (terms),-,-,3713,crosstalk-windowed-1.rst
crosstalk-3,cau_top,a52c3d3,clock and data split of the coupling estimate on the 1.4 top (func at SS and FF and shift at FF; top and flat): setup is lost on the data nets and hold mostly on the clock nets; the new bar (0 ps on every path with a top-level net) is missed in all 16 estimate runs,-0.1147 (est),-,-0.0343 (est),-,-,3713,crosstalk-3.rst
glitch-1,both,83aa399,crosstalk glitch estimate on clock reset test and TAP nets of the 1.4 partition and top against 25% of VDD: 1 partition net (rst_n 39.2%) and 26 top nets above (worst net3876 43.0% at FF); every bad case fails,-,-,-,-,-,-,glitch-1.rst
si-eco-1,cau_top,95dd85a,signal-integrity ECO on the 1.4 top in nine measured attempts: 30 drivers sized and 47 victims spaced on M4 to M7; under the 2x/0x estimate setup -114.7 to -19.7 ps flat and hold -34.3 to -35.7 ps; glitch nets above 25% of VDD 26 to 6,-,-,-,-,-,-,si-eco-1.rst
checks-si-1,cau_top,95dd85a,1.5 top on the working build: SIGNOFF PASS with --record; final-checks pass but for crosstalk (setup -26.1 and hold -35.7 ps flat) and the windowed and glitch estimates (6 nets above 25%),0.0542,-,0.0086,-,pass,3714,checks-si-1.rst
release-6,both,4c6f902,clean clone from 95dd85a: make signoff --release not finished at the session end; partition PASS 31; top: 23 checks passed and none failed so far; every DEF equal to the working build,-,-,-,-,-,-,release-6.rst
si-eco-1 (3f-3h),cau_top,dc4e979,three further measured attempts outside the build: the rule on all 169 routed nets (setup -86.9 ps flat); the rule on net6045 (-23.2 ps); routed nets kept one more spacing off the held clock wiring (setup -19.4 and hold -31.8 ps flat; 3 glitch nets); none adopted in 1.5,-,-,-,-,-,-,si-eco-1.rst
release-7,both,dc4e979,clean clone: make signoff --release exit 2 after 12850 s; SIGNOFF PASS partition 31 and top 32; every project check passes but crosstalk; crosstalk_windowed and its cases; glitch (all in signoff/pending); every DEF equal to the working build,0.0542,-,0.0086,-,pass,3714,release-7.rst
ci-7,both,4a3830f,.ci/run in a fresh clone with an empty HOME: make ci passed (exit 0) in 1230 s,-,-,-,-,-,-,release-7.rst
part-rst-1,cau_part,6dfd286,rst_n ECO: input201 moved to the pin; net201 under SI_2S on M4 and M5; partition glitch 39.2% to 20.7%; first release sign-off failed on nets_rerouted (17 against 10); rebuilt and record,0.0296,-,0.0053,-,pass,2913,part-rst-1.rst
top-layout-2 (a-g),cau_top,6dfd286,bus rules overflow the band over the SRAM row: 1403 rules given up (a); a layer range or fewer nets still 500 to 1433 (b to f); clock rules alone 585 left (c); floors alone route (g),-,-,-,0 to 1403 rules given up,-,-,top-layout-2.rst
top-layout-2 (g-q),cau_top,6dfd286,clock rules and floors under the estimate: hold flat -48.7 (g) to -31.4 (i); setup met with floors (g p q); long-net floor cures upper_valid (p); p's table taken,-,-,-,21 to 1385 at the end of global routing,pass,-,top-layout-2.rst
checks-16-1,both,7269f8f,working build of 1.6: SIGNOFF PASS with --release at both levels (partition 31; top 32); estimate setup met; hold -33.0 ps flat; 4 glitch nets; rule check 19 faults; windowed tool row,0.1232,-,0.0090,-,pass,3838,checks-16-1.rst
ci-8,both,838efe8,.ci/run in a fresh clone with an empty HOME: make ci passed (exit 0) in 1335 s,-,-,-,-,-,-,checks-16-1.rst
release-8,both,cac3016,clean-clone release run of 1.6: SIGNOFF PASS with --release at both levels (partition 31; top 32); final-checks-16 fails only on the four pending keys; every DEF equal to the working build's,0.1232,-,0.0090,-,pass,3838,release-8.rst
reset-repair-1,cau_top,42bc00c,repaired revision 2 laid out again by the 1.6 top stage: sign-off passes with --release (record written again); flat hold -0.64 ps (219 ends under 4.8 ps); scan_en at u_part3 0.78 ns; 2075 hold cells; estimate setup -49.1 ps,0.1176,-,0.0090,-,pass,3871,reset-repair-1.rst
ci-9,both,1877f99,.ci/run in a fresh clone with an empty HOME: make ci passed (exit 0) in 1212 s,-,-,-,-,-,-,reset-repair-1.rst
reset-repair-1 (flat ECO),cau_top,d96e6df,second hold ECO from the flat timing's list: 339 HB1xp67 (26 on u_part3's scan_en); sign-off passes with --release; flat timing passes (hold +4.80 ps); 2414 hold cells (4.18%) over the 2000 and 4% bars,0.1175,-,0.0090,-,pass,3890,reset-repair-1.rst
ci-10,both,45fe210,.ci/run in a fresh clone with an empty HOME: make ci passed (exit 0) in 1158 s,-,-,-,-,-,-,reset-repair-1.rst
reset-repair-2 (first ECO),cau_top,c30083b,functional ECO of the reset repairs on the 1.6 top: 19 cells; a trial sign-off missed only its first goal of 80 nets wired again (112); with the goal at 112 SIGNOFF PASS (31 checks); glitch puts the channel leg at 27.7% on M5,0.1232,-,0.0090,-,pass,3840,reset-repair-2.rst
reset-repair-2,cau_top,e01d387,the channel leg held to M6 and M7: SIGNOFF PASS (31 checks); 124 nets wired again; glitch back to 1.6's four nets; 1717 hold cells (3.21%),0.1232,-,0.0090,-,pass,3840,reset-repair-2.rst
release-9,both,049d9ae,clean clone: make signoff SIGNOFF_ARGS=--release; SIGNOFF PASS cau_part_rst (31) and cau_top_17 (32); final-checks-17 fails only on the four pending keys; every DEF equals the working build's,0.1232,-,0.0090,-,pass,3840,release-9.rst
ci-11,both,049d9ae,.ci/run in a fresh clone with an empty HOME: make ci passed (exit 0) in 659 s,-,-,-,-,-,-,release-9.rst
