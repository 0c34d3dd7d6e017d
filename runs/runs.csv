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
2026-12-22,mke_top,place_01,cc6d6f7,place,-2144.4,-1509574.6,-10.2,,,10416.0,73725,provisional 160 x 170 um slice views; spine 50 um; no repair after placement; port flops pulled into the pockets
2026-12-22,mke_top,place_02,cc6d6f7,place,-614.2,-499235.7,-7.4,,,9689.0,65508,pockets closed during global placement; spine 60 um
2026-12-22,mke_top,place_03,cc6d6f7,place,-119.6,-86136.3,4.6,,,10816.9,79249,setup repair after placement; handshake pins moved beside the ingress data
2026-12-22,mke_top,place_04,cc6d6f7+edits,place,-293.8,-132066.0,2.7,,,10803.4,75688,placed slice views (191.16 um square); spine 56 um
2026-12-22,mke_top,place_05,cc6d6f7+edits,place,-208.7,-111598.2,5.4,,,10688.3,73816,newer top RTL; same floorplan
2026-12-22,mke_top,place_06,f4beab8+edits,place,-98.5,-21972.3,5.8,,,10218.0,68397,spine 80 um
2026-12-22,mke_top,place_07,280bcf4+edits,place,-123.1,-28209.4,5.8,,,10256.7,68107,port buffers sized up and held in their pockets; spine 80 um
2026-12-22,mke_top,place_08,280bcf4+edits,place,-185.7,-45003.2,3.5,,,10557.5,71825,same at spine 64 um
2026-12-22,mke_top,place_09,3ce3ee5+edits,place,-18.7,-91.1,8.4,,,10501.8,69558,SLVT allowed in the layout (11.8%); spine 80 um
2026-12-22,mke_top,place_10,3ce3ee5+edits,place,-111.6,-7331.1,1.8,,,10669.3,70625,same at spine 72 um
2026-12-22,mke_top,place_11,2c6a71b+edits,place,-49.6,-362.2,8.2,,,10833.7,72959,slice views at COLUMNS = 11 (176.904 x 177.12 um); spine 80 um
2026-12-22,mke_top,place_12,2c6a71b+edits,place,-28.9,-236.8,5.5,1823206,,11116.4,77019,spine 64 um; die 420.876 x 393.660 um; plan utilization 57.4%; SLVT 11.3%; overflow from a 3-round global route without clocks
2026-12-22,mke_top,place_13,2c6a71b+edits,place,-37.2,-197.7,0.1,22641,,9675.1,60833,place_12 with the scan stitch ordering flops by y (index fix in a copy of the stitch script); plan utilization 50.0%; channel and spine overflow nearly gone
2026-12-22,mke_top,place_14,7ab6dc2,place,-19.7,-299.7,1.4,,,10896.6,74116,committed flow on the newer top RTL; plan utilization 56.3%; worst u_core_gate to ingress_tready; early sign-off PARTIAL on the placed DEF
2026-12-22,mke_top,place_15,2c649e8,place,-220.6,-6200.3,6.2,,,9615.9,60306,clean build after the scan stitch fix; worst ingress_tdata to u_loader.buffer_data; port nets cross the west channel up to three times; overflow tracks west channel 3060 and spine 19621
2026-12-22,mke_top,place_16,2c649e8+edits,place,-50.3,-254.1,4.9,,,9746.9,59584,port buffers fixed in the pockets at their pins with receivers and output drivers at the spine edge; crossing nets held; free pocket sites blocked; worst ingress_tdest to u_loader.buffer_dest (6 ends); overflow tracks west channel 181 and spine 12903
2026-12-22,mke_top,place_17,2c649e8+edits,place,-40.7,-187.9,5.1,,,,,place_16 with every first register over 100 um from its receiver moved to it (405 registers); overflow tracks spine 74608 and west channel 6832; rejected
2026-12-22,mke_top,place_18,9d46fd9,place,16.5,0.0,0.8,,,9771.3,59508,ingress_tdest and ingress_tlast through the west channel with the data; slice outline with halos clipped to its core; west channel held at 11.46 um or more; floorplan utilization 48.3% and placed 53.8%; overflow tracks west channel 225 and spine 12495
2026-12-22,mke_top,place_19,9d46fd9,place,-24.9,-1179.0,3.7,,,9810.4,60023,place_18 with a 52 um spine; floorplan utilization 65.2% and placed 73.0%; edge cells in the south-east margin; overflow tracks spine 69037; rejected
2026-12-22,mke_top,place_20,9d46fd9,place,-43.8,-522.6,3.5,,,9814.3,60121,place_18 with a 54 um spine; floorplan utilization 61.6% and placed 69.0%; overflow tracks west channel 2801 and spine 77789; rejected
