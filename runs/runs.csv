run,commit,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,note
synth_flat_spc8,38e0797,synthesis,-1125.5,-1856062.0,-12.4,,,38944.1,130772,"uncommitted RTL; one ABC run on the flat netlist; SS ideal clocks; area with the SRAMs"
synth_spc4,38e0797,synthesis,-1107.0,-1464408.7,-12.4,,,38623.7,130481,"uncommitted RTL; SAMPLES_PER_CYCLE 4; ABC per unit; SS ideal clocks; area with the SRAMs"
synth_spc8,38e0797,synthesis,-1107.0,-1465831.3,-12.4,,,40242.5,144395,"uncommitted RTL; SAMPLES_PER_CYCLE 8; ABC per unit; SS ideal clocks; area with the SRAMs"
synth_spc16,38e0797,synthesis,-1107.5,-1476551.7,-12.4,,,43406.6,170779,"uncommitted RTL; SAMPLES_PER_CYCLE 16; ABC per unit; SS ideal clocks; area with the SRAMs"
synth_bb97d7b,bb97d7b,synthesis,130.1,0.0,-12.4,,,37156.0,108520,"SS ideal clocks; area with the SRAMs"
place_d40f621,d40f621,placement,-187.8,-72013.6,,,,15400.8,116529,"SS with OCV, estimated wires; bounded repair at the worst endpoint; cell area without the SRAMs; global placement overflow 519.6 at its last routability pass"
synth_28ed538,28ed538,synthesis,127.6,0.0,-12.4,,,37133.4,108268,"SS ideal clocks; area with the SRAMs"
place_r2,28ed538,placement,-109.4,-30994.4,,,,15619.9,116292,"SS with OCV, estimated wires; flow of cd5dd69; cell area without the SRAMs"
place_hf_first,bdef78d,placement,,,,,,,,"stock timing-driven global placement at density 0.55; stopped after 90 min by check_setup on rst_n and presetn, no checkpoint"
place_hf_b,bdef78d,placement,-2855.1,-5674800.4,,,,18973.2,155912,"-105.5 ps outside winner_emit and planar_generator; ABC buffers removed, timing-driven global placement with those units cut, density 0.55; repair capped at 1,500 moves; flow uncommitted on f7069f9"
place_hf_c,bdef78d,placement,-2384.4,-5142964.7,,,,18582.2,153813,"-54.7 ps outside winner_emit and planar_generator; as place_hf_b with density 0.65 and net weights up to 5; repair to zero slack"
place_hf,bdef78d,placement,-2384.4,-5225032.1,,,,18601.7,153923,"-54.5 ps outside winner_emit and planar_generator (pred_ready), next -43.6 ps; settings of place_hf_c, repair to the 70 ps margin capped at 1,500 moves; SLVT 2.0%; RUDY congestion 1.11; make place at 4 threads"
ci_6cca6bc,6cca6bc,ci,-119.8,-29293.7,,,,15605.0,115715,"CI of the last landing; failed at the scan check (scan enable buffered as a 300-buffer chain) after 8962 s"
ci_b46ff14,b46ff14,ci,,,,,,,,"make ci on a clean clone, empty HOME, quick placement; passed in 34 min 45 s"
place_r3,6614e45,placement,-62.4,-1641.3,,0.193,,15556.3,116624,"flow 292a7e6 (density 0.65, net weights to 5, scan enable tree); worst recon_valid to planar_unit.group_data; clk group -20.3 ps (recon_ready); SLVT 1.4%; routability congestion 1.123; 8 threads"
place_r4,d420166,placement,-14.4,-21.3,,0.193,,15619.5,117209,"flow 292a7e6; north port registered; worst candidates.entry_bi from the west port tag; SLVT 1.9%; routability congestion 1.088; floorplan check passes; 8 threads"
route_r4,d420166,cts,-110.3,-53718.3,-41.1,,,16956.8,128334,"flow c280953; SRAM branch lead -83.6 ps, spread 13.2 ps at FF; 4392 hold buffers; no setup repair after the tree; 12 threads"
route_r4_grt,d420166,global route,,,,,,,,"flow c280953; 14 threads, no repair; not finished after 105 minutes in FastRoute maze rerouting (congestion); stopped by the end of the session"
ci_a4957a7,a4957a7,ci,,,,,,,,"make ci on a clean clone, empty HOME, quick placement; passed in 36 min 43 s"
place_r5,d420166,placement,-40.0,-1133.5,,,,15781.5,120371,"flow e9c4d35: density 0.5, clock port under the spine; worst planar_unit stage_two, -23.9 ps elsewhere; SLVT 2.1%; routability congestion 1.185; 12 threads"
route_r5,d420166,cts,-133.7,-98429.3,-34.6,,,17081.2,131089,"flow e9c4d35; SRAM branch 155 buffers, lead -34.1 ps, spread 17.6 ps at FF; 1147 hold buffers; skew inside the register tree (slow leaf, 5% derates on 470 to 625 ps insertion); 12 threads"
route_r5_grt,d420166,global route,-267.4,-182428.5,,0,,17081.2,131089,"flow e9c4d35, adjustments M2 0.4, M3 0.25, M4-M7 0.1; no overflow (trial with -verbose on the same database, 5 min 36 s); setup repair stopped after 20 min without an iteration line, stage rerun with PNR_GRT_REPAIR=0"
route_r5_drt64,d420166,detailed route,,,,,28044,,,"flow 8bb385a; 64 iterations requested; 0th iteration 34 min, 28044 violations, peak 43.8 GB; stopped in the 1st (21018 at 30%)"
route_r5_drt,d420166,detailed route,-217.4,-114686.7,-41.7,,3806,,131089,"flow 8bb385a with PNR_ROUTE_ITERATIONS=1 (two iterations, 25 and 32 min at 14 threads); setup and hold from signoff run (SS func, FF func); GDS and views written; signoff run fails (netlist name clash, LVS shorts, slack)"
place_r6,f941c48,placement,-24.3,-206.9,,,,15783.3,120322,"make signoff in a clean clone, 10 threads; bus ports in the synthesised netlist; 16 chains of 879 and 880 flops"
route_r6_cts,f941c48,cts,-183.6,-130111.3,-44.0,,,17186.6,132062,"SRAM branch lead -31.2 ps, spread 19.5 ps at FF; pclk delay line 26 buffers (731.2 against 605.1 ps at SS); shift-mode hold +15.0 ps after 88 buffers; 46 min"
route_r6_grt,f941c48,global route,-156.1,-179285.4,4.7,0,,17294.4,133039,"-220.2 ps before repair; setup repair on 353 of 3532 endpoints (876 resized, 736 Vt swaps); 102 hold buffers, 30 min of the stage's 45"
route_r6,f941c48,detailed route,-132.6,-103746.1,-65.3,,3940,17294.4,133039,"two router iterations (36 and 52 min at 10 threads, peak 45.2 GB); setup SS func and hold SS func from signoff run; shift hold -223.5 ps, removal -275.2 ps; ECO off"
place_r7,b2689d3,placement,-13.9,-30.9,,,,15624.3,118210,"make place in a clean clone, 8 threads, 50 min from synthesis; synthesis without opt_mem and opt_mem_widen (108,790 cells); chains end in clk; per-chain scan-enable tree; fitted RC; 16 chains of 879 and 880 flops"
route_r7_cts,82e7f3e,cts,-188.2,-71312.7,8.2,,,16815.3,127742,"designed register tree: skew 46.6 ps at SS (mean 469.4), gated and ungated means equal, port registers within 28.5 ps; SRAM lead 27.9 ps after legalisation (missed), 34 clock nets over 55 ps at SS (worst 107.4); pclk line 15 buffers within 4.3 ps at SS; 6,930 hold buffers at FF; 44 min; worst setup at SRAM gate enables"
route_r7_grt,4de3085,global route,-74.9,-43331.4,,0,,16860.7,127919,"-210.6 ps before repair; setup repair 2,111 resized (1,964 Vt), 106 buffers; hold repaired on placement estimates (2 buffers) then on the global routes (27); SLVT 4.5%; 54 min including 7 min pin access"
route_r7,4de3085,detailed route,-102.8,-41625.1,-1.0,,8,,127919,"router uncapped, 64 iterations, 197 min at 8 threads, peak 44.2 GB; flow extraction at SS/TT/FF func, hold +22.7/+14.3/-1.0 ps; ECO repair off; not signed off"
cts_t10,bac10c8,cts,-180.0,-31071.0,,,,,,"trial on route_r7 placement, 8 threads, 30 min: per-SRAM lead (4 L1 stores, corner map, line buffers 2 to 4 cells later), skew 50.8 ps at SS, SRAM input hold 17.1 ps at FF, 6819 hold buffers; line buffer gates -21 to -60 ps, orig_gate -192.5 ps"
route_r7_signoff,bac10c8,sign-off,-102.2,,-1.4,,8,16861,,"signoff run -j 6 on route_r7 final block (ECO repair off), 68 min: SIGNOFF FAIL; drc passes; open electrical (88 slew pins at SS), slack (output setup -30.7 ps, hold -1.4 ps FF), clocks (14 pins 74.6 ps at TT), routing (8 M4 spacing)"
port_gates_t10,4eb35b9,cts,-182.7,-34833.1,14.6,,,,,"port_gates.tcl on cts_t10 tree: orig_gate ENA -189.4 -> +114.1 ps, skid and entry gates positive; 3 min, 3 threads"
hold_trim_t10,9784961,cts,-189.4,-33029.3,14.8,,,,,"trim_hold_cells then unshare_hold_cells on cts_t10 tree: 116 cells trimmed, failing endpoints 1309 -> 1241; 3 min 43 s"
route_r8_cts,713d242,cts,-62.2,-18588.6,15.0,,,16956.8,128868,"make signoff in a clean clone (synthesis and placement at 61eb510: 109,189 cells, placed +6.0 ps, 119,800 cells); skew 39.2 ps at SS, port registers within 15.6 ps, orig_gate enable -198.0 -> +35.5 ps, 4,535 hold buffers, line buffer input hold 13.4 ps at FF; 46 min"
route_r8_grt,713d242,global route,-64.7,-28801.8,10.1,0,,16989.8,129089,"-126.8 ps before repair; 2,736 resized (2,624 Vt swaps), 22 buffers; SLVT 4.4%; bcw_ld[22] crossing -42.8 ps from shift hold cells; 35 min"
route_r8_drt,713d242,detailed route,,,,,0,,,"router converged, 0 violations after 7 iterations, 2 h 18 min at 8 threads, peak 43.4 GB (route_r7: 8 violations after 64 iterations, 3 h 17 min)"
route_r8,713d242,detailed route,-88.5,-29730.6,-1.2,,0,,,"flow extraction before ECO (SS setup, FF hold); ECO repair -43.8 ps but its router failed (47 GB in one session, 1.9 M markers in its own); finish with PNR_ECO=0: 223,315 fillers, 197,906 patches, GDS; not signed off"
route_r8_signoff,547acd6,sign-off,-89.1,,-6.5,,0,16990,,"signoff run -j 8 on route_r8 final block (ECO repair off), 56 min: SIGNOFF FAIL; routing and clocks pass (rows to remove; clock-pin slew 45.0 ps at TT), drc and lvs pass; open slack (setup -89.1 ps at cand_data[31], hold -1.0 ps func FF, -6.5 ps shift FF on 32 crossings), electrical (267 slew pins at SS)"
grt_slew_t11,b5a408d,global route,-89.9,-34836.4,,,,,,"trial on route_r8's global routes (4 threads): repair_design -slew_margin 30 repaired 302 nets with 563 buffers in 9.4 min; total setup -35,700 -> -34,836 ps, worst unchanged; worst broadcast pin slew 291.6 -> 165.0 ps"
eco_r8_t2,b5a408d,eco,-39.9,,0.1,,,,,"ECO on route_r8's routed block, extraction in its own session: 617 -> 2 slew violations (91 buffers), setup -88.5 -> -39.9 ps on the ECO's timing, 5,606 nets rerouted; router alone: 23,568 / 6,423 violations after passes 1 and 2 (36 min each, peak 41.6 GB), stopped in pass 3 by DRT-1231 after 80 min"
eco_r8_t4,dab85e5,eco,-39.7,,0.1,,,,,"vt_swap first, swapped cells locked, only changed nets rerouted: 377 nets; shift crossings -6.7 -> +0.1 ps at FF with 31 delay cells; router 3,466 violations at 90% of pass 1, stopped"
eco_r8_t5,dab85e5,eco,-39.7,,0.1,,,,,"as t4 with 354 neighbouring nets rerouted as well (731 nets; that code was never committed): pass 1 6,166 violations in 32 min, pass 2 1,841 at 90%, DRT-1231 in pass 3 on the same unchanged D pin after 70 min; neighbour rerouting dropped"
route_r9_place,38abf27,placement,6.0,0.0,,,,,,"make in a clean clone, 8 threads: synthesis to pdn 3 min, placement 39 min; identical to route_r8; placement stage rerun (17 min) after the pull of 98fad6b changed margins.tcl"
route_r9_cts,98fad6b,cts,-62.2,-18531.2,15.0,,,16955.8,128868,"skew 39.2 ps at SS, port registers within 15.6 ps, 4,535 hold cells, hold trim downsized 34 cells; line buffer input hold 13.4 ps; shift-mode crossing repair stuck at -59.5 ps (registers.reply_data[9]/SI), route_r8 reached +15.6; 50 min"
route_r9_place2,9d51bbc,placement,7.5,0.0,,,,15800.9,119800,"placement again with the SLVT pass (18,505 of 49,577 cells under 130 ps swapped; 18.0% SLVT) and 865 port nets kept from pin to buffer; setup 12.9 -> 21.7 ps before legalisation; worst recon_ready output from core_reset.stages[1]; 16 min"
route_r9_cts2,9d51bbc,cts,-57.6,-589.9,15.0,,,16935.7,128833,"tree again after the placement of 9d51bbc: slew repair with a search each round (worst 56.1 ps, SRAM gate nets), skew 46.3 ps at SS (mean 458.8 ps), port registers within 26.9 ps, 6,681 hold cells; shift-mode crossings -64.8 -> +15.1 ps; worst input paths (pred_data[231] to candidates.entry_bi) and core_reset.stages[1] to gate enables; 50 min"
grt_skew_t3,uncommitted (useful_skew.tcl of the next commit),global_route,-150.6,-2914.7,-7.6,,,,,"route_r9's tree checkpoint (9d51bbc), global routes before repair, useful skew in two routed rounds: 23 lagged and 33 led, then 3 and 14; TNS -6,542 -> -3,086 -> -2,915 ps; worst recon_x[10] to planar_unit.port_x[10] unchanged (its register 38 ps after the mean)"
route_r9_grt2,1d10aea,global_route,-64.5,-888.0,15.0,0,,17139.2,129920,"global route again after the tree of 9d51bbc, without useful skew: -151.1 ps (TNS -6,542) before repair; slew repair 638 buffers on 341 nets, setup repair 27 of 271 endpoints (66 left), 86 hold cells, shift crossings -10.1 -> +15.6 ps; 53 min"
route_r9_route,1d10aea,route,,,,,0,,,"detailed route to 0 violations in 8 iterations, 2 h 21 min 43 s at 8 threads, peak 43.8 GB (first pass 28,183 violations in 44 min)"
route_r9_eco_try,1d10aea,eco,-67.0,-1253.0,6.0,,,,,"ECO repair on the routed block: 12 slew violations over the corners -> 2 (35 cells), 482 VT swaps, setup unchanged at -67.0 ps, 121 nets to reroute; stopped before its router for the session's time and run again with PNR_ECO=0"
route_r9_signoff,1d10aea,signoff,-65.3,-1154.0,7.3,,0,17141.9,129947,"signoff run --record on the routed block, ECO repair off: SIGNOFF FAIL; open slack (84 of 31,657 endpoints, input paths; output -5.4 ps at final_data[15]) and electrical (8 slew pins at SS); hold passes everywhere; record row removed; IR 1.20%, 58.9 mW"
route_r10_grt,5dadd3c,global_route,-64.5,-912.3,15.0,0,,17146.7,130015,"route_r9's tree checkpoint, global route with 9a9180e's useful skew before repair (56 then 17 moves; TNS -6,542 -> -2,915 ps before repair, as in grt_skew_t3); after repair -64.5 ps and TNS -912 ps, the same worst as route_r9 without useful skew (-64.5, -888): candidates.entry_bi was held by 7.3 ps of launch slack that the repair then raised to 102.6 ps; SLVT 17.1%; shift crossings -10.8 -> +15.0 ps; detailed routing not started; 43 min at 8 threads"
slewcal,41a4c9c,global_route,,,,,,,,"route_r9's tree checkpoint read again for clock slew at SS on its worst routed tree pins: placement estimate with route_r6's clock RC 39 to 51 ps, with route_r9's fit 43 to 56 ps, global routes 52 to 74 ps, routed 64 to 105 ps; SRAM gate outputs (ICGx5) 73 to 75 ps on every estimate; with clock nets on M4 to M7 the worst nets between tree cells on the global routes 72.9 -> 63.0 and 64.1 -> 54.8 ps, the SRAM branch segment sram_branch_47 73.7 -> 84.6 ps"
skew2,9a9180e (useful_skew.tcl; trial script not committed),global_route,-39.0,-187.5,-36.2,,,,,"route_r10's repaired global routes (routed again: -57.3 ps, TNS -1,469 ps), useful skew after repair in two rounds (62 moves, then 1; -50.1 ps, TNS -822 ps) and a second setup repair: -39.0 ps, TNS -188 ps, FF hold -36.2 ps before hold repair; worst candidates.entry_bi (one 24 ps lag, the next refused by 1.1 ps of the 35 ps window), planar_unit.engine.stage_two.sum_stage[0][6] -36.8 ps"
cts_r13,3604e27 (uncommitted cts.tcl: SRAM lines every 50 um),cts,-51.2,-477.9,15.0,,,,129062,"route_r9's placement with the wire RC of 41a4c9c; each SRAM gate drives its SRAM through a BUFx8 and the driver's own pin counts in the slew repair; slew repair worst 59.3 ps at SS on 14 builder nets over the 42 ps inner limit (driven by BUFx12f, loads not downsizable); skew 45.4 ps (route_r9 46.3); SRAMs 205.8 to 244.2 ps and registers from 239.2 ps at FF, SRAM input hold 8.0 ps before the tree's hold repair and 15.1 ps after; 46 min at 4 threads"
place_r14,3d35907,placement,6.1,0.0,,,,15804.1,119814,"route_r9's global placement, placement again with the refitted wire RC and margins (repair to 75 ps, SLVT pass at 130 ps): 18.0% SLVT (route_r9 +7.5 ps); 14 min at 4 threads"
cts_r14,be0421f,cts,-51.2,-966.7,15.0,,,,128965,"tree on place_r14 with the SRAM drive buffers, 75 um SRAM lines with the segment guard, and the driver pin in the slew repair; 74 SRAM branch buffers; slew repair worst 59.3 ps at SS, 18 nets over their limit; skew 48.8 ps at SS (mean 475.7 ps), port registers within 24.3 ps; SRAMs 202.4 to 249.0 ps and registers from 239.6 ps at FF, worst SRAM input hold 20.1 ps; 50 min at 4 threads"
grt_r13,3604e27 (uncommitted global_route.tcl: useful skew after repair),global_route,,,,,,,,"cts_r13's tree: stopped on EST-0104 at the first repair, after a second useful-skew round of leads only (16 leads); 14 min at 8 threads"
grt_r13a_r13m_r13c_r14,be0421f (useful_skew.tcl variants),global_route,,,,,,,,"the same stop in four more trials: with clock nets on M4 to M7 and on M2 to M7, with the last load kept on its leaf buffer, with pins moved by network edits, and on cts_r14's tree (round 1: 20 leads); every failing round held leads only, while route_r10's second round (3 lags, 14 leads) had passed"
lead2,be0421f (trial scripts),global_route,,,,,,,,"cts_r13's tree, one forced round of leads only (38 leads) and then repair_design: stops on EST-0104 as the flow did (lead2_A), also after routing every net again (lead2_C), and passes with the parasitics estimated from placement and then from the global routes (lead2_D), which 2ca8ec3 does after every round"
grt_r14,2ca8ec3,global_route,-34.8,-414.2,10.8,0,,17152.7,130067,"cts_r14's tree with every script of 2ca8ec3 (M4 to M7 clock layers, useful skew before and after the first repair, estimates after each round): 104 and 20 moves before repair, -34.8 ps (TNS -388 ps) after it, 9 and 4 moves after it; end -34.8 ps, TNS -414 ps (route_r10 -64.5 and -912); worst candidates.entry_fits -34.8 and entry_bi -25.7 ps, recon port_data -23.1 ps, planar_unit.engine.stage_two.sum_stage[0][6] -15.1 ps; SLVT 17.4%; FF hold +2.8 ps on the routes before their hold repair and +10.8 ps after it (margin 15 ps); shift crossings +11.2 -> +15.1 ps; placement, tree and global route at 4 threads except this stage (8 threads, 69 min beside CI); not routed"
grtslew,2ca8ec3 (trial script),global_route,,,,,,,,"clock slew at SS on every tree pin, global routes laid again from scratch with clock nets on M4 to M7 and the RC of 41a4c9c: route_r10's tree (route_r9's) 33 of 18,985 pins over 60 ps, led by the 18 SRAM gate outputs at 73.6 to 75.1 ps; grt_r14's tree 15 of 19,199 over 60 ps, no SRAM gate among them, led by a register clock pin at 69.0 ps (planar_unit.engine.stage_two.top_stage[2][3]) and leaf-buffer inputs on clock_free_1 and clock_free_3 at 60 to 69 ps"
route_r11_route,2ca8ec3,route,,,,,0,,,"grt_r14's checkpoint detailed-routed with route.tcl at 8 threads in a copy outside the checkout, jemalloc preloaded as a trial: 7 iterations to 0 violations (26,858 after the first), 3 h 04 min beside trials of 4 to 6 threads, peak 41.0 GB (route_r9 43.8 GB with glibc); not adopted, see grt_r16a"
route_r11_eco,2ca8ec3,eco,-63.8,-794.8,2.3,,,,,"ECO stage with PNR_ECO=0: extraction 2.8 min, timing at three corners 7.4 min; worst planar_unit.engine.stage_two.sum_stage[4][7] (-15.1 ps on the global routes), clk group -34.9 ps at candidates.entry_fits; TT +100.4, FF +159.5 ps; hold +23.2, +15.5, +2.3 ps; 3 slew and capacitance violations; register clock arrivals 24.5 ps earlier than on the global routes on average (standard deviation 8.9 ps; datapath -33.4, planar_unit -17.6 ps)"
route_r11_signoff,2ca8ec3,signoff,-61.0,-706.9,3.5,,0,17154,130076,"signoff run on the final block in the copy, not recorded: SIGNOFF FAIL, failed clocks (4 register clock pins at 66.96 ps at TT, all below clknet_3_3__leaf_clock_free_1_out), open slack (44 of 31,657 endpoints, worst emission.em_pl_block[2] to the planar engine's stage_two) and electrical (3 pins, worst 0.3335 ns at SS); 25 classes pass, hold +3.5 ps, 59.0 mW; own checks: clock slew 16 of 19,201 tree pins over 60 ps at SS (worst clock_trunk_1/A 72.2 ps, SRAM gates 44.9 ps), flat timing -63.8 ps, SLVT 17.37%, SRAM power and scan shift pass; cells are the SLVT check's logic cells"
grt_r16a,uncommitted (cone pull and last trim; committed form 65e2799),global_route,,,,,,,,"cts_r14's tree, jemalloc preloaded, 6 threads: stopped after 15 min on ORD-2018 thrown in the timer's parallel arrival search; run again the same way it passed that point, pulled 45 cells of the entry registers' cone (group -28.9 -> +18.5 ps on placement estimates), read -36.2 ps on the global routes after the pull and -15.1 ps (TNS -58.6 ps) after the second repair (grt_r14 -34.8 and -119.2 ps there), then stopped on SIGSEGV right after the first hold repair"
grt_r16,uncommitted (cone pull and last trim; committed form 65e2799),global_route,-34.8,-118.5,-0.9,0,,17151.6,130063,"cts_r14's tree, glibc, 4 threads, 1 h 53 min beside other runs; the pull moved nothing (its port-buffer rule counted the supply ports, fixed after); the last trim took 29 of 39 delay cells (4 removed, 25 downsized), TNS -528.8 -> -53.7 ps on placement estimates; end on the global routes -34.8 ps (entry_fits), TNS -118.5 ps (grt_r14 -414.2), no recon_* path left, planar stage_two -15.1 ps; FF hold -0.9 ps on the routes against 15.0 on estimates; then EST-0104 in the shift-mode hold repair after the checkpoint was saved"
place_r17,uncommitted (cone pull in placement),placement,6.0,0.0,,,,,,"route_r9's global placement at 4 threads with the pull after the setup repair (worst 200 endpoints under 75 ps): six groups with one far cell each moved, worst slack +12.7 -> -69.6 ps (planar[18]) after legalisation, all taken back; a first attempt failed legalisation on five recon port buffers that the pull had moved; the placement stage does not call the pull; chain stopped in its tree stage"
cts_r18a,uncommitted (clock net split at the far loads),cts,,,,,,,,"route_r9's placement (r14's): split copies placed at the centre of the far loads: 29 nets split in round 0, the next round read 142.7 ps at SS; stopped"
cts_r18b,uncommitted (clock net split beside the driver),cts,,,,,,,,"split copies beside their driver: splits climbed the tree to the clock port, whose net read 136.3 ps; stopped"
cts_r18,uncommitted (clock net split; committed form 50c6082),cts,-45.8,-993.7,15.0,,,16959.7,129010,"route_r9's placement (r14's) at 4 threads, beside other runs: 9 and then 1 net split (none climbing to the port), slew repair ending at 59.3 ps with 15 nets over their estimate limit (cts_r14: 18); register skew 43.0 ps at SS (cts_r14 48.8), port registers within 15.5 ps, SRAM input hold 20.1 ps at FF; setup -45.8 ps against cts_r14's -51.2 ps; its global route with 65e2799's scripts was still running at this record"
grt_r18,65e2799 (with 50c6082's tree),global_route,,,,,,,,"cts_r18's tree at 4 threads beside CI, partial: useful skew 72 and 16 moves before repair, first repair -25.0 ps (TNS -1,268.6 ps; grt_r14 -34.8 and -387.5), cone pull found no detoured register among the worst 40; the stage was still running at this record"
route_r12_place,e4b6ec0,placement,-9.4,-9.4,,,,,,"first clean make signoff, fresh clone, 8 threads: synthesis 109,189 cells (6 min with the technology set-up), pdn 5 min 20 s (metal check of both nets), global placement 28 min beside CI, placement 15 min 48 s"
route_r12_cts,e4b6ec0,cts,-69.8,-1065.9,15.5,,,,,"1 h 12 min 35 s beside CI and trial cts_r19: 45 nets over their estimate limit before the slew repair, 18 split, worst 98.8 ps after it (split net; cts_r18 on route_r9's placement 59.3); register skew 83.0 ps at SS (cts_r18 43.0), port registers within 51.0 ps; SRAM input hold 13.6 ps at FF with 2 SRAMs missing their limit; shift hold 15.5 ps"
cts_r19,e4b6ec0 (clock net split off in a copy),cts,-74.4,-1025.2,15.0,,,,,"route_r12's placement, 8 threads: no split; worst tree net 100.2 ps (builder net of candidates.skid_clock's gated tree, BUFx12f), register skew 71.7 ps, port registers within 42.2 ps; setup 4.6 ps worse than with the split"
route_r12_grt,e4b6ec0,global_route,-13.6,-24.6,15.0,,,17064.7,129561,"1 h 36 min, stopped on EST-0104 in the shift-mode hold repair (shift crossings 14.1 ps at FF, margin 15) after the checkpoint; -148.9 ps (TNS -4,532.5) before repair, -31.4 after the first repair, cone pull on entry_fits/entry_bi taken back (group -34.0 -> +11.6, block -50.9), -17.4 after useful skew, -13.6 after the last trim; SLVT 17.1%; no routed block, no verdict (runs/route_r12.rst)"
grt_r20,c65d51f,global_route,-13.6,-24.6,15.1,,,17064.7,129561,"route_r12's tree with the shift-repair fix, 8 threads, 59 min 32 s: the same figures as route_r12 up to its stop, then the shift-mode crossings repaired from 14.1 to 15.1 ps at FF and the stage ended normally"
cts_r21,3071b73 (uncommitted at the time),cts,,,,,,,,"route_r12's placement, 8 threads: a gate's group spanning more than 60 um cut in halves (7 cuts, 53 gate copies instead of 46); slew repair worst 58.7 ps (route_r12 98.8), 8 nets over their estimate limit (11), register skew 54.0 ps (83.0), port registers within 32.5 ps (51.0); stopped after the tree was built, since run route_r13 builds the same tree"
route_r13_place,c65d51f,placement,-9.4,-9.4,,,,,,"make signoff of release 1.0 in a fresh clone of c65d51f, 8 threads: synthesis 4 min, floorplan and pdn 31 s, global placement 20 min 34 s, placement 12 min 38 s; the same figures as route_r12"
route_r13_cts,3071b73,cts,-69.7,-1122.1,15.2,,,,,"clone moved to 3071b73 four minutes into the tree stage (tree script only; earlier stages kept by their stamps), tree stage 37 min 8 s: 7 gate groups cut for their span, 53 gate copies; slew repair worst 58.7 ps (route_r12 98.8), register skew 54.0 ps (83.0), port registers within 32.5 ps (51.0); 2 SRAMs miss the lead limit at FF (input hold 13.6 and 14.4 ps)"
route_r13_grt,3071b73,global_route,-18.7,-65.4,15.0,,,17068.5,129600,"51 min 58 s, ended normally: -147.3 ps (TNS -4,921.6) before repair, -31.8 after the first repair, cone pull taken back (entry_fits group -35.2 -> +10.7, block -46.7), -18.6 after useful skew, -18.7 after the trims and the second hold repair; shift crossings 14.7 -> 15.1 ps at FF; SLVT 17.0%; detailed route started 17:22:15 (runs/route_r13.rst)"
route_r14_synth,6647367,synthesis,148.3,0.0,-12.4,,,37325.6,109494,"make signoff in a fresh clone of 6647367 (candidate store: tags 6 and 7 dropped, a CU finishes on its last final block), 8 threads; SS ideal clocks, area with the SRAMs; 2 min 16 s with the technology set-up"
route_r14_place,6647367,placement,47.0,0.0,,,,15685.4,119305,"global placement 14 min 2 s, placement 8 min 42 s; SLVT 18.0%; worst orig_ready, candidates.entry_fits (+56.2), recon_ready (+58.7)"
route_r14_cts,6647367,cts,-31.2,-73.6,15.0,,,16830.9,128393,"25 min 12 s: 13 gate groups cut for their span, 52 gate copies; slew repair worst 73.2 ps (clock_split_13_out), 15 nets over their estimate limit; register skew 48.4 ps at SS, port registers within 27.1 ps; worst two prediction-store gate enables (-31.2, -30.3); shift hold 15.0 ps; SLVT 16.7%"
route_r14_grt,6647367,global_route,-12.9,-12.9,15.0,,,16874.8,128808,"26 min 51 s: -141.2 ps (TNS -1,332.4) before repair, useful skew 42 + 2 moves, repaired to 0.0 ps, no cone moved, hold on placement estimates and delay-cell trim leave planar_unit.port_data[76] at -12.9 ps; shift crossings 13.6 -> 16.5 ps at FF; SLVT 16.7%; detailed route started 01:27:48"
route_r14_route,6647367,route,,,,,0,,,"route stage 1 h 37 min (router 1 h 30 min at 8 threads, peak 43.5 GB): 28,300, 4,073, 2,559, 125, 11, 0 violations over six iterations"
route_r14_eco,6647367,eco,2.7,0.0,4.9,,,16875.1,128811,"flow extraction: routed -42.1 ps at SS (TNS -168.2; candidate[0].list[0] write-data registers), four threshold-voltage swaps, no net routed again; hold 15.4/14.1/4.9 ps at SS/TT/FF, shift crossings 4.9 ps at FF; 15 min with its report"
route_r14_eco2,e34ff32,eco,,,,,,,,"ECO again with e34ff32: the same four swaps, 14 nets that the incremental global route had left without wires sent to the router; router pass 1 43 min (706 violations), pass 2 581, then DRT-1231 on planar_unit.engine.left_difference[76] SI (not a touched cell) at 05:48; make stopped"
route_r14_signoff,e34ff32,signoff,-37.9,-149.9,4.1,,0,16875.1,128811,"make signoff PNR_ECO=0 (routed block without the ECO repair), pending rows of 9cf413c: SIGNOFF OPEN, 25 classes pass; setup -37.9 ps at SS on 8 endpoints (candidate[0].list[0] write data), clock-pin slew 62.9 ps at TT on one pin (both pending); hold +4.1 ps at FF shift; 58.0 mW, IR 1.99%; own checks: flat timing -42.1 ps, clock slew 89.7 ps at SS (10 pins over), SLVT 16.73%, SRAM power 46.14 mW pass"
