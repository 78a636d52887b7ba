run,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2
01_power_grid,detail_place,125.6,0.0,3.6,,,15710
02_clock_tree,cts,,,,,,17159
03a_route,route,206.9,0.0,3.9,0,0,
03b_route,route,210.1,0.0,5.3,0,0,14112
04_quick_signoff,signoff timing,210.1,0.0,-35.6 (shift SS),0,0,14112
