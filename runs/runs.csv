run,record,rtl,contexts,threads,stage,mode,setup_wns_ps,setup_tns_ps,hold_wns_ps,overflow,drc,cells,area_um2
synth-memory,synthesis_first,16:20,16,1,synthesis failed,,,,,,,,
synth-contexts-14,synthesis_first,17:22,14,1,synthesis,,,,,,,63708,8613
synth-contexts-16,synthesis_first,17:22,16,1,synthesis,,,,,,,68743,9291
place-domain-edge,placement_bringup,17:22,16,8,detailed placement failed,,,,,,,,
place-first,placement_timing,17:22,16,8,detailed placement,func,-160.9,-527948.7,13.2,<0.1,,68478,
place-first,placement_timing,17:22,16,8,detailed placement,func_woff,-50.7,-904.4,13.2,<0.1,,68478,
place-first,placement_timing,17:22,16,8,detailed placement,shift,886.5,0,29.3,<0.1,,68478,
place-repair,placement_timing,17:56,16,8,detailed placement,func,-24.2,-690.9,12.9,<0.1,,69256,
place-repair,placement_timing,17:56,16,8,detailed placement,func_woff,-24.2,-690.9,12.9,<0.1,,69256,
place-repair,placement_timing,17:56,16,8,detailed placement,shift,882.2,0,12.9,<0.1,,69256,
place-group-fallback,placement_bringup,18:26,16,8,detailed placement failed,,,,,,,,
place-multicycle,placement_timing,18:26,16,8,detailed placement,func,1.9,0,13.6,<0.1,,65830,
place-multicycle,placement_timing,18:26,16,8,detailed placement,func_woff,10.5,0,13.6,<0.1,,65830,
place-multicycle,placement_timing,18:26,16,8,detailed placement,shift,890.2,0,13.6,<0.1,,65830,
place-chain,placement_timing,19:15,16,8,detailed placement,func,-1110.7,,,<0.1,,,
place-fanout,placement_timing,19:15,16,8,detailed placement,func,-609.1,-2661458.2,22.1,<0.1,,83184,
place-fanout,placement_timing,19:15,16,8,detailed placement,func_woff,-607.7,-2358705.4,22.1,<0.1,,83184,
place-fanout,placement_timing,19:15,16,8,detailed placement,shift,753.7,0,22.1,<0.1,,83184,
place-tree,placement_timing,19:15,16,8,detailed placement,func,1.2,0,13.2,<0.1,,65421,10513
place-tree,placement_timing,19:15,16,8,detailed placement,func_woff,25.5,0,13.2,<0.1,,65421,10513
place-tree,placement_timing,19:15,16,8,detailed placement,shift,846.3,0,13.2,<0.1,,65421,10513
place-committed-14,placement_contexts,21:05,14,8,detailed placement,func,-56.4,-135.9,14.7,<0.1,,60571,
place-committed-14,placement_contexts,21:05,14,8,detailed placement,func_woff,-56.4,-135.9,14.7,<0.1,,60571,
place-committed-14,placement_contexts,21:05,14,8,detailed placement,shift,863.5,0,14.7,<0.1,,60571,
place-contexts-14,placement_timing,20:43,14,8,detailed placement,func,-2.3,-2.9,19.7,<0.1,,61616,10013
place-contexts-14,placement_timing,20:43,14,8,detailed placement,func_woff,0.6,0,19.7,<0.1,,61616,10013
place-contexts-14,placement_timing,20:43,14,8,detailed placement,shift,830.3,0,19.7,<0.1,,61616,10013
place-csr-14,placement_csr,65b3fee,14,8,detailed placement,func,7.4,0,12.7,<0.1,,60285,
place-csr-14,placement_csr,65b3fee,14,8,detailed placement,func_woff,62.9,0,12.7,<0.1,,60285,
place-csr-14,placement_csr,65b3fee,14,8,detailed placement,shift,867.7,0,12.7,<0.1,,60285,
cts-first,route_first,65b3fee,14,8,clock tree,func,-14.2,-78.7,5.9,,,,
grt-first,route_first,65b3fee,14,8,global route before repair (run stopped),func,-117.6,-93738.0,-92.3,0,,,
grt-second,route_first,65b3fee,14,8,global route after setup repair (hold repair unfinished),func,-40.1,-767.1,,0,,,
grt-third,route_second,65b3fee,14,8,global route without repair,func,-117.6,-93738.0,-92.3,0,,,
route-first,route_second,65b3fee,14,8,detailed route,func,,,,,4,,
final-first,route_second,65b3fee,14,8,final with extracted parasitics,func,-132.8,-93616.2,-74.4,,4,,
cts-third,route_third,65b3fee,14,8,clock tree,func,-56.5,-314.8,7.1,,,,
cts-rc3-repaired,route_third,65b3fee,14,4,clock tree trial (stopped in hold repair),func,-51.8,,,,,,
grt-fourth,route_third,65b3fee,14,8,global route at 0.25 held back (failed),func,,,,6,,,
signoff-first,route_second,65b3fee,14,10,sign-off on final-first (cut off before its verdict),func,-132.75,,-74.4,,,,
grt-fifth,route_third,65b3fee,14,8,global route at 0.15 held back,func,-121.4,-57708.8,-118.0,0,,,22410
grt-sixth,route_third,65b3fee,14,8,global route with design repair,func,-131.2,-48138.1,-118.0,0,,,22464
route-second,route_third,65b3fee,14,10,detailed route (stopped in pass 2),func,,,,,75660,,
route-third,route_fourth,65b3fee,14,12,detailed route (cut off in pass 13),func,,,,,255,,
place-base-7,route_fifth,65b3fee,14,7,detailed placement (PD_W edge at 39.825 um),func,-10.4,,,,,,
place-edge-7,route_fifth,65b3fee,14,7,detailed placement (PD_W edge at 50.625 um),func,3.1,0,,,,,
cts-fourth,route_fifth,65b3fee,14,7,clock tree (baseline; 7328 hold buffers),func,-58.5,-3103.1,9.6,,,,
cts-fifth,route_fifth,65b3fee,14,7,clock tree (edge; 4968 hold buffers; database lost),func,-3.6,-8.1,4.7,,,,
cts-sixth,route_fifth,65b3fee,14,8,clock tree with scan order (edge; 1199 hold buffers),func,-3.7,-8.3,7.3,,,,
grt-seventh,route_fifth,65b3fee,14,7,global route (baseline),func,-143.5,-211784.8,-85.6,0,,,22376
grt-eighth,route_fifth,65b3fee,14,8,global route (edge with scan order),func,-36.0,-2710.2,-7.7,0,,,21512
route-base,route_fifth,65b3fee,14,10,detailed route of grt-seventh (stopped in pass 1; markers after pass 0),func,,,,,68675,,
route-fourth,route_fifth,65b3fee,14,12,detailed route of grt-eighth,func,,,,,4,,
final-second,route_fifth,65b3fee,14,14,final with extracted parasitics,func,-97.9,-11736.2,-9.8,,4,,
signoff-partial,route_fifth,65b3fee,14,10,sign-off slack on final-second (routing and clocks cut off),func,-97.885,,-9.806,,,,
signoff-second,eco_first,65b3fee,14,6,full sign-off on final-second in every mode,func,-97.885,-11740,-9.806,,4,,
eco-swap-first,eco_first,65b3fee,14,8,ECO threshold-voltage swaps with the incremental router (190 swaps; wires of 462 nets lost; not used),func,-8.7,-45.4,-9.8,,,,
eco-swap-second,eco_first,65b3fee,14,8,ECO threshold-voltage swaps applied to the routed database (190 swaps; routes unchanged),func,-8.7,-45.4,-9.8,,,,
final-third,eco_first,65b3fee,14,12,final with extracted parasitics after the ECO swaps,func,-8.7,-45.4,-9.8,,4,,
signoff-third,eco_first,65b3fee,14,12,sign-off slack and electrical on final-third (partial),func,-8.717,-45.39,-9.806,,,,
signoff-fourth,route_sixth,65b3fee,14,8,full sign-off on final-third in every mode (open: routing ir slack clocks electrical goals; none failed),func,-8.717,,-10.182,,4,,
cts-seventh,route_sixth,65b3fee,14,8,clock tree with copies split by span (1898 copies; 7021 hold buffers),func,-47.9,-821.4,19.2,,,,
grt-ninth,route_sixth,65b3fee,14,8,global route of cts-seventh (two M7 pairs; M6 0.576 um; stacked banks apart),func,-50.2,-9389.0,-16.8,0,,,22523
route-fifth,route_sixth,65b3fee,14,12,detailed route of grt-ninth,func,,,,,0,,
rc-correlation,rc_correlation,65b3fee,14,2,RC correlation of grt-ninth's estimates with route-fifth's extraction (global-route estimate after the correction),func,-78.6,,-20.8,,,,
synth-unsorted-first,repeatable_builds,65b3fee,14,,synthesis before the sort (abc threads not pinned),,,,,,,59880,8479
synth-unsorted-second,repeatable_builds,65b3fee,14,,synthesis before the sort (abc threads not pinned; 209920 netlist lines differ from synth-unsorted-first),,,,,,,59880,8479
synth-name-order-first,repeatable_builds,65b3fee,14,,synthesis with the sort before abc (not used),,,,,,,64235,8771
synth-name-order-second,repeatable_builds,65b3fee,14,,synthesis with the sort before abc (not used; netlist identical to synth-name-order-first),,,,,,,64235,8771
synth-sorted-first,repeatable_builds,65b3fee,14,,synthesis with the sort after abc (abc threads not pinned),,,,,,,59880,8479
synth-sorted-second,repeatable_builds,65b3fee,14,,synthesis with the sort after abc (abc threads not pinned; netlist identical to synth-sorted-first),,,,,,,59880,8479
synth-sorted-one-thread,repeatable_builds,65b3fee,14,1,synthesis with the sort after abc and YOSYS_MAX_THREADS=1 (netlist identical to synth-sorted-first),,,,,,,59880,8479
place-unsorted-first,repeatable_builds,65b3fee,14,2,global placement of synth-unsorted-first,func,-1761.5,-9594077.0,,,,,
place-unsorted-second,repeatable_builds,65b3fee,14,2,global placement of synth-unsorted-second,func,-1690.7,-9443681.0,,,,,
place-repeat-first,repeatable_builds,65b3fee,14,2,detailed placement of synth-sorted-first,func,-6.2,-7.2,,,,60218,
place-repeat-second,repeatable_builds,65b3fee,14,2,detailed placement of synth-sorted-second (databases identical to place-repeat-first),func,-6.2,-7.2,,,,60218,
place-repeat-four,repeatable_builds,65b3fee,14,4,detailed placement of synth-sorted-one-thread (databases identical to place-repeat-first),func,-6.2,-7.2,,,,60218,
enables-routed,rtl_enables,65b3fee,14,2,timing of route-fifth with the ECO stage's extraction before swaps (flow SDC),func,-74.7,-18289.6,,,,,
place-enables,rtl_enables,65e1ba4,14,2,detailed placement (ideal clocks),func,6.7,0.0,13.1,,,59741,
synth-enables,rtl_enables,1192817,14,1,synthesis,,,,,,,60236,8268
powerdown-final,powerdown_final,65b3fee,14,1,power-down simulation of final-third at zero delay (failed at the rail loss in phase 3; SDF runs unfinished),func,,,,,,,
eco-swaps-fifth,signoff_fifth,65b3fee,14,8,ECO threshold-voltage swaps on route-fifth (265 swaps; flow SDC after the swaps),func,-54.7,-1980.7,-10.9,,,,
signoff-fifth,signoff_fifth,65b3fee,14,6,full sign-off on route-fifth in every mode (failed: the left-over routing row; open: ir slack clocks electrical goals),func,-54.706,,-10.885,,0,,
ir-trial-b,signoff_fifth,65b3fee,14,2,sign-off ir on route-fifth with VSS on the sites beside PD_W (sources by hand; VSS 2.04%),func,,,,,,,
ir-trial-c,signoff_fifth,65b3fee,14,2,sign-off ir on route-fifth with the sources of flow/ir_grid.py (VDD 1.77% VDD_W 0.77% VSS 2.02%),func,,,,,,,
handoff-views,handoff_views,65b3fee,14,2,hand-off views of final-third (timing views within 0.32 ps of flat timing in setup and input hold; output hold 6 to 21 ps optimistic),,,,,,,,
eco-cells-first,signoff_fifth,65b3fee,14,8,ECO with 126 new cells on route-fifth (router not ended at the stop: 816 125 94 markers after passes 0 to 2),func,,,,,,,
place-ties,rebuild_enables,1192817,14,8,detailed placement with tie cells on the loads of constant nets (no slew violation left),func,-21.49,-31.37,,,,,
cts-eighth,rebuild_enables,1192817,14,8,tree stage with a moving balancing target (9139 balancing and 6856 hold buffers; database lost),func,-69.0,-466.3,8.9,,,,
cts-ninth,rebuild_enables,1192817,14,4,tree stage with a fixed balancing target and unlimited hoists (93 clock pins over the slew limit; hold repair stopped),func,-76.6,-939.2,-114.2,,,,
cts-tenth,rebuild_enables,1192817,14,8,tree stage with a fixed target and hoists onto nets of fewer than eight loads (5636 hold buffers),func,-61.5,-1061.5,9.0,,,83499,
grt-probe-place-old,rebuild_enables,65b3fee,14,8,global-route probe of the old RTL's detailed placement under today's flow (1205329 um),,,,,2,,,
grt-probe-place,rebuild_enables,1192817,14,4,global-route probe of place-ties (1363649 um),,,,,26,,,
grt-probe-tenth,rebuild_enables,1192817,14,4,global-route probe of cts-tenth (1533451 um),,,,,758,,,
grt-tenth,rebuild_enables,1192817,14,8,global-route stage of cts-tenth (failed with GRT-0116 after 50 extra iterations; 1603003 um),,,,,120,,,
place-rob-old,rebuild_enables,1192817,14,6,detailed placement of the current RTL with pcl_rob.sv of 65b3fee (HPWL 619107 um; global-route probe 907645 um),func,31.42,0.0,,0,,,
place-rob-written,rebuild_enables,1192817,14,8,detailed placement of the current RTL with u_rob's result gate on written (HPWL 975368 um; global-route probe 1401453 um),func,2.83,0.0,,37,,,
place-density-55,rebuild_enables,1192817,14,8,detailed placement of the current RTL at a target density of 0.55 (HPWL 910329 um; global-route probe 1320992 um),func,-166.0,-417.44,,3,,,
powerdown-rebuild,powerdown_final,65b3fee,14,1,power-down simulation of 65b3fee placed again with the current flow: all five phases pass with the fixed bench; the old bench fails at the rail loss on scan_out[1:0] and with a swapped clamp on always-on flops,func,,,,,,,
powerdown-current,powerdown_final,2fc07c4,14,1,power-down simulation of the current RTL and its placed netlist: the rail loss is clean and each restart leaves a free context's record unknown from W's unreset return word,func,,,,,,,
function-return-reset,powerdown_final,f2430d4,14,2,sign-off function checks (11 bench runs pass; lines 99.7% and branches 99.6%; mutants 27 of 30 and 18 of 20 with the five survivors of function-enables),,,,,,,,
powerdown-reset-rtl,powerdown_final,f2430d4,14,1,power-down simulation of the RTL with the return word reset: all five phases pass (1100 results in 188564 cycles),func,,,,,,,
powerdown-reset-open-clamp,powerdown_final,f2430d4,14,1,power-down simulation of the RTL with POWERDOWN_FAULT=open_clamp: fails in phase 1 as it must (clamps still open 4 cycles after the rail failed),func,,,,,,,
powerdown-reset-no-reload,powerdown_final,f2430d4,14,1,power-down simulation of the RTL with POWERDOWN_FAULT=no_reload: fails in phase 2 as it must (unknown from W's unwritten memories in cycle 61914),func,,,,,,,
place-a,placement_density,f2430d4,14,4,detailed placement in timing-driven mode at density 0.62 (HPWL 1312843 um; route probe 1916343 um),func,-47.8,-335.7,,18464,,,
place-b,placement_density,f2430d4,14,4,global placement in timing-driven mode with the global router judging congestion (floating-point exception in repair_design; no database),,,,,,,,
place-c,placement_density,f2430d4,14,4,detailed placement without timing-driven mode at density 0.62 (HPWL 620265 um; route probe 895483 um),func,-57.9,-57.9,,0,,,
place-next,placement_density,2327c74,14,4,detailed placement without timing-driven mode at density 0.62 (HPWL 972233 um; route probe 1335348 um),func,-54.6,-307.2,,31,,,
place-d70b,placement_density,f2430d4,14,4,detailed placement without timing-driven mode at density 0.70 (HPWL 606631 um),func,-52.7,-1092.0,,,,,
place-d70a,placement_density,2327c74,14,4,detailed placement without timing-driven mode at density 0.70 (HPWL 592698 um; route probe 860282 um),func,25.9,0.0,,0,,,
hold-scan-margin,placement_density,1192817,14,2,hold repair alone on cts-tenth's tree with 10 ps on scan inputs and 20 ps elsewhere (2873 hold buffers against 5651 with 20 ps everywhere),func,,,,,,,
cts-d70a,layout_d70a,2327c74,14,8,tree stage of place-d70a with 10 ps of hold margin on scan inputs (1392 balancing and 2355 hold buffers),func,17.8,0.0,2.6,,,,
grt-d70a,layout_d70a,2327c74,14,8,global-route stage of cts-d70a (991565 um; hold on the estimates -27.5 ps at SS and -19.4 ps at FF),func,22.1,0.0,-19.4,0,,,
cts-repeat-d70a,repeatable_builds,2327c74,14,8,second tree stage from a copy of place-d70a's folder (DEF identical to cts-d70a),func,17.8,0.0,2.6,,,,
grt-repeat-d70a,repeatable_builds,2327c74,14,8,second global-route stage after cts-repeat-d70a (DEF identical to grt-d70a; hold on the estimates -27.5 ps at SS and -19.4 ps at FF),func,22.1,0.0,-19.4,0,,,
route-repeat-d70a,repeatable_builds,2327c74,14,12,second detailed route after grt-repeat-d70a (23 passes with the same marker counts as route-d70a; database byte-identical; 1 h 44 min),,,,,,0,,
eco-repeat-d70a,repeatable_builds,2327c74,14,8,second first ECO round after route-repeat-d70a with the current scripts (choosing at 6 threads; applying at 8): edits file equal to eco-d70a's; 5_4_eco.odb byte-identical to eco-d70a-route's,func,5.0,0.0,5.0,,0,70196,
powerdown-cts-d70a,powerdown_final,2327c74,14,1,power-down simulation of cts-d70a's netlist at zero delay: all five phases pass with 1100 results after 3 rail drops,func,,,,,,,
route-d70a,layout_d70a,2327c74,14,12,detailed route of grt-d70a (839150 um; no marker after 17 passes; 1 h 55 min),,,,,,0,,
final-d70a,layout_d70a,2327c74,14,6,final stage of route-d70a without the ECO (flow SDC on the extraction),func,-34.7,-3243.7,-15.7,,0,70123,
signoff-d70a,layout_d70a,2327c74,14,6,full sign-off on final-d70a in every mode (failed: the left-over clocks row; open: slack electrical),func,-34.709,,-22.016,,0,,
powerdown-final-d70a,powerdown_final,2327c74,14,1,power-down simulation of final-d70a's netlist at zero delay: all five phases pass with 1100 results after 3 rail drops,func,,,,,,,
checks-final-d70a,layout_d70a,2327c74,14,2,project checks on final-d70a: scan shift through 8 chains pass; four-state pass; SLVT 2.1%; PD_W pass; floorplan 85 of 85,func,,,,,,,
eco-d70a,layout_d70a,2327c74,14,6,ECO on route-d70a (73 new cells; 170 SLVT swaps; first run stopped on a locked resized cell; second killed for memory; third not ended at the stop: 3103 and 717 markers after passes 0 and 1),func,5.0,0.0,5.0,,,,
eco-d70a-route,layout_d70a,2327c74,14,8,ECO applying session on route-d70a: routed with 0 markers after 13 passes; the fourth run stopped on its check of 938 rerouted untouched nets; the fifth wrote 5_4_eco.odb (938 untouched nets changed by 22.5 um; 69749 kept),func,,,,,0,70196,
final-eco-d70a,layout_d70a,2327c74,14,8,final stage on the ECO database: fill; extraction; netlist; GDS,func,3.7,0.0,6.2,,,70196,
signoff-eco-d70a,layout_d70a,2327c74,14,6,full sign-off on final-eco-d70a in every mode: SIGNOFF OPEN with 27 passed (slack passes); open: electrical (29/30/32 pins over the slew limit at SS/TT/FF; worst 0.509 ns),func,3.679,,4.575,,0,,
rc-correlation-d70a,rc_correlation,2327c74,14,2,estimates of grt-d70a against route-d70a's extraction: global-route setup 48.9 ps optimistic on average at the 300 worst endpoints,func,,,,,,,
powerdown-sdf-fast-d70a,powerdown_final,2327c74,14,1,power-down simulation of final-d70a's netlist with the fast corner's SDF (maximum delays) cut at phase 1: phases 0 and 1 pass in 82 minutes,func,,,,,,,
handoff-eco-d70a,handoff_views,2327c74,14,2,hand-off views from final-eco-d70a: LEF check 8 of 8; setup and input hold of the six timing views within 0.3 ps of flat timing,func,,,,,,,
eco-slew-d70a,layout_d70a,2327c74,14,8,ECO slew round on final-eco-d70a's routed database: 2 nets over 310.4 ps split by 22 BUFx6f in 3 and 2 levels; routed with 0 markers (279 untouched nets changed by 6.3 um; 70586 kept),func,3.7,0.0,4.6,,0,70218,
final-slew-d70a,layout_d70a,2327c74,14,8,final stage on the slew round's database: fill; extraction; netlist; GDS,func,4.0,0.0,6.0,,,70218,
signoff-slew-d70a,layout_d70a,2327c74,14,6,full sign-off on final-slew-d70a in every mode: 27 passed; electrical passes (worst slew 0.288/0.291/0.302 ns at SS/TT/FF) and fails only on its stale pending row,func,3.954,,4.588,,0,,
checks-final-slew-d70a,layout_d70a,2327c74,14,2,make final-checks on final-slew-d70a: scan shift through 8 chains; four-state; SLVT 2.3% of 70218; PD_W; floorplan 85 of 85; power-down at zero delay 1100 results after 3 rail drops,func,,,,,,,
signoff-release-d70a,layout_d70a,2327c74,14,6,full sign-off with the release bars on final-slew-d70a after the electrical row left signoff/pending: SIGNOFF PASS with 29 passed; figures equal to the record of signoff-slew-d70a,func,3.954,,4.588,,0,,
handoff-slew-d70a,handoff_views,2327c74,14,2,hand-off views from final-slew-d70a: LEF check 8 of 8; setup and input hold of the six timing views within 0.3 ps of flat timing; output hold 5.6 to 26.3 ps optimistic (not judged),func,,,,,,,
powerdown-open-clamp-slew-d70a,powerdown_final,2327c74,14,1,power-down simulation of final-slew-d70a's netlist at zero delay with an open clamp: fails in phase 1 (clamps open 4 cycles after the rail failed; always-on flops unknown),func,,,,,,,
powerdown-no-reload-slew-d70a,powerdown_final,2327c74,14,1,power-down simulation of final-slew-d70a's netlist at zero delay without W's reload: fails in phase 2 (block outputs unknown from cycle 61914),func,,,,,,,
powerdown-sdf-fast-eco-d70a,powerdown_final,2327c74,14,1,power-down simulation of final-eco-d70a's netlist with the fast corner's SDF (maximum delays): all five phases pass with 1100 results after 3 rail drops in 4326 s; outputs settle 321 ps after the clock,func,,,,,,,
powerdown-sdf-fast-slew-d70a,powerdown_final,2327c74,14,1,power-down simulation of final-slew-d70a's netlist with the fast corner's SDF (maximum delays): all five phases pass with 1100 results after 3 rail drops in 6939 s; outputs settle 320 ps after the clock,func,,,,,,,
powerdown-sdf-slow-slew-d70a,powerdown_final,2327c74,14,1,power-down simulation of final-slew-d70a's netlist with the slow corner's SDF (maximum delays) and the clocks stretched ten times: fails in phase 1 with wrong results from the first lookups after the load (cause not found),func,,,,,,,
powerdown-sdf-slow-min-slew-d70a,powerdown_final,2327c74,14,1,power-down simulation of final-slew-d70a's netlist with the slow corner's SDF (minimum delays) and the clocks stretched ten times: fails in phase 1 like powerdown-sdf-slow-slew-d70a (result 0 wrong in cycle 59855),func,,,,,,,
powerdown-sdf-fast-stretched-slew-d70a,powerdown_final,2327c74,14,1,power-down simulation of final-slew-d70a's netlist with the fast corner's SDF and the clocks stretched ten times cut at phase 1: fails right after the load with key_ready unknown; the same SDF at the normal clock passes,func,,,,,,,
assertions-before-reset-fix,reset_ports,2f92de8,14,6,make check-assertions with the bench of 23bedaa on the RTL of 2f92de8: short_reset stops at g_loop_check; reset_access and core_reset fail,func,,,,,,,
assertions-reset-fix,reset_ports,e9061db,14,6,make check-assertions: short_reset; reset_access and core_reset pass with assertions on,func,,,,,,,
bench-reset-fix,reset_ports,e9061db,14,8,signoff run --only bench: 17 of 17 items; 13 runs in 49 s; 2.500 and 5.000 cycles a packet; check-core; check-powerdown-rtl and xprop pass,func,,,,,,,
w-power-early-release,reset_ports,e9061db,14,6,bench run w_power of d0cb0a1 on a copy of pcl_pwr_ctrl releasing pipe W two cycles early: fails (W_ISO cleared by a write answered 6 cycles after w_pwr_ack rose); passes on the RTL itself,func,,,,,,,
bench-twelve-runs,reset_ports,e9061db,14,4,signoff run --only design;bench with reset_access and short_reset in one run: design 14 of 14; bench 16 of 16; 12 runs in 48 s,func,,,,,,,
icarus-interconnect-scale,powerdown_final,,,1,Icarus probe of tests/cases/icarus_sdf: a 100 ps + 50 ps wire + 100 ps path reads 250 ps with the bench at 1 ps and 700 ps at 10 ps,func,,,,,,,
powerdown-rtl-stretched,powerdown_final,e9061db,14,1,power-down simulation of the RTL with the bench at 1 ps and the clocks stretched ten times by their delays: all five phases pass (1100 results in 222352 cycles),func,,,,,,,
bench-record-reset-fix,reset_ports,e9061db,14,4,signoff run --only bench --record: bench 16 of 16; peak window now 59733 to 66885 ns (50422 to 57574 before) since each register access of the image load takes one aclk cycle more,func,,,,,,,
place-clean-reset,layout_reset,e9061db,14,4,detailed placement of the clean make signoff: HPWL 601979 um,func,27.3,,,,,,
cts-clean-reset,layout_reset,e9061db,14,8,clock tree: 2499 hold buffers,func,13.8,0.0,6.5,,,,
grt-clean-reset,layout_reset,e9061db,14,8,global route: 995482 um (estimate),func,20.5,0.0,-8.6,0,,,
route-clean-reset,layout_reset,e9061db,14,12,detailed route: 845065 um in 2 h 33 min; 35.4 GB,func,,,,,0,,
eco-choose-clean-reset,layout_reset,e9061db,14,6,first ECO round's choice: extraction before -61.5 ps; estimate after 810+71 Vt swaps; 37 hold and 35 slew buffers; RSZ-0062,func,-58.8,-1543.7,5.1,,,,
path-clean-reset,layout_reset,e9061db,14,2,worst path on route-clean-reset's extraction at SS: u_sched.g_wb[1].mask[0] to u_rob.g_entry[61].result_stored[15],func,-61.5,,,,,,
powerdown-rtl-bad-inputs-reset,reset_ports,3ce89fc,14,1,power-down simulation on the RTL with +fault=open_clamp (fails in phase 1) and +fault=no_reload (fails with key_ready and result_valid unknown),func,,,,,,,
synth-clean-reset,layout_reset,e9061db,14,8,synthesis of the clean make signoff: 60332 cells,,,,,,,60332,
ci-dry-0af7572,reset_ports,0af7572,14,3,CI dry run of .ci/run on a fresh clone with an empty HOME: 10 of 10 steps; coverage 99.7% lines and 99.2% branches; mutants 28 of 30 and 18 of 20 (survivors 7; 23; 96; 102),func,,,,,,,
eco-probe-incremental-reset,layout_reset,e9061db,14,4,full repair_timing on clean-reset's routed database and extraction with routes kept and an incremental global route open: stopped on GRT-0703 after 10 passes (estimate),func,-22.5,-1473.1,,,,,
eco-probe-no-incremental-reset,layout_reset,e9061db,14,4,full repair_timing with routes kept and no incremental global route: signal 11 in the first pass (GlobalRouter::addDirtyNet from a pin swap; GlobalRouter::getPinGridPositions from rebuffering),func,-61.5,-5642.7,,,,,
eco-probe-no-buffering-reset,layout_reset,e9061db,14,4,repair_timing without pin swaps or buffering and an incremental global route: stopped on RSZ-0074 after 275 passes (estimate),func,-9.3,-114.7,,,,,
eco-probe-retry-reset,layout_reset,e9061db,14,4,repair_timing without pin swaps restarted after each RSZ-0074 with the named net held by set_dont_touch: signal 11 in its third start (estimate),func,-14.2,-1126.6,,,,,
eco-probe-unrouted-reset,layout_reset,e9061db,14,4,full repair_timing after dropping every net's wires and guides in the session: 76 resized; 25 buffers; 16 pin swaps; 6 buffers removed; then 36 hold buffers (estimate),func,5.2,0.0,5.1,,,,
eco-choose-repair-reset,layout_reset,e9061db,14,6,first ECO round's choice with the repair of cba605f on clean-reset's routed database: 36 slew and 36 setup buffers; 3 clones; 133 resized (73 Vt); 27 pin swaps; 36 hold buffers; 111 cells and 119 changed cells chosen (estimate),func,10.0,0.0,5.1,,,,
eco-apply-repair-reset,layout_reset,e9061db,14,8,first ECO round's applying session of cba605f on clean-reset: one rerun after DRT-1231; router 4003 to 0 markers in 9 passes (about 2 h 20 min); 402 touched nets; 562 untouched nets changed by 14.4 um; 0 unrouted,,,,,,0,,
eco-extract-repair-reset,layout_reset,e9061db,14,8,extraction of the first ECO round's database of cba605f in the slew round's choosing session: 159 failing endpoints; 2 nets over 310.4 ps split with 24 buffers; slew round's applying session not finished,func,-24.6,-1034.8,2.6,,,,
path-repair-reset,layout_reset,e9061db,14,2,worst paths of the first ECO round's database of cba605f on its extraction: u_sched.g_wb[1].mask[0] to u_rob result entries; 143 of 159 failing endpoints in the reorder buffer,func,-24.6,-1034.8,,,,,
eco-probe-second-round-reset,layout_reset,e9061db,14,4,setup repair at a 30 ps margin then hold on the first ECO round's database of cba605f and its extraction with routes dropped: 77 buffers; 356 resized (273 Vt); 42 pin swaps; 6 clones; 1 hold buffer (estimate),func,30.0,0.0,5.1,,,,
eco-slew-choose-repair-reset,layout_reset,e9061db,14,4,slew round's choosing session of the current flow on a copy of the first ECO round's database of cba605f: 2 nets split with 24 buffers; 77 setup buffers; 356 resized; 42 pin swaps; 6 clones; 1 hold buffer; 108 cells and 328 changed cells chosen (estimate; not applied),func,30.0,0.0,5.1,,,,
fp-fixed-core,layout_reset,e9061db,14,8,floorplan with the core fixed at 281.124 x 140.670 um: cells 9333.9 um2; utilization 52.02%; die 41386.5 um2,,,,,,,,
eco-probe-gap-reset,layout_reset,e9061db,14,4,first ECO round's database of cba605f timed on its extraction and then on placement estimates with routes dropped: 567 nets of the round's edits 2654.4 fF extracted and 2662.9 fF estimated; worst endpoint -24.6 ps extracted and +44.2 ps estimated,func,-24.6,,,,,,
eco-slew-choose-reset,layout_reset,e9061db,14,8,slew round's choosing session of 9dc5419 on clean-reset: 2 nets split with 24 buffers; same repair as eco-slew-choose-repair-reset; 108 cells and 328 changed cells chosen in 10 min (estimate),func,30.0,0.0,5.1,,,,
eco-slew-apply-reset,layout_reset,e9061db,14,8,slew round's applying session on clean-reset: 243 twin swaps; 85 cells changed; router 4109 to 0 markers in 8 passes (1 h 36 min); 454 touched nets; 556 untouched nets changed by 13.2 um; 0 unrouted,,,,,,0,,
final-clean-reset,layout_reset,e9061db,14,8,final stage on the slew round's database of clean-reset: fill; extraction; netlist; GDS; flow SDC at SS and FF,func,6.0,0.0,4.4,,,70943,
checks-final-clean-reset,layout_reset,e9061db,14,2,make final-checks on final-clean-reset: scan shift through 8 chains; four-state; SLVT 2.9% of 70943; PD_W; floorplan 85 of 85; power-down at zero delay 1100 results after 3 rail drops in 5419 s,func,,,,,,,
signoff-clean-reset,layout_reset,e9061db,14,8,full sign-off of final-clean-reset in the clean clone: SIGNOFF FAIL with 27 passed; goals failed on die_area_um2 41402 against at most 41400; lock not applicable outside the project's folder,func,6.023,,3.143,,0,70943,41402.2
eco-probe-vt-close-reset,layout_reset,e9061db,14,4,Vt swaps at a 10 ps margin on the first ECO round database of cba605f with routes kept and an incremental global route opened: 479 cells swapped in 15 min; timed on the same extraction; a first attempt without the global route crashed (signal 11 in GlobalRouter::addDirtyNet),func,-18.7,-158.4,2.6,,,,
eco-probe-final-reset,layout_reset,e9061db,14,4,final stage on the first ECO round's database of cba605f without swaps: fill; extraction as before the swaps,func,-24.6,-1034.8,2.6,,,,
eco-probe-vt-close-two-sessions-reset,layout_reset,e9061db,14,4,closing round in two sessions on the first ECO round's database of cba605f: 479 swaps written by the choosing session and made on a fresh database after a twin check; final stage on the result; the one-session database had read +9.6 ps there,func,-18.7,-158.4,2.6,,,,
eco-probe-twin-bad-reset,layout_reset,e9061db,14,2,closing round's applying session on a swaps file naming BUFx12f_ASAP7_75t_SL for a BUFx6f_ASAP7_75t_L: stopped on the twin check with no database written,,,,,,,,
ci-dry-ba2913a,layout_reset,e9061db,14,8,CI dry run of .ci/run on a fresh clone of ba2913a with an empty HOME: 10 of 10 steps; floorplan check on the fixed core,func,,,,,,,
global-route-fixed-core,layout_reset,e9061db,14,8,clean make signoff of a6b8ed5 with renewed bump sources through global routing: CTS setup -1.9 ps (estimate); 1009529 um; no overflow; stopped at the start of detailed routing when the session ended,func,14.9,0.0,-4.9,0,,,
eco-probe-hold-bad-reset,layout_reset,e9061db,14,3,closing round's choosing session on clean-reset's routed database before any ECO round: 1008 swaps; stopped on the hold check with no swaps applied,func,-58.6,-1591.5,-1.7,,,,
handoff-clean-reset,handoff_views,e9061db,14,2,hand-off views from clean-reset in a folder of their own: every step passed; LEF check 8 of 8; 301 pins in order; 60 setup and input hold figures within 0.34 ps of flat timing; output hold 6.2 to 27.4 ps later in the view,,,,,,,,
route-fixed-core,layout_fixed,e9061db,14,12,detailed routing of the fixed core: 855987 um; 0 markers after 19 iterations; 0 antenna violations; extraction of the routed design at SS,func,-57.4,-7168.3,-0.1,,0,,
eco-choice-fixed-core,layout_fixed,e9061db,14,6,first ECO round's choice on route-fixed-core: 60 new and 44 changed cells; estimate,func,10.2,0.0,11.2,,,,
powerdown-sdf-slow-clean-reset,powerdown_final,e9061db,14,1,power-down simulation on clean-reset's final netlist with the slow corner's SDF (maximum delays) and the clocks stretched ten times: all five phases passed; 1100 results; 222352 cycles; 15247 s,,,,,,,,
eco-apply-fixed-core,layout_fixed,e9061db,14,12,first ECO round's applying session on fixed-core (third attempt with 3 pins without access): router 2733 to 0 markers in 7 passes (1 h 1 min; 37.3 GB); 196 touched nets; 331 untouched nets changed by 7.6 um; extraction at SS read by the slew round,func,-3.0,-10.9,10.8,,0,,
eco-slew-choice-fixed-core,layout_fixed,e9061db,14,12,slew round's choice on eco-apply-fixed-core: 5 nets split with 37 buffers; 104 new and 193 changed cells; 919 pins (estimate),func,30.1,0.0,10.8,,,,
eco-slew-apply-fixed-core,layout_fixed,e9061db,14,12,slew round's applying session on fixed-core: 117 twin swaps; 76 cells changed; router 5682 to 0 markers in 10 passes (1 h 13 min; 37.6 GB); 452 touched nets; 845 untouched nets changed by 21.0 um; extraction at SS read by the closing round,func,-8.9,-28.7,11.3,,0,,
final-fixed-core,layout_fixed,e9061db,14,8,final stage after the closing round's 3 Vt swaps on fixed-core: fill; extraction; netlist; GDS; flow SDC at SS and FF,func,12.6,0.0,5.3,,,70778,
checks-final-fixed-core,layout_fixed,e9061db,14,2,make final-checks on final-fixed-core: scan shift through 8 chains; four-state; SLVT 4.0% of 70778; PD_W; floorplan 85 of 85; power-down at zero delay 1100 results after 3 rail drops in 6812 s,func,,,,,,,
signoff-fixed-core,layout_fixed,e9061db,14,12,sign-off run of make signoff in fixed-core's clean clone: SIGNOFF FAIL with 27 passed; record failed on wire_length_um 858713 against 840099 of final-slew-d70a; lock not applicable outside the project's folder,func,12.551,,4.35,,0,70778,41386.5
signoff-record-fixed-core,layout_fixed,e9061db,14,10,signoff run --record from the project's folder on final-fixed-core: SIGNOFF PASS with 28 passed including the lock; runs/signoff.csv renewed,func,12.551,,4.35,,0,70778,41386.5
handoff-fixed-core,handoff_views,e9061db,14,2,hand-off views from final-fixed-core in a folder of their own: every step passed; LEF check 8 of 8; 301 pins in order; 60 setup and input hold figures within 0.31 ps of flat timing; output hold 6.4 to 26.8 ps later in the view,,,,,,,,
signoff-make-fixed-core,layout_fixed,e9061db,14,8,make signoff-run in fixed-core's build folder after the record was renewed: SIGNOFF PASS with 28 passed including the record; lock not applicable outside the project's folder,func,12.551,,4.35,,0,70778,41386.5
powerdown-sdf-slow-fixed-core,powerdown_final,e9061db,14,1,power-down simulation on fixed-core's final netlist with the slow corner's SDF (maximum delays) and the clocks stretched ten times: all five phases passed; 1100 results; 222352 cycles; 15826 s,,,,,,,,
