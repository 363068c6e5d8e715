run,level,stage,wns_ps,tns_ps,hold_ps,overflow,cell_area_um2,utilization,cells,slvt_pct,outline_um,note
1,attribute_slice,5_place,1.9,0.0,-10.0,0,6584.8,0.509,48553,0.7,79.488x224.640,first slice RTL; band 50 um (slice_outline.rst)
2,attribute_slice,5_place,12.5,0.0,-9.8,0,5684.8,0.501,42556,0.1,87.264x185.760,slice RTL revised; band 113.4 um (band_height.rst)
3,attribute_slice,5_place,6.6,0.0,-10.0,0,5841.3,0.503,43638,0.1,87.696x187.920,slice RTL with 8 miss buffer entries; scan chains stitched by location
4,attribute_cache,5_1_global,-680.6,-947390,NA,NA,21261.9,0.576,174438,0.0,375.840x300.240,first top RTL; repair stopped; no stitching (top_first_place.rst)
5,attribute_cache,5_place,-602.1,-724360,-9.5,pending,23328.9,0.629,191977,1.2,377.568x302.400,second top RTL; stages by hand; 162 corridor taps removed (top_place.rst)
