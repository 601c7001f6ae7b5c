run,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,note
synth_first,synthesis,,,,,,20593,"78,686 cells; 11,345 plain and 46 asynchronous-reset flops; 9,357 um2 of standard cells"
place_enable_net,global placement,,,,,,,"stopped after more than ten minutes in repair_design with one scan enable net of 11,378 loads"
place_first,detailed placement,-0.464,-1.379,0.004,0.099,,21958,"three AXI readies gated by the core reset miss by construction; all else at least +28 ps"
place_grown,detailed placement,-0.494,-4.196,0.002,,,21919,"grown RTL; walker outputs and the L1 valid path -37 to -60 ps besides the AXI readies"
place_repair,detailed placement,-0.011,-0.012,-0.012,0.099,,23993,"repair_timing added and the AXI reset retimed in the RTL; worst path 27 cells deep in u_relocate"
candidates,synthesis,,,,,,,"CANDIDATES 8: 72,016 cells, 16: 78,533 cells (plain script); default set to 8"
place_candidates8,detailed placement,0.000,0.000,-0.001,,,22939,"CANDIDATES 8: 88,698 synthesized cells, 94,474 placed instances, SLVT 3.2%"
scan_first,scan,-3.705,-3706.637,-0.005,,,,"CANDIDATES 8: 11,939 flops in 16 chains of 746 to 747, 7 lockup latches; slack before repair with the BIST state free; cell area 11,471 um2"
cts_scan_mode,clock tree,,,,,,,"CANDIDATES 16; stopped after 30 min in repair_timing: with scan_mode free, rst_n reached every flop's reset (5,572 endpoints, -602 ps)"
cts_balancing,clock tree,-0.368,-72.483,-0.384,,,,"CANDIDATES 16; the builder's delay chains put the AXI gate at 634 ps and hold at -452 ps before repair"
cts_first,clock tree,0.000,0.000,-0.018,,,,"CANDIDATES 8; delay chains removed, SRAM clocks buffered at the pin; 154 hold buffers; cell area 12,024 um2"
grt_first,global route,-0.000,-0.000,-0.025,0,,23512,"CANDIDATES 8; no overflow on M1 to M7; detailed route started, not finished"
route_first,detailed route,,,,0,34093,,"CANDIDATES 8; stopped in the second iteration: the first took 44 min and ended with 34,093 markers, most of them M2 end-of-line rules"
cts_port_gate,clock tree,-0.015,-0.045,-0.108,,,24190,"port register pass counted the AXI clock gate: AXI domain 140 ps late, 10,517 hold buffers at a 20 ps margin; rerun"
cts_port_arrival,clock tree,0.000,0.000,-0.018,,,23573,"114 port clock buffers, no port register of clk beyond 62.5 ps of the mean (placement parasitics); 267 hold buffers; 99,264 instances"
grt_second,global route,-0.001,-0.001,-0.026,0,,23603,"layer adjustments 0.60/0.45/0.30/0.20: M2 demand 200,803 (was 343,992); hold repaired without margin (23 buffers); 99,427 instances"
route_second,detailed route,-0.017,-0.068,-0.019,0,0,23603,"clean in six passes (23,740, 2,827, 1,788, 24, 2, 0 markers), about two hours with 10 threads, 35 GB peak; 829,928 um of wire"
eco_first,ECO,-0.017,-0.042,-0.019,0,,23603,"stopped: the ECO route assigned every net again and reached 1,237,387 markers and 40 GB at 30% of its first pass; final ran on the routed database"
eco_patches,ECO,-0.017,-0.042,-0.009,,,23603,"stopped: guides kept only on the changed nets, but the repair session wrote its database after extraction, which drops the router's patches; 1,240,967 markers at 30% of the first pass"
eco_second,ECO,0.007,0.000,0.010,0,124,23626,"repair at SS alone (34 slew buffers, 45 cells resized, 4 hold buffers) and at FF alone (9 hold buffers on the AXI reset paths removed, 267 added); setup and hold are each session's own corner; route of 628 nets: 1,383 markers after the first pass, 124 from the 3rd to the 17th (112 spacing markers that a new router session finds on the routed database, 12 shorts with kept wires), 420 at the 20th; stopped"
grt_corners,global route,0.020,0.000,0.006,0,,23610,"new grid (M9 6.4 um, M8 three pairs of 2.0 um); SS session: 61 slew violations with scan_mode free, setup margin 20 ps, -0.102 to +0.020 ns; FF session: 10 AXI reset hold buffers removed, 205 added, hold -0.010 to +0.006 ns; setup is SS alone, hold FF alone; 99,580 instances"
route_third,detailed route,-0.063,-0.219,0.001,0,0,23610,"14 threads, 81 min in the router, 37.5 GB peak; markers 23,596, 2,588, 1,704, 42, 5, 5, 0; setup at SS alone, hold at FF alone (+0.005 at SS); worst path BIST compare across the macro row"
eco_third,ECO,0.006,0.000,0.001,,1686,23615,"SS session: 78 slew violations (scan_mode free), 13 setup endpoints; FF session: no change; route of 117 nets stopped with DRT-0206 after the first pass (a flop resized in place kept its D net's wire); final ran on the routed database"
signoff_second,sign-off,-0.063,-0.193,-0.002,0,8,23610,"whole run on the routed database of this build (FINAL_FROM=6_route): FAIL, 24 passed; IR 1.41% VDD and 1.80% VSS; drc M9.W.5 on the 6.4 um M9 straps; setup -63.4 ps on BIST compare paths; slew 330 pins at SS; AXI reset paths in shift met"
grt_third,global route,0.020,0.000,0.010,0,,23655,"2.0 um M9 grid (commit bba581e), slew and cap margin 20%; SS session: 205 slew violations at the margin, setup -0.102 to +0.020 ns; FF session: 10 AXI reset hold buffers removed, 277 added, hold -0.027 to +0.010 ns; setup is SS alone, hold FF alone; 99,855 instances"
route_fourth,detailed route,-0.000,-0.000,-0.005,0,0,23655,"14 threads, 80 min in the router, 38.6 GB peak; markers 23,521, 2,471, 1,540, 26, 1, 1, 0; 826,154 um; setup at SS alone, hold at FF alone after the SS session's edits (-0.001 at SS before them); lost 20 ps of setup against global route (83 ps in the build before)"
eco_fourth,ECO,0.006,0.000,0.010,,274,23674,"SS session: 116 slew violations at the margin, 5 setup and 4 hold endpoints; FF session: 114 hold buffers; route of 494 nets stopped with DRT-1231 in its third pass (3,790 then 274 markers), on scan_enable_3 beside a new hold buffer; final ran on the routed database"
signoff_third,sign-off,0.002,0.000,-0.007,0,0,23655,"whole run on the routed database of the third whole build (FINAL_FROM=6_route, ECO route stopped with DRT-1231): FAIL, 25 passed; drc clean with the 2.0 um M9 straps (only the stale pending row failed); IR 1.48% VDD, 1.77% VSS; setup met; hold -6.8 ps SS, -2.9 ps FF on two scan-input paths; slew 45 pins at SS"
eco_fifth,ECO,0.003,0.000,-0.032,0,489,23674,"ECO route with the DRT-1231 retry (commit 7693d8a): the first attempt stopped in pass 2 on u_lookup.op[96]/SE as before, the retry in the same session cleared scan_enable_3 and ran 11 passes (369 markers from the fifth on); the short round (61 nets) ended at 489 markers; hold is the two-corner session's AXI reset reading"
eco_clean_first,ECO,-0.007,-0.007,-0.033,0,2,23674,"new marker round stage (commit 1f11da0): 129 signal and clock nets of the 489 markers cleared and routed again; markers 2441, 130, 52, 18, 18, 4, 4, 2, 2; two M6 markers at clock nets remain; 3,932 s"
signoff_fourth,sign-off,-0.024,,-0.002,0,2,23674,"whole run on the ECO database after the marker round (commit 1f11da0): FAIL, 25 passed; electrical, drc and IR (1.48% VDD, 1.77% VSS) pass; routing and lvs fail on one M6 short (clknet_0_clk_regs to net13194); slack at SS: setup -7.1 ps (BIST compare), shift port budget -23.9 ps, hold -2.1 ps; FF and TT met; utilization 49.99%, 12,201 um2 of cells"
grt_fifth,global route,0.003,,0.011,0,,,"fifth whole build (f9c92d8, FF session 39f3186), locked outline 263.52 x 176.04 um; SS session 1,089 s: setup margin 35 ps reached only +3 ps (u_relocate.level_q), hold +22 ps; FF session 822 s: 1,020 hold buffers at a 12 ps margin, hold +11 ps; 1,054,012 um (runs/build_fifth.rst)"
route_fifth,detailed route,,,,0,0,,"fifth whole build: 5,070 s, 36.1 GB peak; markers 22,232, 2,259, 1,187, 34, 1, 1, 0 (runs/build_fifth.rst)"
eco_fifth_build,ECO,0.006,0.000,0.010,,,,"fifth whole build (c664f3a): SS session read -42 ps on u_mbist.active_q to SRAM write data (FF hold buffers from global route), repaired to +6 ps; FF session 27 hold buffers; ECO route of 78 nets killed for memory at 49 GB in the stubborn-tiles pass, markers at 99 since pass 2 (runs/build_fifth.rst)"
signoff_fifth,sign-off,-0.042,,-0.001,0,0,,"whole run on the routed database of the fifth whole build (FINAL_FROM=6_route, commit 8a11258): FAIL, 26 passed; routing, lvs, drc, IR, goals (46,390.1 um2, aspect 1.49693) pass; setup -42.1 ps capture/SS, -20.3 ps l1_rsp_ready; hold -1.1 ps FF; shift output hold -7.7 ps FF; slew 0.455 ns at the reset synchronizers' SETN (runs/build_fifth.rst)"
grt_sixth,global route,0.036,0.000,0.014,0,,24093,"sixth whole build (e8fcc2e): four sessions; SS 396 s: 50 tie-high and 2 tie-low cells split, setup +35 ps, hold +21 ps; FF 355 s: 896 hold buffers; SS again 224 s: setup -77 -> +36 ps after the hold buffers; FF again 569 s: 1,936 hold buffers at 15 ps, hold +14 ps; wns is the third session's; 1,062,545 um; 104,111 instances (runs/build_sixth.rst)"
route_sixth,detailed route,0.000,0.000,,0,0,24093,"sixth whole build: 1,725 s, 36.1 GB peak; markers 13,847, 1,911, 1,063, 18, 3, 3, 0; 876,809 um; SS setup +0.3 ps, FF hold +3.3 ps in the ECO sessions (runs/build_sixth.rst)"
eco_sixth_first,ECO,0.000,0.000,0.003,,94,24093,"sixth whole build, ECO of 7ec7742: slew repair 2 buffers on its own estimate, no setup or hold edit; ECO route of 4 nets 1,082 s, 36.3 GB, 100 markers all at kept clock wires; marker round 1,175 s, 94 left; the router's checker at sign-off found none"
signoff_sixth_first,sign-off,0.001,,-0.001,0,0,24093,"whole run on the first ECO database of the sixth build: FAIL, 26 passed; routing, lvs, drc, IR (1.50% VDD, 1.53% VSS), goals pass; electrical: one scan enable net at 0.346 ns (limit 0.32) at 12 to 13 pins; slack: hold -0.64 ps at SS in shift on scan_in[5]; setup +0.6 ps at SS; 1,806 s, 12.5 GB"
eco_sixth,ECO,0.000,0.000,0.003,,94,24093,"sixth whole build, ECO of 01e9a07: 15 far loads of a scan enable net split to a BUFx12f on the routed parasitics, 2 slew buffers, 1 hold buffer at SS (scan_in[5]); ECO route of 8 nets 1,201 s, 36.2 GB; marker round 1,166 s, 94 markers at kept clock wires left"
signoff_sixth,sign-off,0.001,,0.003,0,0,24093,"release run, whole sign-off on the ECO database of the sixth build (01e9a07): PASS, 28 passed, pending empty; setup +0.61 ps SS, hold +3.29 ps FF, +20.0 ps SS; slew 0.302 ns worst; IR 1.50% VDD, 1.53% VSS; power 59.48 mW; 876,707 um; 1,902 s, 12.7 GB (runs/build_sixth.rst)"
scan_1_0_1,scan,-4.192,-4175.480,-0.008,,,23057,"release 1.0.1 build (df76694, stage inputs of release 1.0): timing not meaningful for u_mbist.active_q, whose output carries 372 loads and 360 fF unbuffered from the flop swap to the clock stage's repair (4.68 ns of slew); the paths to the SRAMs' write data give the -4.19 ns (doc/plan.rst, Next database change)"
cts_tree_1_0_1,clock tree before repair,-3.993,-3966.585,-0.133,,,23398,"release 1.0.1 build: the same net, not yet repaired; the clock stage's repair meets it (5_cts: wns 0.000 ns, hold 0.010 ns)"
final_1_0_1,final,0.001,0.000,-0.027,,,24093,"release 1.0.1 build: every figures line from placement to the final stage equal to a rebuild of release 1.0; final netlist and DEF byte for byte the same; 137.7 min of stages, 36.6 GB peak (runs/build_1_0_1.rst)"
signoff_1_0_1,sign-off,0.001,,0.003,0,0,24093,"release 1.0.1 build: PASS, 27 passed (lock not applicable in the clone's folder, passes in the checkout); setup +0.607 ps, hold +3.292 ps; runs/signoff.csv unchanged; 2,292 s, 10.9 GB; views: compare-views PASS 25,920 figures, none optimistic; release 1.0's models FAIL 6,067 figures (runs/views_1_0_1.rst)"
eco1_first_edit,ECO edit,,,,,,,"release 1.1 ECO, first cone set (boundaries matched by value alone): 475 cells added, 367 removed, 734 nets cleared on release 1.0.1's final database; equiv passed against its golden netlist, rtl failed on u_inval.sweep_scan_q (a boundary net with the core reset and an AXI address decode) and cascaded to 2,520 registers (runs/eco1_kind5.rst); dropped"
eco1_first_round1,ECO route,-0.055,-0.108,-0.027,0,169,24104,"first cone set, first round: SS session 5 hold buffers, FF session 27; ECO route of 1,250 nets and 22 nets in shorts; ways 0 and 1 kill registers -55 ps at SS from the SRAM through the new cones, unseen by the sessions since the new nets had no wires"
eco1_first_round2,ECO route,0.005,0.000,-0.027,0,155,24106,"first cone set, second round on the routed first round: 6 slow-load splits, 4 slew buffers, 2 cells resized to a faster threshold voltage, setup -55 to +5 ps; ECO route 155 markers; stopped in the marker round when the cone fault was found"
eco1_edit,ECO edit,,,,,,,"release 1.1 ECO: 481 cells added (cone boundaries need equal values, each value in 256 patterns or more, and equal leaves), 367 removed, 736 nets cleared; rtl and equiv pass on the golden netlist before the layout"
eco1_round1,ECO route,-0.055,-0.108,-0.027,0,176,24104,"first round: SS session 5 hold buffers, FF session 27 (hold -7 to +10 ps); ECO route of 1,258 nets, 20 nets in shorts routed again; kill registers of ways 0 and 1 -55 ps at SS"
eco1_round2,ECO route,0.006,0.000,-0.027,0,74,24106,"second round on the routed first round: 6 slow-load splits, 4 slew buffers, 2 cells to faster VT, setup -55 to +5 ps; ECO route of 25 nets (48 min, 37.6 GB), 163 markers; marker round cleared 6 nets, 74 markers left, none with a signal net"
signoff_eco1,sign-off,0.006,,0.010,0,0,24106,"release 1.1 ECO database (signoff/stlb-eco1.toml): PASS, 29 passed, pending empty; setup +6.16 ps SS, hold +9.99 ps FF; frozen 7 of 7; cells added 523, removed 367, resized 1, moved 0, nets rerouted 1,652; IR 1.53%; 59.52 mW; 882,734 um; 2,693 s, 12.3 GB; views and compare-views PASS (25,920 figures), abstract pins and outline equal release 1.0.1's (runs/eco1_kind5.rst)"
release_eco1,sign-off,0.006,,0.010,0,0,24106,"make release on the release 1.1 ECO database: SIGNOFF PASS, 30 passed (record 23 of 23 within 2% of runs/signoff.csv); that is release 1.1"
build_1_1,make -j 3 signoff from an empty folder,,,,,,,"release 1.0.1 rebuilt byte for byte, SIGNOFF PASS 27, setup +0.607 ps, hold +3.292 ps; ECO final database byte for byte the signed-off release 1.1 one; stopped at the ECO edit (missing log folder, 4b34bff) and at the bad-abstract case (66772b7); ECO sign-off not run in this build; runs/build_1_1.rst"
build_1_1_second,make -j 3 signoff from an empty folder,0.006,,0.010,0,0,24106,"second attempt, commit a8f0e01 on a new machine: release 1.0.1 SIGNOFF PASS 27 (setup +0.607 ps, hold +3.292 ps), figures lines equal to the records; ECO stopped after its final stage (one sub-make run twice under -j 3, fixed in 7264451); continuation on 7264451: ECO SIGNOFF PASS 28 (lock n/a in clone), setup +6.157 ps, hold +9.985 ps, views and own checks pass; 5 h 52 min in two makes, router 36.9 GB (runs/build_1_1.rst)"
build_1_1_third,make -j 3 signoff from an empty folder,0.006,,0.010,0,0,24106,"release 1.1.1 commit 0ce0a9e, one uninterrupted make, exit 0, 6 h 10 min, router 37.1 GB, machine 37.9 GB: release 1.0.1 SIGNOFF PASS 27 (setup +0.607 ps, hold +3.292 ps); ECO SIGNOFF PASS 28 (lock n/a in clone, setup +6.157 ps, hold +9.985 ps); views and own checks pass; figures lines, stamps, netlists and DEFs equal to the second attempt (runs/build_1_1.rst)"
build_1_2_multicycle,clock tree (stopped in global route),-0.133,-6.540,-7.511,,,24476,"release 1.2 RTL, scan_en timed in the flow by an 8-cycle multicycle: at the AXI registers it moved the hold check 7.5 ns and the clock stage's repair chained hold buffers on scan_en (2,225 endpoints, 109,141 instances); replaced by a 6 ns path delay bound (b692028); runs/build_1_2.rst"
build_1_2,detailed route,-0.052,-0.409,-0.012,0,0,24580,"release 1.2 RTL and constraints (b692028), empty build folder, machine shared with simulations: clock tree met, global route repairs +22 ps (SS) and +29 ps after the FF hold repair, route clean with 107,993 instances; ECO stage, final stage and sign-off not reached in the session; runs/build_1_2.rst"
build_1_2,sign-off of the final database,0.009,0.000,0.006,0,111,24582,"release 1.2 (ECO route of 35 nets and a marker round on the same build, a544adb): SIGNOFF FAIL, 27 passed, clocks failed (port registers 69.5 ps from the mean clock arrival at SS against 62.5 ps, clock slew 75.9 ps at TT against 60 ps); setup +9.4 ps SS, hold +6.5 ps FF; drc is the router's 111 markers at kept clock and supply wires, the drc and routing checks pass; runs/build_1_2.rst"
build_1_2_second,detailed route,-0.134,-23.344,-0.005,0,0,24926,"release 1.2 with the parity and TAP reset mends and the clock stage's branch balancing (5cf0aac, 747d2fe), empty build folder: clock tree met with clk port registers -15.6 to +17.0 ps from the mean at SS and clock slew 28.4 ps at TT (placement parasitics); global route met in four sessions (SS +33 ps, FF hold +12 ps), no overflow; the fast session's first attempt crashed OpenROAD removing hold buffers after its route; route clean (0 violations), setup -134 ps on u_mbist.active_q to the write data, which lost its early launch to the branch balancing, and 285 endpoints below zero in all (relocation, refresh, SRAM write data and counters up to -101 ps); ECO stage and sign-off not reached in the session; runs/build_1_2_second.rst"
build_1_2_second,ECO route,-0.098,-2.938,-0.003,0,450,24935,"ECO sessions on the routed database (port-driven far-load split fixed in 32e1cda): estimate met (+7 ps SS, hold +10 ps FF) with 154 resized, 14 cloned and 37 hold buffers; ECO route of 467 nets in three attempts (DRT-1231 on two scan inputs, then 27 nets in shorts) 8,909 s, 450 router markers; 160 endpoints below zero, worst u_relocate -98 ps where the cloned and upsized cells' rerouted net grew to 92 ps of wire; runs/build_1_2_second.rst"
build_1_2_third_first,global route (stopped),-0.049,-0.323,0.020,0,,24650,"third release 1.2 build (one BIST mode flop per way, d26b504), empty build folder on a new machine: first SS session's repair met +35.6 ps on its placement estimate of 1,227 new slew buffers, -49 ps and 34 slew pins over the limit after the reroute; the session's gate stopped it"
build_1_2_third,global route,0.035,0.000,0.025,0,,24963,"stage inputs of cc9b6fc: five sessions (SS, FF, SS, FF, SS), two repair rounds each; last FF session's 1,864 hold buffers cost 46 ps at SS, met again by the last SS session (runs/build_1_2_third.rst)"
build_1_2_third,detailed route,0.035,0.000,-0.027,0,0,24963,"2,154 s, 38.1 GB, 14 threads; markers 23,430, 2,506, 1,213, 19, 1, 0; setup at SS equal to global route's; hold read with both corners loaded (FF alone -0.009 in the ECO session)"
build_1_2_third,ECO route,0.014,0.000,-0.022,0,367,24965,"SS session no edit (+37 ps, hold +25 ps on the routed parasitics), FF session 23 hold buffers (-9 -> +10 ps); ECO route of 46 nets in three attempts (DRT-1231 at u_regs.counter_q[111]/SE, then 4 nets in shorts), 3,792 s, 38.8 GB; hold read with both corners loaded; each corner alone: SS setup +13.6 ps, hold +24.1 ps, FF hold +10.1 ps"
build_1_2_third,final,0.014,0.000,-0.022,0,118,24965,"marker round cleared 7 nets (1,436 s), 118 markers none on a signal or clock net; final stage with fill, 724,952 instances; sign-off command started at 11:46 UTC"
