run,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2
place_slice_1,placement,52.8,0,-10.9,0.0999,,8223
route_slice_1,finish,25.1,0,8.4,0,0,8381
place_top_1,placement,13.9,0,18.5,0.0971,,125820
