run,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2
00_first_synthesis,synthesis,-84.7,,,,,12364
01_power_grid,detail_place,125.6,0.0,3.6,,,15710
02_clock_tree,cts,,,,,,17159
03a_route,route,206.9,0.0,3.9,0,0,
03b_route,route,210.1,0.0,5.3,0,0,14112
04_quick_signoff,signoff timing,210.1,0.0,-35.6 (shift SS),0,0,14112
05_first_signoff,signoff,219.3,0.0,5.5,0,1920,14112
06_second_signoff,signoff,245.0,0.0,-0.06 (func FF),0,3476,14167
07_third_signoff,signoff,261.7,0.0,6.4,0,1,14304
08_views,views read-back,261.5,,6.4,,,
10_power_grid,eco,253.6,0.0,6.4,0,0,14297
11_release_signoff,signoff,262.0,0.0,6.2,0,0,14298
12_release,release,262.0,0.0,6.2,0,0,14297
13_outliers_eco,signoff,88.0,0.0,6.2,0,0,14355
14_outliers_release,release,88.0,0.0,6.2,0,0,14355
15_grade_first_layout,detail_place,71.9,0.0,3.3,0,,
16_grade_power_grid,signoff power and ir,,,,,0,14230
17_grade_signoff,signoff,94.7,0.0,7.4,0,0,14230
18_grade_release,release,94.7,0.0,7.4,0,0,14230
19_spares_first_layout,detail_place,71.8,0.0,3.3,0,,
20_spares_signoff,signoff,111.3,0.0,7.4,0,0,14528
21_spares_release,release,111.3,0.0,7.4,0,0,14528
22_drop_clear_patch,route,100.4,0.0,5.4,0,0,14528
23_drop_clear_signoff,signoff,111.3,0.0,7.4,0,0,14528
24_drop_clear_release,release,111.3,0.0,7.4,0,0,14528
25_outliers_drc,drc,,,,,0,14355
26_drop_clear_drc,drc,,,,,0,14528
27_lp_power_split,power,,,,,,
28_lp_signoff,signoff,38.4,0.0,6.2,0,0,13941
29_lp_release,release,38.4,0.0,6.2,0,0,13941
30_lp_drc,drc,,,,,0,13941
31_lp_views_cause,views,,,,,,
32_lp2_levers,power,,,,,,
33_lp2_signoff,signoff,54.2,0.0,9.2,0,0,14085
34_lp2_release,release,54.2,0.0,9.2,0,0,14085
35_lp2_drc,drc,,,,,0,14085
36_r111_signoff,signoff,37.0,0.0,8.7,0,0,14206
37_r121_trial,signoff,113.7,0.0,5.3,0,0,14502
38_r121_layout,eco,112.2,0.0,7.1,0,0,
38_r111_layout,eco,30.0,0.0,8.4,0,0,
39_r121_signoff,signoff,116.7,0.0,3.3,0,0,14894
39_r111_signoff,signoff,51.2,0.0,8.4,0,0,14209
40_r121_release,release,116.7,0.0,3.3,0,0,14894
40_r111_release,release,51.2,0.0,8.4,0,0,14209
41_r121_drc,drc,,,,,0,14894
41_r111_drc,drc,,,,,0,14209
42_r111_first_layout,preview,37.6,0.0,7.4,0,,
42_r121_signoff,signoff,92.4,0.0,6.9,0,0,14825
42_r111_signoff,signoff,76.2,0.0,7.7,0,0,14196
43_r121_drc,drc,,,,,0,14825
43_r111_drc,drc,,,,,0,14196
44_r121_release,release,92.4,0.0,6.9,0,0,14825
44_r111_release,release,76.2,0.0,7.7,0,0,14196
45_r111_drc,drc,,,,,0,14196
45_r121_drc,drc,,,,,0,14825
