run,date,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cell_area_um2,note
synth_first,2026-12-20,synthesis,9,0,,,,5803,"ten engines, 36946 cells; estimate of the layout"
cts_trunk,2026-12-20,clock tree,,,,,,,"own trunk with leaf trees only: core clock 144 to 498 ps, gated trees 95 to 170 ps below their taps against 51 to 74 ps free"
cts_balanced,2026-12-20,clock tree,29,0,10,,,7715,"gate copies by tap and delay buffers: groups 357 to 382 ps, port registers -13 to +14 ps of the mean; estimated wires"
grt_m6_wall,2026-12-20,global route,17,0,10,730,,7793,"653 of the 730 tracks on M6 at x 100 to 110 um, where tile 1's seed store and fail log close M2 to M4"
grt_upper_reserve,2026-12-20,global route,40,0,10,0,,7793,"no reserve on M5 to M7; 15 tracks over before repair, none after"
route_macro_access,2026-12-20,detailed route,,,,0,,,"stopped: 552 pins of the four seed stores on no M4 track (DRT-0073)"
route_first,2026-12-20,final,78,0,7,0,0,7803,"first routed block, extracted; signoff_first below"
signoff_first,2026-12-20,sign-off slack,164,0,-21,0,0,7803,"hold fails in shift mode at u_tap.tdo after a lockup latch; rst_fabric_n without a port buffer"
route_wall_rtl,2026-12-20,detailed route,,,,0,48,,"new RTL: 48 router violations left, all at x 102 to 104 um between tile 1's macros"
final_channel,2026-12-20,final,93,0,8,1,0,7803,"6.5 um channel between each tile's fail log and seed store; shift-mode hold repair; port buffers"
signoff_second,2026-12-20,sign-off slack,161,0,6,1,0,7803,"slack and electrical pass in every mode and corner"
signoff_clocks,2026-12-20,sign-off clocks,,,,1,0,7803,"port registers 21 ps from the mean at most (limit 47), clock slew 22 ps at TT; mean core clock 283 ps at SS"
signoff_whole_first,2026-12-20,sign-off,161,0,6,1,0,7701,"SIGNOFF FAIL: 9 checks, 8 of them from clock nets named after their buffers"
signoff_whole_second,2026-12-20,sign-off,80,0,8,1,0,7701,"SIGNOFF FAIL: ir (VDD 2.82%, VSS 4.82%), structure (ahb_htrans[0]), record"
ir_grid,2026-12-20,sign-off ir,,,,0,0,7663,"feed points along each bump's footprint, M8 and M9 straps 2.0 um every 6 um: VDD 1.73%, VSS 1.36%"
signoff_whole_third,2026-12-20,sign-off,121,0,7,1,0,7663,"SIGNOFF PASS, recorded; own checks pass on the routed netlist"
signoff_clean,2026-12-20,sign-off,121,0,7,1,0,7663,"make signoff on a clean checkout of 8b3f742: SIGNOFF PASS, 29 checks, record within its bar; every own check passed"
rebuilt_before,2026-12-20,final,135,0,8,,0,7663,"layout of the earlier sign-off rebuilt for comparison: worst setup scan_in[0] to u_ahb.ahb_hresp on core_clk (flow extraction)"
place_scan_clocks,2026-12-20,placement,129,0,,,,,"TAP's flops head chain 0 from scan_in[0]; scan ports on the clock of their chain's end"
final_scan_clocks,2026-12-20,final,159,0,8,5,0,7656,"worst setup an engine's mt_addr path in func, capture and mbist; 39 shift-mode hold buffers, 48 before"
signoff_timing_first,2026-12-20,sign-off timing,160,0,7,5,0,7656,"slack, electrical, clocks, sdc, constrained, exceptions pass; worst setup tdo in shift, mt_rdata[482] in the other modes"
signoff_whole_fourth,2026-12-20,sign-off,160,0,7,5,0,7656,"SIGNOFF PASS, 28 checks, recorded; IR VDD 1.64%, VSS 1.28%; 81.8 mW; die area goal met"
signoff_release,2026-12-20,sign-off release,160,0,7,5,0,7656,"SIGNOFF PASS with the release bars, 29 checks, record within its bar; DRC draws of seeds 2 to 4 clean too"
signoff_release_clean,2026-12-20,sign-off,160,0,7,5,0,7656,"make signoff on a clean checkout of deeec38: SIGNOFF PASS, 29 checks, record within its bar; every own check passed; 2,075 s"
synth_1g3_first,2026-12-20,synthesis,-8,,,,,,"1.3 GHz grade at 769 ps: 37503 cells; estimate of the layout, latest path an engine's mt_addr register to its port"
grt_1g3_first,2026-12-20,global route,-48,-525,10,2,,7738,"worst setup test_mode through the fabric reset bypass into u_ahb (flow SDC only; sign-off holds test_mode); core_clk +4.6 ps; SLVT 6.4%"
final_1g06_derived,2026-12-20,final,101,0,9,,0,7651,"1.06 GHz grade with 28.3 ps setup uncertainty (3% of 943): synthesis 36967 cells, worst the mt_addr counter of g_engine[3]"
final_1g3_preview,2026-12-20,final,31,0,7,2,0,7771,"false path from test_mode in the flow; no Vt recovery: SLVT 3487 cells (6.8%), 2511 of them on paths above 100 ps"
grt_1g3_vt_logic,2026-12-20,global route,25,0,10,0,,7777,"Vt recovery on logic cells only: SLVT 1459, 1177 above 100 ps, nearly all SLVT scan flops left by repair; M4 keeps 10%: no overflow"
grt_1g3_vt,2026-12-20,global route,28,0,10,0,,7782,"Vt recovery on registers too: SLVT 60 (0.1%), 1 above 100 ps"
signoff_1g3_frozen,2026-12-20,sign-off frozen,,,,,,,"frozen fails: fast grade's die 312.552 x 63.45 um against 312.444 x 63.18, each sized by the floorplan from its own netlist; outline now fixed (CORE_SIZE)"
final_1g3,2026-12-20,final,30,0,7,0,0,7735,"fixed outline: pins, die and macros as release 1.0; SLVT 166 (0.3%), 35 above 100 ps; hold buffers 5.6%"
final_1g06,2026-12-20,final,142,0,8,0,0,7670,"1.06 GHz grade rebuilt with the shared changes: SLVT 0, hold buffers 4.7%"
final_1g06_tdo,2026-12-20,final,142,0,8,0,0,7670,"same layout as final_1g06: make mode-paths finds tdo -70 ps in shift (u_tap.tdo behind three repair buffers and a slew buffer); the flow saw 1400 ps for it, shift leaves 350 ps"
cts_1g3_vt_floor,2026-12-20,clock tree,27,,10,,,,"stopped by the Vt recovery's whole-design check: setup 26.856 against a floor of 27.124 ps; 1 ps of setup now allowed"
final_1g06_release11,2026-12-20,final,109,0,8,0,0,7670,"tdo and scan_in[0] at the shift share in the flow: tdo +136.2 ps in shift; SLVT 0; hold buffers 6.0%"
final_1g3_release11,2026-12-20,final,22,0,7,0,0,7735,"tdo +114.5 ps in shift; worst mt_rdata[469] to an engine's read register; SLVT 26 (0.1%), none above 100 ps; hold buffers 6.5%"
signoff_record_1g3,2026-12-20,sign-off,11,0,7,0,0,7736,"SIGNOFF PASS, 29 checks, recorded; frozen: no change of ports, pins, pin order or outline against the 1.06 GHz layout; IR VDD 2.10%, VSS 1.56%; 100.2 mW"
signoff_record_1g06,2026-12-20,sign-off,117,0,8,0,0,7671,"SIGNOFF PASS, 28 checks, recorded; IR VDD 1.89%, VSS 1.32%; 81.9 mW"
signoff_release11_clean,2026-12-20,sign-off,11,0,7,0,0,7736,"make signoff SIGNOFF_ARGS=--release on a clean checkout of 15980e2: SIGNOFF PASS with the release bars for both grades (28 and 29 checks, record within its bar), every own check passed; 4116 s on 15 cores; figures of the 1.3 GHz grade"
final_1g06_correlation,2026-12-20,final,109,0,8,0,0,7670,"final stage of final_1g06_release11 again with the constraints read after extraction: database equal byte for byte; input paths now below sign-off (mt_rdata[129] +153.1 against +155.6 ps); see runs/flow_signoff_correlation.rst"
final_1g3_correlation,2026-12-20,final,9,0,7,0,0,7735,"final stage of final_1g3_release11 again with the constraints read after extraction: database equal byte for byte; worst mt_rdata[469] +8.7 ps where release 1.1 read +22.3 and sign-off +10.7; port budgets had counted from a register 11.8 ps before the mean"
eco_trial_3,2026-12-20,eco,,,,18,,,"first ECO to global route: hold repair at 10 ps margin buffered 1265 release paths that meet hold; runs/eco_rev2.rst"
eco_trial_5,2026-12-20,eco,,,,57,,,"no hold repair before routing: 571 cells, overflow 57 tracks in tile 1 under fail log 1 (gates at the mean of their nets)"
eco_trial_7,2026-12-20,eco,109,0,8,0,0,,"gates anchored at MISR and response flops: 0 overflow, routed clean; lowered reserve"
eco_trial_8,2026-12-20,eco,109,0,8,0,0,,"nets named apart from cells; frozen: 571 added, 0 moved, removed or resized, 1276 nets rerouted (bound of the goal)"
eco_rev2_final,2026-12-20,eco,109,0,8,0,0,7723,"release 1.1's reserve: 571 cells, 0 overflow, 0 router violations; changed registers setup +306.1 ps, hold +8.3 ps; chains 355 to 357"
signoff_record_rev2,2026-12-20,sign-off,117,0,8,0,0,7723,"SIGNOFF PASS grackle_bist_rev2, 29 checks, recorded; frozen and goals: 571 added, 0 moved, removed or resized, 1303 nets rerouted; hold FF +7.9 ps on a new path; IR VDD 1.89%, VSS 1.32%; 82.0 mW"
ci_rev2_clean,2026-12-20,ci,,,,,,,".ci/run on a clean clone of 63d329b (revision 2 checks in CI) with an empty HOME: passed in 871 s at low priority, beside the recorded sign-off run"
signoff_release12_clean_1,2026-12-20,sign-off,,,,,,,"make signoff SIGNOFF_ARGS=--release on a clean checkout of f416fd2: both grades SIGNOFF PASS with the release bars and every own check, databases equal to release 1.1's; grackle_bist_rev2 SIGNOFF FAIL (gatesim, size, equiv, record): the synthesis of the patched RTL was never built before sign-off read it; its own checks passed; 5840 s"
signoff_release12_clean,2026-12-20,sign-off,117,0,8,0,0,7723,"make signoff SIGNOFF_ARGS=--release on a clean checkout of fe9070d (release 1.2): SIGNOFF PASS with the release bars for grackle_bist, grackle_bist_1g3 and grackle_bist_rev2 (29, 30, 30 checks), every own check; both grades' databases equal release 1.1's; hand-off packages equal the working build's; 5659 s on 15 cores; figures of revision 2"
ci_release12_clean,2026-12-20,ci,,,,,,,".ci/run on a clean clone of fe9070d with an empty HOME: passed in 1045 s at low priority beside the clean release run"
power_rev2_breakdown,2026-12-21,power,,,,,,,"make power-breakdown REVISION=rev2 on signoff_record_rev2: cells 35.17 mW (clock tree 8.08, flops 19.58 of which clock pins 14.34, hold 1.23, ports 1.69, other 4.48), macros 46.82 mW; runs/power_rev2.rst"
power_rev2_vt_swap,2026-12-21,power,,,,,,,"make power-vt-swap REVISION=rev2: cells 35.167 mW as routed, 34.398 with flops and clock gates in RVT, 34.057 with the clock buffers too, 33.519 with every cell"
cts_power_release11,2026-12-21,clock tree,86,,10,,,,"make power-estimate on release 1.1's 1.06 GHz clock-tree database with revision 2's activity: cells 35.36 mW (clock buffers 8.32, flops 19.57, hold 0.75, ports 2.12, logic 4.50), the base of the attempts below"
cts_rev3_a,2026-12-21,clock tree,21,,10,,,,"revision 3 attempt 1 (Vt): RVT in synthesis, RVT scan flops and clock buffers, Vt recovery SL to L and L to R; leaves BUFx4 to BUFx12f, cluster 30, 40 um: cells 33.98 mW est. (clock buffers 8.48, flops 18.70, hold 0.47); 3797 hold buffers"
cts_rev3_b,2026-12-21,clock tree,50,,10,,,,"attempt 2 (clock tree): leaves BUFx4 and BUFx6f only, 50 um, RVT balance buffers: cells 32.60 mW est. (clock buffers 7.20)"
cts_rev3_c,2026-12-21,clock tree,41,,10,,,,"attempt 2: as b with cluster 40, 60 um: cells 32.42 mW est. (clock buffers 6.97)"
cts_rev3_d,2026-12-21,clock tree,40,,10,,,,"attempt 2: as c with cluster 50: cells 32.38 mW est.; the builder keeps about 18 sinks a leaf, so no gain over c"
cts_rev3_e,2026-12-21,clock tree,35,,10,,,,"attempt 2: leaves BUFx4 alone, cluster 40, 60 um: cells 32.01 mW est. (clock buffers 6.53, 948 buffers); 4154 hold buffers; kept"
cts_rev3_f,2026-12-21,clock tree,13,,10,,,,"attempt 3 (size recovery): e with repair_timing -recover_power 100 above the 20 ps margin: cells 31.93 mW est., setup 34.9 to 13.0 ps; rejected"
cts_rev3_g,2026-12-21,clock tree,7,,10,,,,"attempt 3 (wire length): e with placement density 0.75: cells 31.82 mW est., setup 7.1 ps at the tree; rejected"
final_rev3_1,2026-12-21,final,40,0,8,0,0,,"revision 3 first routed layout (settings of e, 26 spare clusters, version ties): 0 overflow, 0 router violations; cells 32.44 mW est. with the extraction"
signoff_rev3_first,2026-12-21,sign-off,51,0,8,0,0,7687,"make signoff-grade REVISION=rev3 on final_rev3_1: SIGNOFF FAIL only in goals (power 78.88 mW against 77.0) and record (no row yet); every own check passed: scan shift 32 of 32, macro BIST IDCODE 3047b001, floorplan with 26 spare clusters and 8 version ties, equivalence of placed and routed netlists"
power_rev3_breakdown,2026-12-21,power,,,,,,,"make power-breakdown REVISION=rev3 against revision 2: cells 35.17 to 32.06 mW (clock tree -1.79, flops -0.97, hold -0.42, logic -0.28, ports +0.26, spares +0.07); flop clock pins 13.81 mW; runs/power_rev3.rst"
correlation_rev3,2026-12-21,correlation,51,,,,,,"make correlation REVISION=rev3: references within 0.3 ps of the mean, 20 paths 1.9 to 20.6 ps below sign-off, PASS; release 1.1's order on the same layout puts the core clock's reference 5.5 ps off the mean (correlation-fails)"
signoff_record_rev3,2026-12-21,sign-off,51,0,8,0,0,7687,"SIGNOFF OPEN grackle_bist_rev3, 28 checks passed, recorded; open: goals (power 78.88 mW, goal 77.0, in signoff/pending); setup +51.3 ps, shift +91.7 ps, hold FF +7.6 ps, SS +28.9 ps; IR VDD 1.66%, VSS 1.27%; port skew 19.2 ps"
ci_rev3_clean,2026-12-21,ci,,,,,,,".ci/run on a clean clone of 48edc97 (CI with revision 3, pytest from the distribution) with an empty HOME and the system Python: passed in 1201 s at low priority beside the clean release run"
signoff_release13_clean,2026-12-21,sign-off,51,0,8,0,0,7687,"make signoff SIGNOFF_ARGS=--release on a clean checkout of d93105e (release 1.3): SIGNOFF PASS with the release bars for grackle_bist, grackle_bist_1g3 and grackle_bist_rev2 (29, 30, 30 checks), databases equal to release 1.2's; grackle_bist_rev3 SIGNOFF FAIL in goals alone (power 78.877 mW against 77), 29 passed, record passed, every own check passed, layout equal to the recorded one; hand-off packages equal the working build's; 8058 s on 15 cores; figures of revision 3"
vt_modes_fails_rev3,2026-12-21,clock tree,,,,,,,"make vt-modes-fails REVISION=rev3: the mode check stops on revision 3's clock-tree database timed in func at 700 ps (setup -193.5 ps), as it must"
synth_rev3_gated,2026-12-21,synthesis,,,,,,,"revision 3 with 61 clock gates in the RTL: 35742 cells, 11408 registers (37181 cells before), the hold muxes of 1819 flops gone"
place_rev3_gated,2026-12-21,placement,131,0,,,,7040,"gated revision 3: 32 chains of 356 to 357 flops, starting utilization 50.9% against 52% (the outline is release 1.1's)"
cts_rev3_gated_a,2026-12-21,clock tree,15,0,10,,,,"macro gates on their macros' trunk buffers, 102 gates on taps (36 copies), 406 delay buffers balance 110 groups (113 for 42 before); the Vt recovery stopped: setup 15.458 against its floor of 15.461 ps with no tolerance, the worst path (sys_boot_valid) below the margin"
cts_rev3_gated_b,2026-12-21,clock tree,15,0,10,,,7608,"a with a tolerance of 0.5 ps and the floor of 20 ps for paths that no mode times: 1089 SL to L, 3110 L to R, 19 SLVT; modes func 11.8, shift 64.4 ps, hold 10.0; hold buffers 5.42%; workload estimate with the stage's own activity: cells 29.92 mW, macro views 1.30 mW"
final_rev3_gated,2026-12-21,final,31,0,7,0,,7719,"global route -110 ps on its estimate before repair, 20.2 after, no overflow; final setup 30.7, hold 6.8 ps, 15 SLVT with none above 100 ps of slack, port registers -26.3 to +24.3 ps of the mean at SS"
signoff_rev3_gated_first,2026-12-21,sign-off,56,0,7,0,0,7617,"first whole run of the gated layout: 27 passed; rtl could not read the fail FIFO's memory cell ($mem_v2) after the per-entry gates; goals failed on the pending row and record on release 1.3's figures; power 47.885 mW; own checks all passed"
final_rev3_gated_b,2026-12-21,final,52,0,7,1,,7623,"FIFO entries as separate registers, Vt tolerance 1 ps: clock stage 392 delay buffers for 108 groups, setup 23.8 ps, hold buffers 5.46%; global route 2 tracks over the adjusted capacity at first and 1 after repair (M4 at x 130 um by the south edge, with free tracks on the edge), detailed route 0 violations; final setup 51.7, hold 6.8 ps, 16 SLVT with none above 100 ps of slack"
signoff_record_rev3_gated,2026-12-21,sign-off,63,0,7,1,0,7623,"make signoff-grade REVISION=rev3 SIGNOFF_ARGS=--record on 63697cf: SIGNOFF PASS, 29 checks, 16 figures recorded; power 47.959 mW (goal 55.0); scan-sim, mbist-sim 3047b001, reset checks, floorplan (110 items with the macro gates), scan clocks, targets, port skew, mode paths and equivalence passed; the correlation check failed on one shift path (scan_in[0] to u_tap.tdo, flow 3.3 ps above sign-off)"
power_breakdown_rev3_gated,2026-12-21,sign-off,,,,,,,"make power-breakdown on signoff_record_rev3_gated against release 1.3's revision 3: macros 46.82 to 18.30 mW, cells 32.06 to 29.66 mW, flop clock pins 13.81 to 11.48 mW"
ci_rev3_gated,2026-12-21,ci,,,,,,,".ci/run on a clean clone of 63697cf with an empty HOME: passed in 1235 s at low priority beside the recorded run"
signoff_release14_clean,2026-12-21,sign-off,63,0,7,1,0,7623,"make signoff SIGNOFF_ARGS=--release on a clean checkout of c9e224d (release 1.4): SIGNOFF PASS with the release bars for grackle_bist, grackle_bist_1g3, grackle_bist_rev2 and grackle_bist_rev3 (29, 30, 30, 30 checks); the first three's databases equal release 1.3's and revision 3's the recorded run's; every own check passed but revision 3's correlation (scan_in[0] to u_tap.tdo, flow 3.3 ps above sign-off); hand-off packages equal the working build's; 7999 s on 15 cores; figures of revision 3"
eco_rev4_final,2026-12-21,eco,1,0,7,0,0,7623,"make final REVISION=rev4 on revision 3's routed database: 14 spare gates and 3 spare ties connected, 35 nets with new pins, 32 routed on M2 to M4 with every other net held (no overflow, 0 router violations, 523 um, 538 vias); flow setup +1.0 ps (kind[1] to bus_rdata[25]), fault flop D +171.5 ps setup, +88.7 ps hold; runs/eco_rev4.rst"
release14_rebuild,2026-12-21,final,,,,,,,"make final for both grades, revision 2 and revision 3 on a clean checkout of c9e224d (release 1.4) on this machine, 13 minutes: the reference of the released databases for the runs below, release 1.4's own clean run folder being gone"
signoff_record_rev4,2026-12-21,sign-off,17,0,7,0,0,7623,"make signoff-grade REVISION=rev4 SIGNOFF_ARGS=--record: SIGNOFF PASS, 29 checks, 16 figures recorded; frozen 19 of 19, nets rerouted 32 (goal 35), cells added, removed, moved, resized 0; setup +17.0 ps, shift +92.6, hold SS +26.6, FF +6.5 ps; power 47.960 mW; IR VDD 1.34%, VSS 0.93%; port skew 19.9 ps; every own check passed, the correlation among them (shift path +1.1 ps); revision 3's rebuilt databases equal release14_rebuild's"
ci_rev4_clean,2026-12-21,ci,,,,,,,".ci/run on a clean clone of 1b762ed with an empty HOME, alone on the machine: passed in 851 s on 15 cores (three lanes, make -j 3); release 1.4 took 1235 s beside a sign-off run"
signoff_release15_clean,2026-12-21,sign-off,17,0,7,0,0,7623,"make signoff SIGNOFF_ARGS=--release on a clean checkout of c369000 (release 1.5): SIGNOFF PASS with the release bars for grackle_bist, grackle_bist_1g3, grackle_bist_rev2, grackle_bist_rev3 and grackle_bist_rev4 (29, 30, 30, 30, 30 checks); the four released levels' databases equal release14_rebuild's, revision 4's the recorded run's (GDS apart from time stamps) and its hand-off package too; every own check passed but revision 3's correlation (+3.3 ps); 15910 s on 15 cores; figures of revision 4"
synth_first_e6,2026-12-21,synthesis,0,0,,,,4570,"six-engine derivative, first synthesis: 29312 cells, 9220 flops; at 52% and 5:1 a core of 290.952 x 58.32 um, die 292.032 x 59.4 um (17346.7 um2)"
grt_e6_pins_beside_seed,2026-12-21,global route,21,0,10,2,,,"first RTL, controllers' pins beside the seed stores (13.4 a micron in one-engine tiles): overflow 3 tracks, 2 after repair, at tile 1's south edge and beside the centre; port registers -17.6/+25.5 ps"
grt_e6_pins_over_tiles,2026-12-21,global route,9,0,10,0,,,"first RTL, pins over every whole tile: overflow 7 then 0; port registers -27.5/+35.1 ps; func -30.1 ps in the mode check after the Vt recovery; stopped"
grt_e6_pins_one_engine,2026-12-21,global route,-29,0,10,2,,,"first RTL, pins over the one-engine tiles only: overflow 4 then 2; controller 1's port registers on both sides of its seed store, +55.1 ps from the mean; func -43.3 ps; stopped"
grt_e6_tiles_by_area,2026-12-21,global route,20,0,11,2,,,"first RTL, tiles sized by cell and macro area (one-engine tile 44.7 um): overflow 2 then 2; func -23.6 ps in the mode check; stopped"
synth_freeze_e6,2026-12-21,synthesis,2,0,,,,4547,"frozen RTL with the drop-counter fix: 29253 cells, 9156 flops, 51.9% in the fixed outline"
grt_e6_freeze,2026-12-21,global route,21,0,11,0,,,"frozen RTL, pins beside the seed stores: no overflow at first or after repair; port registers -19.7/+21.8 ps"
route_e6_freeze,2026-12-21,detailed route,38,0,7,0,0,,"frozen RTL: 0 router violations; flow setup +37.6, hold +7.3 ps after the final extraction; synthesis to GDS in about 5 minutes on 8 threads"
cts_e6_ahead_of_gates,2026-12-21,clock tree,42,0,8,,,,"same placement with CLOCK_BALANCE_AFTER_GATES=0 to the routed database: 229 delay buffers on the full-rate clock, 0.572 mW; standard cells 23.469 mW (flow estimate, TT, workload activity of its routed netlist)"
cts_e6_behind_gates,2026-12-21,clock tree,38,0,7,,,,"the derivative's setting: 18 delay buffers on the full-rate clock (0.048 mW) and 196 behind gates (0.201 mW); standard cells 23.166 mW (flow estimate, TT)"
e6_first_pass,2026-12-21,sign-off,56,0,7,0,0,6115,"make signoff-grade REVISION=e6 on c7ccf8e: 28 checks passed, record open (no recorded run yet); setup +56.3, shift +75.4, hold SS +30.0, FF +7.1 ps; port skew 19.4 ps; power 41.16 mW (revision 4 47.96); IR VDD 1.02%, VSS 1.11%; every own check passed, correlation among them; 33 min"
ci_e6_clean,2026-12-21,ci,,,,,,,".ci/run on a clean clone of 7c4c51a with an empty HOME, alone on the machine: passed in 1092 s on 15 cores (four lanes, make -j 4, sign-off -j 5 a lane); the derivative lane finished first and the 1.06 GHz lane last"
signoff_record_e6,2026-12-21,sign-off,56,0,7,0,0,6115,"make signoff-grade REVISION=e6 SIGNOFF_ARGS=--record on the tree of 2d1a03c: SIGNOFF PASS, 28 checks, 16 figures recorded, the same layout and figures as e6_first_pass; every own check passed; 37 min"
released_rebuild_9fe3d4b,2026-12-21,layout,,,,,,,"the five released levels rebuilt from RTL to the hand-off package on the tree of 9fe3d4b with the derivative's settings in the shared scripts: every one of the 5 x 23 views equals signoff/released_views.txt (release 1.5); 1778 s"
signoff_release_bars_e6,2026-12-21,sign-off,56,0,7,0,0,6115,"make signoff-grade REVISION=e6 SIGNOFF_ARGS=--release on the tree of 9f5def0: SIGNOFF PASS with the release bars, 29 checks, record among them; every own check passed; 35 min"
ci_e6_final,2026-12-21,ci,,,,,,,".ci/run on a clean clone of 1c83bbd with an empty HOME, alone on the machine: passed in 995 s on 15 cores (four lanes)"
e6_goals,2026-12-21,sign-off,,,,,,,"signoff run signoff/grackle_bist_e6.toml --only placement,bench,goals with its own --out, on the recorded layout of the derivative with the outline goal in its locked limits: goals 2 of 2 (die_area_um2 17346.7 at most 17347, bench_march_cycles 40960 at most 41000)"
signoff_release16_clean,2026-12-22,sign-off,56,0,7,0,0,6115,"make signoff SIGNOFF_ARGS=--release on a clean checkout of 4671b37 (release 1.6): SIGNOFF PASS with the release bars for grackle_bist, grackle_bist_1g3, grackle_bist_rev2, grackle_bist_rev3, grackle_bist_rev4 and grackle_bist_e6 (29, 30, 30, 30, 30, 29 checks); every figure equal to its recorded run; the five released levels' 23 views each equal release 1.5's list; every own check passed but revision 3's correlation (+3.3 ps); 12990 s on 15 cores (layouts 862 s two at a time, sign-off 12128 s three levels at a time with -j 5), against a predicted 8100 s; figures of the derivative"
released_add_e6,2026-12-22,layout,,,,,,,"the derivative's 23 views from signoff_release16_clean appended to signoff/released_views.txt (scripts/released_views.py add); released-views passes on that build and released-views-fails fails on one moved DEF cell"
ci16_clean,2026-12-22,ci,,,,,,,".ci/run on a clean clone of 5fb2ff2 with an empty HOME, alone on the machine: passed in 1120 s on 15 cores (four lanes, make -j 4, sign-off -j 5 a lane)"
core_reset_rev4,2026-12-23,simulation,,,,,,,"make core-reset-sim and core-reset-sim-fails REVISION=rev4 (and e6, the same counts): 4,144 cases at each of core 943 ps / fabric 2.5 ns, 943 ps / 40 ns and 10 ns / 2.5 ns, 0 failed with the link; without it 650, 4,144 and 0 failed, each on sys_fault[2] and CFG_FAULT; longest ERROR window after the release 14.75 ns (rated) and 52.25 ns (10 ns core), reads at 5 core plus 8 fabric cycles forwarded"
layout_link_rev4_a,2026-12-22,final,49,0,7,0,0,7627,"revision 4 laid out afresh from its RTL with the link: routed clean, flow setup +49.3 ps, hold +7.3 ps; chain_16 ended on u_boot_list.u_collar.bist_active, so check-scan-clocks failed (mbist scan_out[16] has no timed path)"
signoff_record_rev4_link_a,2026-12-22,sign-off,55,0,7,0,0,7627,"make signoff-grade REVISION=rev4 SIGNOFF_ARGS=--record on layout_link_rev4_a: 28 passed, gatesim failed on two runs because the source copy was rebuilt by another make call during the run (the same bench and seed pass when repeated); check-scan-clocks and correlation failed"
layout_link_rev4,2026-12-23,final,54,0,9,0,0,7610,"second layout with SCAN_TAIL_HELD: chain_16 ends on the collar's running flop, check-scan-clocks passes in all four modes; flow setup +54.0 ps, hold +9.2 ps, core clock 516.5 ps at SS, tck 237.0 ps"
signoff_record_e6_link,2026-12-23,sign-off,58,0,8,0,0,6166,"make signoff-grade REVISION=e6 SIGNOFF_ARGS=--record, the derivative with the link: SIGNOFF PASS, 28 checks, every own check passed; shift +85.9 ps, port skew 17.2 ps, 41.40 mW, IR VDD 1.09% VSS 1.41%; 19 min for the sign-off command"
signoff_record_rev4_link,2026-12-23,sign-off,73,0,9,0,0,7610,"make signoff-grade REVISION=rev4 SIGNOFF_ARGS=--record on layout_link_rev4: SIGNOFF PASS, 29 checks; shift +91.4 ps, port skew 23.5 ps, 47.99 mW (goal 55.0), IR VDD 1.17% VSS 0.87%; every own check passed but the correlation (six shift paths, flow up to 6.3 ps above sign-off)"
release17_layouts,2026-12-23,layout,,,,,,,"make -j 2 layout-rev3 layout-base layout-rev4 layout-rev2 layout-1g3 layout-e6 on a clean clone of 3813875: 523 s; the four levels of release 1.5 equal its 23 views each, revision 4 and the derivative equal their recorded runs' 23 views each"
signoff_release17_rev4,2026-12-23,sign-off,73,0,9,0,0,7610,"make signoff-grade REVISION=rev4 SIGNOFF_ARGS=--release on the clean clone of 3813875 (release 1.7): SIGNOFF PASS with the release bars, 30 checks, record 18 of 18; own checks passed but the correlation (six shift paths up to 6.3 ps above sign-off); 1303 s"
signoff_release17_e6,2026-12-23,sign-off,58,0,8,0,0,6166,"make signoff-grade REVISION=e6 SIGNOFF_ARGS=--release on the clean clone of 3813875 (release 1.7): SIGNOFF PASS with the release bars, 29 checks, record 18 of 18; every own check passed; 987 s"
released_add_link,2026-12-23,layout,,,,,,,"signoff/released_views.txt: the rows of grackle_bist_rev4 and grackle_bist_e6 dropped (scripts/released_views.py drop) and their 23 views each from the release 1.7 runs added; released-views passes on both builds"
ci17_clean,2026-12-23,ci,,,,,,,".ci/run on a clean clone of 18758ee with an empty HOME, alone on the machine: passed in 522 s on 15 cores (four lanes), the core-reset sweep of revision 4 with its failing case and of the derivative among the checks"
rev3_slack_rebuilt,2026-12-23,sign-off,63,,7,,,,"signoff run --only slack on revision 3 rebuilt from this tree (views equal release 1.4's): 84 of 84 items, setup +63.2 ps, hold +6.5 ps; make correlation against it: one shift path +3.3 ps above sign-off (listed miss)"
rev4_slack_rebuilt,2026-12-23,sign-off,73,,9,,,,"signoff run --only slack on revision 4 rebuilt from this tree (views equal release 1.7's): 84 of 84 items, setup +72.9 ps, hold +8.8 ps; make correlation against it: six shift paths +3.6 to +6.3 ps above sign-off (listed misses)"
rev4_signoff_spef,2026-12-23,correlation,,,,,,,"make correlation on revision 4's routed database with sign-off's SS.spef of rev4_slack_rebuilt in place of the flow's SPEF, shift: the ten paths -0.3 to +0.9 ps from sign-off, verdict passes; the gap lies in the parasitics"
ci43_clean,2026-12-23,ci,,,,,,,".ci/run on a clean clone of 25e785f with an empty HOME, alone on the machine: passed in 750 s on 15 cores (four lanes), listed-misses-fails among the checks"
signoff43_clean,2026-12-23,sign-off,,,,,,,"make signoff on a clean clone of 25e785f with an empty HOME: exit 0 in 6698 s on 15 cores (layouts 686 s, sign-off 6012 s, 3 levels at a time, -j 5); SIGNOFF PASS at all six levels, released views equal at all six; correlation failed on rev3 (1 path +3.3 ps) and rev4 (6 paths +3.6 to +6.3 ps), each failure a listed miss at its figure; every other own check passed"
