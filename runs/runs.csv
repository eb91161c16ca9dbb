run,date,stage,fclk_wns_ps,fclk_tns_ps,worst_lane_wns_ps,hold_wns_ps,overflow,drc,cell_area_um2,utilisation_pct,cells,note
2026-12-21-synth-frontend,2026-12-21,synth,,,,,,,12560,,48895,first full synthesis; slang front end for the RTL's assertions
2026-12-21-streams-sizing,2026-12-21,synth,,,,,,,13100,,53723,STREAMS 8/16/24 give 49970/53723/55236 cells
2026-12-21-place-fences,2026-12-21,place (resize),-58.6,-20560,,,,,,,,repair_timing after global placement at 941 ps; detailed placement of this run not finished at the time of the record
2026-12-21-place-fences,2026-12-21,place (detailed),,,,,,,,,,detailed placement with fences legalised for 18 min and crashed with signal 11 in DPL; CI stops at global placement
2026-12-21-place-fences,2026-12-21,place (detailed),-675.8,-806755,90.7,-3.1,,,8741,54.9,54598,first completed detailed placement (13:13): legalisation with fences moved cells far and fclk fell from -58.6 to -675.8 ps; link bypass to ready flop -335.6 ps (DR8); SLVT 4.1%
2026-12-21-scan-swap-constraints,2026-12-21,floorplan,,,,,,,,,,swap widened 8 lane-crossing exceptions to a whole clock (scratch); FLW-0933 on a changed live SDC; now unset by clock and reread the stage SDC; 4337 commands unchanged
2026-12-21-core-region,2026-12-21,floorplan,,,,,,,,,,FLW-0940 core region (3795 um2 of cells at 55%) under lane 3 FIFO; region moved east of lane 3 and below a 5 um response band
2026-12-21-place-fences,2026-12-21,place (global),,,,,,,,,,GPL-0305 with channel soft blockages counted as 2205 um2 fixed in every fence; blockages removed
2026-12-21-place-fences,2026-12-21,place (global),,,,,0.194,,,,,GPL-0305 after 7074 kept timing-driven buffers; GPL_ROUTABILITY_DRIVEN 0 and GPL_KEEP_OVERFLOW 0
2026-12-21-place-fences,2026-12-21,place (resize),-1759,-5343485,,,,,,,,scratch on 3_4 without fanout limit: 40 BUFx24 in a row on scan_en; set_max_fanout 24 gives -688; with repair_timing -57
2026-12-21-legalise-fences,2026-12-21,place (detailed),-675.8,-806755,90.7,-3.1,,,8741,54.9,54598,legalisation empties the middle of the fences (core cells moved 13.3 um on average; HPWL +116%); cause not found
2026-12-21-release-fences,2026-12-21,place (detailed),-36.6,-481,95.2,-12.4,,,8281,55.1,50733,fences released before legalisation; 8 streams (49970 synthesised cells); decoder update tags in the core region; repair over every violating endpoint
2026-12-21-clock-tree,2026-12-21,cts,-10.2,-18.7,221.9,7.1,,,,,,trunk from the south pin; gates hung on the tree by arrival; macro ports offset up to 40 ps; fclk insertion 310.8 ps skew 47.6 ps at SS; 6276 hold buffers
2026-12-21-clock-tree,2026-12-21,global route,-18.5,-152,,9.8,0,,,,,global route with repair after the tree; no overflow (M2 45% M3 46% the fullest)
2026-12-21-first-route,2026-12-21,final (routed),-48.6,-5082,221.3,-8.0,0,3,,,,detailed route 64 iterations 1h19m 25 GB; 3 Rect Only markers at the fclk pin; extracted parasitics; worst path update tag to column write enable
2026-12-21-signoff,2026-12-21,signoff,-48.6,-5082,221.3,-3.2,0,3,9361,59.3,59675,SIGNOFF FAIL: routing (3 Rect Only at fclk pin) slack electrical (592 slew pins at SS) record; drc lvs ir (1.77%) power (119.7 mW) pass
2026-12-21-clean-build,2026-12-21,place (detailed),-5.7,-5.7,96.0,-9.8,,,8724,56.8,52907,clean clone; write enable registers in the core region; repair to 80% of slew and load limits; DR8 bypass +0.6 ps
2026-12-21-clean-build,2026-12-21,cts,-0.1,-0.1,221.4,9.3,,,,,,scan chains stitched by clock gate: 1513 hold buffers (6276 before)
2026-12-21-clean-build,2026-12-21,global route,-6.9,-255,,7.3,0,,,,,no overflow (M3 47.7% the fullest)
2026-12-21-clean-build,2026-12-21,final (routed),-35.1,-8654,218.0,-4.4,0,0,,,,detailed route 57 min 25 GB to no marker; worst path sent tag status lookup to rsp_line
2026-12-21-clean-build,2026-12-22,signoff,-35.1,-8653,218.0,-8.2,0,0,9422,59.5,56791,SIGNOFF FAIL with the first pending rows then SIGNOFF OPEN with --record: slack (setup 419 endpoints; hold alloc_data[0] only) and electrical (17 slew pins) open; routing drc lvs ir (1.77%) power (120.0 mW) pass
2026-12-21-eco,2026-12-21,eco (full reroute),-35.8,-664,,2.0,0,,,,,repair on extracted parasitics then every net rerouted; database lost the router's patch shapes; sign-off routing drc lvs fail
2026-12-21-eco,2026-12-22,eco (incremental reroute),,,,,,862,,,,input extracted in its own session; 1031 touched nets; markers 10220 then 862; stopped on DRT-1231 (scan enable pin without access point, guides cleared)
2026-12-22-eco-swap,2026-12-22,eco (full reroute),-34.7,-3739,144.0,5.0,,0,,,,cell exclusions applied; 56 slew buffers; 161 upsized and 259 SLVT; 380 hold buffers; 851 cells changed; full reroute to 0 markers
2026-12-22-eco-swap,2026-12-22,swap,-20.4,-594,143.9,5.0,,,,,,418 LVT to SLVT twins by the repair's threshold-swap move; own timing on the ECO SPEF
2026-12-22-eco-swap,2026-12-22,signoff,-0.2,-0.2,,-21.2,,,9461,,,SIGNOFF FAIL: 1218 open nets (routing lvs parasitics) after the swap stage; hold -21.2 ps at FF on update_poison; not recorded
2026-12-22-swap-apply,2026-12-22,final,-35.1,-8654,218.0,-6.0,0,0,,,,clean rebuild of commit 41e4465; repeated the earlier final database exactly
2026-12-22-swap-apply,2026-12-22,eco (full reroute),-34.7,-3739,,5.0,,0,,,,repeated the earlier ECO exactly; repair read +15.0 ps before the reroute
2026-12-22-swap-apply,2026-12-22,swap,-20.4,-594,217.9,5.0,,,,,,418 LVT to SLVT swaps applied to the untouched rerouted database; none undone for hold
2026-12-22-swap-apply,2026-12-22,signoff,-20.4,-594,217.9,5.0,,0,9461,,49950,SIGNOFF OPEN recorded; only setup/func/SS misses (85 endpoints); routing lvs parasitics pass
2026-12-22-swap-apply,2026-12-22,route (trial: layer capacitance x1.1 at global route),-4.5,-81,,9.5,0,,,,,scaled estimate after the global-route repair; not in the committed flow
2026-12-22-swap-apply,2026-12-22,final (trial),-12.5,-510,,-0.7,,0,,,,detailed route 0 markers in 89 min
2026-12-22-swap-apply,2026-12-22,eco (trial),-64.2,-1241,,8.2,,0,,,,ECO repair read +15.0 ps before its reroute; 443 hold buffers
2026-12-22-swap-apply,2026-12-22,swap (trial),-46.4,-489,,8.2,,,,,,190 swaps; worst column_write[11]; scale left out of the flow
2026-12-22-layer-rc-fit,2026-12-22,estimate (global route; platform values),-6.9,-258,,,,,,,,routed netlist of the swap-apply build; extraction reads -35.1 / -8654
2026-12-22-layer-rc-fit,2026-12-22,estimate (global route; fitted values),-30.2,-4852,,,,,,,,50 worst endpoints 8.8 ps optimistic on average; setup margin 25 ps derived
2026-12-22-handoff-readback,2026-12-22,handoff,-20.4,,,5.0,,,,,,views of the swap-apply database read back; func slack equal to sign-off; shift FF setup within 3 ps
2026-12-22-fitted-build,2026-12-22,place,25.6,0,,-3.1,,,8751,56.9,51970,three RTL fixes and fitted estimate; repair to the 25 ps margin
2026-12-22-fitted-build,2026-12-22,global route,25.4,0,,6.4,0,,,,,fitted estimate; detailed routing started at the margin
2026-12-22-fitted-build,2026-12-22,final,5.2,0,,-9.9,,0,,,,extracted; 20.2 ps below global route; sign-off: hold FF -5.2 ps on 4 pins and 3 slew pins
2026-12-23-closure-signoff,2026-12-23,eco,10.1,0,,7.2,,0,,,,438 changed cells; 366 hold buffers; full reroute
2026-12-23-closure-signoff,2026-12-23,signoff,10.1,0,221.6,7.2,,0,9465,,48466,SIGNOFF PASS; 28 passed; swap listed nothing
2026-12-23-release-build,2026-12-23,signoff,10.1,0,221.6,7.2,,0,9465,,48466,make signoff from a clean checkout of 2072bc7; SIGNOFF PASS; 29 passed; --release PASS; same database as the closure build
2026-12-23-release-1.0,2026-12-23,signoff,10.1,0,221.6,7.2,,0,9465,,48466,make signoff and make handoff of the release commit c5669b9 on the release build's stages; SIGNOFF PASS; --release PASS; six read-backs within 3 ps
2026-12-23-eco-incremental,2026-12-23,eco,15.3,0,,8.0,,0,,,,routes only touched nets: 843 rerouted; 56232 of 56888 input wires keep their metal; 0 markers
2026-12-23-eco-incremental,2026-12-23,signoff,15.3,0,221.4,8.0,,0,9465,,48466,SIGNOFF PASS; 29 passed; try 4 database, equal to the committed stage's try 5
2026-12-24-release-1.1,2026-12-24,signoff,5.6,0,221.3,1.2,,0,9738,,49634,counter write ECO; make release on ac7fa98: base and ECO SIGNOFF PASS; ECO --release PASS; 2759 cells added; 489 removed; 5274 nets rerouted; views read back within 0.1 ps
2026-12-25-fclk-skew-and-shift-window,2026-12-25,macro clock edit,-3.1,-3.4,,-8.1,,,,,,trial of the macro clock ECO edit on the base database of commit 1aaa70a; timed before repair with the changed nets unrouted; predicted fclk skew over every sink 60.7 ps at SS and 49.8 ps at FF (from 113.1 and 81.4); 19 buffers added; no repair or route
2026-12-25-macro-clock-eco,2026-12-25,macro clock ECO first round signoff,5.7,0,,-4.5,,0,9748,,49634,macro clock ECO on release 1.1 after its first timing round; SIGNOFF FAIL: hold at FF -4.5 ps on 6 endpoints and one moved cell under [frozen]; sdc OPEN on the two shift tool rows
2026-12-25-macro-clock-eco,2026-12-25,signoff,5.8,0,221.3,2.6,,0,9749,,49634,release 1.2: macro clock ECO on release 1.1 after its second timing round and the trunk root mend; SIGNOFF OPEN (only the two shift tool rows); fclk skew over every sink 74.3 ps SS and 51.1 ps FF; 145 cells added; 0 removed; 1 moved; views read back within 0.1 ps
2026-12-25-shift-window-signoff,2026-12-25,signoff,5.8,0,221.3,2.6,,0,9749,,49634,release 1.2 signed off again with the locked shift port window counted from the fclk pin; --release SIGNOFF PASS; --record PASS with no figure changed; release 1.1's shift constraints fail sdc input_delay/shift and output_delay/shift; no pending row
2026-12-26-kit-rules,2026-12-26,signoff,15.2,0,221.4,8.0,,0,9466,,48466,base rebuilt from an empty build folder with the swap stage's mends for the kit's rules; SIGNOFF PASS; metal rules check on the whole GDS 3078 markers before (M3.S.2 3072; M4.W.3 4; M5.W.3 2) and 0 after; 20648 M1 markers counted; sign-off drc --seed 10 fails before at the trunk end and passes after
2026-12-26-eco-route-faults,2026-12-26,signoff,6.1,0,221.3,1.8,,0,9738,,49634,counter write ECO rebuilt on the mended base by make release from a clean checkout of 6507a9a (ECO route wire ends written as plain points); SIGNOFF PASS; metal rules check 374 M3.S.2 (wires 20 nm from supply via pad ends); clock tree check fails on release 1.1 as before (111.8 ps SS; 80.6 ps FF); macro clock ECO stopped in its first route
2026-12-26-eco-route-faults,2026-12-26,signoff (keep-out),8.2,0,,0.9,,0,9738,,49634,counter write ECO on the mended base with the M3 keep-out at supply via pads (working tree of 1bf76bb); SIGNOFF PASS; metal rules check PASS with no marker; first-round route 0 markers after 32 iterations
