date,level,run,rtl,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cell_area_um2,cells,note
2026-12-22,mke_slice,place_01,ccf5f21+edits,place,-105.2,-3392.5,2.7,,,15226.0,99954,first placed run; RVT and LVT; no repair after placement
2026-12-22,mke_slice,place_02,a5630a3+edits,place,-90.0,-4461.6,2.8,,,15256.1,99057,same flow on newer RTL
2026-12-22,mke_slice,place_03,a5630a3+edits,place,-84.5,-1472.3,3.5,,,15299.3,99527,setup repair after placement
2026-12-22,mke_slice,place_04,a5630a3+edits,place,26.5,0.0,2.3,,,15116.2,98162,SLVT allowed in layout (7.5% of cells); every reachable end repaired
2026-12-22,mke_slice,place_05,0399e92,place,30.0,0.0,2.6,,,15578.9,100848,clean rebuild from committed RTL; SLVT 4.6%; utilization 61.5%
2026-12-22,mke_slice,route_01,0399e92+edits,route,,,,2133,292,,,first trial through the tree and routing; FIFO banks as a facing pair (MY and R0)
2026-12-22,mke_slice,route_02,537bb3a,route,21.6,0.0,,2133,0,15400.3,102048,both FIFO banks MY; WNS after global routing repair; tree skew 14.7 ps
2026-12-22,mke_slice,place_06,537bb3a,place,36.2,0.0,3.2,,,12196.3,74394,COLUMNS = 11 (bbfc042); scan_en free in the flow; SLVT 6.0%; utilization 60.5%
2026-12-22,mke_slice,route_03,537bb3a,route,23.2,0.0,,2222,0,,,same; WNS after global routing repair; tree skew 10.2 ps
2026-12-22,mke_slice,route_04,537bb3a,route,13.4,0.0,8.2,2341,0,,,hold margin 20 ps; WNS and hold from extracted parasitics of the routed slice; same in func and shift
