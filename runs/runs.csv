run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cell_area_um2,record
first_synthesis,roi_quarter,synthesis,,,,,,1686.8,first_synthesis.rst
first_synthesis,dongola_roi,synthesis,,,,,,13510.0,first_synthesis.rst
first_placement,roi_quarter,detail placement,109.3,0,-14.3,0.099,not run,2031,first_placement.rst
first_placement,dongola_roi,detail placement,-170.7,-7064.9,-10.1,,not run,14570,first_placement.rst
rtl_timing,dongola_roi,detail placement,-32.2,-70.4,,,not run,,rtl_timing.rst
first_full_pass,roi_quarter,cts repair,4.4,0,13.4,,,,first_full_pass.rst
first_full_pass,roi_quarter,global route,-107.1,-1325.1,1.8,0,,,first_full_pass.rst
first_full_pass,roi_quarter,final (after ECO),6.0,0,-4.9,0,0,2445.6,first_full_pass.rst
pass2 (commit 8f2a8f4),roi_quarter,cts repair,6.4,0,13.1,,,,first_full_pass.rst
pass2 (commit 8f2a8f4),roi_quarter,final (after ECO),-164.8,-5159.5,12.5,0,0,,first_full_pass.rst
top_tree_and_route (commit 1c3e5e8),dongola_roi,cts repair,-81.8,-579.0,1.0,,,,top_tree_and_route.rst
top_tree_and_route (commit 1c3e5e8),dongola_roi,shift hold,,,3.8,,,,top_tree_and_route.rst
top_tree_and_route (commit 17509cd),dongola_roi,global route,,,,76222,,,top_tree_and_route.rst
top third pass (commit 605b2ee),dongola_roi,detail placement,0.0,0,-21.0,,,,top_tree_and_route.rst
top third pass (commit 605b2ee),dongola_roi,cts repair,-49.8,-108.9,2.3,,,,top_tree_and_route.rst
top third pass (commit 605b2ee),dongola_roi,shift hold,,,3.8,,,,top_tree_and_route.rst
top third pass (commit 605b2ee),dongola_roi,global route (before repair),,,,16935,,,top_tree_and_route.rst
top fourth pass (commit 01eefbf),dongola_roi,detail placement,0.0,0,-20.9,,,,top_first_route.rst
top fourth pass (commit 01eefbf),dongola_roi,cts repair,-68.0,-216.2,1.8,,,,top_first_route.rst
top fourth pass (commit 01eefbf),dongola_roi,shift hold,,,4.2,,,,top_first_route.rst
top fourth pass (commit 01eefbf),dongola_roi,global route (router's estimates),-357.5,,-234.4,7462,,,top_first_route.rst
top fourth pass (commit 01eefbf),dongola_roi,detail route,,,,,1214,,top_first_route.rst
top fourth pass (commit 01eefbf),dongola_roi,flat timing (routed; setup SS / hold FF),-381.5,-32673.3,-132.4,,,,top_first_route.rst
top fourth pass (commit 01eefbf),dongola_roi,sign-off (routed; setup SS / hold FF),-381.5,-32740.0,-123.7,,1214,16624,top_signoff.rst
top fifth pass (commit 9bc4c27),dongola_roi,detail placement,0.0,0,-20.7,,,,top_fifth_pass.rst
top fifth pass (commit 9bc4c27),dongola_roi,cts repair,-16.4,-68.2,-5.1,,,,top_fifth_pass.rst
top fifth pass (commit 9bc4c27),dongola_roi,shift hold,,,3.3,,,,top_fifth_pass.rst
top fifth pass (commit 9bc4c27),dongola_roi,global route (router's estimates; no repair),-76.0,-1782.0,-38.5,0,,,top_fifth_pass.rst
top fifth pass (commit 9bc4c27),dongola_roi,global route (after repair and second routing),-57.0,-239.4,-26.4,0,,,top_fifth_pass.rst
top fifth pass (commit 9bc4c27),dongola_roi,detail route,,,,0,0,,top_fifth_pass.rst
top fifth pass (commit 9bc4c27),dongola_roi,sign-off (routed; setup SS / hold FF),-57.1,-584.4,-60.1,0,,16269,top_fifth_pass.rst
top fifth pass (commit 9bc4c27),dongola_roi,flat timing (routed; setup SS / hold FF),-57.1,-592.2,-64.6,,,,top_fifth_pass.rst
handoff fifth pass (commit 7a54f0a),dongola_roi,hand-off views and reports (flat setup SS / hold FF),-57.1,-592.2,-64.6,,,,handoff_fifth_pass.rst
top clock trunk t2 (fifth pass placement),dongola_roi,global route (router's estimates; no repair),-79.2,-4431.5,-45.1,0,,,top_clock_trunk.rst
top clock trunk t2 (fifth pass placement),dongola_roi,global route (after repair and second routing),-8.3,-8.3,-33.0,0,,,top_clock_trunk.rst
top clock trunk t3 (fifth pass placement),dongola_roi,global route (router's estimates; no repair),-107.2,-4478.1,-47.7,0,,,top_clock_trunk.rst
top clock trunk t4 (fifth pass placement),dongola_roi,global route (router's estimates; no repair),-70.6,-2742.7,-22.3,0,,,top_clock_trunk.rst
top clock trunk t5 (fifth pass placement),dongola_roi,global route (router's estimates; no repair),-124.3,-3250.6,-44.4,0,,,top_clock_trunk.rst
top clock trunk t6 (fifth pass placement; commit aee4f65),dongola_roi,cts_repair,1.9,0,-5.3,,,,top_clock_trunk.rst
top clock trunk t6 (fifth pass placement; commit aee4f65),dongola_roi,global route (router's estimates; no repair),-88.4,-2420.8,-26.0,0,,,top_clock_trunk.rst
top clock trunk t6 (fifth pass placement; commit aee4f65),dongola_roi,global route (after repair and second routing),-10.8,-75.5,-32.2,0,,,top_clock_trunk.rst
top clock trunk t7 (t6 tree; trunk and tap buffers fixed),dongola_roi,global route (router's estimates; no repair),-95.4,-3861.0,-22.9,0,,,top_clock_trunk.rst
top clock trunk t7 (t6 tree; trunk and tap buffers fixed),dongola_roi,global route (after repair and second routing),-10.2,-10.2,-26.9,0,,,top_clock_trunk.rst
scan split (commit 47c3f6b),dongola_roi,cts_repair (placement estimates; setup SS / hold FF),5.8,0.0,0.0,,,,scan_split.rst
top global route with hold repair (trial on the fifth pass),dongola_roi,global route (estimates),-62.5,-507.2,-2.7,0,not run,,top_eco.rst
partition_second_closure (commit fd52f55),roi_quarter,global route,-32.2,-32.2,-3.2,0,,,partition_second_closure.rst
partition_second_closure (commit fd52f55),roi_quarter,final (after ECO),11.5,0,4.9,0,0,2032.5,partition_second_closure.rst
top clock trunk a1 (fifth pass placement; commit e221b8a),dongola_roi,cts_repair,0.0,0,2.1,,,,top_clock_trunk.rst
top clock trunk a1 (fifth pass placement; commit e221b8a),dongola_roi,global route (router's estimates; no repair),-112.2,-3469.4,-25.1,0,,,top_clock_trunk.rst
top clock trunk a1 (fifth pass placement; commit e221b8a),dongola_roi,global route (after repair and second routing),-8.7,-8.7,-30.5,0,,,top_clock_trunk.rst
top clock trunk a3 (fifth pass placement; commit 6fea27f),dongola_roi,cts_repair,4.2,0,-4.5,,,,top_clock_trunk.rst
top clock trunk a3 (fifth pass placement; commit 6fea27f),dongola_roi,global route (router's estimates; no repair),-60.9,-2834.8,-14.2,0,,,top_clock_trunk.rst
top clock trunk a3 (fifth pass placement; commit 6fea27f),dongola_roi,global route (after repair and second routing),0.0,0,-31.6,0,,,top_clock_trunk.rst
top ECO stage on the fifth pass (build/eco3; DRT-1231 in routing),dongola_roi,eco detailed route (40% of iteration 0),,,,,"4,260 router violations, stopped",,top_eco.rst
top sixth pass (commits 992432d and b22b9ef),dongola_roi,cts_repair,5.4,0,1.5,,,,top_sixth_pass.rst
top sixth pass (commits 992432d and b22b9ef),dongola_roi,global route (after repair and second routing),-9.7,-17.4,0.3,0,,,top_sixth_pass.rst
top seventh pass (commits 6367e12 and ff3ecdb),dongola_roi,cts_repair,5.8,0,-2.0,,,,top_sixth_pass.rst
top seventh pass (commits 6367e12 and ff3ecdb),dongola_roi,global route (after repair and second routing),3.9,0,0.9,0,,,top_sixth_pass.rst
top seventh pass (commits 6367e12 and ff3ecdb),dongola_roi,detail route (12 threads),,,,,0,,top_sixth_pass.rst
top seventh pass (commits 6367e12 and ff3ecdb),dongola_roi,finish (extracted; flow's own report),-31.8,-51.0,-7.6,,0,126630,top_sixth_pass.rst
top eighth pass (seventh pass through the ECO stage),dongola_roi,eco first routing (11 threads; finish's extracted report),-22.9,-22.9,-3.7,,0,,top_eighth_pass.rst
top eighth pass (seventh pass through the ECO stage),dongola_roi,eco flavour swaps (finish's extracted report),9.7,0,0.5,,0,,top_eighth_pass.rst
top ninth pass (eighth pass through the ECO stage again),dongola_roi,eco routing and flavour swaps (11 threads; finish's extracted report),8.4,0,4.5,,0,,top_ninth_pass.rst
top ninth pass (eighth pass through the ECO stage again),dongola_roi,sign-off (signoff run --record -j 8; removal -0.24 ps in the shift mode at FF),8.4,,-0.24,,0,16557,top_ninth_pass.rst
top tenth pass (ninth pass through the ECO stage with shift-mode repair; commit e5d4c38),dongola_roi,eco routing and flavour swaps (11 threads; finish's extracted report),16.0,0,4.8,,0,,top_tenth_pass.rst
top tenth pass (ninth pass through the ECO stage with shift-mode repair; commit e5d4c38),dongola_roi,sign-off (signoff run --record -j 10; SIGNOFF PASS),16.0,,2.6,,0,16616,top_tenth_pass.rst
release 1.0 (clean-checkout make signoff of commit fe2c8c4),roi_quarter,sign-off (signoff run --release -j 11; SIGNOFF PASS),11.5,,4.9,,0,2033,release_1.0.rst
release 1.0 (clean-checkout make signoff of commit fe2c8c4),dongola_roi,detail_route (11 threads),,,,0,0,,release_1.0.rst
release 1.0 (clean-checkout make signoff of commit fe2c8c4),dongola_roi,eco routing and flavour swaps (11 threads; finish's extracted report),5.3,0,1.8,,0,,release_1.0.rst
release 1.0 (clean-checkout make signoff of commit fe2c8c4),dongola_roi,sign-off (signoff run --release -j 11; SIGNOFF FAIL on slack and clocks),5.3,,-2.95,,0,16691,release_1.0.rst
eleventh pass (clean-checkout make signoff of commit 9be926b; flow of d0ca2ff),dongola_roi,eco routing and flavour swaps (11 threads; finish's extracted report),8.0,0,1.7,,0,,top_eleventh_pass.rst
eleventh pass (clean-checkout make signoff of commit 9be926b; flow of d0ca2ff),dongola_roi,flat timing of both levels (make report-flat),-18.4,-42.5,1.7,,,,top_eleventh_pass.rst
eleventh pass (clean-checkout make signoff of commit 9be926b; flow of d0ca2ff),roi_quarter,sign-off (signoff run --release -j 10; SIGNOFF PASS),11.5,,4.9,,0,2033,top_eleventh_pass.rst
eleventh pass (clean-checkout make signoff of commit 9be926b; flow of d0ca2ff),dongola_roi,sign-off (signoff run --release -j 10; SIGNOFF FAIL on slack),-3.0,-3.6,1.7,,0,16717,top_eleventh_pass.rst
partition ECO clock sizing (make THREADS=4 quarter of commit d29787b from the release build's routed partition),roi_quarter,sign-off (signoff run; SIGNOFF PASS),23.0,,4.1,,0,2033,top_eleventh_pass.rst
ECO of commit 1812d50 on a copy of the eleventh pass routed top (12 threads; not a clean-checkout build),dongola_roi,slack (signoff run --only slack -j 8; slack PASS; other checks not run),5.7,,2.4,,,,top_eleventh_pass.rst
twelfth pass (clean-checkout make signoff of commit cecdd77; top from its floorplan),dongola_roi,detail_route (12 threads),,,,0,0,,top_twelfth_pass.rst
twelfth pass (clean-checkout make signoff of commit cecdd77; top from its floorplan),dongola_roi,sign-off (signoff run --release -j 10; SIGNOFF PASS),11.1,0.0,4.3,,0,16690,top_twelfth_pass.rst
twelfth pass (clean-checkout make signoff of commit cecdd77; partition of make THREADS=4 quarter on d29787b),roi_quarter,sign-off (signoff run --release -j 10; SIGNOFF PASS),23.0,,4.1,,0,2033,top_twelfth_pass.rst
thirteenth pass (make THREADS=4 quarter and make THREADS=12 top from an empty build; top flow of commit 0e18b76),roi_quarter,sign-off (signoff run --release -j 3; SIGNOFF PASS),23.0,,4.1,,0,2033,top_thirteenth_pass.rst
thirteenth pass (make THREADS=4 quarter and make THREADS=12 top from an empty build; top flow of commit 0e18b76),dongola_roi,final (after ECO),8.4,0,3.8,0,0,,top_thirteenth_pass.rst
fourteenth pass (make THREADS=4 quarter and make THREADS=12 top from an empty build; flow of commit 9d76aaf),roi_quarter,sign-off (signoff run --release -j 3; SIGNOFF PASS),23.0,,4.1,,0,,top_fourteenth_pass.rst
fourteenth pass (make THREADS=4 quarter and make THREADS=12 top from an empty build; flow of commit 9d76aaf),dongola_roi,global_route (after the repairs; 12 threads),10.15,,2.43,0,,,top_fourteenth_pass.rst
fourteenth pass (make THREADS=4 quarter and make THREADS=12 top from an empty build; flow of commit 9d76aaf),dongola_roi,final (after the ECO and eco_skew.tcl),8.1,,3.6,0,0,,top_fourteenth_pass.rst
fourteenth pass (make THREADS=4 quarter and make THREADS=12 top from an empty build; flow of commit 9d76aaf),dongola_roi,sign-off (signoff run --release -j 11; SIGNOFF FAIL on record alone),8.1,,3.6,,0,16659,top_fourteenth_pass.rst
fifteenth pass (make THREADS=12 top on commit 830336c; partition and top placement carried from the fourteenth pass),dongola_roi,global_route (after the repairs; before the trunk guides; 12 threads),2.32,,1.77,0,,,top_fifteenth_pass.rst
fifteenth pass (make THREADS=12 top on commit 830336c; partition and top placement carried from the fourteenth pass),dongola_roi,final (after the ECO and eco_skew.tcl),10.25,,2.93,0,0,,top_fifteenth_pass.rst
fifteenth pass (make -j2 signoff THREADS=12 SIGNOFF_FLAGS=--release in a clean clone of 1672a71),roi_quarter,sign-off (SIGNOFF PASS),23.0,,4.1,,0,2032.9,top_fifteenth_pass.rst
fifteenth pass (make -j2 signoff THREADS=12 SIGNOFF_FLAGS=--release in a clean clone of 1672a71),dongola_roi,sign-off (SIGNOFF FAIL on electrical alone),10.3,,2.9,,0,16698,top_fifteenth_pass.rst
sixteenth pass (make THREADS=12 top on commit 4ac8fbe; partition and top stages up to detailed routing carried from the fifteenth pass),dongola_roi,final (after the ECO and eco_skew.tcl),10.00,,2.84,0,0,,top_sixteenth_pass.rst
sixteenth pass (make -j2 signoff THREADS=12 SIGNOFF_FLAGS=--release in a clean clone of 8696748),roi_quarter,sign-off (SIGNOFF PASS),23.0,,4.1,,0,2032.9,top_sixteenth_pass.rst
sixteenth pass (make -j2 signoff THREADS=12 SIGNOFF_FLAGS=--release in a clean clone of 8696748),dongola_roi,sign-off (SIGNOFF PASS),10.0,,2.8,,0,16698,top_sixteenth_pass.rst
seventeenth pass (make quarter and make top from an empty build folder on commit c651497; fixed thread counts 4 and 12),roi_quarter,final (after the ECO),22.99,,4.11,0,0,,top_seventeenth_pass.rst
seventeenth pass (make quarter and make top from an empty build folder on commit c651497; fixed thread counts 4 and 12),dongola_roi,final (after the ECO and eco_skew.tcl),10.00,,2.84,0,0,,top_seventeenth_pass.rst
seventeenth pass (make -j2 signoff THREADS=12 SIGNOFF_FLAGS=--release in a clean clone of c651497),roi_quarter,sign-off (SIGNOFF PASS),23.0,,4.1,,0,2032.9,top_seventeenth_pass.rst
seventeenth pass (make -j2 signoff THREADS=12 SIGNOFF_FLAGS=--release in a clean clone of c651497),dongola_roi,sign-off (SIGNOFF PASS),10.0,,2.8,,0,16698,top_seventeenth_pass.rst
