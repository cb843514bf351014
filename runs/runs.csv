run,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2
place_slice_1,placement,52.8,0,-10.9,0.0999,,8223
