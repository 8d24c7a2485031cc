run,stage,bank view,WNS ns,TNS ns,hold slow ns,hold fast ns,overflow,DRC,cells,area um2,commit,record
s1,clock tree,placeholder,+0.048,0,+0.019,+0.010,-,-,28682,4534,uncommitted on 15f4bac or later,sf_slice_route.rst
s2,global route,placeholder,+0.049,0,+0.015,+0.006,"failed, no access to SRAM pins",-,29046,4584,uncommitted on 15f4bac or later,sf_slice_route.rst
s3,global route,placeholder,+0.049,0,+0.015,+0.006,"failed, 23964",-,29046,4584,uncommitted on 15f4bac or later,sf_slice_spine.rst
s4,global route,placeholder,+0.064,0,+0.022,+0.010,"failed, 13904",-,29622,4677,uncommitted on 15f4bac or later,sf_slice_spine.rst
s5,global route,bank run 1,+0.117,0,+0.025,+0.010,1057 over adjusted capacity,-,37457,5330,uncommitted on 15f4bac or later,sf_slice_spine.rst
s6,global route,bank run 1,+0.153,0,+0.024,+0.010,126 over adjusted capacity,-,39536,5526,uncommitted on 15f4bac or later,sf_slice_spine.rst
s7,detailed route,bank run 1,+0.120,0,+0.017,+0.010,213 over adjusted capacity,64 (M8 and M9 spacing),40169,5598,uncommitted on 15f4bac or later,sf_slice_route.rst
s8,finish (flow's extraction),bank run 1,+0.159,0,-0.004,-0.007,not read,0,43398,5914,uncommitted on 15f4bac or later,sf_slice_route.rst
s9,finish (sign-off slack),bank run 1,+0.365,0,+0.030,+0.011,not read,0,43578,5923,uncommitted on 15f4bac or later,sf_slice_route.rst
s10,clock tree,bank run 2,+0.138,0,+0.019,+0.010,-,-,28695,4668,uncommitted on 15f4bac or later,sf_slice_route.rst
s10,global route,bank run 2,+0.145,0,+0.028,+0.010,288 over adjusted capacity,-,38683,5511,uncommitted on 15f4bac or later,sf_slice_route.rst
s10,finish (flow's extraction),bank run 2,+0.251,0,-0.003,-0.011,288 over adjusted capacity,0,38683,5511,uncommitted on 15f4bac or later,sf_slice_route.rst
s11,sign-off (whole run),bank run 2,+0.384,0,+0.017,+0.004,288 over adjusted capacity,0,38683,5511,uncommitted on 15f4bac or later,sf_slice_signoff.rst
s12,finish (flow's extraction),bank run 2,+0.199,0,-0.018,-0.020,260 over adjusted capacity,0,41274,5724,uncommitted on 15f4bac or later,sf_slice_signoff.rst
s12,sign-off (slack only),bank run 2,+0.148,0,+0.019,+0.006,260 over adjusted capacity,0,41274,5724,uncommitted on 15f4bac or later,sf_slice_signoff.rst
sg0,global route (1.0 ns),release 1.0,-0.040 (respin hook; clk_core +0.093),-0.040,+0.027,+0.010,66 over adjusted capacity (52 after repair),-,27465,4535,f5c1b77,slice_grid_overflow.rst
sg1,global route (1.0 ns),release 1.0,-0.024 (respin hook; clk_core +0.072),-0.055,+0.029,+0.011,19 over adjusted capacity (8 after repair); 7 rail pieces cut off,-,27532,4541,03e27d0,slice_grid_overflow.rst
sg2,global route (1.0 ns),release 1.0,-0.061 (respin hook),-0.064,+0.029,+0.011,16 over adjusted capacity (9 after repair); 3 rail pieces cut off,-,27735,4561,uncommitted on 03e27d0,slice_grid_overflow.rst
sg3,global route (1.0 ns),release 1.0,-0.044 (respin hook; clk_core +0.031),-0.044,+0.026,+0.010,22 over adjusted capacity (11 after repair),-,27542,4547,3086324,slice_grid_overflow.rst
