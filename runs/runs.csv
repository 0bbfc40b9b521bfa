run,block,stage,mode,setup_wns_ps,setup_tns_ps,hold_wns_ps,overflow,drc,area_um2,commit
port_first_placement,csirx_port,placed,flow,-3.3,-36.7,-8.0,,not routed,8624,RTL not yet committed
port_first_placement,csirx_port,placed,func,86.5,0.0,-8.1,0.0998,not routed,8663,RTL not recorded
port_resize,csirx_port,placed,func,37.3,0.0,-8.1,,not routed,8766,2363779
port_resize,csirx_port,placed,func,-16.2,-17.5,-8.1,,not routed,8770,2363779
port_resize,csirx_port,placed,func,1.8,0.0,-8.1,0.0987,not routed,8770,2363779
top_first_placement,csirx_top,placed,func,-384.7,-2466.1,6.7,,not routed,95494,RTL not yet committed
top_first_placement,csirx_top,placed,func,5.8,0.0,25.6,,not routed,95349,2363779
top_first_placement,csirx_top,placed,func,-112.4,-796.6,10.3,0.0993,not routed,97600,2363779
skid_at_crossbar,csirx_port,placed,func,17.0,0.0,-8.1,,not routed,8770,2363779
skid_at_crossbar,csirx_top,placed,func,33.0,0.0,14.5,,not routed,97634,2363779
port_clock_tree,csirx_port,cts,flow,8.8,0.0,7.6,,not routed,9365,9b4e895
port_clock_tree,csirx_port,cts,func,18.7,0.0,-8.9,,not routed,9456,4eb3131
port_sram_pin_access,csirx_port,global route,func,13.9,0.0,9.9,0,DRT-0255 (8 pins),9520,6007a13
top_clock_trial,csirx_top,cts,flow,-388.2,-14792.2,,,not routed,,6007a13
port_sram_pin_access,csirx_port,global route,flow,10.4,0.0,10.0,0,DRT-0255 (u_bank0),9529,c46964c
port_sram_pin_access,csirx_port,global route,flow,-5.6,-10.7,10.0,0,routed after M4 tracks,9548,59c739e
port_routed,csirx_port,final,flow,5.0,0.0,0.9,0,0 router violations,9548,33736f1
port_closure,csirx_port,global route,flow,-1.8,-1.8,10.0,0,not routed,9546,7364a18
port_closure,csirx_port,final,flow,9.7,0.0,2.7,0,0 router violations,9546,f2d04a0
top_closure,csirx_top,placed,func,45.3,0.0,36.3,,not routed,109625,aa548ce
top_closure,csirx_top,cts,flow,-2.7,-4.0,8.3,,not routed,110021,aa548ce
top_closure,csirx_top,cts,flow,12.8,0.0,7.4,,not routed,,a16dd11
top_closure,csirx_top,global route,flow,-149.0,-19807.0,-5.2,,not routed,110097,a16dd11
top_closure,csirx_top,cts,flow,13.9,0.0,7.8,,not routed,109936,3d378fb
top_closure,csirx_top,global route,flow,-43.4,-344.0,7.6,,not routed,110128,3d378fb
top_closure,csirx_top,final,flow,-17.9,-67.7,7.9,,0 router violations,110128,3d378fb
top_closure,csirx_top,signoff,func,-39.6,-422.3,-14.7,,see runs/top_closure.rst,110128,3d378fb
top_closure,csirx_top,signoff whole,func,-39.6,-422.3,-14.7,,drc pass (352 windows),110128,3d378fb
top_closure,csirx_top,route_fix estimate,func,-1.0,,10.0,,detailed routing stopped (DRT-1231),,bc8e32b
top_closure,csirx_top,final after route_fix,flow,-1.9,-1.9,10.5,,0 router violations; 61 slew misses,,5961741
clean_rebuild,csirx_port,final,flow,5.2,0.0,2.8,0,0 router violations,9546,5703b7c
clean_rebuild,csirx_port,signoff whole,all,5.6,0.0,2.8,,drc pass,9546,5703b7c
clean_rebuild,csirx_top,cts,flow,12.2,0.0,6.6,,not routed,109944,5703b7c
clean_rebuild,csirx_top,global route,flow,-20.6,-518.8,3.6,,not routed,110097,5703b7c
clean_rebuild,csirx_top,routed before swaps,func,-51.6,,-0.3,,0 router violations; 228 slew misses,,5703b7c
clean_rebuild,csirx_top,routed after swaps,func,-28.3,,1.1,,0 router violations; 175 slew misses,,5703b7c
clean_rebuild,csirx_top,route_fix estimate,func,2.7,,10.0,,not routed; 10 slew misses on estimates,,2b59d15
clean_rebuild,csirx_top,final,flow,-0.6,-0.6,-9.3,,0 router violations; 32 slew misses,110134,bbe75ef
clean_rebuild,csirx_top,signoff whole,func SS / FF,-21.8,,-15.8,,drc pass; 32 slew misses at SS,110134,bbe75ef
top_fix2,csirx_top,route_fix2 before repair,func sign-off mode,-21.8,,-15.8,,32 slew misses (routed_fix extracted),,88973e5
top_fix2,csirx_top,route_fix2 estimate,func sign-off mode,4.1,,10.0,,not routed; 0 slew misses on estimates,,88973e5
top_fix2,csirx_top,fixroute2,,,,,,not finished: DRT-1231 in attempts 1 and 2; attempt 3 at 8340 violations after iteration 5 when stopped,,88973e5
top_fix2b,csirx_top,fixroute2,,,,,,0 violations after 5 iterations (no wide rule),,c78e938
top_fix2b,csirx_top,modes-top,func sign-off mode,-9.3,-32.7,4.9,,3 slew pins,,c78e938
top_fix2b,csirx_top,signoff whole,func SS / FF,-9.3,-32.7,,,drc pass; hold pass; 3 slew misses at SS,,c78e938
clean_make,csirx_port,signoff whole,func/shift all corners,8.4,,2.7,,drc pass,,9ef0bc0
clean_make,csirx_top,route_fix estimate,func,-0.6,,10.0,,751 nets to reroute; 2 slew misses on estimates,,9ef0bc0
clean_make,csirx_top,fixroute,,,,,,635 violations left after 64 iterations of the retry (DRT-1231 in attempt 1); stage passed them on,,9ef0bc0
clean_make,csirx_top,route_fix2 estimate,func sign-off mode,10.6,,10.0,,0 slew misses on estimates; 7 skew buffers,,17a5022
clean_make,csirx_top,fixroute2,,,,,,0 violations after 5 iterations (the first round's 635 cleared),,a520d6f
clean_make,csirx_top,modes-top,func sign-off mode,0.0,0.0,5.6,,5 slew pins,,a520d6f
clean_make,csirx_top,signoff whole,func SS / FF,0.0,0.0,5.6,,drc pass; setup +0.009 ps; 5 slew misses at SS,,a520d6f
fixroute_rerun,csirx_top,fixroute,,,,,,0 violations after 5 iterations; no DRT-1231; route check passed,,affb81b
fixroute_rerun,csirx_top,route_fix2 estimate,func sign-off mode,10.6,,10.1,,0 slew misses on estimates; 7 skew buffers,,affb81b
fixroute_rerun,csirx_top,fixroute2,,,,,,0 violations after 5 iterations,,affb81b
fixroute_rerun,csirx_top,modes-top,func sign-off mode,-0.9,-0.9,5.6,,5 slew pins (worst 287.5 ps),,affb81b
west_rows,csirx_top,global_route,flow,-115.0,-309.8,0.8,,,,31d4e06
west_rows,csirx_top,route_fix estimate,func,5.3,,10.0,,604 nets to reroute; 5 slew misses on estimates; largest repeater move 1.3 um,,31d4e06
west_rows,csirx_top,fixroute,,,,,,attempt 1: DRT-1231 then 567 violations and the route check stopped the stage; attempt 2 (flop on the clear list): 0 after 5 iterations,,31d4e06
west_rows,csirx_top,route_fix2 estimate,func sign-off mode,10.1,,10.0,,77 slew misses before; 0 on estimates; 21 skew buffers,,31d4e06
west_rows,csirx_top,fixroute2,,,,,,0 violations after 5 iterations,,31d4e06
west_rows,csirx_top,route_fix3 input,func sign-off mode,8.7,,2.5,,56 slew pins (67 over 240 ps) on 3 nets,,31d4e06
west_rows,csirx_top,fixroute3,,,,,,0 violations after 4 iterations,,31d4e06
west_rows,csirx_top,modes-top,func sign-off mode,8.6,0.0,7.3,,65 slew pins all on net12637 (worst 286.5 ps),,31d4e06
west_rows,csirx_top,signoff whole,func SS / FF,8.6,0.0,9.4,,levels fail (no partition run in the folder); 28 passed,,5ca1c29
west_rows,csirx_port,signoff whole,func/shift all corners,8.4,,2.7,,SIGNOFF PASS 28 passed (clean_make's partition in the same folder),,9ef0bc0
west_rows,csirx_top,signoff whole rerun,func SS / FF,8.6,0.0,9.4,,SIGNOFF PASS 29 passed; IR 1.45% VDD 1.75% VSS with the partitions' power,,5ca1c29
make_signoff,csirx_port,signoff whole,func/shift all corners,6.0,,2.1,,SIGNOFF PASS 27 passed; IR 0.78% VDD 0.74% VSS; 18 min 5 s,,446dd6a
make_signoff,csirx_top,global_route,flow,-22.0,-494.6,7.8,2 gcells over by one track,,,446dd6a
make_signoff,csirx_top,route,,,,,,0 violations after 8 iterations (14041 after the first),,446dd6a
make_signoff,csirx_top,route_eco,func sign-off mode,-16.4,,-35.0,,157 slew misses after (180 before),,446dd6a
make_signoff,csirx_top,route_fix estimate,func,5.9,,10.0,,762 nets to reroute; 0 slew misses on estimates; 67 slew repeaters,,446dd6a
make_signoff,csirx_top,fixroute,,,,,,session 1: DRT-1231 on out0_data_reg[65]/SI after 46 min; session 2 failed on the unescaped name; run ended,,446dd6a
deskew_rebuild,csirx_port,signoff whole,func/shift all corners,20.4,,2.7,,FAIL electrical: 3 slew pins at SS (271.2 ps) and 6 at FF; routing stage slew margin 10%,,c711ec0
deskew_rebuild,csirx_port,signoff whole,func/shift all corners,20.4,,2.7,,FAIL rtl: 1008 registers (lanes' shared_open merged by synthesis); electrical pass,,f12d796
deskew_rebuild,csirx_port,global_route,flow,3.7,0.0,,,,,727a2d6
deskew_rebuild,csirx_port,final,flow,15.0,0.0,7.4,,0 route violations,,727a2d6
deskew_rebuild,csirx_port,signoff whole,func/shift all corners,15.0,,7.4,,SIGNOFF PASS 27 passed; IR 0.80% VDD 0.72% VSS; 35.05 mW,,727a2d6
deskew_rebuild,csirx_top,global_route,flow,-87.8,-335.0,7.6,,,,727a2d6 (placement on the 3a06bda partition's views)
deskew_rebuild,csirx_top,route,,,,,,0 violations after 8 iterations (13381 after the first); 2581 s,,727a2d6
deskew_rebuild,csirx_top,route_eco,func sign-off mode,-28.3,,-19.5,,63 slew misses after (73 before; -78.0 ps and -20.8 ps before),,727a2d6
deskew_rebuild,csirx_top,route_fix estimate,func,5.11,,10.03,,552 nets to reroute; 0 slew misses on estimates; 15 slew repeaters,,727a2d6
deskew_top,csirx_port,signoff whole,func/shift all corners,15.0,,7.4,,SIGNOFF PASS 27 passed on the bench of 0e3ac19; coverage 98.0% lines 98.1% branches,,0e3ac19
deskew_top,csirx_top,global_route,flow,-22.3,-477.7,6.0,2 gcells 1 over,,,0e3ac19
deskew_top,csirx_top,route,,,,,,0 violations; 2596 s,,0e3ac19
deskew_top,csirx_top,route_eco,func sign-off mode,-24.04,,-5.63,,165 slew misses after (184 before; -54.28 ps and -13.93 ps before),,0e3ac19
deskew_top,csirx_top,route_fix extracted,func,-16.35,,-13.54,,11 slew misses; after the first round's routing,,0e3ac19
deskew_top,csirx_top,route_fix3 extracted,func,-30.13,,9.10,,0 slew misses; after the second round's routing (two sessions on DRT-1231),,f219e0b
deskew_top,csirx_top,final,func sign-off mode,4.8,0.0,9.1,,modes-top; flow mode +26.8 and +12.5,,f219e0b
deskew_top,csirx_top,signoff whole,func/shift all corners,4.79,,9.10,,SIGNOFF FAIL drc: 2 M6.W.3 markers; IR 1.44% VDD 1.67% VSS; 227.47 mW,,f219e0b
deskew_top,csirx_top,flat timing,func SS / FF,-3.7,-4.3,-48.1,,FAIL; clk 640.7 ps at SS; skew 81.6 ps,,f219e0b
deskew_lend,csirx_port,cts,flow,13.6,0.0,7.0,,not routed,,a6dee8a
deskew_lend,csirx_port,global_route,flow,-5.1,-6.9,10.0,,,,b968fad
deskew_lend,csirx_port,routed eco,func,-10.05,,3.59,,0 violations (second routing pass),,b968fad
deskew_lend,csirx_port,signoff whole,func/shift all corners,-10.1,,,,SIGNOFF FAIL slack (one endpoint); 26 passed,,b968fad
deskew_lend,csirx_port,route_fix extracted,func,7.06,,10.12,,0 violations,,28c0791
deskew_lend,csirx_port,final,flow,6.2,0.0,10.0,,,,28c0791
deskew_lend,csirx_top,flat timing on deskew_top netlists,func SS / FF,-3.7,-4.3,4.5,,FAIL; clk 602.6 ps midpoint (640.7 late) at SS,,b5fc7aa
deskew_lend,csirx_port,signoff whole,func/shift all corners,6.2,,10.0,,SIGNOFF PASS 27 passed (again on bench of 25fef6d); IR 0.80% VDD 0.74% VSS; 35.28 mW,,28c0791
deskew_cut,csirx_port,cts,flow,4.3,0.0,6.5,,not routed,,435fd7b
deskew_cut,csirx_port,global_route,flow,-1.2,-1.2,10.0,,,,435fd7b
deskew_cut,csirx_port,routed eco,func,11.79,,2.94,,0 violations (one pass),,435fd7b
deskew_cut,csirx_port,route_fix,func,11.79,,10.03,,,,435fd7b
deskew_cut,csirx_port,final,flow,11.9,0.0,9.6,,,,435fd7b
deskew_cut,csirx_port,signoff whole,func/shift all corners,11.9,,9.6,,SIGNOFF PASS 27 passed; IR 0.83% VDD 0.72% VSS; 35.24 mW,,4dd0839
deskew_cut,csirx_top,cts,flow,19.4,0.0,2.5,,not routed,,4dd0839
deskew_cut,csirx_top,global_route,flow,-21.7,-599.2,7.4,,,,4dd0839
deskew_cut,csirx_top,route,,,,,,0 violations; 2670 s (on the views of 435fd7b),,4dd0839
deskew_cut,csirx_top,route_eco,func sign-off mode,-48.91,,-30.98,,180 slew misses after; stopped before the repair round (views replaced),,4dd0839
deskew_cut,csirx_port,cts split gates,flow,9.5,0.0,9.4,,not routed; clk 165.8 to 218.8 ps at SS (estimate),,d267cc5
deskew_cut,csirx_port,global_route split gates,flow,6.6,0.0,10.0,,,,d267cc5
deskew_cut,csirx_port,route_fix split gates,func,14.02,,10.01,,0 violations (second session on DRT-1231),,ac70ccd
deskew_cut,csirx_port,final split gates,flow,13.9,0.0,9.7,,clk 155.5 to 207.0 ps at SS; mean 190.5,,ac70ccd
deskew_cut,csirx_port,signoff whole split gates,func/shift all corners,13.9,,9.7,,SIGNOFF PASS 27 passed; IR 0.98% VDD 0.73% VSS; 35.33 mW,,e19ee02
deskew_cut,csirx_top,cts on split-gate views,flow,16.5,,8.5,,not routed; registers mean 542.6 ps target 552.0,,e19ee02
held_route,csirx_port,cts,flow,9.5,0.0,9.4,,not routed; equal to deskew_cut split gates,,2c0c353
held_route,csirx_port,global_route,flow,6.6,0.0,10.0,,,,2c0c353
held_route,csirx_port,route_fix,func,11.79,,10.03,,0 violations (one session),,2c0c353
held_route,csirx_port,final,flow,15.9,0.0,9.9,,clk 154.9 to 208.5 ps at SS; mean 190.4,,2c0c353
held_route,csirx_port,signoff whole,func/shift all corners,15.9,,9.9,,SIGNOFF PASS 27 passed; IR 0.98% VDD; 35.33 mW,,2c0c353
held_route,csirx_top,cts,flow,12.6,0.0,-1.3,,not routed; registers mean 552.8 ps target 551.8,,2c0c353
held_route,csirx_top,global_route,flow,-15.5,-266.2,4.3,,two gcells one track over,,2c0c353
held_route,csirx_top,route,,,,,,0 violations after 7 iterations; 5773 s; stopped before the routed ECO,,2c0c353
held_pass,csirx_port,route_fix,func,11.79,,10.03,,0 violations (one session; routed whole),,55bb03c
held_pass,csirx_port,final,flow,15.9,0.0,9.9,,equal to held_route,,55bb03c
held_pass,csirx_port,route_fix held (scratch),,,,,,2 violations left by pass 1; 0 after pass 2; 95 held-against-routed corner-spacing markers by drt::check_drc; M2.S.6/M3.S.6 in 39 of 40 windows,,55bb03c
held_pass,csirx_top,cts,flow,12.6,0.0,-1.3,,not routed; registers mean 552.8 ps target 551.8,,55bb03c
held_pass,csirx_top,global_route,flow,-15.5,-266.2,4.3,,,,55bb03c
held_pass,csirx_top,route,,,,,,0 violations after 7 iterations; 2711 s,,55bb03c
held_pass,csirx_top,routed eco,func sign-off mode,-14.60,,-27.62,,34 slew misses after,,55bb03c
held_pass,csirx_top,route_fix placed,func sign-off mode,3.55,,10.01,,3 slew misses; not routed,,55bb03c
held_pass,csirx_top,route_fix held,,,,,,23 violations at iteration 9 of pass 1; stopped (held routing given up),,bb90e77
held_pass,csirx_top,route_fix placed (rounds routed whole),func sign-off mode,3.55,,10.01,,equal to the held build,,147894b
held_pass,csirx_top,route_fix routed whole,,,,,,two sessions stopped on DRT-1231; third running at the landing,,147894b
whole_rounds,csirx_port,signoff,func sign-off,15.872,,9.91,,SIGNOFF PASS 27 passed; no M2/M3 marker of the kit's deck on the whole GDS,,338c7bf
whole_rounds,csirx_top,route_fix routed whole,,,,,,0 violations (7 iterations; two sessions after a DRT-1231 stop),,338c7bf
whole_rounds,csirx_top,route_fix2 placed,func sign-off mode,10.55,,10.01,,0 slew misses,,338c7bf
whole_rounds,csirx_top,route_fix2 routed,,,,,,0 violations (5 iterations; one session),,338c7bf
whole_rounds,csirx_top,route_fix3 placed,func sign-off mode,5.35,,6.91,,0 slew misses,,338c7bf
whole_rounds,csirx_top,route_fix3 routed,,,,,,0 violations (4 iterations; one session),,338c7bf
whole_rounds,csirx_top,final,flow,23.4,0.0,12.5,,,,338c7bf
whole_rounds,csirx_top,modes,func sign-off mode,5.3,0.0,9.2,,0 slew misses,,338c7bf
whole_rounds,csirx_top,signoff,func sign-off,5.302,,9.197,,SIGNOFF FAIL: routing (1 M6 Metal Spacing at the clock trunk) and drc (stale pending row only),,338c7bf
whole_rounds,csirx_top,flat timing,func SS,-5.9,-50.9,18.3,,clk 468.3 to 577.7 ps; skew 109.4 ps,,338c7bf
whole_rounds,csirx_top,flat timing,func FF,197.0,0.0,3.7,,clk 324.1 to 410.5 ps; skew 86.4 ps,,338c7bf
