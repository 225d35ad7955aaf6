level,run,commit,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,notes
hist_partition,01,f85cadb,detail_place,17.8,0,-6.9,0.0986,,6243,first synthesis 9944 cells; die 192.672 x 32.4 um at 54.9%; ideal clocks
hist_engine,01,f85cadb,detail_place,15.6,0,-5.8,0.0999,,32979,first synthesis 13263 cells at COST_LANES 2; die 195.75 x 168.48 um; ideal clocks
