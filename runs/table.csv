run,commit,stage,wns_ns,tns_ns,hold_ns,overflow,drc,cell_area_um2,note
R01,82c21bd,synthesis,,,,,,545000,depth 80 chosen
R02,0794512,placement,-0.555,-49.9,,0,,,3x3 grid; bank3 to assignment binds
R02b,284e5b2,placement,0.493,0.000,,0,,,queue fix and scan_en setup exception
R03,284e5b2,clock tree,0.288,0.000,0.050,,,777476,insertion 2.67 ns; loop registers off schedule
R04,96061fa,route+ECO,0.039,0.000,0.032,0,0,779327,routed clean; ECO figures partly annotated
R05,d690d32,sign-off,-0.297,,-0.012,0,0,779327,first sign-off; net names fixed in finish
R06,19dae10,sign-off (ECO 2),-0.220,,met,0,0,779757,complete clock parasitics in the ECO
R07,9613a3d,route+ECO (flow only),0.216,,-0.028,0,0,779659,committed scripts; not signed off
R08,fe9f069,sign-off (whole),-0.220,,0.001,0,0,779757,first whole run; R06 database; recorded
R09,3d396a8,route+ECO (rebuild from CTS),0.174,,0.008,0,0,,corner-scaled SPEF; leaf split; timing group only
R09b,3d396a8,two ECO rounds on R09 route,0.142,,0.004,0,0,782197,tree rebalanced; timing group and skew table pass
R10,d0c1528,rebuild after RTL fixes (timing groups only),,,,0,,791158,setup and hold met at sign-off; 4 electrical and 13 clock-slew pins; DRC not run
R11,d0c1528,last fix pass + whole sign-off,-0.092,-0.292,0.024,0,0,791947,clock slew met; 3 electrical pins; skew 0.684 insertion 2.703
R12,4f9754b,setup round + whole sign-off,0.059,0.000,0.027,0,0,792853,SIGNOFF OPEN (electrical 10 pins); skew 0.719 insertion 2.740
R13,a45b558 (with a placement grid),global route (stopped),,,,9668,,,sequencer register grid pulled lanes north; dropped
R14,a45b558,route+ECO+close (flow only),0.332,0.000,0.018,0,0,,closing rounds clean; skew 0.648 insertion 2.710 loop regs 0.210 early
R15,d728446 and df8b653,route+ECO+close (window gate; two finishes),0.021,0.000,0.031,0,,789376,skew table PASS then 0.153 ns FIFO pin miss; clock-pin slew fail fixed (clkgroup); partial sign-off
R16,ef50260,route+ECO+close + whole sign-off,0.041,0.000,0.032,0,0,789380,SIGNOFF PASS (29); skew 0.493 insertion 2.682 worst scheduled pin 0.088
R17,f2480c3,clean make signoff (S9 fix),0.154,0.000,0.031,0,0,787333,SIGNOFF FAIL on record only (power and excepted endpoints moved with S9; renewed in c0dbe21); own checks and views pass; skew 0.368 insertion 2.653
R18,c0dbe21,clean make signoff + release run,0.154,0.000,0.031,0,0,787333,SIGNOFF PASS (30) and release SIGNOFF PASS; own checks and views pass; same database as R17; skew 0.368 insertion 2.653 worst scheduled pin 0.086
R19,be7ded0,ECO of release 1.1 on the R18 build,0.424,0.000,0.033,0,0,787393,SIGNOFF FAIL on electrical (fanout 5 nets and 1 net at 317 fF) and record (no ECO row); frozen and goals pass; cells added 104 removed 106 nets rerouted 355; own checks pass
R20,c477306 (ECO stages at 31f179b),clean make signoff with the release 1.1 ECO,0.211,0.000,0.030,0,,,release 1.0 rebuilt exactly (127ea035); ECO closing rounds still repairing after 5 rounds (9 3 2 2 1 drivers: two patch cells legalized 380 um from their registers); no sign-off run
R21,7269671 (sign-off at 5248e61),clean make signoff with the release 1.1 ECO + release run,0.200,0.000,0.030,0,0,787762,SIGNOFF PASS (31) and release SIGNOFF PASS on the ECO configuration; 8 own checks and views pass; release 1.0 rebuilt exactly (127ea035); 6 closing rounds; cells added 122 removed 106 moved 0 resized 0 nets rerouted 399; skew 0.367 insertion 2.651 worst scheduled pin 0.083; 13 clock nets rerouted (clock-pin slew 129 ps)
R22,6ca5f00 (+ plan scripts of 60144ed),release 1.1 timed at 7.8125 ns and the grade plan,-0.321,-1.968,0.030,,,,plan: 12 setup endpoints fail in func at the slow corner (11 busy_reg to lane_time; control store to enable[6]); hold and shift pass; 8 sizes in place and 3 buffers planned; goals set before the ECO
R23,992f490 (tries from 60144ed),grade ECO on R21's release 1.1 + sign-off --record,0.129,0.000,0.030,0,0,787827,SIGNOFF PASS (30) on the last try; tries: buf_8 halfway stopped at -0.076 ns; clock-only hold rerouted 102 nets and rewired 5 clock nets; wires kept through the global route's end: 23 nets rerouted and 0 clock nets rewired
R24,303fd81 (grade at 992f490/15c558b; sign-off at b9e8604),clean make signoff with the 128 MHz grade + release run,0.129,0.000,0.030,0,0,787827,SIGNOFF PASS (31) and release SIGNOFF PASS on the grade configuration; 8 own checks and views pass; releases 1.0 (127ea035) and 1.1 (c0405988) rebuilt exactly; grade 0eb9587e as R23; 1 closing round; cells added 3 removed 0 resized 8 moved 0 nets rerouted 23; 0 clock nets rewired; power ratio 9.6% at 128 MHz
R25,b398448 (revised at 10eea30 and 015ffd9),spare plan on release 1.2's routed database,0.129,0.000,0.030,,,787827,plan: 148 modules of 17 spares and 5 ties (3256 cells 38131 um2 4.6% of cell area); reach 150 um; 5952 of 6695 registers under the per-root leaf rule; 415 nets freed; goals cells_added 3108 and nets_rerouted <= 1155 set before the release build
R26,10eea30 to 5a12ac2 (scratch and dev builds on R24's),spare stage trials + dev sign-off and rehearsal,0.128,0.000,0.018,0,0,825958,8 stage trials (long tie nets: 116 shorts; freed nets without guides; 10 antenna misses on freed nets over 300 um; one at 297 um); dev sign-off found grid/IR (spares unconnected) and one tie net split by extraction; fixed; record rows taken
R27,63cacee (ff to 1879a49/015ffd9/5a12ac2 during release 1.0 and 1.1 stages),clean make signoff with the spare cells + release run,0.128,0.000,0.018,0,0,825958,SIGNOFF PASS (31) and release SIGNOFF PASS on the spare configuration; 8 own checks and views pass; releases 1.0 (127ea035) 1.1 (c0405988) 1.2 (0eb9587e) rebuilt exactly; 1.3 96ee3c86; 1 closing round; cells added 3108 removed 0 resized 0 moved 0 nets rerouted 1084 (goal 1155); 0 clock nets rewired; 1 tie net mended after extraction
R28,5a12ac2 (copy of R27's build),spare rehearsal: metal-only inverter pair and spare flop on a leaf + scratch sign-off groups,0.128,0.000,0.018,0,0,825958,frozen (base layers kept) equiv lvs drc antenna routing electrical parasitics clocks slack all PASS (SIGNOFF PARTIAL by design); skew table PASS (0.369/0.190; insertion 2.655); 6 nets rerouted; no cell placed moved or added; spare stage rebuilt to the same 96ee3c86
R29,5d87a9f to 310c8bc (first layout),flow at 7.8125 ns + spare plan and stage + both sign-off runs + own checks,0.157,0.000,0.032,0,0,823410,new RTL (S11 to S15) and one flow run for the 128 MHz grade; both configurations passed every check but record (figures of the old releases); skew table FAIL at 5 bank 0 pins (A_CLK 0.209 B_CLK 0.183 write_data 0.153 off target) whose taps hang on a routed-slow tree node; own checks otherwise pass (hold 1.22% power 9.3% macro hold and gate check pass)
R29,4145c00 to 4465195 (released layout),schedule stage + spare plan and stage + records + make signoff + release runs,0.276,0.000,0.027,0,0,823837,schedule stage raised 2 taps and bypassed 8 group buffers (10 nets); SIGNOFF PASS (30) at 128 MHz and at 120 MHz (setup 0.797); skew 0.461/0.309 worst scheduled pin 0.096 insertion 2.655/2.122; 132 spare modules 2904 cells 6542 of 6695 registers within reach; 0 clock nets rewired by the spares
R30,4145c00,clean make spare-layout (reproduction of R29's layout),0.276,0.000,0.027,0,0,823837,every database equal to R29's (flow final ecfb003a; released 35c81d62); GDS equal but for the stream dates; 4575 s of stages beside R29's sign-off
R31,9739f74 (R29's build),spare rehearsal on release 1.4: metal-only inverter pair and spare flop on a leaf + scratch sign-off groups,0.276,0.000,0.027,0,0,823837,frozen (base layers kept) equiv lvs drc antenna routing electrical parasitics clocks slack all PASS (SIGNOFF PARTIAL by design); skew table PASS (0.461/0.309; worst scheduled 0.096; insertion 2.655); 7 nets rerouted; no cell placed moved or added
R32,347a586 to bf86fb8,release 1.5 first layout: reset tap + flow at 7.8125 ns + spare plan and stage + records + make signoff,0.078,0.000,0.031,0,0,826528,both configurations 29 of 30: electrical FAIL u_ingest.ram_addr[9]_reg/Q 336.1 fF (limit 300) that the closing rounds skipped (bracketed name); own checks all pass (insertion 2.680 skew 0.482 reset order control store +0.050 at fast); a first start without the tap's 2.0 ns bound was stopped in routing
R33,4b9cecb to 5d141a9,closing-round fix: 7_eco to 13_finish on R32's stages + records + make signoff,0.116,0.000,0.020,0,0,826329,SIGNOFF PASS (30) at 128 MHz and at 120 MHz (setup 0.153); own skew table FAIL insertion clk_smp 2.739 (limit 2.7) under far clk_vote tree buffers; other nine own checks pass (reset order control store +0.721/+0.279/+0.070); 8_close needed six rounds (limit raised to 8)
R34,cdebbd2 (records at cce4910),schedule stage moves far tree buffers: 8_schedule to 13_finish on R33's stages + records + make signoff,0.113,0.000,0.020,0,0,827101,SIGNOFF PASS (30) at 128 MHz and at 120 MHz (setup 0.161); ten own checks pass: insertion clk_smp 2.696 (limit 2.7) skew 0.458/0.222 worst scheduled 0.104 hold 1.22% power 9.5%/9.8% reset order control store +0.721/+0.279/+0.070; 7 clk_vote buffers moved and 68 nets rerouted; released layout of release 1.5
R35,745fcf6,clean make spare-layout (reproduction of R34),0.113,0.000,0.020,0,0,827101,flow final 8dd038c9e2ee1e6f and released b46c56440601537a equal to R34; stages in one invocation from an empty build folder; sign-off not run again
R36,0999127 to 061d3ff,release 1.6: clk_scan without its port buffer + trunks end before the tap: 5_cts to 13_finish on R34's placement + records + make signoff twice,0.051,0.000,0.037,0,0,824890,SIGNOFF FAIL then OPEN (29 passed) at 128 and 120 MHz: electrical item port_buffers fails on clk_scan (tool: row in tb/pending); eleven own checks pass: insertion clk_smp 2.629 func and 2.633 shift (R34 2.696 and 2.844) skew 0.373/0.233 worst scheduled 0.098 hold 1.04% power 9.4%/9.7% reset order control store +0.802/+0.326/+0.097; spare reach 5899 of 6695; a first start without the trunk end put back was stopped in routing
R37,7fc0fa9,clean make spare-layout (reproduction of R36),0.051,0.000,0.037,0,0,824890,flow final 1c52c120d53a9fab and released 62165306ae26174a equal to R36; stages in one invocation from an empty build folder (4460 s); sign-off not run again
R38,be1c4af,clean make spare-layout (release 1.6 again) + make antenna-strict,0.051,0.000,0.037,0,0,824890,flow final 1c52c120d53a9fab and released 62165306ae26174a equal to R36; strict antenna deck on its GDS: FAIL 18 markers on 4 gates (u_result_fifo.u_fifo_lo.u_macro behind A_ADDR[8] at 235.3 and u_result_fifo.read_data[40]_reg at 200.3 against 200); sign-off not rerun
R39,5081adc,release 1.7 first layout: macro diodes from 6_route to 13_finish + records,0.009,0.000,-0.016,0,0,839300,strict antenna deck PASS with no marker; sign-off records fail output_hold shift fast on ro_data[63] by 0.016 ns (5 of 74 outputs): the closing rounds picked the output budgets' reference pins on estimated wires
R40,fe0387c to ea6f219,release 1.7: macro diodes + closing rounds read the constraints again after the SPEF: 8_close to 13_finish on R39 + records + make signoff,0.009,0.000,0.015,0,0,840534,SIGNOFF OPEN (29 passed) at 128 and 120 MHz: electrical item port_buffers on clk_scan still fails (tool: row kept); twelve own checks pass: antenna-strict no marker; insertion clk_smp 2.642 func 2.645 shift; skew 0.402/0.205; worst scheduled 0.083; hold 0.88%; power 9.4%/9.7%; IR 0.73%; reset order control store +0.716/+0.284/+0.075; 3693 diodes; spare reach 5743 of 6695
R41,6f3df93 to 99a86ec,seven-sink leaves + clk_scan buffer before the clk_link test mux: make spare-layout from an empty folder (twice) + records + make signoff,0.141,0.000,0.004,0,0,848941,SIGNOFF PASS (29 passed) at 128 and 120 MHz; electrical 19 of 19; own checks of 99a86ec pass; insertion clk_smp 2.656/2.661 clk_link 2.005/2.116; skew 0.501/0.221; worst scheduled 0.100; reset order control store +0.500/+0.167/+0.011; strict antenna 8 markers at 200.68; spare reach 6419 of 6695 with FIFO 0 of 92 (per-root check fails)
R42,uncommitted,schedule stage eases balance cells above leaves among the latest (300 um reach),-0.559,,0.031,,,,stopped before closing round 3: round 2's design-wide repair_design inserted 40 buffers in 36 nets
R43,uncommitted,the same with the 150 um reach,,,,,,,ended by the machine's stop in closing round 2
R44,c9e3fd2,make eco from an empty folder + schedule stage of R43,-1.810,-9.884,0.013,,,,8_close equal to R41 (b435df7d05f2a08f); schedule stage's closing rounds stopped in round 4 (setup -0.604 then -1.810 ns after repair_design)
R45,f878ab8,closing rounds strengthen only drivers over a limit: 8_close + 8_schedule on R44,0.134,0.000,-0.010,,,,8_close settled in 3 rounds (setup +0.157 flow's figure); 8_schedule failed: drivers over the slew limit in every round (1 2 3 1 3 11 14) after 8 rounds
R46,b14936f,make spare-layout on R44's stages + make release-own,,,,,,,databases equal to R41's; own checks: hold share 0.97%; power ratio 9.3%; utilization 53.0%; skew table and reset order as R41's; spare reach FAIL 276 outside; stricter antenna deck not finished
R47,c53dbf2 to 45c8dc9,ease stage (balance cell above the FIFO write side's leaves; locked edit and closing rounds) on R41's stages: make eco + make spare-layout from an empty folder + make signoff + make release-own,0.086,0.000,0.006,0,0,850128,SIGNOFF PASS (30 passed) at 128 and 120 MHz (120 MHz after a first run FAIL on record: setup 0.086 vs recorded 0.341 on the reset tap bound into the FIFO write enable; records renewed); views read back; power ratio 9.3%/9.6%; own checks 11 of 12 pass; spare reach FAIL 183 outside: FIFO 0 (was 92); over: frame 66 (8) smp mux 13 (0) link mux 4 (2) assign 4 (3); insertion clk_smp 2.647/2.652 clk_link 2.005/2.116; skew 0.491/0.221; worst scheduled 0.096; hold share 0.98%; reset order control store +0.500/+0.167/+0.011 FIFO >= +0.204; strict antenna 8 markers at 200.7
