run,rtl,stage,setup_wns_ps,setup_tns_ps,hold_ps,overflow,drc,cell_area_um2,utilization_pct,result
bringup_1_macro_edge,stand-in,7_place,-33.9,-279.9,n/a,n/a,n/a,8471.7,54.3,flow checks failed: 4 tag SRAMs and 1 output buffer 4 to 36 nm over the core edge
bringup_2_chain_units,stand-in,7_place,-511.9,-4531.8,n/a,n/a,n/a,8454.8,54.3,flow checks failed: 251 scan flops off the chains and unconstrained at SI
bringup_3_placed,stand-in,7_place,-36.7,-328.6,n/a,n/a,n/a,8453.2,54.3,flow checks pass; placed netlist equivalent to the RTL; floorplan check 94 of 94
place_1_real_rtl,whole RTL LANES 3,7_place,-25.7,-70.9,n/a,n/a,n/a,10062.8,55.1,flow checks pass; floorplan check 94 of 94; placed netlist equivalent to the RTL; early sign-off passes
cts_1_macro_clock,stand-in,8_cts,0.6,0.0,-22.3,n/a,n/a,8875.9,55.4,clock report pass after five misses: SRAM pins on stand-in leaves through their own buffers; 294 ps insertion and 65 ps skew at SS
route_1_stand_in,stand-in,11_eco,1.1,0.0,-24.1,0,0,8947.8,55.5,routed clean; hold misses only at four stand-in feedthrough outputs; first reports had read no wires
route_2_whole_rtl,whole RTL LANES 3,11_eco,24.0,0.0,6.9,0,0,10457.8,56.0,routed clean and met; sign-off slack pass; electrical fail on 33 unbuffered ports
route_2_port_buffers,whole RTL LANES 3,11_eco,49.9,0.0,6.1,0,0,10524.4,56.2,sign-off slack and electrical pass; clock report 275 ps insertion and 56 ps skew at SS
signoff_1,whole RTL LANES 3,11_eco,56.6,0.0,5.7,0,0,10524,56.2,SIGNOFF FAIL: 25 passed; structure and crossings need [[allow]] and [[crossing]] entries; record needs --record; every layout check passed
route_3_clock_gates,whole RTL LANES 3,11_eco,22.6,0.0,8.2,0,0,10526.1,56.2,clock gates held to SLVT ICGx2 and up; hold repaired to 15 ps; sign-off slack electrical and clocks pass at 28.4 and 8.0 ps
signoff_2,whole RTL LANES 3,11_eco,28.0,0.0,6.8,0,0,10499,56.1,SIGNOFF FAIL only on record (pending row left after --record wrote the figures); every other check passed
route_4_front_gate,whole RTL LANES 3,11_eco,36.8,0.0,11.8,0,0,10578.1,56.4,front root gate and gated register writes; idle cell power 10.5% of full load (was 32.8%); clock report 305.9 ps insertion and 61.8 ps skew at SS
signoff_3,whole RTL LANES 3,11_eco,44.4,0.0,9.4,0,0,10578.1,56.4,SIGNOFF PASS: 28 passed; own scripts pass (idle cell power 10.5% of full load); RTL frozen at this commit
route_5_ring_clk,whole RTL LANES 3,11_eco,29.2,0.0,10.1,0,0,10541.1,56.3,ring_clk tree delayed by 8 stages to clk's mean insertion; ring-to-clk hold buffers 282 to 6; skew of both clocks 55.3 ps at SS
power_1_soc_grid,whole RTL LANES 3,11_eco,24.4,0.0,11.8,0,0,10542.8,56.3,IR at the SoC grid's M8 crossings: 3.41% VDD at a 20 um grid's worst phase with M7 at 10.8 um; 2.22% with M7 at 5.4 um; both rails within 3% up to a 30 um grid at any phase
signoff_4,whole RTL LANES 3,11_eco,27.7,0.0,11.8,0,0,10542.8,56.3,SIGNOFF PASS: 28 passed with the die-area goal and IR at the SoC grid's feed points (VDD 2.22%); own scripts pass; views; clock report and view check from make signoff
release_1_0,whole RTL LANES 3,11_eco,27.7,0.0,11.8,0,0,10542.8,56.3,SIGNOFF PASS with --release: 29 passed (record and goals included); own scripts pass; views, clock report, hold report and view check from the released database, record commit 3130030
hold_1_diagnosis,whole RTL LANES 3,11_eco,27.7,0.0,11.8,0,0,10542.8,56.3,census of release 1.0: 4543 hold buffers; 2673 on scan inputs (59%); 3809 put in after the tree and 734 at global route; a hop across leaf nets padded 30 to 60 times as often as one within a leaf at equal skew
hold_2_scan_order,whole RTL LANES 3,11_eco,27.9,0.0,13.2,0,0,n/a,n/a,scan chains ordered by the clock tree after it stands; hops within a leaf net 4596 to 11770; hold buffers 4543 to 3129 (scan inputs 2673 to 1014); margins unchanged
hold_3_margins,whole RTL LANES 3,11_eco,28.2,0.0,5.7,0,0,10289.4,55.7,hold margins from measured estimate errors (tree 10.3 ps; global route misses only; ECO 5.4 ps); repair pads only pins under the margin; delay cells for hold; hold buffers 3129 to 1226 (0.90%); sign-off slack 36.3 / 3.0 ps
signoff_5,whole RTL LANES 3,11_eco,36.3,0.0,3.0,0,0,10289.4,55.7,SIGNOFF PASS with --record: 29 passed with the rebuilt views; view check failed on one setup arc at each corner (pessimism over a tenth of the smallest port slack); input hold margin added after it
release_1_1,whole RTL LANES 3,11_eco,17.7,0.0,3.1,0,0,10300.1,55.7,SIGNOFF PASS with --release: 30 passed (rebuilt views and record included); own scripts pass; hold buffers 4543 to 1328 (0.98%); views, clock report, hold report, view check, census and power by class from the released database; built commit 6978294
l4_1_floorplan,whole RTL LANES 4,9_global_route,11.6,0.0,0.6,67,n/a,11097.1,55.7,derivative's first layout with the base's floorplan rules in its fixed outline: band 36.05 um, channels 12 um, lanes placed freely
l4_1_floorplan,whole RTL LANES 4,11_eco,14.8,0.0,5.6,0,0,11098.1,55.7,first layout routed: hold buffers 1302 (0.9%); select path slack 143.9 ps; kept
l4_1_taller_band,whole RTL LANES 4,9_global_route,23.7,0.0,0.7,82,n/a,11070.0,55.6,band 40.05 um (north gap 4 um): more overflow; setup moved with the coordinate generator's multiplier
l4_1_lower_band,whole RTL LANES 4,9_global_route,5.0,0.0,0.5,94,n/a,11087.1,55.6,band 32.05 um (north gap 12 um): more overflow
l4_1_lanes_in_band,whole RTL LANES 4,9_global_route,-19.4,-52.1,1.8,124,n/a,11401.6,56.4,lanes held in the band by an inclusive region: select registers pushed out of the band; region removed
l4_1_taller_lanes_in_band,whole RTL LANES 4,9_global_route,-269.5,-13499.6,-0.9,33,n/a,11383.5,56.3,band 40.05 um and lanes held in it: lane_select to operand paths through 16 buffers miss by 269.5 ps
l4_1_wider_channels,whole RTL LANES 4,9_global_route,15.0,0.0,0.6,76,n/a,11085.5,55.6,channels 14 um: more overflow and 8 um less west region
l4_1_narrower_channels,whole RTL LANES 4,9_global_route,18.5,0.0,1.4,109,n/a,11059.7,55.6,channels 10 um: most overflow of the channel trials
l4_2_signoff,whole RTL LANES 4,11_eco,23.8,0.0,3.2,0,0,11098.1,55.7,derivative: SIGNOFF PASS with --record (29 passed); every project script passes; clk insertion 316.8 ps skew 60.2 ps; idle 10.1%; IR 0.79% / 1.20%; hold buffers 1302 (0.89%)
release_1_2_first,whole RTL LANES 3,11_eco,17.7,0.0,3.1,0,0,10300.1,55.7,clean checkout of f2276fa: base SIGNOFF PASS with --release (30 passed) but cases-check could not write its log (no build/bench in a clean checkout); derivative run stopped; fixed in 2592902
release_1_2,whole RTL LANES 3,11_eco,17.7,0.0,3.1,0,0,10300.1,55.7,base: SIGNOFF PASS with --release (30 passed); views and figures equal to release 1.1; own scripts pass; built commit 2592902
release_1_2,whole RTL LANES 4,11_eco,23.8,0.0,3.2,0,0,11098.1,55.7,derivative: SIGNOFF PASS with --release (30 passed); figures equal to its record; own scripts pass; built commit 2592902
eco_1_capability,patched RTL LANES 3,12_capability,18.1,0.0,3.1,0,0,10302.7,55.7,base ECO level: SIGNOFF PASS with --record (30 passed); 78 cells added and 32 removed as listed and 0 moved; every clock sink within 0.61 ps of release 1.2; own scripts pass
eco_1_capability,patched RTL LANES 4,12_capability,23.8,0.0,3.2,0,0,11100.4,55.7,four-lane ECO level: SIGNOFF PASS with --record (30 passed); 84 cells added and 45 removed as listed and 0 moved; every clock sink within 0.45 ps of release 1.2; IR 1.82% on each rail at its worst phase; mutants 30 of 30
release_1_3,patched RTL LANES 3,12_capability,18.1,0.0,3.1,0,0,10302.7,55.7,base ECO level: SIGNOFF PASS with --release (31 passed: frozen and record included); release 1.2 database rebuilt equal; own scripts pass; built commit b2aafc2
release_1_3,patched RTL LANES 4,12_capability,23.8,0.0,3.2,0,0,11100.4,55.7,four-lane ECO level: SIGNOFF PASS with --release (31 passed: frozen and record included); release 1.2 database rebuilt equal; own scripts pass; built commit b2aafc2
signoff_6,RTL 2.0 LANES 3,11_eco,40.0,0.0,1.9,0,0,10317.9,55.8,SIGNOFF PASS with --record (29 passed); spares 42 groups within 24.3 um; hold-branches and pictures failed on the spare flops and cells and passed after their fixes
signoff_6,RTL 2.0 LANES 4,11_eco,32.1,0.0,2.2,0,0,11149.1,55.8,SIGNOFF PASS with --record (29 passed); spares 41 groups within 24.8 um
metal_1_trial,RTL 2.0 LANES 3 metal revision 1,12_metal,40.0,0.0,1.9,0,0,10317.9,55.8,SIGNOFF PARTIAL (22 passed and 11 left out with reasons): frozen with base layers and 13 layers unchanged; 1 net rerouted on M1 to M4
release_2_0,RTL 2.0 LANES 3,11_eco,40.0,0.0,1.9,0,0,10317.9,55.8,base: SIGNOFF PASS with --release (30 passed: record included); own scripts pass; pins and outline of release 1.3; built commit 49ef6e8
release_2_0,RTL 2.0 LANES 4,11_eco,32.1,0.0,2.2,0,0,11149.1,55.8,four lanes: SIGNOFF PASS with --release (30 passed: record included); own scripts pass; pins and outline of release 1.3; built commit 49ef6e8
eco_2_metal_1,RTL 2.0 LANES 3 metal revision 1,12_metal1,40.0,0.0,1.9,0,0,10317.9,55.8,SIGNOFF PASS with --record (30 passed); 22 nets rerouted on M1 to M5; 0 cells added removed resized or moved; 9 spares used
eco_2_metal_1,RTL 2.0 LANES 4 metal revision 1,12_metal1,32.1,0.0,2.2,0,0,11149.1,55.8,first --record run stopped after electrical failed: slew 0.337 ns at two NOR2 inputs on the reset flop's QN net (limit 0.32)
eco_2_metal_1,RTL 2.0 LANES 4 metal revision 1,12_metal1,32.1,0.0,2.3,0,0,11149.1,55.8,SIGNOFF PASS with --record (30 passed) after a spare buffer repeats rst; 22 nets rerouted on M1 to M5; 10 spares used
release_2_1,RTL 2.0 LANES 3 metal revision 1,12_metal1,40.0,0.0,1.9,0,0,10317.9,55.8,base ECO level: SIGNOFF PASS with --release (31 passed: record included); own scripts pass (47); release 2.0 rebuilt equal; built commit 806b4a3
release_2_1,RTL 2.0 LANES 4 metal revision 1,12_metal1,32.1,0.0,2.3,0,0,11149.1,55.8,four-lane ECO level: SIGNOFF PASS with --release (31 passed: record included); own scripts pass (42); release 2.0 rebuilt equal; built commit 806b4a3
grade_1_placement,RTL 2.1 LANES 3 grade patch,7_place,-120.6,-356.9,n/a,n/a,n/a,10225.5,55.6,first placement at 833 ps; six ends fail on the fill path and a lane product; repaired after the tree (10.7 ps)
grade_1_placement,RTL 2.1 LANES 3 grade patch,11_eco,26.1,0.0,3.3,0,0,10451.7,56.1,routed with the base's settings; sign-off slack and electrical pass; every port at least 38.9 ps SS and 13.3 ps FF
grade_2_signoff,RTL 2.1 LANES 3 grade patch,11_eco,26.1,0.0,3.3,0,0,10451.7,56.1,SIGNOFF PASS with --record (29 passed); mutants 29 of 30 and 19 of 20
grade_3_mutants,RTL 2.1 LANES 3 grade patch,11_eco,26.1,0.0,3.3,0,0,10451.7,56.1,bench and mutants only: two stress passes added; mutants 29 of 30 and 20 of 20; mutant 12 survives
release_3_0,RTL 2.1 LANES 3 grade patch,11_eco,26.1,0.0,3.3,0,0,10451.7,56.1,grade: SIGNOFF PASS with --release (30 passed: record included); own scripts pass (38); release 2.0 and 2.1 rebuilt equal; built commit be39b59
eco_3_abort_race,RTL 2.1 LANES 3 metal 2 patch,13_metal2,27.7,0.0,6.2,0,0,10317.9,55.8,metal-only stage on metal revision 1: 9 nets routed; flow slack equal to the start; recorded partial sign-off (10 checks) passes
eco_3_abort_race,RTL 2.1 LANES 4 metal 2 patch,13_metal2,19.3,0.0,5.6,0,0,11149.1,55.8,metal-only stage on metal revision 1: 9 nets routed; flow slack equal to the start; recorded partial sign-off (10 checks) passes
eco_3_abort_race,RTL 2.1 LANES 3 grade and metal 1 patches,12_metal1,21.1,0.0,5.8,0,0,10451.7,56.1,metal-only stage on release 3.0: 7 nets routed; flow slack equal to the start; recorded partial sign-off (10 checks) passes
release_3_1,RTL 2.1 LANES 3 metal 2 patch,13_metal2,39.9,0.0,1.9,0,0,10317.9,55.8,islander_eis_metal2: SIGNOFF PASS with --release (31 passed); own scripts pass (48); releases 2.0 and 2.1 rebuilt equal; built commit 7de98ef
release_3_1,RTL 2.1 LANES 4 metal 2 patch,13_metal2,32.1,0.0,2.3,0,0,11149.1,55.8,islander_eis_l4_metal2: SIGNOFF PASS with --release (31 passed); own scripts pass (43); releases 2.0 and 2.1 rebuilt equal; built commit 7de98ef
release_3_1,RTL 2.1 LANES 3 grade and metal 1 patches,12_metal1,26.1,0.0,3.3,0,0,10451.7,56.1,islander_eis_1200_metal1: SIGNOFF PASS with --release (31 passed); own scripts pass (44); release 3.0 rebuilt equal; built commit 7de98ef
