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
