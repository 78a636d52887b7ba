run,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2
01_power_grid,detail_place,125.6,0.0,3.6,,,15710
