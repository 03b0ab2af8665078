run,date,commit,stage reached,wns_ps,tns_ps,hold_wns_ps,overflow,drc_count,area_um2,cells,note
place_01_first,2026-12-20,3aa2d88,3_3_place,-8.4,-8.4,,,,13303,20810,first placement of the full design; smp_ready misses by 8.4 ps
rtl_01_reset_x,2026-12-20,9ac5845,rtl,,,,,,,,own checks: llrN_last unknown after reset and latency assertions one edge off; both fixed
cts_01_tree,2026-12-20,4b530b2-dirty,4_cts,-2.9,-2.9,5.3,,,13461,,first clock tree; SRAM pins on the register tree; port register to smp_ready misses
route_01_macro_access,2026-12-20,4b530b2-dirty,5_1_grt,21.0,0.0,8.2,0,,,,detailed route stopped: no access to the SRAM pins off the M4 tracks
route_02_extracted,2026-12-20,4b530b2-dirty,5_2_route,21.3,0.0,3.5,0,0,13613,24370,macros on track; extracted wires read back from SPEF; no ECO needed
final_01_signoff_timing,2026-12-20,4b530b2-dirty,6_final,21.3,0.0,3.5,0,0,13613,24370,sign-off: shift hold -47.8 ps across the crossings and 25 ports without a buffer
final_02_flow,2026-12-20,4b530b2-dirty,6_final,26.6,0.0,5.4,0,0,13578,24104,ports buffered; flow repairs hold across the crossings; sign-off slack electrical clocks pass
signoff_01_whole,2026-12-20,0e13e21,6_final,31.6,0.0,5.5,0,GDS rows misplaced,13578,24104,whole sign-off: 22 pass; structure crossings ir mutants fail; DRC and LVS failed on the GDS (see signoff_02)
signoff_02_whole,2026-12-20,66f8280,6_final,37.6,0.0,8.3,0,GDS rows misplaced,13594,,whole sign-off: 25 pass; ir crossings mutants pass; DRC and LVS read flipped rows one row low; one exception matches no path
signoff_03_whole,2026-12-20,b55fb21,6_final,38.0,0.0,7.4,0,0,13575,24359,SIGNOFF PASS: 28 checks pass in both modes at SS TT FF; IR 1.30%; power 62.1 mW
signoff_04_clean,2026-12-20,95ba2cd,6_final,38.0,0.0,7.4,0,0,13575,24359,make signoff from a clean checkout: SIGNOFF PASS 29 checks incl. record; own checks pass; figures repeat signoff_03
signoff_05_frozen,2026-12-20,51c0999,6_final,38.0,0.0,7.4,0,0,13575,24359,make signoff from a clean checkout under the frozen-outline lock: SIGNOFF PASS 27 (lock not judged: no lock folder beside the clone); die 25718 um2; figures repeat signoff_04
views_01_readback,2026-12-20,24da563,views,26.6,,15.6,,,,,views read back: LEF and Liberty pass; model within 9.8 ps of the block; two-instance top links with 0 unconstrained (setup at SS and hold at FF of the top)
signoff_06_release,2026-12-20,4c3967a,6_final,38.0,0.0,7.4,0,0,13575,24359,first release run: make signoff --release from a clean checkout: SIGNOFF PASS 30 incl. lock rebuilt goals record; own checks and view read-back pass; figures repeat signoff_05
signoff_07_release,2026-12-20,7bdf5c6,6_final,38.0,0.0,7.4,0,0,13575,24359,release 1.0: make signoff --release from a clean checkout: SIGNOFF PASS 30; own checks and view read-back pass (output arcs within 0.7 ps of the block); figures repeat signoff_05 and 06
rtl_02_word_hold,2026-12-20,30498e7,rtl,,,,,,,,SRAM clock gates and held bitmap words: locked bench passes unchanged (throughput 0.9161); latency reset-X and model checks pass; bit-source assertion fails on a copy with the held row one edge late; mutants 28/30 and 19/20 on the locked bench once the held words are packed (26/30 and 18/20 before); rtl check passes
place_02_gates,2026-12-20,81dcd9a,4_cts,13.6,0.0,7.1,,,13691,,named paths at SS with the tree on placement parasitics: bitmap read to smp_ready +13.9 ps; tags to bitmap gate enable +46.7; bank and ring gate enables +235.7 and +165.1; bitmap clock pins 34.4 and 32.5 ps ahead of the mean
relock_01_release10,2026-12-20,7bdf5c6,6_final,38.0,0.0,7.4,0,0,13575,24359,release 1.0 checkout in a clean clone beside the lock folder under the locked testbench: make signoff --release gives SIGNOFF PASS 30; own checks and view read-back pass; figures equal signoff_07
views_02_model,2026-12-20,b2fc743,views,26.6,,15.6,,,,,setup arcs take the full adders' CON to SN paths: largest setup optimism 12.35 -> 0.01 ps at SS (7.74 at TT and 5.52 at FF); read-back per edge; abstract obstructions on M1 to M9 only (17090 implant shapes dropped); top unchanged
signoff_08_power,2026-12-20,6f7f376,6_final,32.0,0.0,10.2,0,0,13690,24886,release 1.1 whole sign-off with --record: SIGNOFF PASS 29; power 39.7 mW at TT (62.1 before); setup +32.0 ps and hold +10.2 ps; own scan trace stopped at four repeaters and passed once allowed eight (bdc1d6e); view read-back passes
rtl_03_lockstep,2026-12-20,164c040,rtl,,,,,,,,release 1.1 RTL in lockstep with the RTL of release 1.0 on random traffic: 41297 cycles and 27672 samples with 0 differences at the ports; 4496 on a copy whose held-row compare ignores the parity
signoff_09_release,2026-12-21,ce9e1f1,6_final,32.0,0.0,10.2,0,0,13690,24886,release 1.1: make signoff --release from a clean checkout: SIGNOFF PASS 30 with the release bars; power 39.7 mW at TT (goal 42); own checks incl. bitmap reads and lockstep and view read-back pass; figures repeat signoff_08
eco1_01_stage,2026-12-21,5be3820,6_final,22.6,0.0,10.7,,0,13693,24901,ECO 1 stage on release 1.1's final database: 16 cells added (16 estimated) and 1 removed; 91 fill cells taken and 4 put back; 49 nets rerouted with 0 markers; flow timing equal to release 1.1; own checks pass (chains 4 x 567 and 4 x 566; lockstep 0 mismatches in 44257 cycles; abstract M1 to M7 covered but for the pin cut-outs)
signoff_10_eco,2026-12-21,90dec36,6_final,31.9,0.0,10.2,0,0,13693,24901,make signoff --record of release 1.1 and ECO 1: SIGNOFF PASS 29 and 30; ECO frozen 7 of 7 (except _24588_ and the four new clock sinks); cells added 16 of at most 32; power 39.7 mW; setup +31.9 ps; hold +10.2 ps; mutants 30 of 30 on the ECO's testbench; own checks and view read-back of both pass
signoff_11_release,2026-12-21,85f9f79,6_final,31.9,0.0,10.2,0,0,13693,24901,release 1.2: make signoff --release from a clean checkout: SIGNOFF PASS 30 (release 1.1) and 31 (ECO 1) with the release bars; own checks and view read-back of both pass; figures repeat signoff_10; ECO DEF and netlist byte-identical to signoff_10
rebuild_01_releases,2026-12-21,ce9e1f1 7bdf5c6,6_final,,,,,,,,clean clones of release 1.1 and release 1.0 run make final views without error; each one's LEF and Liberty equal its committed views; release 1.1 final DEF equals the ECO base
lockstep_01_release12,2026-12-21,843d6e1,rtl,,,,,,,,RTL in lockstep with release 1.2 (85f9f79 with eco/rtl.patch): seeds 1 and 2 each 52054 cycles with 3458 directed vectors (sat16 and sat12 edges 48 points each; LLR clip 24; bitmap selects 256) and random patterns with exempt codes: 0 differences; a sat16 bound one too high gives 46 and is missed by the random traffic alone
lockstep_01_release12_netlist,2026-12-21,843d6e1,6_final,,,,,,,,release 1.2's final netlist (kit models; zero delay; one seed; all directed vectors) in lockstep with release 1.2's RTL: 52054 cycles with 0 differences; main's placed scan netlist also 0; one AND2 swapped for an OR2 gives 2970
views_03_abstract_top,2026-12-21,053beb2,views,-26.8,,15.7,,0,,,from release 1.2 views (85f9f79 build): abstract with DESIGNRULEWIDTH on M1 to M7; two-instance top routed with 0 router and 0 OpenROAD markers (752 on release 1.2 abstract); no wire off the pins inside a block; 974 of 974 pins connected; top setup at SS +29.2 ps at 889 and -26.8 ps at 833
rollin_01_eco1,2026-12-21,6d4c834,rtl,,,,,,,,ECO 1 rolled into rtl/ model/ tests/ and tb/ equal to the lock: every file equal to the patched copy of make eco-source; signoff lock passes
place_03_trial833,2026-12-21,2c21241,4_cts,-53.5,-63.6,4.4,,,13695,23660,release 1.2 RTL placed with the tree at 833 ps: smp_ready -38.2 ps (ten gates after the SRAM); tags to bitmap gate enable +8.3 ps behind a 48 ps hold buffer on smp_valid; broadcast +12.3 ps; stages 762.8 to 780.5 ps
place_04_onehot,2026-12-21,8a93e27,4_cts,-26.7,-26.7,-26.7,,,,,attempt 1: one-hot bit select and enable with smp_valid last; tag nets held in hold repair: smp_ready -26.5 ps; gate enable +18.5 ps; hold at FF -26.7 ps at the bitmaps' ce_in
place_05_wrappers,2026-12-21,f6fc8c0,4_cts,-31.1,-31.1,-0.2,,,,,attempt 2: SRAM enables held high; tag nets held in both repairs; joins bounded at 41.65 ps: smp_ready -27.7 ps; gate enable +53.6 ps; address +94.6 ps; bitmap lead 29.4 and 26.9 ps
place_06_bitmap_flip,2026-12-21,52ddd1f,4_cts,-35.1,-35.1,-9.3,,,13751,,attempt 3: TRP1's bitmap turned MY: short wires on the read path but a later join and a deeper tree from synthesis: smp_ready -35.1 ps
place_07_budget_trim,2026-12-21,022e4ab,4_cts,1.9,0.0,-3.5,,,13749,,attempt 4: smp_ready budgeted 60 ps tighter before the tree; bitmap joins trimmed: smp_ready +2.5 ps with the tree; stages 723.3 to 784.9 ps
route_03_first833,2026-12-21,022e4ab,5_2_route,2.3,0.0,-13.1,0,0,13830,,first route at 833 ps: setup met; hold missed by 9.3 ps at the sample port registers behind held input buffer nets
route_04_hold,2026-12-21,1cf7868,5_2_route,4.9,0.0,8.2,0,0,13830,,only the tag pins' nets held in repair: hold +20.2 ps at SS and +8.2 ps at FF; setup +4.9 ps (flow session with two corners)
signoff_12_first1200,2026-12-21,d2fa0d7,6_final,19.9,0.0,8.1,0,0,,26222,sign-off at 1.2 GHz of route_04's layout: 28 checks pass; ir fails (VSS 4.1% in the top row between the bitmaps); the own abstract check finds 456 of 489 pins moved by the pin placer
rebuild_02_release12,2026-12-21,85f9f79,6_final,,,,,,,,clean clone of release 1.2: make final views eco1 views-eco1 in 7 min 17 s; every committed view equal to the built one; ECO DEF and netlist equal to signoff_11's
signoff_13_record,2026-12-21,b5cb0fa,6_final,13.9,0.0,8.6,0,0,13830,26222,make signoff --record in both grades: SIGNOFF PASS 29 at 1.125 GHz (setup +69.9 ps) and 29 at 1.2 GHz (setup +13.9 ps); hold +8.6 ps; power 40.14 and 42.75 mW; IR 1.24 and 1.32%; mean arrival 178.3 ps; own checks; views; abstract and routed top pass
signoff_14_release,2026-12-21,2f3dae9,6_final,13.9,0.0,8.6,0,0,13830,26222,release 2.0: make signoff --release from a clean clone in 30 min 30 s: SIGNOFF PASS 30 at 1.125 GHz and 30 at 1.2 GHz with the release bars; record 20 of 20 each; own checks of both grades; views read-back; abstract check and routed top pass; final DEF and netlist equal to signoff_13's
route_05_output_budgets,2026-12-21,70f5d60-dirty,5_2_route,10.4,0.0,8.7,,,,,stage reports of release 2.0's routed and final databases with output setup budgets counted as sign-off counts them; smp_ready +16.8 ps against sign-off's +16.4 (was -3.5)
place_08_compact_trial,2026-12-21,a825d5a,5_1_grt,-2.0,-2.0,8.8,0,,,,release 2.0's RTL on the compact outline (21852 um2): smp_ready paths -32.4 ps at the tree and -2.0 ps at global route (register file 94 um from smp_ready); TRP1's bitmap 17.3 ps ahead of the mean; regions 60.6 to 61.5% dense; first-route overflow 4888 tracks and none at the end
place_09_register_port,2026-12-21,faa9cc5,5_2_route,6.8,0.0,7.5,0,0,,,register port on the west end of the strip and bitmap joins within 130 um: TRP1's bitmap 30.7 ps ahead; routed +6.8 ps at SS in the stage report
signoff_15_first_compact,2026-12-21,faa9cc5,6_final,9.3,0.0,6.4,0,0,,,first sign-off of the compact layout at 1.2 GHz: 28 checks pass; the IR goal fails (VDD 1.92% and VSS 1.81% under TRP0's bitmap) and the record holds release 2.0's outline; M6 at 5.4 um then gives 0.95% and 0.94%
signoff_16_record,2026-12-21,6bbd7d1,6_final,8.3,0.0,8.2,1,0,21852,26316,make signoff --record: SIGNOFF PASS 29 at 1.125 GHz (setup +64.3 ps; 40.35 mW) and at 1.2 GHz (+8.3 ps; 42.97 mW); IR 0.89 and 0.95%; scan check; power tables and top route fixed in the checks and run again on the same layout; own-checks-bad 42 of 42; its global route had ended with 1 track of overflow; the M6 straps were then narrowed and the layout replaced (signoff_17)
views_04_compact_top,2026-12-21,7d1c811,views,,,,,0,,,abstract and models of the compact layout; routed top 0 router and 0 OpenROAD markers with no via to M4 or M5 within 0.07 um of a block; top at sign-off's mean arrival (smp_ready at SS): +73.3 ps (889) and +17.3 ps (833) on signoff_16's layout; +62.4 ps (889) and +6.4 ps (833) on signoff_17's final layout of release 3.0
lockstep_02_release20,2026-12-21,e3dbd5a,rtl,,,,,,,,lockstep against release 2.0's RTL: 0 differences in two seeds and on the compact layout's netlist; bad lane bound 46 cycles and bad gate 3835 cycles
signoff_17_record,2026-12-21,b1ab04c,6_final,7.1,0.0,9.8,0,0,21852,26460,make signoff --record on the layout with 0.16 um M6 straps (no final global-route overflow): SIGNOFF PASS 29 at 1.125 GHz (setup +63.1 ps; 40.42 mW) and at 1.2 GHz (+7.1 ps; 43.05 mW); IR 1.05 and 1.12%; stages 727.5 to 776.7 ps; own checks; views; abstract; pin table; routed top 0 and 0 markers; own-checks-bad 42 of 42
rebuild_03_release20,2026-12-21,2f3dae9,6_final,,,,,,,,release 2.0 from a clean clone of 2f3dae9: make final views in 8 min 55 s; every committed view equal to the built one; final DEF and netlist equal to signoff_14's
signoff_18_release,2026-12-21,7bd6e6a,6_final,7.1,0.0,9.8,0,0,21852,26460,release 3.0: make signoff --release from a clean clone in 38 min 3 s: SIGNOFF PASS 30 at 1.125 GHz and 30 at 1.2 GHz with the release bars; record 20 of 20 each; own checks of both grades; views read-back; abstract; pin table; routed top pass; final DEF and netlist equal to signoff_17's
signoff_19_release,2026-12-21,7fba386,6_final,7.1,0.0,9.8,0,0,21852,26460,release run from a clean clone of main at 7fba386 in 20 min 44 s: SIGNOFF PASS 30 at 1.125 GHz and 30 at 1.2 GHz with the release bars; record 20 of 20 each; own checks; views; abstract; pin table; routed top; final DEF and netlist equal to signoff_18's; every note of both configurations read (32 each; the same)
drc_01_draws,2026-12-21,1c1028e,6_final,,,,,0,21852,26460,40 further draws of the drc check (--seed 1 to 40) on signoff_19's final GDS: 0 judged markers in all 41 draws with the release run's; stock markers 22000 to 24996 in the same 14 rules; 197 of the 247 windows checked together (79.8%); the 50 never drawn lie at least half over an SRAM but 3
rtl_04_register_port,2026-12-21,efb9dba,rtl,,,,,,,,register port after a reset: make check-cfg-port misses in 18 of 264 cfg_clk reset and 36 (889 ps) or 33 (833 ps) of 132 clk reset timings on release 3.0's bridge and in none on the repaired bridge (b3e3034) at 889; 833 and 3500 ps; lockstep; bench; mutants and coverage unchanged
signoff_20_record,2026-12-21,efb9dba,6_final,26.4,0.0,7.1,0,0,21852,27042,release 3.1 record run: new layout from synthesis with the repaired bridge; make signoff --record passes after make commit-views (the first call failed only sign-off's rebuilt check on release 3.0's committed models); SIGNOFF PASS 29 in both grades; setup +82.4/+26.4 ps and hold +7.1 ps at FF; 40.77/43.42 mW; abstract byte-identical to release 3.0's
signoff_21_release,2026-12-21,f327cee,6_final,26.4,0.0,7.1,0,0,21852,27042,release 3.1: make signoff --release from a clean clone in 15 min 39 s: SIGNOFF PASS 30 at 1.125 GHz and 30 at 1.2 GHz with the release bars; record 20 of 20 each; own checks incl. the register port; views read-back; abstract; pin table; routed top pass; final DEF and netlist equal to signoff_20's; 28 notes in each configuration; the same
drc_02_draws,2026-12-22,f327cee,6_final,,,,,0,21852,27042,40 further draws of the drc check (--seed 1 to 40) on release 3.1's GDS from signoff_21: 0 judged markers in all 41 draws with the release run's; stock markers 21790 to 24696 in the same 14 rules; 193 of the 247 windows checked together (78.1%); of the 54 never drawn 50 lie at least half over an SRAM; 4679 s with the table and its bad cases
