run,date,commit,stage,core_wns_ps,fab_wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,note
scaffold_always_on,2026-12-24,none,floorplan,,,,,,,,,scaffold netlist; 854 unconstrained endpoints behind the tied always-on gate; set_logic_dc in the flow SDC
scaffold_pdn,2026-12-24,none,pdn,,,,,,,,,scaffold netlist; PDN-0179 without M7 landing and PSM-0069 on 2 um regfile row stubs; M7 straps and facing regfile pairs
scaffold_regions,2026-12-24,none,place,,,,,,,,,scaffold netlist; GPL-0304 with odb regions; ring stages and hub placed FIRM by the floorplan
scaffold_channels,2026-12-24,none,place,,,,,,,,,scaffold netlist; DPL-0036 on 1184 cells in partial channel blockages; soft blockages
scaffold_place,2026-12-24,none,place,-148.2,,-6548.4,,,,8724,61626,scaffold netlist after global and detailed placement; before repair
rtl_place_1,2026-12-24,c50f568,place,-174.6,,-11585.1,,,,,76473,first placement of the real RTL from the work tree; before repair
rtl_repair_1,2026-12-24,c50f568,repair,-1.3,0.0,-1.8,11.2,,,13424,86936,first repair of the real RTL; SS with 5% OCV and 10% on the SRAMs; ideal clocks
early_sdc,2026-12-24,38d3c52,repair,,,,,,,,,signoff --early: shift-mode clocks and port budgets; constraints split by clock; configuration still needs port drivers loads and shift budgets
rtl_place_2,2026-12-24,38d3c52,place,-17.0,,-325.9,,,,,,make place on the revised RTL; before repair
rtl_repair_2,2026-12-24,38d3c52,repair,0.1,12.9,0.0,11.2,,,12315,79683,make repair; core and fab met at SS with OCV and SRAM derate; ideal clocks; 2.3% SLVT; utilization 50.0%
check_floorplan_bad,2026-12-24,38d3c52,place,,,,,,,,,floorplan check on a damaged scaffold database: 3 checks fail (bank moved and cmd_valid on the south edge); exit 1
rtl_repair_3,2026-12-24,38d3c52,repair,1.1,0.3,0.0,11.3,,,12335,80246,tie cells one per load; 92 constant-net slew violations gone
rtl_repair_4,2026-12-24,0699ece,repair,-20.5,0.2,-20.5,11.2,,,12400,80607,same netlist as rtl_repair_3 placed again; one D pin at 405 ps slew after repair_timing
rtl_repair_5,2026-12-24,0699ece,repair,0.7,0.2,0.0,11.2,,,12400,80608,second repair_design after repair_timing; 0 slew violations; core and fab met at SS with OCV and SRAM derate; ideal clocks
bench_copies,2026-12-24,a341e75,bench,,,,,,,,,test=copies lost good copies behind bad ones (8 failures at 38d3c52); pending slot bits in the receive check; 12 of 12 runs pass
ci_41d4f9e,2026-12-25,41d4f9e,repair,-20.5,0.0,-20.5,11.2,,,12400,80607,.ci/run on a clean clone; function checks with 30 of 30 and 18 of 20 mutants; early sign-off passes; 23 minutes
ci_4fafd99,2026-12-25,4fafd99,repair,0.7,0.0,0.0,11.2,,,12400,80608,.ci/run on a clean clone; reproduces rtl_repair_5 exactly; 30 of 30 and 18 of 20 mutants; early sign-off passes; about 23 minutes
rtl_freeze_place,2026-12-25,8f33cb5,repair,19.7,71.4,0.0,11.3,,,12040,79727,frozen RTL placed and repaired at SS with OCV and SRAM derate; ideal clocks; 17949 scan flops on 8 stitched chains; 49.3% utilization; 2.4% SLVT
cts_spines,2026-12-25,3671c73,cts,,,,,,,,,script spines skipped by the tree builder (CTS-0105); 798 ps insertion; then tree from the gate outputs with fine gates' own trees: gated registers 160 ps late
cts_direct_gates,2026-12-25,3671c73,cts,-55.9,,,-134.8,,,,,trunk and branch drivers; fine gates drive their registers; pads; core insertion 554 ps; skew 80 to 200 ps a branch; 2822 hold buffers after the tree
cts_span,2026-12-25,b7e467b,cts,,,,,,,,,gate copies by span; SRAM leaf buffers; fab meets 350 ps (312) and 80 ps (71); core insertion 536 ps; skew 68 to 217 ps a branch
route_first,2026-12-25,b7e467b,groute,,,,,9,,,,global route of the cts_direct_gates tree; 249 gcells over beside the ring edge pins; 9 with a 5% reserve on M4 and M6
route_first_detail,2026-12-25,b7e467b,route,-82.0,,,-128.9,0,0,13293,94664,detailed route 0 violations after 7 passes with the spine rule on M6 and M7; GDS checked; signoff groups: equiv rtl power ir fail on SRAM clock pins hung on another gate's leaf; slack electrical structure crossings fail; lvs drc routing placement grid macros corners parasitics pass; idle power 5.2%
cts_split,2026-12-25,be8d317,cts,,,,,,,,,gate groups cut by count and span and gates moved to their group; 1677 copies; core insertion 455.5 ps skew 128.5 ps; reorder rx tx 46 to 53 ps a branch; fab 307.9 ps 74.0 ps
cts_leaf_pads,2026-12-25,be8d317,cts,,,,,,,,,trial: leaf pads to the domain mean (1106 BUFx4): core skew 85.9 ps fab 52.5 ps; insertion unchanged; hold misses before repair 6630 against 6106; worst are port registers 89 ps after the mean-arrival reference
make_signoff_be8d317,2026-12-25,be8d317,eco,1.1,,0.0,-0.5,37,0,12040,79727,clean checkout make signoff: routed and ECO-repaired (setup +1.10 ps hold -0.52 ps extracted in the flow) then stopped at the final constraint check: 9 registers unclocked behind two gate clock pins that the tree builder left open; 16287 hold buffers after the tree
make_signoff_be8d317_patched,2026-12-25,be8d317,final,259.3,,0.0,-17.6,,0,,,two open gate clock pins joined by hand and routed again; signoff timing: setup met both modes SS FF; hold -17.6 ps (1 port path) and shift -8.8 ps; equiv structure crossings power pass; rtl ir electrical open; trunk SS core 434.4 ps skew 121.1 ps fab 319.3 ps 94.9 ps
rtl_names,2026-12-25,be9385f,floorplan,,,,,,,,,synthesis maps register arrays to flip-flops before the coarse passes so each keeps its element's name; signoff --only rtl on the floorplan database: PASS 7 of 7 (179 of 57997 points on random cycles)
ir_straps,2026-12-25,be8d317,final,,,,,,,,,grid rebuilt on the routed database of make_signoff_be8d317; static VDD drop at SS with 0.2 activity: 5.63% with M7 M8 M9 every 21.6 um; 2.54% with all three every 10.8 um; taken into flow/pdn.tcl at 4c9c026
cts_late_leaves,2026-12-25,8be1e1c,cts,,,-469.4,-57.1,,,,,trial at the tree stage on the tree builder's database of make_signoff_4c9c026: leaf splits (15 nets 65 BUFx4f) and late leaves (85 drivers moved); core 382.0-475.7 ps against 382.7-501.5; fab 279.8-347.1 against 279.4-360.8; worst register-tree leaf slew 84 ps against 234 at SS
make_signoff_4c9c026,2026-12-25,4c9c026,final,-37.7,,,-2.9,63,0,14277,,clean checkout make signoff (GDS check corrected by 02fc7ca and the run resumed): whole signoff run FAIL 16 passed; rtl ir gatesim goals pass but for stale pending rows; crossings config stale; routing drc lvs fail (no minimum-area patches after the ECO's detailed route; 9 M2 ends lost in the GDS); setup -37.7 ps after the ECO's reroute; hold -2.9 ps; IR 2.64%; power 131.95 mW; trunk SS core 483.9 ps skew 144.8 ps fab 349.1 ps 78.4 ps
eco_patches,2026-12-25,beb600b,eco,-54.4,,,-1.8,,0,,,ECO in two sessions on the route of make_signoff_4c9c026: 0 minimum-area patches after it as before; extract_parasitics on the route database alone drops all 157669; the ECO now writes its database before extracting; a 40 ps setup margin gave -54.4 ps after the new route and is taken back
eco_incremental,2026-12-25,a12d258,eco,,,,,,,,,ECO detailed route with only the 1373 changed nets unrouted and their guides alone: router memory rose about 150 MB/s in iteration 0 (30.9 GB at 20%) and the trial was stopped at about 45 GB; the ECO keeps its whole-block reroute
make_signoff_f216b99,2026-12-25,f216b99,final,12.5,,0,1.8,57,0,14275,101225,clean checkout make signoff (59f0502 from global route; resumed at f216b99 from the swap stage): whole signoff run FAIL 22 passed; routing drc lvs slack record fail only on stale pending rows; open electrical (5 test-enable pins up to 346 ps) and clocks (19 pins over 60 ps at TT); IR 2.64%; power 131.56 mW; trunk SS core 450.5 ps skew 98.7 ps fab 336.2 ps 67.4 ps; swap 10 cells -11.5 to +12.5 ps
eco_enable_order,2026-12-25,b84faef,eco,,,,,,,,,repair section of the ECO on the route of make_signoff_f216b99 with the test-enable splits ahead of repair_design: 12 nets split (67 buffers) where repair_design had hidden net3357 (329 ps at _110988_/SE) behind a new unwired net; repair_design then 16 nets 19 buffers; not routed
eco_enable_routed,2026-12-25,a22d051,eco,9.9,,0,5.3,,2,,,the split-first ECO routed on the route of make_signoff_f216b99: electrical 8 pins at SS (the split buffers inputs up to 348.6 ps) TT FF pass; slack lvs routing pass; drc 2 M6.W.3 markers on a double-width M6 piece; the order is taken back
hold_classes,2026-12-26,81b9665,swap,,,,2.8,,,,101250,hold buffers by class (flow/hold_classes.tcl at FF with the flow SDC) on cts.odb of make_signoff_f216b99 and swap.odb of eco_enable_routed: 14710 then 16099 buffers (1072.4 then 1173.6 um2; 8.1% of standard-cell area); scan hops between leaves of one branch 5813 then 6630; ports 4199 then 4303; macro inputs 2860 then 2892; functional 1624 then 2001; crossings 214 then 273; no hop within a leaf buffered; stops on cts_tree.odb with no hold buffers
make_signoff_100c90c,2026-12-26,100c90c,groute,40.5,,0,-23.1,34,,,,clean checkout make groute with the fixed outline and SLVT clock gates: tree stage SS estimate core 336.1 to 386.7 ps (f216b99 382.0 to 475.7) fab 221.3 to 302.9 ps; 13929 hold buffers; test-enable tree 362 buffers for 1823 gate SE pins; overflow 34 at the ring pins beside the edge-flush register files; stopped at global route
restitch_trial,2026-12-26,d936b6f,cts,-4.07,14.49,-8.12,8.05,,,14438,94074,flow/restitch.tcl sourced before the setup repair in a copy of flow/cts_repair.tcl on cts_tree.odb of make_signoff_100c90c: hops across clock leaves 12754 to 2053 of 17917; hold buffers 13929 to 8975 (scan hops between leaves 6480 to 1064 by flow/hold_classes.tcl; functional 1515 to 1995); worst hold -18.13 to +8.05 ps; worst setup -1.44 to -4.07 ps on a clock-gate enable; checks/scan_chains.py passes on its netlist; not routed and not yet sourced by the flow
views_trial,2026-12-26,784a145,views,,,,,,,,,hand-off views of the routed database of eco_enable_routed written anew; abstract M9 obstruction over the supply pins dropped; SDC exceptions under their reasons (10 func 1789 shift); ring pin table 529 bits at equal heights; top with registered ports balanced to the block mean: Liberty model against netlist with SPEF at data ports setup up to -54.1 ps and hold up to -75.3 ps (model optimistic); reset pins -229.3 to -359.8 ps by construction; trunk SS core 449.9 ps skew 97.5 ps fab 341.5 ps 71.2 ps
cts_planned_spines,2026-12-26,234d5bd,cts,,,,,,,,,"branch sinks cut into regions behind SLVT spine buffers ahead of the tree builder on the placed database of make_signoff_234d5bd: 120 um regions core 324.1 to 477.7 ps; 220 um regions core 312.9 to 404.0 ps (mean 15 ps lower, skew 91.1 against 72.8); fab about 200 ps later in both; not taken"
cts_balance_levels,2026-12-26,234d5bd,cts,,,,,,,,,clock_tree_synthesis -balance_levels on the placed database of make_signoff_234d5bd: tree stage figures unchanged (core 331.6 to 404.4 ps; fab 221.7 to 267.4 ps); not taken
make_signoff_234d5bd,2026-12-26,ddb8f8f,final,17.2,,0,1.8,1,0,14518,97971,clean checkout make signoff at 234d5bd (to the ECO route) and again at ddb8f8f from the swap stage (hold mends): SIGNOFF OPEN 27 passed and clocks open (10 register clock pins over 60 ps at TT worst 78.3 ps); electrical slack drc routing lvs ir goals pass; die 335.988 x 169.02 um util 50.5%; trunk SS core 398.5 ps skew 110.0 ps (TT 328.4 FF 292.6 met) fab 285.7 ps 74.0 ps; hold buffers 11942; IR 2.58%; power 136.34 mW; idle 9.0%; SLVT 6.96%; scan 22899 bits 0 mismatches
eco_leaf_split,2026-12-26,e576015,eco,32.9,,0,-54.9,,,,,ECO on the routed database of make_signoff_234d5bd with far clock leaves moved (2) or split into copies (19): register clock pins over 60 ps at TT 10 to 0 (worst 45.3 ps); hold -54.9 ps at FF with 418 endpoints below zero after the new route (copies timed without wires); always-on branch latest 398.5 to 370.0 ps at SS; merge branch 377.5 to 419.3 ps; move taken and copy not
make_signoff_026a4ba,2026-12-26,026a4ba,final,16.5,,0,2.2,1,0,14518,97971,clean checkout make groute and make route at e576015 then make signoff from the ECO at 9f3a32b and the sign-off and own checks at 026a4ba (pending row only): SIGNOFF PASS 28 passed; clock pins over 60 ps at TT 0 (worst 44.8 ps) after 2 far leaves moved in the ECO; trunk SS core 398.7 ps skew 109.0 ps (TT 328.6 FF 292.7) fab 287.2 ps 74.4 ps; core port registers 28.6 ps; hold buffers 11942; IR 2.58%; power 136.32 mW; idle 9.0%; SLVT 6.96%; scan 22899 bits 0 mismatches
release_1.0,2026-12-26,026a4ba,release,16.5,,0,2.2,1,0,14518,97971,signoff run --release at 026a4ba after make_signoff_026a4ba: SIGNOFF PASS 29 passed (record compared 17 figures); trunk open as an own item; .ci/run passed on a clean clone with an empty HOME
views_trial_026a4ba,2026-12-26,026a4ba,views,,,,,,,,,make views-trial on the views of make_signoff_026a4ba (fixed outline): 2622 of 2736 ports timed in both views; model optimistic up to 44.7 ps setup and 75.5 ps hold at the data ports and 220 to 334 ps at the reset pins; worst netlist port hold +0.3 ps (shift FF tx_axis_tdata[251])
cts_far_leaves,2026-12-26,026a4ba,cts,,,,,,,,,far clock buffers moved or copied on the tree-stage database of make_signoff_026a4ba (estimate): core skew 72.8 to 122.5 ps with every buffer and to 91.7 ps with leaves only; routed skew grows at its early end where the ECO upsizes far merge leaves (305.5 to 290.6 ps); not taken
eco_leaf_pads,2026-12-26,026a4ba,eco,31.7,,0,-2.8,,,,,ECO on the routed database of make_signoff_026a4ba with 385 pads ahead of leaves whose earliest sink is over 75 ps below the domain latest: core skew SS/TT/FF 109.0/99.0/93.5 to 85.4/77.1/79.1 ps; core insertion 398.3 ps unchanged; core port registers 24.3 ps at SS; ECO hold buffers 1206 to 964; hold -2.8 ps before the swap stage; not taken in release 1.0
clock_slews_release_1.0,2026-12-26,3c109a0,final,,,,,,,,,make check-slews on the routed database and extraction of make_signoff_026a4ba (release 1.0): SLEWS FAIL at every corner and mode; clock-tree pins over 60 ps at TT 293 in shift and 292 in func (248 buffer inputs 44 gate clock pins and the fab root mux scan_clk input) worst 174.0 ps at clock_macro_leaf_13/A; SS 156 over 87.6 ps; FF 278 over 60 ps; register and SRAM clock pins within (44.8 and 27.2 ps at TT); SS limit 60 ps times 1.46 (99th percentile of SS/TT over 22252 pins)
views_trial_026a4ba_check,2026-12-26,0d592c2,views,,,,,,,,,make views-trial with the new check on copies of the release 1.0 views of make_signoff_026a4ba: TRIAL FAIL (make exit 2); model optimistic up to 44.7 ps setup and 75.5 ps hold at data ports and 220.1 to 333.6 ps at reset pins as in views_trial_026a4ba; 31153 port checks over 5 ps; no max_transition stated
views_trial_model_fix,2026-12-26,0d592c2,views,,,,,,,,,make views (Liberty rebuilt at d95786d with derated port figures; early clock-to-output arcs; reset arcs without latency; input setup at 60/40/30 ps slew at SS/TT/FF) then make views-trial on the final database of make_signoff_026a4ba: TRIAL PASS; worst optimism 2.2 ps hold at m_axi_wdata[92] (SS); setup pessimistic at every data port (-0.5 ps at worst) and at the reset pins (-5.6 to -8.0 ps)
cts_groups,2026-12-26,a9f80fe,cts,-0.8,,,8.0,,,,,tree-stage trials of the branch-group structure on the repair.odb of make_signoff_026a4ba (SS estimate): final flow core sinks 291.1 to 332.4 ps (skew 41.3) before hold repair; after hold repair core 330.3 ps / 41.3 ps at SS 261.9 / 37.5 at TT 228.8 / 38.9 at FF; fab 269.4 / 33.6 at SS; port registers within 19.2 ps; gate spread 2.9 ps; 8414 hold buffers at the tree stage (10736 in make_signoff_026a4ba)
make_signoff_b353bfe,2026-12-26,b353bfe,signoff,32.3,,0,2.8,0,2,14467,96012,clean clone of b353bfe (own checks at c9e2c65) make signoff SIGNOFF_FLAGS=--record: SIGNOFF FAIL 27 passed and drc failed on 2 markers of V1.S.2 (default draw; 4 in the draw of --seed 2); trunk PASS at SS TT FF (core 339.1 ps and 68.9 ps skew at SS; fab 268.6 and 41.2; port registers 20.1 and 18.2 ps; gate spread 8.7 ps); slews OPEN 93 of 21548 clock-tree pins over 60 ps at TT (worst 126.9 ps); power 135.17 mW; idle 8.2%; IR 2.58%; global-route overflow 0; 918310 vias; hold buffers 8414 + 1964
views_trial_make_signoff_b353bfe,2026-12-26,e58e578,views,,,,,,,,,make views-trial on the views of make_signoff_b353bfe (corrected Liberty models): TRIAL PASS in func and shift at SS TT FF; model at most 1.2 ps optimistic (hold ring_out_data[31] SS); setup pessimistic (-0.5 to -0.9 ps); reset pins -5.6 to -8.0 ps; input edges 51.4/32.8/23.1 ps within 60/40/30; worst netlist port hold +2.3 ps shift FF
v1_guard_crop,2026-12-26,498a14d,route,,,,,,0,,,a 40 x 32 um window of the ECO placement of make_signoff_b353bfe routed alone (global and detailed route): 5 router V1 cuts within 23 nm corner to corner of an ICGx6p67DC's own V1 cut without the V1 guard and 0 with it; 0 router violations in both; flow/v1_cuts.py exits 1 on the final database of make_signoff_b353bfe (13 cuts) and 2 on a database without routed vias
make_signoff_498a14d,2026-12-26,498a14d,signoff,32.5,,0,2.4,0,0,14467,96012,clean8 clone (stages to the first detailed route kept from make_signoff_b353bfe by content stamps) make signoff SIGNOFF_FLAGS=--record from the ECO: ECO route 0 violations; v1_cuts 0 of 234713; SIGNOFF FAIL 27 passed; drc failed only on the stale pending row of V1.S.2; signoff --only drc --seed 2 on its GDS PASS
make_signoff_855f394,2026-12-26,855f394,signoff,32.5,,0,2.4,0,0,14467,96012,same clone and build; the V1.S.2 row out of signoff/pending; make signoff SIGNOFF_FLAGS=--record on the database of make_signoff_498a14d: SIGNOFF PASS 28 passed; trunk PASS (core 339.1 ps and 68.9 ps skew at SS; fab 268.3 and 40.8; port registers 20.3 and 18.3 ps; gate spread 8.7 ps); slews OPEN 93 of 21548 over 60 ps at TT (worst 126.9 ps); power 135.18 mW; idle 8.2%; IR 2.58%; overflow 0; 918476 vias; hold buffers 8414 + 1964
spine_layer_trial,2026-12-27,855f394,groute,,,,,,,,,global route of the cts database of make_signoff_b353bfe; then the 50 spine nets marked for an incremental global route with the clock layers set to M6-M7: no route changed (guides identical); spine-load slews on the global routes (worst of the SS and FF corners loaded) up to 108.9 ps (clkbuf_0_clk_merge_south_e_e_e/A)
views_trial_855f394,2026-12-27,855f394,views,,,,,,,,,make views-trial NUM_CORES=4 on the views of make_signoff_855f394 (release 1.1): TRIAL PASS in func and shift at SS TT FF; model at most 1.2 ps optimistic (hold ring_out_data[31] SS); setup pessimistic (-0.5 to -0.9 ps); reset pins -5.6 to -8.0 ps; input edges 50.9/32.4/22.9 ps within 60/40/30; worst netlist port hold +2.4 ps shift FF (+2.7 func FF); shift scan_clk means 282.0/259.4 ps (core/fab) at SS
release_1.1,2026-12-27,855f394,release,32.5,,0,2.4,0,0,14467,96012,signoff run --release -j 8 in the clone and build of make_signoff_855f394: SIGNOFF PASS 29 passed (record 19 of 19); .ci/run on a clean clone of 855f394 with an empty HOME exit 0 (01:07 to 01:24)
cts_spine_repeat,2026-12-27,855f394,cts,1.8,,,8.0,,,,,"clock stages of 855f394 from the repair database of make_signoff_b353bfe with spine_repeat 100 and 75 um (release 1.1: 150); global route as flow/groute.tcl and slews of every clock-net input pin from its parasitics (worse of SS and FF): pins over 87.6 ps 74 (150 um) 17 (100) 30 (75); trunk at SS with placement estimate: core insertion 330.3 / 334.6 / 358.4 ps; skew 41.3 / 38.6 / 59.8; port registers 16.9 / 20.8 / 26.4 ps; hold buffers 8414 / 7691 / 8130; not routed; 100 um proposed for the next whole run; second round with spine_repeat 100: a scan clock repeater took the fab root mux scan input from 101.5 to 64.9 ps; -distance_between_buffers 80 and 50 um gave 321 and 139 pins over 87.6 ps (worst 312.4 ps; core skew 178.2 ps at 80), dropped"
cts_slew_groups,2026-12-27,0cd021c,cts,1.9,,,8.8,,,,,clock stages from the repair database of make_signoff_b353bfe with spine_repeat 100 and a scan clock repeater; v1 none / v2 tree buffers centred (centre_reach 60) / v3 centred and groups over 2000 registers cut; global route as flow/groute.tcl and clock-net input pin slews (worse of SS and FF): over 80 ps 23 / 26 / 9; over 87.6 ps 16 / 20 / 5; core insertion 334.6 / 341.4 / 332.9 ps; skew 38.6 / 44.1 / 33.8; port registers 20.8 / 21.2 / 12.6 ps; the scan repeater made the fab scan_clk arrival 42 ps later and hold buffers 7691 to 9203; v3 taken without the scan repeater (fd2acf9); not routed
make_signoff_fd2acf9,2026-12-27,fd2acf9,signoff,13.4,,0,4.4,0,0,14445,,"make signoff NUM_CORES=8 SIGNOFF_CORES=12 SIGNOFF_FLAGS=--record in a clean clone of fd2acf9 (spine repeaters every 100 um; always-on north group cut in two; far tree buffers centred): SIGNOFF PASS 28; setup func SS +13.4 ps; hold FF +4.4 ps; power 135.53 mW; IR 2.58%; vias 915560; trunk PASS: core 333.2/52.6 ps SS, 267.1/50.5 TT, 233.7/50.8 FF; fab 273.0/40.7 SS; ports 15.3/18.4 ps; gate spread 9.3 ps; clock-tree pins over 60 ps at TT 10 func / 11 shift (release 1.1: 93/94), worst 73.7 ps; hold buffers 8486 tree + 1263 ECO; not released"
cts_layers,2026-12-27,39e1d0d,cts,3.8,,,9.8,0,,,,"tree stage with global-route parasitics (worse of SS and FF); routed spines of make_signoff_fd2acf9 were on M4/M5; same tree with clock layers M6-M7: pins over 80 ps 9 -> 1, over 60 ps 108 -> 68, spine and root inputs about halved, fab root mux scan input 101.5 ps unchanged until the spine rule on its wire (39.3 ps; BUFx16f/BUFx24 port buffer 99.0/97.5 ps); whole tree stage from the make_signoff_b353bfe repair database with a BUFx16f tree top: v6 (M6-M7, estimate M5) 0 over 80, worst 74.8 ps; v8 (estimate M6) 2 over 80, worst 83.5 ps, core insertion 326.9 ps, skew 37.8, ports 17.1/16.9, hold buffers 7117 (v4 8058); v8 trunk on global route 320.7/45.5 ps, ports 21.1/24.6; hold repair with -setup_margin 40 on the fd2acf9 tree: reorder write-data path 24.5 -> 68.8 ps at the tree stage, hold buffers 8486 -> 8436; not routed"
make_signoff_b3f4a93,2026-12-27,b3f4a93,signoff,31.5,,0,6.0,0,0,,,"make signoff NUM_CORES=8 SIGNOFF_CORES=12 SIGNOFF_FLAGS=--record in a clean clone (started at 856b8fb; restarted at 42d280a, ee95f98 and b3f4a93 before each changed stage, build kept): clock nets off the leaves on M6-M7, BUFx16f tree tops, spine rule on the scan clock wire, setup-bounded hold repair, SRAM clock useful-skew step (no pad taken), 35 ps swap target (no swap needed); SIGNOFF PASS 27 (lock not applicable: clone in a cache folder); setup func SS +31.5 ps; hold FF +6.0 ps both modes; route 0 violations; ECO route 921012 vias; tree-stage hold buffers 7117 + ECO 611; clock-tree pins over 60 ps on sign-off extraction (own script, not the own check) 6 at TT, 8 at FF, worst 63.3/65.9 ps, all tx_west_s_e level-4 inputs; views and own checks not read"
cts_fanout_split,2026-12-27,eb9545e,cts,-0.65,,-1.10,9.81,0,,,,"tree stage of make_signoff_b3f4a93's tree builder database with the fanout split (3 roots of 16 buffers cut into groups of 4 behind 12 BUFx12f): tx_west_s_e level-4 inputs 59.9 -> 24.4 ps at SS on global routes; core insertion 326.9 ps, skew 37.5 ps unchanged; 7,436 hold buffers (7,117); hub driver centred as a second trial: hub gates 75.4 -> 70.9 ps (not taken)"
swap_sdc_order,2026-12-27,2b8a380,swap,44.35,,,2.97,,,,,"swap stage on make_signoff_b3f4a93's ECO database with the SDC read after the extraction: reads +31.43 ps as sign-off (+39.76 before, the port budgets' reference register 8.3 ps off), 2 cells to SLVT, +44.35 ps at SS and +2.97 ps hold at FF on sign-off's extraction (trial reading, not sign-off); no cell slowed for hold (26 before)"
make_signoff_2b8a380,2026-12-27,2b8a380,signoff,39.2,,0,2.5,0,0,14359,93800,"make signoff NUM_CORES=8 SIGNOFF_CORES=12 SIGNOFF_FLAGS=--record in a clean clone beside the locked limits (started at 1ee7cfa; tree stage on at eb9545e; swap stage and sign-off at 2b8a380): SIGNOFF PASS 28 (lock applied); every own check passes, slews included (0 pins over at SS, TT, FF in both modes; worst 59.0 ps at TT); trunk core 314.6 / 45.1 ps at SS; hold buffers 8,303; release 1.2"
release_1.2,2026-12-27,2b8a380,signoff,39.2,,0,2.5,0,0,14359,93800,signoff run signoff/erquy_dpe.toml --release -j 8 in the clone of run make_signoff_2b8a380: SIGNOFF PASS 29 (record 19 of 19)
views_trial_2b8a380,2026-12-27,2b8a380,views,,,,6.6,,,,,"make views-trial NUM_CORES=4 on release 1.2's views: TRIAL PASS in func and shift at SS, TT and FF; model at most 1.0 ps optimistic (hold, ring_out_data[343], SS); worst port slack from the netlist +472.2 ps setup (func SS), +6.6 ps hold (shift FF)"
eco1_trial_mean,2026-12-27,3568fd2,eco route,-605.0,,-19693,1.1,,0,,,"ECO 1 on release 1.2's final database, new cells at the mean place of their neighbours: route 42.3 min, 0 DRC; repair trial to -134.6 ps with 15 registers unclocked on misnamed leaf gates (see runs/eco1_trials.rst)"
eco1_trial_median,2026-12-27,ec09a23,eco repair,-78.2,,-4920,2.5,,0,,,"median places, counter bits together: -861.4 ps after the route (41.5 min, 0 DRC), -78.2 ps after the repair with 61 start-cell resizes set back; the second route was stopped by the kernel for memory"
eco1_trial_equiv,2026-12-28,262de66,eco equiv,,,,,,,,,"signoff --only equiv,structure,crossings on a final netlist of the relaxed placement: structure 7/7, crossings 10/10, equiv 5/6 with 54 CRC-term registers undecided"
eco1_trial_relaxed,2026-12-28,2e9ef87,eco repair,-91.2,,-8054,2.6,,0,,,"new gates relaxed toward their neighbours, start-cell resizes kept where they fit (16 of 30): -263.9 ps and hold -6.83 ps after the route (59.8 min, peak 43.1 GB, 0 DRC), -91.2 ps and hold +2.62 ps after the repair; second route not run"
