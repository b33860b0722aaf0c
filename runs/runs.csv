run,commit,merge_depth,stage,synth_cells,placed_instances,utilisation_pct,setup_wns_ps,setup_tns_ps,hold_wns_ps,overflow,drc,record
place-depth16-a,uncommitted,16,detailed placement,75751,,,-206,-243157,,,,02_first_placement.rst
place-depth16-b,uncommitted,16,detailed placement,,,,-164,-105091,,,,02_first_placement.rst
place-depth8,dc1924d,8,detailed placement,66888,78822,49.4,-167,-70872,-10.6,,,03_placement_depth8.rst
place-depth8-b,9b05c8a,8,detailed placement,66888,78825,49.4,-144,-15963,-10.6,,,flow commit message
place-fixes,89f69d9,8,detailed placement,,78579,48.9,-11.8,-836,,,,04_placement_timing.rst
grt-scratch,f9ccf89,8,global route without repair,68417,,51.0,-217.8,-54720,-197.2,0,,05_clock_tree_global_route.rst
place-stitched,f9ccf89,8,detailed placement,68417,78588,48.9,-19.7,-2434,-10.7,,,05_clock_tree_global_route.rst
icg-attempt-1,bb7d18d (branch),8,tree without repair,68188,78757,,-166.7,-56444,,,,06_clock_gate_enables.rst
pass-place,0a58ec1,8,detailed placement,68417,,49,-15.8,-1394,,,,07_split_clock_gates.rst
split-tree-scratch,0a58ec1,8,tree without repair,68417,79699,50,-244.9,-97332,,,,07_split_clock_gates.rst
pass-tree,a6a6821,8,tree with bounded repair,68417,93734,53.06,-17.6,-281,-128.1,,,07_split_clock_gates.rst
pass-grt,a6a6821,8,global route with setup repair,68417,,,3.9,0,-122.1,0,,07_split_clock_gates.rst
ungated-tree,e2d3739 (branch),8,tree with bounded repair,74240,104191,53,-3.8,-4.2,-51.6,,,08_port_registers_divider.rst
pass2-tree,093c66e,8,tree with bounded repair,68417,,53,-10.7,-123.6,-38.5,,,10_trunk_rule_route_stall.rst
pass2-grt,093c66e,8,global route with setup repair,68417,94298,52.7,1.4,0,-37.7,0,,10_trunk_rule_route_stall.rst
pass2-route,093c66e,8,detailed route after iteration 7 (stopped),68417,,,,,,,519,10_trunk_rule_route_stall.rst
restitch-scratch,093c66e,8,tree without hold buffers and scan reordered,68417,,,,,,,,09_scan_order_by_clock_net.rst
pass3-tree,b9185f7,8,tree with bounded repair and scan reordered,68417,,52,-24.3,-448.6,-36.8,,,09_scan_order_by_clock_net.rst
pass3-grt,b9185f7,8,global route with setup repair,68417,89985,51.9,2.3,0,-62.6,0,,09_scan_order_by_clock_net.rst
pass4-tree,9b81f26,8,tree with bounded repair and scan chains ending by their pins,68417,89712,52,-19.3,-426.3,-38.5,,,11_first_routed_pass.rst
pass4-grt,9b81f26,8,global route with setup repair,68417,89926,52,-0.6,-0.6,-58.1,0,,11_first_routed_pass.rst
pass4-route,9b81f26,8,detailed route then the final stage by hand; extracted slack,68417,89926,52,-20.0,-393.1,-51.3,,0,11_first_routed_pass.rst
synth-keepdc,8c15f1a,8,synthesis only; rtl check on its netlist passed,68148,,,,,,,,12_rtl_register_partners.rst
pass5-grt,c56ecc0,8,hold repair before global routing with buffers alone; global route stopped with overflow,68417,,,,,,overflow,,13_hold_delay_cells.rst
hold-delay-cells-scratch,7adcd03,8,hold repair with delay cells on the fourth pass's tree,68417,,,-19.3,,-11.1,,,13_hold_delay_cells.rst
pass6-tree,7adcd03,8,tree with bounded repair and delay cells for hold,68148,,52,-19.5,-344.5,-79.0,,,13_hold_delay_cells.rst
pass6-grt,7adcd03,8,global route with hold repair before it and setup repair,68148,86967,52.00,-11.9,-59.5,-25.4,0,,13_hold_delay_cells.rst
pass6-route,7adcd03,8,detailed route; extracted slack in the route ECO before repair (after sizing and hold: +3.7 setup and +5.0 hold; reroute stopped),68148,86967,52.00,-50.1,-1890.0,-17.7,,0,13_hold_delay_cells.rst
pass6-signoff,7eb8ef7,8,route ECO with its whole-block reroute; final stage; sign-off run (hold is shift mode at FF),68148,86967,52.00,-53.9,-871.8,-16.4,0,0,15_sixth_pass_signoff.rst
useful-skew-scratch,dcd785a,8,useful skew on the sixth pass's routed database before sizing and hold repair,68148,,,-13.9,-39.0,-29.5,,,15_sixth_pass_signoff.rst
eco-useful-skew,dcd785a,8,route ECO with useful skew (95 buffers; port registers included) on the sixth pass's route; whole-block reroute; no sign-off run,68148,86967,,-16.4,-54.8,-2.2,,0,15_sixth_pass_signoff.rst
eco-sessions-scratch,2fa0c44,8,route ECO sessions on the sixth pass's routed database (slew after setup; shift hold with scan_en free); route not finished,68148,,,-15.8,-15.8,5.0,,,16_seventh_pass_closure.rst
pass7-first,72b4f92,8,clock tree with the per-um clock wire fit (stopped in global routing),68528,,53.4,-56.3,-11241.2,-142.4,,,16_seventh_pass_closure.rst
pass7-grt,3d68e69,8,global route; gate before detailed routing failed (setup -41.5 ps against a 40 ps margin; port skew 62.2 ps; clock-pin slew at TT 36.5 ps),68528,,53.4,-51.0,-1015.6,-34.0,0,,16_seventh_pass_closure.rst
pass7-balanced-grt,e9c0125,8,global route after leaf balancing with a fixed target; gate failed (setup -47.1 ps on one gate's enables; port skew 47.1 ps SS; clock-pin slew 39.4 ps TT),68528,,53.4,-49.7,-316.4,-32.2,0,,16_seventh_pass_closure.rst
balance-rising-scratch,e9c0125,8,scratch: leaf balancing with the target taken again each round (487 buffers); gate failed (setup -12.5 ps; port skew 53.6 ps SS),68528,,53.4,-14.7,-200.6,-26.6,0,,16_seventh_pass_closure.rst
pass8-grt,05faa92,8,global route from an empty build folder; gate failed on setup alone (15.2 ps at SS against a 40 ps margin; hold 13.6 / 12.1 / 9.7 ps; port skew 31.7 ps SS; clock-pin slew 33.5 ps TT),68528,,53,15.2,0,9.7,0,,17_eighth_pass_global_route.rst
pass8-hold-margin-scratch,3d581e0,8,scratch: global route with the last hold repair held to the stage's setup margin; gate failed (setup 19.5 ps at SS against 40 ps),68528,,53,19.5,0,9.7,0,,17_eighth_pass_global_route.rst
pass8-route-scratch,05faa92,8,scratch: detailed route of pass8-grt (64 minutes at 12 threads) and extraction; setup at SS 3.0 ps and hold at FF -4.8 ps before the route ECO; ECO route stopped on DRT-1231,68528,,53,3.0,0,-4.8,0,0,17_eighth_pass_global_route.rst
pass9-grt,f4d983c,8,global route from an empty build folder with margins refit on pass8-route-scratch; gate passed (setup 14.7 ps at SS against 12 ps; hold 12.0 / 14.9 / 8.7 ps; port skew 28.3 ps SS; clock-pin slew 38.9 ps TT),68528,,53,14.7,0,8.7,0,,17_eighth_pass_global_route.rst
pass9-route,6fd280f,8,make signoff from an empty build folder: detailed route (76 minutes at 12 threads) and extraction; setup at SS 8.0 ps and hold at FF -3.5 ps before the route ECO; stopped in the ECO's route at the end of the session (705 violations after its third iteration),68528,,53,8.0,0,-3.5,0,0,18_ninth_pass_full_run.rst
pass10,d392a17,8,make signoff from an empty build folder (3 h 10 min at 12 threads); SIGNOFF FAIL on two nets left open by a pin swap in the route ECO (34.3 minutes); setup and hold met at sign-off,68528,80824,53.09,9.0,0,4.7,0,0,19_tenth_pass_closing_run.rst
pass10-eco,34925df,8,route ECO with pins compared and trunk rules off (14.8 minutes) then final stage and sign-off on a copy of pass10 from its detailed route; SIGNOFF PASS,68528,80824,53.09,10.4,0,5.8,0,0,19_tenth_pass_closing_run.rst
pass11,ca480c8,8,make signoff from an empty build folder (3 h 5 min at 12 threads); SIGNOFF PASS; route ECO route 15.8 minutes; own checks fail on RC correlation and IR share and view timing,68528,80824,53.09,10.4,0,5.8,0,0,20_eleventh_pass_closing_run.rst
scratch-grid-buffers-sample,ca480c8,8,scratch from synthesis with M5 and M6 straps at 2.7 um and output buffers within 5 um of their pins and double spacing on one long net in eight: global route stopped with 2331 gcells over capacity at its 20th extra iteration,68528,,53,,,,7409,,21_grid_output_buffers_spacing.rst
scratch-grid-buffers,ca480c8,8,scratch as above without the spacing rule: global route ended with 7 gcells over by one track (GRT-0116),68528,,53,,,,7,,21_grid_output_buffers_spacing.rst
scratch-grid,ca480c8,8,scratch from synthesis with M5 and M6 straps at 2.7 um alone: no overflow; gate failed on setup 5.5 ps against 12 ps,68528,,53,5.5,0,9.6,0,,21_grid_output_buffers_spacing.rst
scratch-buffers,ca480c8,8,scratch from synthesis with output buffers moved within 5 um of their pins after the placement's repair: no overflow; gate failed on setup -0.8 ps and 20 slew violations,68528,,53,-0.8,,8.6,0,,21_grid_output_buffers_spacing.rst
scratch-buffers-before-repair,ca480c8,8,scratch from synthesis with output buffers moved before the placement's repair: no overflow; gate passed (setup 14.8 ps; hold 16.8 / 10.8 / 8.5 ps; clock-pin slew 39.6 ps TT; port skew 36.8 ps SS); slow view 1775 arcs over 10 ps (0 on the west edge),68528,,53,14.8,0,8.5,0,,21_grid_output_buffers_spacing.rst
scratch-hold-buffers,07dbc14,8,scratch from synthesis with the delay cells left barred: 7451 and 4543 hold buffers; global route overflow after 30 extra iterations,,87225,,,,,overflow,,22_hold_without_delay_cells.rst
scratch-hold-margin5,07dbc14,8,scratch from the first's placement with HOLD_SLACK_MARGIN 5: 5084 and 2784 hold buffers; 2247 gcells over after 10 extra iterations and 3171 after 25,,83099,,,,,3171,,22_hold_without_delay_cells.rst
scratch-hold-pin-layers,07dbc14,8,scratch from the second's tree with GRT_PIN_LAYER_ADJUSTMENTS M2 0.35 M3 0.25: 1864 gcells over after 10 extra iterations and 2849 after 25,,83099,,,,,2849,,22_hold_without_delay_cells.rst
