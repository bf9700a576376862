run,level,rtl,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cell_area_um2,utilization_pct,record
stub-1,ptf_bank,stand-in,4_place,139.8,0.0,-6.6,,,3552.3,50.87,
stub-1,ptf_merge,stand-in,4_place,122.9,0.0,0.4,,,187.0,17.75,
place-1,ptf_bank,aac38d8,4_1_global,-37.3,-37.3,-35.2,,,4156.5,46.59,placement.rst
place-1,ptf_bank,aac38d8,4_place,52.7,0.0,-35.4,0,,4183.0,46.81,placement.rst
place-1,ptf_merge,36107ca,4_1_global,34.0,0.0,-8.3,,,3785.5,50.47,placement.rst
place-1,ptf_merge,36107ca,4_place,35.7,0.0,-7.2,,,3789.1,50.51,placement.rst
top-1,ptf_top,f7f97aa,4_1_global,-1406.8,-8841.5,-1.5,,,564.7,75.37,ptf_top_place.rst
top-2,ptf_top,f7f97aa,4_1_global,28.6,0.0,-1.6,,,538.8,76.19,ptf_top_place.rst
top-2,ptf_top,f7f97aa,4_place,97.7,0.0,-1.6,0,,527.8,76.18,ptf_top_place.rst
route-1,ptf_bank,aac38d8,5_cts,30.3,0.0,10.0,,,4528.0,49.67,routing.rst
route-1,ptf_bank,aac38d8,6_1_global_route,27.3,0.0,10.6,0,,4569.6,50.02,routing.rst
route-1,ptf_bank,aac38d8,final,39.7,0.0,7.5,0,0,4569.6,50.02,routing.rst
route-1,ptf_merge,36107ca,5_cts,27.0,0.0,10.0,,,4035.6,52.87,routing.rst
route-1,ptf_merge,36107ca,6_1_global_route,21.0,0.0,10.2,0,,4095.2,53.45,routing.rst
route-1,ptf_merge,36107ca,final,20.4,0.0,3.7,0,0,4095.2,53.45,routing.rst
route-2,ptf_bank,aac38d8,5_cts,28.2,0.0,10.0,,,4504.9,49.48,routing.rst
route-2,ptf_bank,aac38d8,6_1_global_route,20.2,0.0,10.3,0,,4542.8,49.79,routing.rst
route-2,ptf_bank,aac38d8,final,25.4,0.0,9.9,0,0,4542.8,49.79,routing.rst
route-2,ptf_merge,9521a01,5_cts,30.0,0.0,9.8,,,4008.1,52.61,routing.rst
route-2,ptf_merge,9521a01,6_1_global_route,23.1,0.0,10.0,0,,4047.1,52.98,routing.rst
route-2,ptf_merge,9521a01,final,30.9,0.0,9.0,0,0,4047.1,52.98,routing.rst
route-3,ptf_bank,aac38d8,5_cts,33.0,0.0,10.0,,,4507.7,49.50,routing.rst
route-3,ptf_bank,aac38d8,6_1_global_route,21.2,0.0,11.0,0,,4552.2,49.87,routing.rst
route-3,ptf_bank,aac38d8,final,31.5,0.0,9.7,0,0,4552.2,49.87,routing.rst
route-3,ptf_merge,9521a01,5_cts,19.6,0.0,10.0,,,4008.1,52.61,routing.rst
route-3,ptf_merge,9521a01,6_1_global_route,19.8,0.0,11.3,0,,4050.4,53.02,routing.rst
route-3,ptf_merge,9521a01,final,21.2,0.0,9.1,0,0,4050.4,53.02,routing.rst
top-3,ptf_top,f7f97aa,5_cts,39.4,0.0,10.3,,,553.1,76.21,ptf_top_route.rst
top-3,ptf_top,f7f97aa,6_1_global_route,45.6,0.0,10.2,1,,691.2,76.38,ptf_top_route.rst
top-4,ptf_top,f7f97aa,6_1_global_route,57.9,0.0,10.8,0,,518.9,76.17,ptf_top_route.rst
top-4,ptf_top,f7f97aa,final,97.1,0.0,2.7,0,0,524.1,76.18,ptf_top_route.rst
top-5,ptf_top,f7f97aa,final,67.9,0.0,11.0,0,0,,,ptf_top_route.rst
top-6,ptf_top,f7f97aa,6_1_global_route,65.6,0.0,11.4,0,,512.0,76.16,ptf_top_route.rst
top-7,ptf_top,f7f97aa,4_place,126.5,0.0,28.1,0,,494.7,76.14,ptf_top_route.rst
top-7,ptf_top,f7f97aa,5_cts,38.7,0.0,10.2,,,511.2,76.16,ptf_top_route.rst
top-7,ptf_top,f7f97aa,6_1_global_route,63.2,0.0,11.1,0,,512.0,76.16,ptf_top_route.rst
top-7,ptf_top,f7f97aa,final,67.2,0.0,10.7,0,0,512.0,76.16,ptf_top_route.rst
gate-1,ptf_bank,5165980,5_cts,30.2,0.0,10.0,,,4613.6,50.38,idle_power.rst
gate-1,ptf_bank,5165980,6_1_global_route,31.3,0.0,10.9,0,,4654.2,50.72,idle_power.rst
gate-1,ptf_bank,5165980,final,38.2,0.0,9.5,0,0,4654.2,50.72,idle_power.rst
gate-1,ptf_merge,5165980,5_cts,28.2,0.0,10.0,,,4024.0,52.76,idle_power.rst
gate-1,ptf_merge,5165980,6_1_global_route,20.0,0.0,10.0,0,,4067.2,53.18,idle_power.rst
gate-1,ptf_merge,5165980,final,30.5,0.0,9.0,0,0,4067.2,53.18,idle_power.rst
order-1,ptf_bank,2a6b77c,final,23.8,0.0,10.5,0,0,4529.3,45.82,flow_fixes.rst
order-1,ptf_merge,2a6b77c,final,33.5,0.0,8.8,0,0,4058.5,50.11,flow_fixes.rst
order-2,ptf_bank,2a6b77c,final,24.3,0.0,10.3,0,0,4546.1,45.95,flow_fixes.rst
order-2,ptf_merge,2a6b77c,final,31.3,0.0,9.2,0,0,4095.7,50.45,flow_fixes.rst
fix-1,ptf_bank,2a6b77c,2_floorplan,,,,,,4083.1,42.42,flow_fixes.rst
fix-1,ptf_bank,2a6b77c,final,29.0,0.0,11.7,0,0,4533.8,45.86,flow_fixes.rst
fix-1,ptf_merge,2a6b77c,2_floorplan,,,,,,3678.9,46.67,flow_fixes.rst
fix-1,ptf_merge,2a6b77c,final,28.8,0.0,11.9,0,0,4022.2,49.79,flow_fixes.rst
fix-2,ptf_bank,5165980,2_floorplan,,,,,,4150.5,42.93,flow_fixes.rst
fix-2,ptf_bank,5165980,final,25.6,0.0,12.9,0,0,4679.6,46.97,flow_fixes.rst
fix-2,ptf_merge,5165980,2_floorplan,,,,,,3649.0,46.40,flow_fixes.rst
fix-2,ptf_merge,5165980,final,30.8,0.0,9.8,0,0,3980.3,49.41,flow_fixes.rst
final-1,ptf_bank,5165980,final,25.6,0.0,12.9,0,0,4679.6,46.97,final_build.rst
final-1,ptf_merge,5165980,final,30.8,0.0,9.8,0,0,3980.3,49.41,final_build.rst
final-1,ptf_top,5165980,final,62.1,0.0,11.6,0,0,510.0,76.13,final_build.rst
final-1,ptf_bank,5165980,signoff,36.5,0.0,12.9,0,0,4679.6,46.97,final_build.rst
final-1,ptf_merge,5165980,signoff,36.7,0.0,9.7,0,0,3980.3,49.41,final_build.rst
ir-1,ptf_top,5165980,3_pdn,,,,,,,,ptf_top_ir.rst
final-2,ptf_bank,61f14f3,final,25.6,0.0,12.9,0,0,4679.6,46.97,final_build_2.rst
final-2,ptf_merge,61f14f3,final,30.8,0.0,9.8,0,0,3980.3,49.41,final_build_2.rst
final-2,ptf_top,61f14f3,final,76.1,0.0,12.4,0,0,518.2,76.14,final_build_2.rst
final-2,ptf_bank,61f14f3,signoff,36.5,0.0,12.9,0,0,4679.6,46.97,final_build_2.rst
final-2,ptf_merge,61f14f3,signoff,36.7,0.0,9.7,0,0,3980.3,49.41,final_build_2.rst
final-2,ptf_top,61f14f3,signoff,71.9,0.0,13.5,0,0,518.2,76.14,final_build_2.rst
final-3,ptf_bank,a789b50,final,27.9,0.0,6.6,0,0,4698.3,46.71,final_build_3.rst
final-3,ptf_merge,a789b50,final,28.6,0.0,10.0,0,0,3995.5,49.32,final_build_3.rst
final-3,ptf_top,a789b50,final,72.5,0.0,11.8,0,0,530.4,78.54,final_build_3.rst
final-3,ptf_bank,a789b50,signoff,32.5,0.0,7.6,0,0,4698.3,46.71,final_build_3.rst
final-3,ptf_merge,a789b50,signoff,30.6,0.0,9.9,0,0,3995.5,49.32,final_build_3.rst
final-3,ptf_top,a789b50,signoff,68.7,0.0,11.5,0,0,530.4,78.54,final_build_3.rst
eco1-1,ptf_merge,0c6139a,eco_final,28.6,0.0,10.0,0,0,3998.1,49.35,eco1_round.rst
eco1-1,ptf_top,0c6139a,eco_final,66.9,0.0,11.8,0,0,531.9,78.54,eco1_round.rst
eco2-1,ptf_bank,0c6139a,eco_final,27.8,0.0,6.6,0,0,4738.8,47.02,eco2_round.rst
rev-1,ptf_merge_eco1,d792f41,signoff,31.3,0.0,9.3,0,0,3998.1,49.35,eco1_round.rst
rev-1,ptf_bank_eco2,d792f41,signoff,32.5,0.0,8.4,0,0,4738.8,47.02,eco2_round.rst
rev-1,ptf_top_eco1,4203f43,signoff,69.3,0.0,11.5,0,0,531.9,78.54,revisions_signoff.rst
rev-1,ptf_top_eco2,4203f43,signoff,69.3,0.0,11.5,0,0,531.9,78.54,revisions_signoff.rst
release-1,ptf_bank,b81e565,signoff,32.5,0.0,7.6,0,0,4698.3,46.71,release_1.rst
release-1,ptf_merge,b81e565,signoff,30.6,0.0,9.9,0,0,3995.5,49.32,release_1.rst
release-1,ptf_top,b81e565,signoff,68.7,0.0,11.5,0,0,530.4,78.54,release_1.rst
release-1,ptf_merge_eco1,b81e565,signoff,31.3,0.0,9.3,0,0,3998.1,49.35,release_1.rst
release-1,ptf_top_eco1,b81e565,signoff,69.3,0.0,11.5,0,0,531.9,78.54,release_1.rst
release-1,ptf_bank_eco2,b81e565,signoff,32.5,0.0,8.4,0,0,4738.8,47.02,release_1.rst
release-1,ptf_top_eco2,b81e565,signoff,69.3,0.0,11.5,0,0,531.9,78.54,release_1.rst
grade-1,ptf_bank,eco2,6_1_global_route,19.6,0.0,10.6,20,,,,grade_closure.rst
grade-1,ptf_merge,eco2,5_cts,12.4,0.0,6.0,,,,50.10,grade_reading.rst
grade-2,ptf_bank,eco2,final,26.5,0.0,9.0,0,0,,46.79,grade_closure.rst
grade-2,ptf_merge,eco2,6_route,12.1,0.0,10.0,1,,,50.39,grade_closure.rst
grade-3,ptf_merge,eco2,final,27.5,0.0,10.1,0,0,,49.62,grade_closure.rst
grade-3,ptf_top,eco2,6_1_global_route,60.2,0.0,12.3,2,,,78.53,grade_closure.rst
grade-4,ptf_top,eco2,6_1_global_route,58.3,0.0,10.1,1,,,78.54,grade_closure.rst
grade-5,ptf_top,eco2,final,58.1,0.0,12.7,0,0,,78.53,grade_closure.rst
grade-6,ptf_bank,eco2,final,26.1,0.0,11.3,0,0,4684.2,46.60,grade_closure.rst
grade-6,ptf_merge,eco2,final,19.0,0.0,8.4,0,0,4015.6,49.51,grade_closure.rst
grade-6,ptf_top,eco2,final,58.1,0.0,13.3,0,0,524.6,78.53,grade_closure.rst
release-2,ptf_bank,f17b1d8,signoff,32.5,0.0,7.6,0,0,4698.3,46.71,release_2.rst
release-2,ptf_merge,f17b1d8,signoff,30.6,0.0,9.9,0,0,3995.5,49.32,release_2.rst
release-2,ptf_top,f17b1d8,signoff,68.7,0.0,11.5,0,0,530.4,78.54,release_2.rst
release-2,ptf_merge_eco1,f17b1d8,signoff,31.3,0.0,9.3,0,0,3998.1,49.35,release_2.rst
release-2,ptf_top_eco1,f17b1d8,signoff,69.3,0.0,11.5,0,0,531.9,78.54,release_2.rst
release-2,ptf_bank_eco2,f17b1d8,signoff,32.5,0.0,8.4,0,0,4738.8,47.02,release_2.rst
release-2,ptf_top_eco2,f17b1d8,signoff,69.3,0.0,11.5,0,0,531.9,78.54,release_2.rst
release-2,ptf_bank_fast,f17b1d8,signoff,28.1,0.0,12.4,0,0,4684.2,46.60,release_2.rst
release-2,ptf_merge_fast,f17b1d8,signoff,23.3,0.0,4.2,0,0,4015.6,49.51,release_2.rst
release-2,ptf_top_fast,f17b1d8,signoff,53.1,0.0,12.6,0,0,524.6,78.53,release_2.rst
release-3,ptf_bank,6099e0a,signoff,32.5,0.0,7.6,0,0,4698.3,46.71,release_3.rst
release-3,ptf_merge,6099e0a,signoff,30.6,0.0,9.9,0,0,3995.5,49.32,release_3.rst
release-3,ptf_top,6099e0a,signoff,68.7,0.0,11.5,0,0,530.4,78.54,release_3.rst
release-3,ptf_merge_eco1,6099e0a,signoff,31.3,0.0,9.3,0,0,3998.1,49.35,release_3.rst
release-3,ptf_top_eco1,6099e0a,signoff,69.3,0.0,11.5,0,0,531.9,78.54,release_3.rst
release-3,ptf_bank_eco2,6099e0a,signoff,32.5,0.0,8.4,0,0,4738.8,47.02,release_3.rst
release-3,ptf_top_eco2,6099e0a,signoff,69.3,0.0,11.5,0,0,531.9,78.54,release_3.rst
release-3,ptf_bank_fast,6099e0a,signoff,28.1,0.0,12.4,0,0,4684.2,46.60,release_3.rst
release-3,ptf_merge_fast,6099e0a,signoff,23.3,0.0,4.2,0,0,4015.6,49.51,release_3.rst
release-3,ptf_top_fast,6099e0a,signoff,53.1,0.0,12.6,0,0,524.6,78.53,release_3.rst
eco3-2,ptf_bank_eco3,d71f334,eco_route,27.1,0.0,6.6,0,0,4738.8,47.02,eco3_round.rst
so-eco3-2,ptf_bank_eco3,2992485,signoff,32.4,0.0,7.4,0,0,4738.8,47.02,eco3_round.rst
release-4,ptf_bank,6aef606,signoff,32.5,0.0,7.6,0,0,4698.3,46.71,release_4.rst
release-4,ptf_merge,6aef606,signoff,30.6,0.0,9.9,0,0,3995.5,49.32,release_4.rst
release-4,ptf_top,6aef606,signoff,68.7,0.0,11.5,0,0,530.4,78.54,release_4.rst
release-4,ptf_merge_eco1,6aef606,signoff,31.3,0.0,9.3,0,0,3998.1,49.35,release_4.rst
release-4,ptf_top_eco1,6aef606,signoff,69.3,0.0,11.5,0,0,531.9,78.54,release_4.rst
release-4,ptf_bank_eco2,6aef606,signoff,32.5,0.0,8.4,0,0,4738.8,47.02,release_4.rst
release-4,ptf_top_eco2,6aef606,signoff,69.3,0.0,11.5,0,0,531.9,78.54,release_4.rst
release-4,ptf_bank_eco3,6aef606,signoff,32.4,0.0,7.4,0,0,4738.8,47.02,release_4.rst
release-4,ptf_top_eco3,6aef606,signoff,69.3,0.0,11.5,0,0,531.9,78.54,release_4.rst
release-4,ptf_bank_fast,6aef606,signoff,28.1,0.0,12.4,0,0,4684.2,46.60,release_4.rst
release-4,ptf_merge_fast,6aef606,signoff,23.3,0.0,4.2,0,0,4015.6,49.51,release_4.rst
release-4,ptf_top_fast,6aef606,signoff,53.1,0.0,12.6,0,0,524.6,78.53,release_4.rst
fix1-1,ptf_merge,557d308,eco_place,14.4,0.0,10.4,0,,4002.9,49.39,fix1_round.rst
fix1-1,ptf_merge,557d308,eco_route,26.3,0.0,10.0,0,0,4002.9,49.39,fix1_round.rst
fix1-1,ptf_merge_eco1,557d308,eco_route,26.4,0.0,10.0,0,0,4005.5,49.41,fix1_round.rst
fix1-grade-1,ptf_merge_fast,557d308,final,27.7,0.0,10.6,0,0,4036.5,49.69,fix1_round.rst
fix1-grade-1,ptf_top_fast,557d308,6_1_global_route,,,,2,,,,fix1_round.rst
fix1-grade-2,ptf_top_fast,557d308,6_1_global_route,58.0,0.0,12.9,0,,524.2,78.53,fix1_round.rst
fix1-grade-2,ptf_top_fast,557d308,final,59.4,0.0,11.7,0,0,524.2,78.53,fix1_round.rst
release-5,ptf_merge_fast,19170f1,signoff,24.1,0.0,10.3,0,0,4036.5,49.69,release_5.rst
release-6,ptf_bank,8df7ad6,signoff,32.5,0.0,7.6,0,0,4698.3,46.71,release_5.rst
release-6,ptf_merge,8df7ad6,signoff,30.5,0.0,9.7,0,0,4002.9,49.39,release_5.rst
release-6,ptf_top,8df7ad6,signoff,68.7,0.0,11.5,0,0,530.4,78.54,release_5.rst
release-6,ptf_merge_eco1,8df7ad6,signoff,29.1,0.0,9.9,0,0,4005.5,49.41,release_5.rst
release-6,ptf_top_eco1,8df7ad6,signoff,69.3,0.0,11.5,0,0,531.9,78.54,release_5.rst
release-6,ptf_bank_eco2,8df7ad6,signoff,32.5,0.0,8.4,0,0,4738.8,47.02,release_5.rst
release-6,ptf_top_eco2,8df7ad6,signoff,69.3,0.0,11.5,0,0,531.9,78.54,release_5.rst
release-6,ptf_bank_eco3,8df7ad6,signoff,32.4,0.0,7.4,0,0,4738.8,47.02,release_5.rst
release-6,ptf_top_eco3,8df7ad6,signoff,69.3,0.0,11.5,0,0,531.9,78.54,release_5.rst
release-6,ptf_bank_fast,8df7ad6,signoff,28.1,0.0,12.4,0,0,4684.2,46.60,release_5.rst
release-6,ptf_merge_fast,8df7ad6,signoff,24.1,0.0,10.3,0,0,4036.5,49.69,release_5.rst
release-6,ptf_top_fast,8df7ad6,signoff,50.3,0.0,10.2,0,0,524.2,78.53,release_5.rst
