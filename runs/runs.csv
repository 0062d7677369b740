run,commit,stage_reached,wns_ps,tns_ps,hold_wns_ps,overflow,drc,cell_area_um2,note
place_before_gating,e67b3d8,6_place,56.5,0.0,,0,,13715.3,no clock gates; 85044 cells; placed core_clk figures
gating_16_place,e67b3d8+,6_place,52.1,0.0,,0,,12424.5,inferred clock gates (16 bits and up); 70808 cells; placed core_clk figures
tree_macros_on_leaves,e67b3d8+,9_detail_route,56.5,0.0,10.3,0,459,13453.4,trees built; global route clean; detailed route stopped at 459 markers on one register-file pin edge
pins_on_tracks,e67b3d8+,9_detail_route,31.5,0.0,10.2,0,609,13331.4,macros moved so M5 tracks cross their pins; 609 markers in the filled staging channel
channel_blockages,e67b3d8+,9_detail_route,18.7,0.0,5.6,0,0,13330.4,soft blockages in register-file channels; routed clean; figures on extracted wires
case_port_slew,e67b3d8+,9_detail_route,29.8,0.0,-2.8,0,0,13545.5,scan_en repaired by case after the tree; hold missed at a scan input on extracted wires
routed_hold_repair,e67b3d8+,9_detail_route,32.3,0.0,9.4,0,0,,repair on extracted wires; 659 padding gaps beside its hold buffers
routed_padding,e67b3d8+,9_detail_route,32.4,0.0,9.4,0,0,13781.0,padding in the route stage; all own layout checks pass
regfile_straps,e67b3d8+,9_detail_route,43.3,0.0,10.5,0,0,13797.4,own M5 grid over the register files; sign-off setup +46.0 ps hold +9.1 ps; IR VDD 2.10% VSS 4.25%
dense_landings,e67b3d8+,9_detail_route,39.5,0.0,11.2,0,0,13733.3,four M7 landings in each 10.8 um; sign-off setup +49.8 ps hold +5.0 ps; IR VDD 1.08% VSS 1.97%; electrical passes
rtl_9d3188f,9d3188f,9_detail_route,30.7,0.0,12.9,0,0,13811.6,same flow on the RTL with packed arrays; sign-off slack and electrical pass (setup +39.1 ps hold +11.4 ps); IR not run
second_signoff,e1f8cfd+9d3188f,signoff,39.1,0.0,11.4,0,0,13811.6,whole sign-off: slack electrical ir drc lvs rtl pass; bench messages fails (TC-RS-09)
three_ways_floorplan,8e809de@a1d25a7,8_global_route,26.1,0.0,15.0,0,,12722.1,three-way plan; judged at global route: macros clocked about 30 ps after the registers through BUFx4 leaf buffers (72 ps into a 25 fF pin); 7552 hold buffers (5402 at scan inputs and 898 at macro inputs)
macro_leaf_x12,ca34351@a1d25a7,9_detail_route,36.4,0.0,17.0,0,0,12714.3,BUFx12f macro leaf buffers and delay cells for hold; routed clean; replaced by a rebuild from the next RTL before sign-off read it
pin_track_edge,84fe086@817da12,9_detail_route,25.9,0.0,,0,494,12543.7,register-file pins 12 nm inside the nearest M5 track; detailed route stopped at 494 markers on the west-facing register files (WNS at global route)
pin_track_centre,4e824c2@817da12,9_detail_route,63.3,0.0,,0,1055,12572.9,tracks within 6 nm of the pin centre; 1055 markers at the end-of-line keep-out of the register files' M4 supply stripes (WNS at global route)
pin_track_inward,772acfa@817da12,9_detail_route,19.7,0.0,16.9,0,0,12759.5,tracks 2 to 8 nm inward of the pin centre; routed clean; sign-off setup +28.3 ps hold +14.3 ps; electrical fails on 5 input ports left on logic by repair
port_nets_kept,7a4fa69@817da12,gds,25.5,0.0,17.1,0,0,12739.7,port nets kept from repair; sign-off setup +35.5 ps hold +14.8 ps; electrical 13 of 13; IR VDD 1.04% VSS 1.76% at a macro clock buffer in the top row; 83.4 mW; 9533 hold buffers
third_signoff,e74c831@f530fc4,signoff,39.7,0.0,12.1,0,0,12840.8,whole sign-off on the RTL with both resume fixes: 28 checks pass with faults 18 of 18; ir fails at VSS 2.02% (14.1 mV) at the macro leaf buffers of the resume pair in the top row; bench of 45fada1
ground_strap_leaves,e34cc2c@f530fc4,gds,61.5,0.0,14.5,0,0,12840.2,macro leaf buffers on the ground strap below their pins; sign-off slack electrical power ir pass (--only): IR VDD 1.36% VSS 1.32%; 83.0 mW; layout identical at 4 and 8 threads
gate_group_rows,a683d89+@f530fc4,8_global_route,14.7,0.0,,0,,12347.4,chains kept by clock gate with each group's flops in row order; scan wire 97.7 mm against 38.9; 1924 hold buffers at global route; replaced by nearest-flop order
gate_group_chains,3da01ac@f530fc4,gds,47.6,0.0,19.0,0,0,12479.2,chains kept by clock gate (ungated flops by 10.8 um square); router figures on extracted wires; 4206 hold buffers (1489 on scan inputs); routed repair padded ends that met the margin (1535 buffers for 61 failing ends)
measured_hold_margins,3cb0acf@f530fc4,gds,46.1,0.0,12.9,0,0,12381.6,hold repair without padding; margins 18.5 and 17 ps from measured gaps; sign-off slack electrical ir pass (--only): IR VDD 1.76% VSS 1.34%; 2490 hold buffers (799 on scan inputs); 71340 standard cells; netsim 24 of 24 chains
post_tree_order,72cd8a2+@f530fc4,gds,16.0,0.0,17.1,0,0,12385.4,chains restitched behind the tree by clock buffer and arrival in windows of four groups; 2280 hold buffers (564 on scan inputs); router setup fell on a u_resume path; not kept
top_edge_strap,6d4dd7d+@f530fc4,gds,29.1,0.0,16.2,0,0,12772.7,VSS strap on M6 along the top edge (no pin); leaf buffers back on their pins; sign-off ir fails VSS 2.17% (15.2 mV) at clkbuf_macro_5 in the resume pin channel; VDD 1.09%; 83.1 mW
eco_planted,0b054bf+@f530fc4,10_eco,26.6,0.0,16.4,0,0,12772.8,ECO stage on top_edge_strap from a planted report (setup margin 36 ps, hold 16.4 ps): two cells resized and one HB1xp67; 9 nets rerouted clean; make checks pass; counter[62] +33.7 -> +48.1 ps; counter[63] +29.1 -> +26.6 ps; c4_rule_q[1]/SI hold +16.2 -> +31.3 ps
channel_ground_strap,60924da@f530fc4,gds,43.1,0.0,17.1,0,0,12882.6,core straps stop 1.0 um from the register files so a ground strap runs through each pin channel; empty ECO list (final.def equal to 9_route.def); sign-off ir power slack electrical pass: VDD 1.21% VSS 1.70% (at a core clock buffer); setup +42.3 ps hold +16.2 ps; 83.2 mW; lvs passes
fourth_signoff,59a9a7b@1e0eed2,signoff,49.3,0.0,14.1,0,0,12428.5,whole sign-off on the frozen RTL with clock-gate chains measured hold margins top-edge and channel ground straps and the ECO stage (no fix): 27 checks pass with faults 18 of 18; gatesim failed only on two stale open rows (every run passes); goals open on die area 32125 um2 (at most 32100); IR VDD 1.20% VSS 1.24%; 83.2 mW; 1778 hold buffers; 71216 cells
fifth_signoff,59a9a7b@1e0eed2,signoff,49.3,0.0,14.1,0,0,12428.5,whole sign-off repeated on the same layout without the stale gatesim rows: SIGNOFF OPEN with 28 checks passed; only the die area goal open (32125 um2 against at most 32100); make checks skew netsim pass
margin_x,9539558@1e0eed2,gds,20.0,0.0,8.4,0,0,12412.7,core inset 1.728 um in x (2.16 in y): die 224.48 x 142.56 um = 32001.6 um2; sign-off slack electrical pass but hold at FF +8.4 ps at hdr_data[62] (six inputs under 10 ps); 71673 cells
margin_x_hold,52b3f66@1e0eed2,gds,24.0,0.0,15.2,0,0,12446.1,input hold repaired against a launch 8 ps earlier (flow_input_hold_lead): sign-off slack electrical pass; hold at FF +15.2 ps (macro input); 2288 hold buffers; 71876 cells
sixth_signoff,52b3f66@1e0eed2,signoff,24.0,0.0,15.2,0,0,12446.1,whole sign-off of layout margin_x_hold on commit 59d8efa: SIGNOFF PASS with 29 checks; die 32001.6 um2; IR VDD 1.07% VSS 1.23%; 83.26 mW; 2288 hold buffers; 71876 cells; make checks skew netsim pass
release_run,52b3f66@1e0eed2,signoff,24.0,0.0,15.2,0,0,12446.1,make release on a clean clone of b16f67a with build/ empty: SIGNOFF PASS with 31 checks (lock rebuilt record included); final DEF byte-identical to sixth_signoff; 75 min 46 s
eco_first,c0c4e00@1e0eed2+eco,signoff,,,,0,0,,first ECO layout (137 cells): whole sign-off stopped after ir; equiv rtl gatesim fail on the four changed registers because ten reused inverters carry their complement after the 1.0 repair
eco_queue_hold,f51f740@1e0eed2+eco,gds,15.4,0.0,17.1,0,0,12460.0,ECO on the 1.0 database: 152 cells added 12 swept 0 moved 404 nets touched; cones checked against the layout's own netlist; own extraction setup +15.4 ps hold +17.1 ps; 72016 cells
eco_signoff,cb7c361@1e0eed2+eco,signoff,23.6,0.0,15.1,0,0,12460.1,whole sign-off of tme-eco (make record from 15:42): SIGNOFF PASS with 31 checks; frozen 152 added 12 removed 0 moved 434 nets; IR VDD 1.07% VSS 1.23%; 83.30 mW; changed paths setup +28.8 hold +28.3 ps; own checks pass
release_run_1_1,dc0e1ad@1e0eed2+eco,signoff,23.6,0.0,15.1,0,0,12460.1,make release on a clean clone of dc0e1ad with build/ empty: SIGNOFF PASS tme-eco with 32 checks (rebuilt record included); ECO final DEF byte-identical to eco_signoff; 78 min 7 s; CI 686.7 s beside it
eco12_gated,48fa9e7@9587f94+eco_1_2,3_cones,,,,,,,second ECO on the 1.1 database with the RTL patch of 18 registers: cones stopped on u_match.p4_late_q behind a clock gate; synthesis now leaves new registers ungated
eco12_chains,48fa9e7@9587f94+eco_1_2,4_stitch,,,,,,,stitch stopped: no flop of a shortest core chain within 60 um of u_match.p1_stored_q[1] (greedy nearest first reached 98.4 um); slots matched for the shortest longest link (79.3 um)
eco12_routed,48fa9e7@9587f94+eco_1_2,9_route,-138.0,,,,0,,routed: skid_hold_q[0] cone began 310 ps after the clock behind a kept INVx1 (14 loads) and a kept HB1xp67
eco12_own_repeaters,48fa9e7@9587f94+eco_1_2,9_route,-84.6,,,,0,,own copies of kept inverters and buffers; skid_hold_q[0] and [1] still 85 and 82 ps short
eco12_taps,48fa9e7@9587f94+eco_1_2,9_route,-59.3,,1.9,,0,,every shared old signal through one new buffer: worse setup and FF hold; taken out
eco12_clock_delay,48fa9e7@9587f94+eco_1_2,9_route,-45.7,,,,0,,five new flops clocked 60 to 140 ps later; repair's hold cell at skid_hold_q[1]/D
eco12_branch_hold,48fa9e7@9587f94+eco_1_2,10_eco,-37.4,,,,0,,kept flops delayed too and short paths padded off the longest one; the repair still padded D pins
eco12_slack_pin,48fa9e7@9587f94+eco_1_2,9_route,-19.4,,,,0,,pads at the pin with the most setup slack at both corners
eco12_closed,48fa9e7@9587f94+eco_1_2,gds,7.3,0.0,16.9,0,0,,first step of 1.2 closed: 13 flops clocked later, kept hold floor 15 ps; final DEF 8ca9a73640a7; 1096 cone cells 18 flops 87 swept
eco12_spot_signoff,bb4e53b@9587f94+eco_1_2,signoff,,,,0,0,,whole sign-off of eco12_closed: 29 passed; frozen failed on a stitch-stage cell the fix stage sized (hold17251) and goals on nets_rerouted 3111 (at most 2000)
eco12_insert_comb,f99dce3@9587f94+eco_1_2,10_eco,-81.2,,,,0,,late flag by insert from the P4 decision in the same cycle: p1_late_q 81 ps short; event registered in the RTL after this
eco12_insert_both,2f0dd79@9587f94+eco_1_2,10_eco,-115.4,,,,0,,both patches in one ECO (1211 cone cells 22 flops); useful skew from placement timing closed the new cones in some runs but the reroute moved misses to kept paths (best after the fix stage -24.1)
eco12b_step,0fb3235@9587f94+eco_1_2b,10_eco,-78.6,,16.3,,0,,late flag by insert as a step on eco12_closed: 175 cells 4 flops (links up to 154 um); the reroute took 1.2 cone paths to -91.3 ps; 11 ends left after the fix stage
eco12b_skew,93065f2@9587f94+eco_1_2b,gds,0.6,0.0,16.7,0,0,,second step closed: 11 flops clocked later from routed timing (19 buffers) and 11 delay cells on their short paths as fix-list lines; final DEF ba0073fd53f6
eco12b_signoff,5731da2@9587f94+eco_1_2b,signoff,,,,0,0,,whole sign-off of eco12b_skew stopped after goals: 28 checks passed; clocks failed on clock slew 109.66 ps at u_match.insert_free_q[1]/CLK (at most 60 at TT; 6 pins): the step's flops hung on their scan neighbours' leaf nets up to 154 um away
eco12b_nearest,5731da2+@9587f94+eco_1_2b,10_eco,-13.1,,,0,0,,new flops of the step take the nearest kept flop's leaf clock; after the fix stage lane_new_q[3] -13.1 and p4_valid_q -0.2 (its own paths have no time to give)
eco12b_margin,5731da2+@9587f94+eco_1_2b,10_eco,-0.1,,15.1,0,0,,routed skew takes every flop under 30 ps; p4_valid_q's driver at its strongest drive still -0.1 after the fix stage
eco12b_closed,279d005@9587f94+eco_1_2b,gds,6.5,0.0,15.2,0,0,,release 1.2 layout (final DEF a28423aedcd7): last three cells into p4_valid_q at their strongest drive; 62 flops clocked later; sign-off frozen 1936 added 87 removed 4 resized 3 moved 3706 nets
eco12b_signoff_2,279d005@9587f94+eco_1_2b,signoff,16.7,0.0,13.7,0,0,12625.4,whole sign-off of eco12b_closed (make record from 00:39): 30 passed; faults failed on the planted move of eco_cone_0 which 1.2 moves on purpose; the fault now moves a kept 1.1 cell and signoff --only faults passed 19 of 19; IR 1.23%; 83.78 mW
release_run_1_2,e614a87@9587f94+eco_1_2b,signoff,16.7,0.0,13.7,0,0,12625.4,make release on a clean clone of e614a87 with build/ empty: SIGNOFF PASS tme-eco-1-2 with 32 checks (rebuilt record faults included); final DEF byte-identical to eco12b_signoff_2 (a28423aedcd7); 42 min 53 s; CI 471 s beside it
fold_no_spares,2884936,gds,23.9,0.0,14.7,0,0,12514.8,flow of 2884936 on the folded 1.2 RTL before the spares: sign-off slack electrical pass; die 225.77 x 142.56 um = 32186.3 um2; 2056 hold buffers; 72294 cells
spare_islands,2884936+,gds,51.3,0.0,15.3,0,0,12640.5,24 spare islands of 29 cells and a tie cell on a 6 x 4 grid (696 spares); outline at 52% with them: die 227.07 x 142.56 um = 32371.1 um2; sign-off slack electrical equiv structure placement routing pass; 2405 hold buffers; 73756 cells
layout_2_0,dcf2987,gds,18.9,0.0,17.2,0,0,12647.0,2.0 RTL freeze 0d53924 with the spare islands at 8 threads: 73251 placed cells (720 spare and tie cells); die 224.75 x 144.72 um = 32525.5 um2; final DEF 47e4c67a8b13; flow figures after routing
signoff_2_0,dcf2987,signoff,30.3,0.0,15.2,0,0,12647.0,whole sign-off of layout_2_0 (make record from 04:11): SIGNOFF OPEN with 29 checks passed; only goals open on die_area_um2 (pending); faults 20 of 20; IR 1.30%; 83.52 mW; own checks pass apart from the SS Liberty model's early clock-to-output of ahb_hrdata[18] (5.98 ps over our own timing)
layout_2_0b,4ccf1d1,gds,42.9,0.0,17.2,0,0,12685.6,2.0 RTL freeze 4ccf1d1 (R-07 to R-09) with the spare islands at 8 threads: 73826 placed cells (720 spare and tie cells); die 227.88 x 142.56 um = 32486.6 um2; final DEF 4d3091c336a3; flow figures after routing
signoff_2_0b,4ccf1d1,signoff,53.5,0.0,14.7,0,0,12685.6,whole sign-off of layout_2_0b (make record from 06:14 on a99c568 with the views of the layout): SIGNOFF OPEN with 29 checks passed; only goals open on die_area_um2 (pending); faults 20 of 20; IR VDD 1.11% VSS 1.90%; 83.26 mW; own checks pass apart from the FF Liberty model's early clock-to-output of ahb_hrdata[12] (2.13 ps over our own timing)
layout_2_0c,78566c4,gds,42.2,0.0,17.2,0,0,12667.6,2.0 RTL freeze 78566c4 (R-07 to R-10) with the spare islands at 8 threads: 73572 placed cells (720 spare and tie cells); die 227.99 x 142.56 um = 32502.0 um2; final DEF fa3186b83cfb; flow figures after routing
signoff_2_0c,011c6ac,signoff,57.2,0.0,13.9,0,0,12667.6,whole sign-off of layout_2_0c (make record on 011c6ac: RTL freeze 78566c4 with TC-OV-24 to TC-OV-26 in the overflow run): SIGNOFF OPEN with 29 checks passed; only goals open on die_area_um2 (pending); faults 20 of 20; IR VDD 1.21% VSS 1.76%; 83.50 mW; every own check passes
signoff_2_0c2,8e94b43,signoff,57.2,0.0,13.9,0,0,12667.6,whole sign-off of layout_2_0c again with the bench of 7db12f1 (TC-OV-27 and TC-OV-28 in the overflow run): SIGNOFF OPEN with 29 checks passed; only goals open on die_area_um2 (pending); figures equal to signoff_2_0c; every own check passes
layout_2_0d,612b487,gds,48.6,0.0,17.1,0,0,12698.7,RTL freeze 78566c4 with a ground strap at each pin edge of the register-file channels at 8 threads: 73461 placed cells; die 227.99 x 142.56 um (fixed outline); final DEF d35e93a7f260; flow figures after routing
ir_2_0d,612b487,signoff,,,,,,12698.7,signoff run --only ir and power on layout_2_0d: IR VDD 0.95% (6.68 mV at clkbuf_macro_16) VSS 1.37% (9.59 mV at clkbuf_0__020707_); NE corner VSS 7.58 mV at clkbuf_macro_6 (layout_2_0c 12.3 mV); 83.91 mW
south_band_base,45b3ee9,8_global_route,37.6,0.0,,0,,12664.3,flow of 45b3ee9 on the netlist of layout_2_0c at 4 threads through global route; stage reports and congestion grid equal to those of layout_2_0c; south band (y 5.13 to 20.52 um) 290 of 10773 gcells at 90% or more; the payload path takes 53.0% of the band's horizontal tracks (make congestion_classes)
south_band_pin_spread,45b3ee9+,8_global_route,-22.7,-40.9,,0,,12725.3,trial not adopted: pl_* pins on every second M4 track from y 3.18 um; south band 261 gcells at 90% or more and 1180 at 80% or more (1052 before); tightest area (206.3 13.7) um at 120%; core_clk fails at 4 endpoints in u_match
layout_2_0c_repeat,45b3ee9,gds,42.2,0.0,17.2,0,0,12667.6,make gds THREADS=8 from an empty build/ in 111 s: final DEF fa3186b83cfb as layout_2_0c; base of the ECO flow
eco_case_hold,45b3ee9+,gds,42.1,0.0,17.2,0,0,,case ECO of make eco_cases on layout_2_0c at 4 threads (eco/cases/hold_ready.patch: u_hdr_in.held_q and its cone): 1 endpoint; 4 cells added with 1 flop stitched into chain 9; 1 swept; 10 nets rerouted; no fix; final DEF 26f004a08e37 in three builds; ECO stage figures after the fix stage
eco_case_hold_2,45b3ee9+,gds,42.1,0.0,17.2,0,0,,case ECO laid on eco_case_hold at 4 threads (eco/cases/hold_ready_2.patch): 1 endpoint; 1 cell added; 2 cells of eco_case_hold swept; 5 nets rerouted; no fix; final DEF ecdf4f71693f; ECO stage figures after the fix stage
eco_cases_2_0,45b3ee9+,,,,,,,,make eco_cases: 20 of 20 in 290 s with build/eco_cases empty and the release built (48 s with the case ECOs built)
signoff_2_0d,dd17b38,signoff,50.4,0.0,14.5,0,0,12698.7,whole sign-off of layout_2_0d (make record on dd17b38 with the views of the layout): SIGNOFF PASS with 30 checks passed; setup +50.4 ps SS; hold +14.5 ps FF; IR VDD 0.95% VSS 1.37%; 83.91 mW; die 32502 um2 within the renewed 32570; every own check passes; final DEF d35e93a7f260
release_2_0,70ef69f,signoff,50.4,0.0,14.5,0,0,12698.7,make release THREADS=8 on a clean clone of 70ef69f with no build folder: final DEF d35e93a7f260 equal to the record; SIGNOFF PASS with 30 checks passed (lock not applicable there; passed from a clone beside the locked limits); record 18 of 18; every own check passes; 38 min 4 s
eco_cases_2_0d,70ef69f,,,,,,,,make eco_cases in the release clone after the release run: 20 of 20 in 220 s with build/eco_cases empty
ci_2_0,70ef69f,ci,,,,,,,.ci/run on a clean clone of 70ef69f with an empty home folder: pass in 12 min 43 s (sign-off checks 545 s; model 0 s; flow 23 s; equivalence 30 s; early checks 145 s; floorplan 20 s)
refcheck_2_0,f82a68d,refcheck,,,,,,,make refcheck REFCHECK_JOBS=3 on the final bench: 18 of 18 mutations seen; the unmutated build was killed for memory beside the release run so the run FAILED; rerun with one mutation per run (6 builds in 19 min 17 s): unmutated passes all 5 runs; PASS
layout_2_1_first,1f34fd7,9_route,48.8,0.0,,0,0,,2.1 RTL in the 2.0 outline: 54.75% starting utilization; whole sign-off SIGNOFF FAIL on faults (check_floorplan fails on the clean layout); final DEF f6a3e3e10f6c
signoff_2_1,18615d5,signoff,29.3,0.0,14.2,0,0,13311,layout_2_1 at 52% (die 236.52 x 142.56 um = 33718.3 um2): SIGNOFF OPEN with 29 passed and goals open (die pending against 32570); IR VDD 1.09% VSS 1.19%; 84.34 mW; mutants 90%; final DEF 0ee0f39dbb9f
layout_2_1b,ab18f5b,10_eco,34.6,0.0,17.1,0,0,13308,2.1 RTL with the store pull race and PULL order mended (3583092) in the 2.1 outline: 51.71% starting utilization; routed core_clk WNS +34.6 ps; no ECO fix; final DEF b124adcbdd0b
signoff_2_1b,ab18f5b,signoff,48.9,0.0,12.1,0,0,13293,make record on 0d71d05 (layout_2_1b): SIGNOFF PASS with 30 passed; setup SS +48.9 ps; hold FF +12.1 ps; IR VDD 1.07% VSS 1.19%; 84.07 mW; coverage 99.28/99.40%; mutants 86.7% all and 95% control (5 survivors); own checks pass
layout_2_2,8191444,10_eco,57.0,0.0,,0,0,13347,2.2 RTL with the store pull mended for receives that leave (7f61d7b) in the 2.1 outline: 51.78% starting utilization; routed core_clk WNS +57.0 ps; no ECO fix; final DEF 9d6c2b93bf3c; the pin placer put the 355 dma_* pins on M6, against the M4 of the integration notes, so superseded by layout_2_2b
signoff_2_2,8191444,signoff,60.9,0.0,10.8,0,0,13347,make record on 8191444 (layout_2_2): SIGNOFF PASS with 30 passed; setup SS +60.9 ps; hold FF +10.8 ps; IR VDD 1.09% VSS 1.19%; 84.38 mW; coverage 99.29/99.40%; mutants 86.7% all and 100% control (4 survivors); own checks pass; not released (dma_* pins on M6)
layout_2_2b,dabcfa5,10_eco,35.7,0.0,,0,0,13269,2.2 RTL (7f61d7b) in the 2.1 outline with horizontal pins held to M4: 51.78% starting utilization; routed core_clk WNS +35.7 ps; no ECO fix; final DEF 4b6ef3446197
signoff_2_2b,dabcfa5,signoff,42.6,0.0,13.0,0,0,13269,make record on dabcfa5 (layout_2_2b): SIGNOFF PASS with 30 passed; setup SS +42.6 ps; hold FF +13.0 ps; IR VDD 1.09% VSS 1.19%; 84.15 mW; coverage 99.29/99.40%; mutants 86.7% all and 100% control (4 survivors); own checks pass
signoff_2_2c,c0fb4b3,signoff,42.6,0.0,13.0,0,0,13269,make record on c0fb4b3 (layout_2_2b; bench with TC-OV-46 and TC-OV-47): SIGNOFF PASS with 30 passed; figures as signoff_2_2b; mutants 93.3% all (survivors 3 and 18) and 100% control; own checks pass
signoff_2_2d,8e88e00,signoff,42.6,0.0,13.0,0,0,13269,make record on 8e88e00 (layout_2_2b; bench with TC-OV-44 to TC-OV-47): SIGNOFF PASS with 30 passed; figures as signoff_2_2b; mutants 100% all (30 of 30) and 100% control; coverage 99.29/99.40%; own checks pass
signoff_2_2e,656d384,signoff,42.6,0.0,13.0,0,0,13269,make record on 656d384 with build/ empty (layout_2_2b rebuilt from synthesis to final DEF 4b6ef3446197; bench with TC-RG-10): SIGNOFF PASS with 30 passed; figures as signoff_2_2b; mutants 100% all (30 of 30) and 100% control; coverage 99.29/99.40%; own checks pass
layout_2_3,6dfe30a,10_eco,53.5,0.0,17.2,0,0,13313,2.3 RTL (a7fdd5a) in the 2.2 outline: 51.81% starting utilization; routed core_clk WNS +53.5 ps; no ECO fix; final DEF abbca85714f3
signoff_2_3,6dfe30a,signoff,56.4,0.0,14.3,0,0,13313,make record on 6dfe30a (layout_2_3; bench with TC-RS-22): SIGNOFF PASS with 30 passed; setup SS +56.4 ps; hold FF +14.3 ps; IR VDD 1.13% VSS 1.19%; 84.17 mW; coverage 99.29/99.40%; mutants 100% all (30 of 30) and 100% control; own checks pass
