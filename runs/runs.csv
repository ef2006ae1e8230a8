stage,run,commit,wns_ns,tns_ns,hold_ns,overflow,drc,cell_area_um2,cells,notes
synthesis,synthesis_first,b093d78,0.05,,,,,2376268,44029,estimate by synthesis; area includes 13 macros; CODE_SYMBOLS 64; no clock gates inferred
place,place_first,94ad94e,-0.603,-4.598,,,,918651,51700,detailed placement; 64 symbols; no unit clock gates; ideal clocks
synthesis,synthesis_gated,6e1b8da,0.003,,,,,2207803,31814,32 symbols; 80 unit clock gates; banks driven from the arbitration
place,place_history,6e1b8da,-1.039,-6.695,,,,713117,38123,detailed placement without repair; ideal clocks
place,place_repair,7b0f2f1,0.020,0.000,,,,728747,39956,repair_design and repair_timing before legalization; ideal clocks
route,backend_run1,94ad94e,-0.560,-6.130,0.071,10532,0,2638206,51700,first placement netlist; skew bounded at 0.25 ns; overflow against adjusted capacity
route,backend_run2,478b0dd,0.241,0.000,-0.003,10531,0,2410729,39912,stitched placement; default tree; sign-off slack +0.182 setup and -0.055 hold
route,closure_run5,ae68e84,0.201,0.000,0.030,0,0,2425801,,port buffers; repairs after tree and global route; slew misses 27; adjustments 0.10/0.15/0/0
route,closure_run8,ae68e84,-0.129,-0.364,-0.011,2,,2425299,40702,adjustments 0.05/0.10/0/0; stopped at global route on overflow
route,outline_frozen,2143dac,0.655,0.000,0.083,0,0,2419081,40201,frozen 2614.08 x 1742.58 core; channels 170 um; gaps 80 um; from scratch to GDS in 6 min
route,tie_per_load,ab8fd0e,0.959,0.000,0.091,0,0,2416145,40388,sign-off slack and electrical only; 212 slew misses behind a tie cell; white 38.1% idle 3.9%
route,tie_cells_corridor,fdb8c90,0.304,0.000,0.141,0,0,2449000,41853,sign-off slack and electrical; 3:2 die; tie cells before placement; corridor VDD straps; ECO slew and hold; electrical 28/28
route,input_stage_dr21,305e014,0.053,0.000,0.139,0,0,2438979,42577,sign-off slack electrical ir; input stage change DR-21; SRAM enable paths near zero
route,final,e7d5dda,0.258,0.000,0.139,0,0,2439494,42577,whole sign-off run on b428681 (same layout): 28 checks pass; ECO setup 0.25 ns; VDD drop 0.315% VSS 0.67%
route,release_1_0_1,74cd623,0.258,0.000,0.139,0,0,2439494,42577,release build on a clean checkout: SIGNOFF PASS with 31 checks; layout of the record (DEF MD5 0b4ed106)
eco,release_1_1,a580b78,0.285,0.000,0.139,0,0,2441409,42819,functional ECO on the 1.0 database; release build: SIGNOFF PASS 31 checks on the ECO configuration; 260 cells added 18 removed 0 moved; shift setup 16 ps below 1.0
cts,tree_sram_study,d72c33c,0.697,0.000,0.100,,,,,tree stage with three SRAM arrivals (make clock-sram-study): balanced kept; registers' arrival +0.217 ns out of the SRAMs and 744 hold cells against 357
route,clock_L1,d72c33c,0.355,0.000,0.119,0,0,,,first 1.2 layout (signoff --only): clk latest 2.485 ns skew 0.275 ns; 43.9 mW; pins moved by a placement anew (364 of 372)
route,clock_L2,d72c33c,0.458,0.000,0.128,0,0,,,L1 with registers placed for their clock: 44.079 mW; latest insertion 2.716 ns; left out
route,clock_L3,d72c33c,0.332,0.000,0.117,0,0,,,L1 with slack given back for power on routed wires: 43.766 mW; 848 hold buffers added; left out
route,clock_L4,d72c33c,0.271,0.000,0.123,0,0,,,L1 with slack spent on area and power in placement: 44.014 mW; left out
route,clock_L5,fc4124f,0.618,0.000,0.120,0,0,,,pins of 1.0 (frozen table): 43.774 mW; clk latest 2.422 ns skew 0.250 ns
route,clock_L6,411f10d,0.666,0.000,0.128,0,0,2411898,43745,slack given back for power at the tree stage; whole run SIGNOFF OPEN (29 pass; power goal 43.658 mW pending); DEF MD5 d786cbb0; clk latest 2.409 ns skew 0.242 ns
route,power_L1,c900f15,0.506,0.000,0.129,0,0,778367,44032,load gates and history write data to the written bank (RTL before the run and colour enables dropped a redundant term): power_mw 41.868 mW; clock trees 5.231 mW (slow table); clk latest 2.475 ns skew 0.268 ns
route,power_L2,824fadd,0.311,0.000,0.146,0,0,,,L1 with a tree slew aim of 200 ps (layout timer): clock trees 5.250 mW; clk skew 0.360 ns latest 2.643 ns; left out
route,power_L3,824fadd,0.652,0.000,0.143,0,0,,,L1 with the root gate at the centre of its loads (layout timer): clock trees 5.118 mW (vid_clk and tck trees 0.12 mW lower); clk skew 0.407 ns latest 2.821 ns; left out
route,power_L4,8b4947f,0.506,0.000,0.129,0,0,778367,44032,kept: same power table as L1; whole run with --record SIGNOFF FAIL on rtl (fixed by a retimed entry) and the stale power_mw pending row; DEF MD5 b18e132a
route,reset_tree_1_4,1a99dd0+,0.403,0.000,0.127,0,0,,,core reset tree built with its repeaters and held before repair: pins 4 to 7 buffers from the mux (1.3: 5 to 24); eco setup margin 0.35; slack and electrical only; cell area and count not recorded: sign-off checked slack and electrical only and the layout reports were replaced by later layouts
route,spare_I1,329e736,0.535,0.000,0.126,0,,,,RTL without twins and spare groups on the 1.3 reset tree: power_mw 41.568 mW; rtl structure equiv slack electrical power clocks pass; DRC and cell area not measured: sign-off ran only the seven checks above and the layout reports were replaced by I2
route,spare_I2,955ba4a,0.637,0.000,0.125,0,0,786845,44912,kept: new reset tree (4 to 7 buffers) and 36 spare groups of 17 cells: power_mw 41.525 mW; clock trees 5.089 mW; clk register skew 0.332 ns (missed); DEF MD5 97e49883; DRC and area from the whole sign-off run on this DEF (drc and router violations 0); area of standard cells (2424716 um2 with the 13 macros)
route,skew_I3,955ba4a+,0.476,0.000,0.141,0,,,,I2 with the tree builder's skew bounded to 0.25 ns (flow report): clk register skew 0.366 ns latest 2.425 ns; taken back; DRC and cell area not measured: no sign-off run (slack from the flow report) and the layout reports were replaced when I2 was rebuilt
eco,eco141_E1,4026fba-,0.567,0.000,0.138,,,,,metal-only change on the 1.4 database (flow report): 16 spares; synchronizer on a tck leaf beside the TAP; fanout 10 on the leaf and 9 on a reset net; taken back; overflow and DRC not measured (incremental route only)
eco,eco141_E2,4026fba-,0.567,0.000,0.138,,,,,leaves and reset nets with room; sign-off equiv and rtl fail on data_shift[20] (capture term without the hold select); frozen except names unmatched; signoff --only
eco,eco141_E3,4026fba,0.637,0.000,0.125,,,,,capture term with the hold select: frozen equiv rtl crossings slack electrical power sdc pass (signoff --only); power_mw 41.534 mW; 18 spares; own checks pass; DRC not run
eco,eco141_E4,6fcf748,0.567,0.000,0.138,,,,,buffer beside each long net's driver (flow report): 20 spares 55 nets
eco,eco141_E5,f979256,,,,,,,,E4 whole run with --record stopped after gatesim failed on scan chains of 855 and 857 flops (not balanced)
eco,eco141_E6,7cdb2ce,0.637,0.000,0.125,,0,786850,44912,kept: flag in chain 2 (855 to 856 flops); 21 spares 56 nets; whole run with --record SIGNOFF PASS 31 checks; frozen 3 added 3 removed 0 moved 0 resized 57 rerouted; power_mw 41.533 mW; DEF MD5 5fc3f2f9; overflow not measured (incremental route)
eco,release_1_4_1,c0efb6a,0.637,0.000,0.125,,0,786850,44912,release build on a clean checkout: base DEF MD5 97e49883 rebuilt; ECO DEF MD5 5fc3f2f9; SIGNOFF PASS 32 checks on the ECO configuration under the release bars; frozen 3 added 3 removed 0 moved 0 resized 57 rerouted; base make signoff SIGNOFF PASS 31 checks; overflow not measured (incremental route)
timing,grade130_layout_1_4,1b50074,-0.073,,0.134,,,786845,44912,final layout of release 1.4 timed at 7.69 ns in every mode at both corners (make path-classes): 17 endpoints under +0.10 ns in three classes; tns not summed by the class script; overflow and DRC not applicable (no new layout)
layout,grade130_A,e32eb3b,0.185,0.000,0.127,0,0,,,first build at 7.69 ns with the SRAM balance of 1.4: clk register skew 0.443 ns; area and cells not kept (the next build overwrote the folder)
layout,grade130_B,d37ba8b,0.347,0.000,0.134,0,0,802997,45886,study: SRAM offset -0.40 ns; register skew 0.347 ns
layout,grade130_C,d37ba8b,0.347,0.000,0.134,0,0,803175,45902,study: B with useful skew 0; register skew 0.338 ns
layout,grade130_D,d37ba8b,0.319,0.000,0.136,0,0,810594,46196,study: B with skew bound 0.25 ns; register skew 0.298 ns
layout,grade130_E,d37ba8b,0.340,0.000,0.140,0,0,802823,45714,study: B with early-register buffers at the tree stage (window 0.22 ns); register skew 0.308 ns
layout,grade130_F,d37ba8b,0.322,0.000,0.147,0,0,809420,46035,study: D with buffers (window 0.18 ns); register skew 0.281 ns
layout,grade130_G,d37ba8b,0.330,0.000,0.147,0,0,806818,45737,offset -0.50 ns; bound 0.25 ns; window 0.20 ns; register skew 0.193 ns; whole run with --record: 130 MHz SIGNOFF PASS 30 checks; 120 MHz SIGNOFF FAIL on power_mw 43.771 against 43.0 (goals); core power 25.707 mW (typical; 120 MHz)
layout,grade130_H,d37ba8b,0.365,0.000,0.138,0,0,813432,47148,study: offset -0.50 ns; three rounds of buffers (window 0.15 ns) chased the latest arrival: 1118 buffers; register skew 0.371 ns; dropped
layout,grade130_I,d37ba8b,0.367,0.000,0.134,0,0,802507,45672,study: offset -0.50 ns; no bound; window 0.18 ns; register skew 0.302 ns
layout,grade130_J,48c2381,0.268,0.000,0.134,0,0,806134,46011,study: I with buffers on extracted wires (window 0.25 ns; 261 buffers); register skew 0.285 ns; core power 24.730 mW
layout,grade130_K,48c2381,0.352,0.000,0.134,0,0,806196,46041,study: I with buffers on extracted wires (window 0.27 ns; 180 buffers); register skew 0.299 ns; core power 24.718 mW
layout,grade130_L,48c2381,0.264,0.000,0.140,0,0,802750,45742,kept: offset -0.40 ns; no bound; windows 0.18 and 0.27 ns (6 and 0 buffers); register skew 0.223 ns; core power 24.456 mW
signoff,record_1_5,04feb27,0.881,0.000,0.129,0,0,802750,45742,build L; whole run of each configuration with --record: 120 MHz SIGNOFF PASS 30 checks (power_mw 42.463; setup at 8.33 ns); 130 MHz SIGNOFF PASS 30 checks (power_mw 45.773; setup +0.241 ns at 7.69 ns); final DEF MD5 fbd0e7ca
signoff,release_1_5,4031e04,0.881,0.000,0.129,0,0,802750,45742,release build on a clean checkout: final DEF MD5 fbd0e7ca as the record run; SIGNOFF PASS under the release bars on both configurations (31 checks each; setup +0.241 ns at 7.69 ns; power_mw 42.463 and 45.773 mW); own checks 0 failed; hand-off read-back fits at both grades
layout,compact_A,1e0d462,0.276,0.000,0.134,0,0,795326,44992,compact derivative first floorplan (gaps 48 and 56 um; density 0.62; SRAM offset -0.25 ns; routed setup repair to 0.35 ns); sign-off --only: power_mw 42.520; IR drop 1.33% (a channel row's VDD rail without strap vias); commit is the flow's first commit with the figures of the time
layout,compact_B,1e0d462,-0.167,,,3,,,,A without the placer's timing repairs: global route overflowed 3 edges and setup -0.167 ns there; stopped before detailed routing so tns hold drc area and cells were not taken
layout,compact_C,1e0d462,0.387,0.000,0.134,0,0,795368,44992,A with routed setup repair to 0.45 ns; power_mw 42.522; IR drop report written over by F's
layout,compact_D,1e0d462,0.424,0.000,0.110,0,0,800081,45459,C with slack spent on area in placement and repair; power_mw 42.848: left out
layout,compact_F,1e0d462,0.398,0.000,0.143,0,0,805888,,C with rows within 0.5 um of a halo cut; IR drop 0.46%; power_mw 43.124; cell count not kept (folder reused)
layout,compact_E,1e0d462,0.482,0.000,0.136,0,0,796538,45247,F with power weighed in placement (weight 1); power_mw 42.161; clock wires 10% shorter; whole sign-off run 29 passed failing goals (power) and record (no row yet)
layout,compact_G,1e0d462,0.477,0.000,0.112,0,0,801720,45622,F with power weight 2; power_mw 42.466: left out
layout,compact_H,1e0d462,0.425,0.000,0.123,0,0,801455,45687,F with power weight 3; power_mw 42.350: left out
layout,compact_J,1e0d462,,,,0,0,,,E with the routed early-register window at 0.29 ns; idle 0.878 mW and register skew 0.299 ns by own checks; no sign-off run so slack area and cells not taken: left out
layout,compact_K,1e0d462,0.458,0.000,0.136,0,0,800270,45532,E with SRAM clock offset -0.10 ns; power_mw 42.114
layout,compact_M,1e0d462,0.531,0.000,0.088,0,0,786918,44173,E with routed and extracted hold margins 0.10 and 0.06 ns; power_mw 42.025
layout,compact_N,3eba38d,0.451,0.000,0.085,0,0,790414,44442,K and M: kept; power_mw 41.970; IR drop 0.46%; idle 0.880 mW; register skew 0.226 ns; final DEF MD5 a2a6de23
layout,compact_O,3eba38d,0.461,0.000,0.081,0,0,792820,44733,N with the tree's hold margin at 0.06 ns; power_mw 42.019: left out
layout,rows32_A,578d901,0.173,,,3,,,,long-screen derivative first floorplan (gaps 80 and 80 um; channels 170 um; history offset -0.65 ns); setup at the tree stage; global route 3 gcells over on Metal2 in the hash-to-west gap; stopped before detailed routing so tns hold drc area and cells were not taken
layout,rows32_B,578d901,0.662,,,1,,,,A with the hash-to-west gap at 100 um and history offset -1.05 ns; setup at the tree stage; 1 gcell over beside hash_head[1]; not routed
layout,rows32_C,578d901,0.356,0.000,0.127,0,0,,,B with the gap at 120 um; routed without violation; sign-off --only: setup +0.292 hold +0.100 power_mw 44.224 IR 0.458%; spare reach 491.9 um failed; area and cells not taken
layout,rows32_D,d7704a0,,,,1,,,,C with spare groups in inclusive regions and routed repair to 0.45 ns; 1 track over at the lower channel's east mouth; not routed
layout,rows32_E,d7704a0,,,,1,,,,D with strap offset 30 um; 1 track over at the corridor's east edge; not routed
layout,rows32_F,d7704a0,,,,4,,,,D with strap offset 45 um; 4 tracks over where straps cross the lower channel; not routed
layout,rows32_G,d7704a0,0.384,0.000,0.068,0,0,,,strap offset 60 um and channels 180 um; sign-off --only: setup +0.340 hold +0.141 power_mw 44.724; trst_n without its port buffer; idle 0.979 mW; register skew 0.452 ns; area and cells not taken
layout,rows32_H,b06b79d,-0.530,,,1,,,,G with pixel pins and ungated registers beside the root gate and port buffers held; setup at the tree stage; 1 track over at the east mouth; not routed
layout,rows32_I,b06b79d,0.384,0.000,0.147,0,0,,,gap between the history columns 100 um; history offsets bank by bank; spare reach 240 um; register skew 0.358 ns; area and cells not taken
layout,rows32_J,b06b79d,0.384,0.000,0.147,0,0,,,I with two rounds of early-register buffers after routing; sign-off --only: setup +0.391 hold +0.143 power_mw 46.518 IR 0.488%; idle 0.819 mW; register skew 0.270 ns; skid buffer 818 um from its pins (floorplan rule failed)
layout,rows32_K,e452020,0.363,0.000,0.128,0,0,,,pixel pins below the hash column again; sign-off --only: setup +0.372 hold +0.135 power_mw 45.173; idle 0.945 mW; register skew 0.272 ns; whole run: clock slew at the typical corner 237 ps on 3838 pins
layout,rows32_L,e452020,,,,10,,,,K with the skid buffer held beside the root gate and pixel pins with it; 10 tracks over in the hash-to-west gap; not routed
layout,rows32_M,e452020,0.300,0.000,0.121,0,0,,,L with the hash-to-west gap at 140 um; idle 0.904 mW; register skew 0.504 ns; left out
layout,rows32_N,e452020,,,,1,,,,K with early-register buffers of size 4 at the tree stage; 1 track over at the lower channel's east mouth; not routed
layout,rows32_O,e452020,,,,1,,,,N with 10% of Metal3 in reserve; same edge over; not routed
layout,rows32_P,e452020,,,,1,,,,K with early-register buffers of size 2 at the tree stage; same edge over; not routed
layout,rows32_Q,727a74a,0.238,0.000,0.147,0,0,,,K's tree with every early-register buffer sized to 4 in the routed repair; bank 2 read path short of its lead; not signed off
layout,rows32_R,727a74a,0.326,0.000,0.122,0,0,825510,47878,Q with history offsets of banks 0 to 2 0.15 ns earlier: kept; whole sign-off run --record: setup +0.328 hold +0.121 power_mw 44.790 IR 0.531%; SIGNOFF FAIL on rtl alone (faults passed when run again after the held-input bench took the product's macro); idle 0.847 mW; register skew 0.272 ns; final DEF MD5 148a7457; cells exclude fill
layout,rows32_S,67f1bf3,,,,1,,,,R's flow on the RTL with the BIST request path mended; 1 track over on bank 5's pin row where a clock trunk jogged on Metal2; not routed
layout,rows32_T,67f1bf3,,,,1,,,,S with clock nets on Metal3 to Metal5; 1 track over at bank 5's south-east corner; left out; not routed
layout,rows32_U,67f1bf3,-0.820,,,22,,,,S with each bank's capture registers and collar held in front of its pins; placement wns; 22 edges over at the regions' east edges; left out
layout,rows32_V,67f1bf3,-1.687,,,564,,,,U with the regions reaching 180 um beyond each bank; placement wns; 564 tracks over on 490 edges; left out
layout,rows32_W,67f1bf3,0.238,0.000,0.130,0,0,,,S with the lower channel at 185.6 um and its pin edges 0.8 um into a gcell row; sign-off setup; bank 0 read +0.214 ns
layout,rows32_X,67f1bf3,0.415,0.000,0.124,0,0,828791,48203,W with banks 0 and 2 0.15 and 0.10 ns earlier; sign-off setup and hold; cells over 826000 um2
layout,rows32_Y,a0a3134,0.418,0.000,0.077,0,0,818514,47012,X with hold margins 0.10 and 0.06 ns: kept; whole sign-off run --record SIGNOFF PASS: power_mw 45.062 IR 0.464%; idle 0.882 mW; register skew 0.271 ns; final DEF MD5 2f99cf74; cells exclude fill
layout,block_1_7,c29980e,0.963,0.000,0.116,0,0,800863,45601,16-row block on the mended RTL with 1.5's flow; sign-off at 120 MHz (130 MHz: setup +0.323); power_mw 42.446 and 45.759; idle 3.4% at both grades; final DEF MD5 a58b2190; faults passed alone on b1b8358
layout,compact_1_7_A,f213d41,0.478,0.000,0.075,0,0,,,1.6's flow on the mended RTL; clock slew 158 ps against 150 ps on 56 pins behind one early-register buffer of size 1
layout,compact_1_7_B,67f1bf3,0.481,0.000,0.075,0,0,792403,44739,A with early-register buffers sized to 2; power_mw 42.066 against 42.0; idle 0.895 mW
layout,compact_1_7_C,b1b8358,0.495,0.000,0.067,0,0,,,B with hold margins 0.08 and 0.04 ns; power_mw 42.068; left out
layout,compact_1_7_D,b1b8358,0.389,0.000,0.060,0,0,,,B with the SRAM lead at -0.05 ns; power_mw 42.022; left out
layout,compact_1_7_E,b1b8358,0.284,0.000,0.039,0,0,,,B with no SRAM lead; power_mw 41.510; banks 4 and 6 read at +0.318 and +0.296 ns; left out
layout,compact_1_7_F,3ff084e,0.412,0.000,0.075,0,0,793631,44700,B with a lead of -0.10 ns on history banks 4 and 6 alone: kept; power_mw 41.951; idle 0.856 mW; register skew 0.284 ns
