run,stage,bank view,WNS ns,TNS ns,hold slow ns,hold fast ns,overflow,DRC,cells,area um2,commit,record
s1,clock tree,placeholder,+0.048,0,+0.019,+0.010,-,-,28682,4534,15f4bac+local,sf_slice_route.rst
s2,global route,placeholder,+0.049,0,+0.015,+0.006,"failed, no access to SRAM pins",-,29046,4584,15f4bac+local,sf_slice_route.rst
s3,global route,placeholder,+0.049,0,+0.015,+0.006,"failed, 23964",-,29046,4584,15f4bac+local,sf_slice_spine.rst
s4,global route,placeholder,+0.064,0,+0.022,+0.010,"failed, 13904",-,29622,4677,15f4bac+local,sf_slice_spine.rst
s5,global route,bank run 1,+0.117,0,+0.025,+0.010,1057 over adjusted capacity,-,37457,5330,15f4bac+local,sf_slice_spine.rst
s6,global route,bank run 1,+0.153,0,+0.024,+0.010,126 over adjusted capacity,-,39536,5526,15f4bac+local,sf_slice_spine.rst
s7,detailed route,bank run 1,+0.120,0,+0.017,+0.010,213 over adjusted capacity,64 (M8 and M9 spacing),40169,5598,15f4bac+local,sf_slice_route.rst
