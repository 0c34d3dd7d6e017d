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
2026-12-23,mke_slice,route_05,41b03bb,route,13.3,0.0,,,0,,,first slice through fill and GDS; views from the routed database with the built tree (max_clock_tree_path 275 to 294 ps at SS)
2026-12-23,mke_slice,slice_s1,1a58987,signoff,,,,,0,,76972,"first whole sign-off: FAIL on equiv and rtl (scan not declared), gatesim (bench judged the APB reset window before a clock edge), ir 1.108% against 1.0%, record"
2026-12-23,mke_slice,slice_s2,b1f56ed,signoff,56.9,0.0,8.5,,0,12519.9,77542,signal pins on M2 and M4; M5 straps every 3.24 um; spares moved beside macros; SIGNOFF PASS; ir 0.61%; skew 19.9 ps at 286.5 ps insertion
2026-12-23,mke_top,route_t1,de23f28+edits,grt,,,,17544,,,,64 um spine with the program store beside the north slices' pins; global route stopped at 51832 tracks after repair (GRT-0232)
2026-12-23,mke_top,grt_vb,de23f28+edits,grt,,,,2552,,,,program store SRAMs clear of the slices' pin zones; 64 um spine
2026-12-23,mke_top,grt_vc,de23f28+edits,grt,-129.5,-35728.8,,1147,,,,same with a 72 um spine; west pin window 603 tracks over
2026-12-23,mke_top,route_t5,de23f28+edits,route,,,,69,,,,17 um channel; detailed route stopped on 536 M6 slice pins without access (DRT-0073)
2026-12-23,mke_top,route_t9,de23f28+edits,route,-17.7,-334.2,,208,0,,,slice pins on M2 and M4 alone; 1070 of 1070 pins of each copy on track; no router violation
2026-12-23,mke_top,route_t11,de23f28+edits,route,-5.7,-5.7,16.8,,0,,,repair on extracted parasitics after detailed routing
2026-12-23,mke_top,route_t13,d524727+edits,route,-4.1,-6.9,,,0,,,spares every 16 um; link nets at ports and registers held to M4 to M6; link runs up to 174.4 um on M2
2026-12-23,mke_top,route_t14,d524727+edits,route,-44.7,,,,0,,,link nets through buffers and repeaters held to M4 to M6; spine nets gave way; rejected
2026-12-23,mke_top,route_t15,d2f8381,route,-11.6,-11.6,17.9,,0,,,link nets held to M4 to M7; B1 and O3 targets pass; routed check -21.6 ps on ingress_tvalid (pending)
2026-12-23,mke_top,top_s1,d2f8381,signoff,-29.4,,,,0,,,"first whole top sign-off: unread inputs not listed, slew at 57 channel receivers up to 376 ps, scan_out[18] without a buffer, setup -29.4 ps on ingress_tvalid"
2026-12-23,mke_slice,slice_s3,f49c645,signoff,56.9,0.0,8.5,,0,12519.9,77542,same layout after the loader assertion waits for a reset (netlist unchanged); SIGNOFF PASS
2026-12-23,mke_top,grt_r2,799ed8a+edits,route,0.0,0.0,,3353,0,,,every port's channel crossing held to M4 to M7 as well; 31 pins at or over limits in repair; rejected
2026-12-23,mke_top,route_r5a,799ed8a+edits,route,-32.9,,,,0,,,M8 and M9 straps 2 um every 10.8 um with every crossing held to M4 to M7; 126 slew pins in sign-off; rejected
2026-12-23,mke_top,route_r5b,799ed8a+edits,route,-40.9,,,,0,,,same grid with the link alone held (5 threads); 32 slew pins; static drop 5.22% VDD and 5.74% VSS in sign-off
2026-12-23,mke_top,route_final,548852a,route,-5.3,,7.1,,0,,,signed-off top at 8 threads; routed check -9.8 ps; flat SS setup -17.6 ps on egress_tready; west channel mouth 33 tracks over in the last global route
2026-12-23,mke_top,top_s2,548852a,signoff,-40.9,-9059.0,6.8,,0,10925.0,68194,"SIGNOFF FAIL on slack (317 endpoints, egress_tready and ingress_tvalid), electrical (32 receivers up to 354.5 ps of slew) and ir (5.22% VDD, 5.74% VSS); 26 checks pass, drc, lvs, gatesim and levels among them"
2026-12-23,mke_slice,cts_t1,6975ff5,cts,,,,,,,,tree trials on the slice_s3 placement with placement parasitics: RVT x4 to x12 315.1 ps mean arrival at SS (derated) and SLVT x4 to x12 218.3 ps; set_wire_rc -clock on M5 changes nothing
2026-12-23,mke_slice,cts_t2,6975ff5,cts,,,,,,,,SLVT x8 to x24 196.4 ps with 12.7 ps spread; an x24 root or a 50 ps slew aim or an 80 um buffer distance or a 0.8 load ratio no better
2026-12-23,mke_slice,cts_t3,6975ff5,cts,,,,,,,,SLVT x8 to x24 with a 60 um cluster span 193.5 ps with 10.6 ps spread (chosen); a 15 ps skew limit costs 25 ps of insertion
2026-12-23,mke_slice,route_s4base,2f21a05+edits,route,49.6,0.0,6.2,308,0,12519.9,77542,slice_s3 tree (RVT x4 to x12) on the current flow with spares free: 285.7 ps mean insertion at SS; repair after the tree placed the cells again and moved every spare group; 166 cells beyond spare reach (45.9 um)
2026-12-23,mke_slice,route_s4b,6975ff5+edits,route,30.4,0.0,11.5,445,0,12417.2,75906,SLVT x8 to x24 tree with spares free; no spare group moved; 0 cells beyond reach; slack from the final report
2026-12-23,mke_slice,route_s4c,2f21a05+edits,route,18.1,0.0,8.4,431,0,12634.3,77768,slice_s3 tree with spares fixed after placement; 0 cells beyond reach; slack from the final report
2026-12-23,mke_slice,route_s4,2f21a05,route,41.9,0.0,9.6,397,0,12476.8,76664,SLVT x8 to x24 tree and spares fixed: 171.3 ps mean insertion at SS (115.5 at FF) with 13.8 ps range; 383 tree buffers; 0 cells beyond spare reach; views in build/mke_slice_s4
2026-12-23,mke_top,power_p1,a8c6142+edits,signoff,,,,,0,,,M7 band at each slice centre; M8 at the 6.48 um pin pitch; M8 and M9 2 um with 1 um gaps; 40 um copper-pillar bumps over the slice centre lines feeding every strap under the pad; static drop 4.15% VDD and 2.37% VSS (slices 0.76 to 0.99%); kept
2026-12-23,mke_top,power_p2,40c4a1c+edits,signoff,,,,,0,,,power_p1 with M8 over each slice in its own grid; 4.76% VDD and 3.39% VSS at the north-west pocket; rejected
2026-12-23,mke_top,power_p3,442efc6+edits,signoff,,,,,0,,,power_p2 with M7 fitted to the spine at 9.45 um and M6 centred north to south; 4.21% VDD and 4.22% VSS at the north-west pocket; rejected
2026-12-23,mke_top,power_p7,a31de63+edits,signoff,,,,,0,,,power_p1 with M7 at 5.67 um fitted to the spine and M5 and M6 moved to the die edges; 3.73% VDD and 6.34% VSS at the spine's north-east corner; rejected
2026-12-23,mke_slice,slice_s4,2f21a05,signoff,49.0,0.0,13.1,,0,12476.8,76664,route_s4 signed off whole: SIGNOFF PASS; clock arrival 172.4 ps at SS and 116.8 ps at FF; skew 14.8 ps; ir 0.61%; not recorded into signoff.csv
2026-12-23,mke_top,f2,f49c645,grt,-53.6,-6330.8,3.7,3896,,9880.6,59485,12 um channels; 13.23 um south margin; 56 um spine; die 410.292 x 399.060 um; placed figures; global route stopped with congestion on M3; M5 and M7 where the north slices' pin zones begin; 2515 nets cross y = 201.2 um in the spine
2026-12-23,mke_top,f3,2f58359,grt,-74.6,-797.8,2.9,958,,10125.2,60052,port register RTL; M5 and M7 keep 15% in reserve; south-east window outputs left without spine drivers (-99 ps after the tree)
2026-12-23,mke_top,f5,2f58359,grt,-5.1,-5.1,3.6,44,,10157.5,60122,M5 and M7 keep 10%; south-east outputs driven from the spine; egress_tready into the egress clock gate -56.5 ps after global route repair; gated branch 172 ps
2026-12-23,mke_top,f6,2f58359,grt,-19.2,-37.5,2.6,33,,10174.6,60290,all egress at the south-east corner (14.31 um margin nominal; 13.23 um aligned); egress clock gate -46.6 ps after global route repair
2026-12-23,mke_top,f7,2f58359,grt,-68.1,-105.3,2.7,254,,10169.3,60180,south SRAMs lifted by the margin height; gated registers still spread over 139 um; rejected
2026-12-23,mke_top,f8,2f58359,route,6.6,0.0,13.3,308,0,11180.7,66751,egress_tready crossing on double-width M6; port registers set at their receivers; sign-off setup -44.4 ps at 6 endpoints (ingress port registers behind buffers); 11 slew pins (no receiver); 49 cells beyond spare reach at the north-west corner
2026-12-23,mke_top,f9,2f58359,grt,,,,216,,,,port registers followed through buffers; link first stage left in place; receivers 6 um inside the spine; global route stopped with congestion
2026-12-23,mke_top,f10,2f58359,route,5.5,0.0,8.2,150,0,11258.4,67757,M3 keeps 20%; global route accepts its last overflow; routed check flow overflow 46 tracks at the west channel mouth; sign-off setup -16.8 ps at 4 endpoints; hold +8.0 ps; 8 slew pins (no receiver); clocks pass (mean 336.9 ps; port skew 10.6 ps); best layout
2026-12-23,mke_top,f11,2f58359,cts,-38.9,-368.0,,,,,,egress clock gate set beside its receiver; enable -213.5 ps after the tree; rejected
2026-12-23,mke_top,f12,2f58359,route,-1.3,,12.4,,0,,,port registers followed through up to eight buffers; sign-off setup -23.8 ps at 3 endpoints; 62 slew pins; rejected
2026-12-23,mke_top,f13,2f58359,place,-18.9,-39.1,,,,,,the committed flow at 5b61af1 to placement; same placement as f10; floorplan utilization 57.8% and placed 65.1%; channels 11.88 um
2026-12-23,mke_top,top_s3,ca22dd8,signoff,-16.8,-33.7,8.0,46,0,11258.4,67757,"whole sign-off of f10 (12 um channels) with slice_s4: SIGNOFF FAIL on record only (figures moved from top_s2 and the run was not recorded); open slack -16.8 ps on 4 endpoints, slew 8 pins, drop 4.53% VDD 3.79% VSS, rtl (tool); 25 checks pass with drc, lvs, equiv, gatesim, mutants and levels"
2026-12-23,mke_top,f14,2f58359,route,-32.1,-92.6,,,0,,,M5 straps 0.216 um for the static drop: drop 9.06% VDD 6.98% VSS; 32 slew pins at the west channel's mouth; the closing repair left 1994 router markers; rejected
2026-12-23,mke_slice,slice_s5,a031458,signoff,49.0,0,13.1,,0,12477,,"whole sign-off in make signoff on the committed flow (layout of slice_s4): SIGNOFF PASS, 27 checks pass, recorded"
2026-12-23,mke_top,top_s4,a031458,signoff,8.4,0,8.0,46,0,,,"whole sign-off of the committed flow's closed top (layout f10 after the closing repair) with slice_s5: SIGNOFF OPEN, 26 checks pass with slack, electrical, drc, lvs, equiv and levels; open ir 4.53% VDD 3.79% VSS and rtl (tool); recorded"
2026-12-23,mke_slice,slice_s6,f4fcdfa,signoff,49.0,0,13.1,,0,12477,,"whole sign-off of the slice rebuilt at four threads from an empty build folder: SIGNOFF PASS, 29 checks pass, the figures of slice_s5; 50 minutes and 8.8 GB; not recorded"
2026-12-23,mke_top,rev_b_2,ba6db1b,eco,,,,,0,,,"revision B made again with hold buffers of the scan path left on the flop's output: 186 pin edits, 29 spare gates and 1 spare flop, XOR through M1 empty, equivalent in 22 s, all 19 chains shift (chain 18 at 76 flops)"
2026-12-23,mke_slice,slice_rev_a_2,7341798,signoff,49.0,0,13.1,,0,12477,,"whole sign-off of revision A on the final base slice with its bench (+dup_policy=last): SIGNOFF PASS, 29 checks pass, recorded; the base top's run beside it was killed for memory"
2026-12-23,mke_top,top_rtl_3,7341798,signoff,,,,,,,,--only rtl on the closed top rebuilt from an empty build folder: OPEN on the same 8 registers (tool row kept); a whole run beside revision A's slice run was killed for memory after 12 checks passed
2026-12-23,mke_top,top_rev_a_2,6fa4e82,signoff,,,,,,,,whole run of revision A's top (the base top's layout with revision A's slice) without a [frozen] table: 16 checks passed with slack 42 of 42 and electrical; stopped for memory before drc rtl gatesim mutants ir; no verdict
2026-12-23,mke_top,top_rev_b_2,6fa4e82,signoff,-378.3,-26030,,,,,,"whole run of revision B's top on the final base: setup -378.3 ps at SS on 96 endpoints (p_count to the header stage's output words through two x1 spare gates); slew 422.6 ps at 5 spare-gate inputs; lvs equiv rtl frozen crossings bench gatesim routing pass; drop open as the base; drc mutants and exceptions not ended; rtl passed only through the [[retimed]] entry for request_half_flop and waiting_half, since removed"
2026-12-24,mke_top,top_rtl_4,c2cfdc7,signoff,,,,,,,,--only rtl on the closed top rebuilt on a new machine: OPEN on the same 8 registers (request_half_flop and u_program_store.waiting_half); tool row kept
2026-12-24,mke_top,rev_b_te1,c2cfdc7,signoff,-381.8,-21430,8.0,,,,,revision B with the null-map flag set from the bit and a far true copy of the empty flag (stage variant before 14606d1): --only slack and electrical: setup -381.8 ps on 88 endpoints through an INVxp33 at 0.98 ns slew; 12 pins over the slew limit
2026-12-24,mke_top,rev_b_te2,c2cfdc7,signoff,8.4,0,8.0,,,,,revision B with the inverted empty flag at the null-map flag and an AOI22 at the output flop (stage variant before 14606d1): --only slack and electrical: slack passes; 6 pins over the slew limit on one empty flag register's QN (391.0 ps)
2026-12-24,mke_top,rev_b_te3,c2cfdc7,signoff,8.4,0,8.0,,,,,as rev_b_te2 with an AO21 into the empty flag's output inverter (stage variant before 14606d1): slack passes; 4 pins over the slew limit (357.5 ps)
2026-12-24,mke_top,rev_b_te4,14606d1,signoff,8.4,0,8.0,,,,,revision B with OR2 gates beside the empty flags and AND2 or NAND2 beside the null-map flags: --only slack and electrical both pass; 30 spare gates and 1 flop; XOR empty on 21 layers; equivalent; scan 19 chains pass
2026-12-24,mke_slice,release_1,e41b866,signoff,49.0,0,13.1,,0,12477,,make signoff from a clean clone with an empty build folder: SIGNOFF PASS (28 checks); figures of slice_s5
2026-12-24,mke_slice,slice_rev_a_3,e41b866,signoff,49.0,0,13.1,,0,12477,,revision A's slice in release_1: SIGNOFF PASS (29 checks)
2026-12-24,mke_top,release_1,e41b866,signoff,8.4,0,8.0,,0,11260,,"make signoff from a clean clone: SIGNOFF OPEN (27 checks pass); open ir 4.53% VDD 3.79% VSS and rtl (tool); figures of top_s4; every own check passes (28 of 28 steps, 11085 s)"
2026-12-24,mke_top,top_rev_b_3,e41b866,signoff,8.4,0,8.0,,0,11260,,"revision B's top in release_1 (30 spare gates and 1 flop): SIGNOFF OPEN (29 checks pass, rtl among them only through the [[retimed]] entry for request_half_flop and waiting_half, since removed); open ir as the base top"
2026-12-24,mke_top,top_rev_a_3,e41b866,signoff,8.4,0,8.0,,0,11260,,"revision A's top in release_1 (the base top's layout with revision A's slice): SIGNOFF OPEN (28 checks pass, rtl among them only through the [[retimed]] entry for request_half_flop and waiting_half, since removed); open ir as the base top"
2026-12-24,mke_top,top_rev_a_rtl_1,e41b866,signoff,,,,,,,,--only rtl on revision A's top of release_1 without the [[retimed]] entry: FAIL on the base top's 8 registers (request_half_flop and u_program_store.waiting_half) before the pending row was added
2026-12-24,mke_top,top_rev_b_rtl_1,e41b866,signoff,,,,,,,,--only rtl on revision B's top of release_1 without the [[retimed]] entry: FAIL on the same 8 of 15398 registers before the pending row was added
2026-12-24,mke_top,top_rev_a_rtl_2,e41b866,signoff,,,,,,,,--only rtl on revision A's top of release_1 with the new pending row: OPEN on the same 8 registers
2026-12-24,mke_top,rtl_pack_1,bab7498,signoff,,,,,,,,--only rtl on the closed top's layout against the RTL with request_half_flop and waiting_half packed: PASS 15397 of 15397 registers; the pending row's fault is mended by that RTL
2026-12-24,mke_top,rtl_pack_rev_b_1,bab7498,signoff,,,,,,,,--only rtl on revision B's top against the packed RTL with the revision's patch: PASS 15398 of 15398 registers
2026-12-24,mke_top,rtl_pack_function_1,bab7498,signoff,,,,,,,,--only lock design bench coverage mutants on the packed RTL: all pass (bench 16 of 16; coverage 99.4% lines 98.6% branches; mutants 96.7% and 100%)
2026-12-24,mke_top,bump_a,d2bc78b,signoff,,,,,,,,--only power ir on release_1's layout with the bump array's top row at the north edge: 4.52% VDD (31.6 mV at rebuffer3590) and 3.72% VSS (26.0 mV at rebuffer14318); the bumps barely matter
2026-12-24,mke_top,band_1,d2bc78b,route,,,-55.9,,,,,link band (MKE_LINK_BAND_ROWS=12) at 8 threads: --only power ir 4.11% VDD (28.8 mV at input1075 in the north-west pocket) and 2.90% VSS (20.3 mV at input1055); slew 536 pins (span 730 ps); hold -55.9 ps link_in to the first stage; base routed layout (final report stopped on 6 shorted nets)
2026-12-24,mke_slice,slice_sig_1,5a36c00,signoff,49.0,0,13.1,,0,12477,,the slice's whole sign-off on the CI clone's slice build: SIGNOFF PASS (29 passed); 114.26 mW; the report that the top's drop runs of this session read
2026-12-24,all,ci_1,5a36c00,ci,,,,,,,,make ci from a clean clone (HOME empty) beside two trial tops and the slice's sign-off (load 15 to 22 on 15 cores): all 15 steps pass in 3571 s; flow_top 2947 s at six threads
2026-12-24,mke_top,rtl_retry_1,5a36c00,signoff,,,,,,,,--only rtl on the CI clone's closed top (unpacked RTL) with sign-off command 1.6d: OPEN on the same 8 registers under the tool row
2026-12-24,mke_top,gl1,5e7cd1c+packed,route,,,,,,,,local grid (MKE_GRID_LOCAL=1) with the packed request halves at 6 threads: --only power ir 2.52% VDD (17.6 mV at input1051 in the north-west pocket) and 2.82% VSS (19.7 mV at rebuffer14219 in the spine's top row); base routed layout; 3 north-edge M5 pins shorted by copied straps (RCX-0577)
2026-12-24,mke_top,gl2,3e493e0+packed,route,,,,,,,,gl1 with copies kept off the pins at 12 threads: final report clean; the closing stage stopped on RSZ-3017 inserting a repeater before a held receiver (receiver15343/A 324.7 ps); not judged further
2026-12-24,mke_top,band_2,bc1b488,route,-74.7,,-37.9,,,,,band with the link's input buffers beside their first stages at 6 threads: --only power ir 1.73% VDD (12.1 mV at rebuffer11911 in the south-west pocket) and 1.62% VSS (11.3 mV at clkbuf_7_0__f_clk_core in the band) PASS; --only slack electrical on the base routed layout FAIL: setup -74.7 ps (loader to slice 3) hold -37.9 ps (175 first stages) slew 546 pins (515 span pins up to 634 ps); the closing stage stopped on RSZ-3017 at a held span net
2026-12-24,mke_top,band_3,921c6fb+packed,route,,,,,45362,,,band_2 with a BUFx8 repeater halfway along each of the 546 spans and the input buffers' nets free for hold repair at 12 threads: global route left 1156 tracks of overflow and detailed routing 45362 violations (17849 end-of-line keep-out; 10686 shorts) in the band over the west column and at the west channel's mouth; not judged further
2026-12-24,mke_top,band_4,921c6fb+packed,route,-109.4,-3937.2,,,1306,,,band_3 with 18 band rows at 7 threads: global route left 950 tracks of overflow and setup -109.4 ps (egress_tvalid); detailed routing still had 1306 violations after 35 minutes at its 11th iteration and was stopped as not converging
2026-12-24,mke_top,band_5,921c6fb+packed,route,-358.6,,0.0582,,0,,,"band_3 with 16 band rows at 7 threads: base routed layout clean; --only power ir 2.01% VDD (14.1 mV at rebuffer3505 in the band) and 2.01% VSS (14.1 mV at load_slew22401 in the band); --only slack electrical: hold passes (link first stages +58.2 ps), setup -358.6 ps (program store to slice 0 at the west channel's mouth, 429 ends), link input to first stage -111.1 ps, slew 148 pins (26 span pins and 12 repeater inputs); the closing stage (with held and driver pins left to sign-off) left 2507 shorts after its ECO route"
2026-12-24,all,ci_2,eee7259,ci,,,,,,,,make ci from a clean clone (HOME empty) with a lighter load (one trial's closing stage and two sign-off runs for its first 45 minutes): all 15 steps pass in 3336 s; flow_top 2622 s of which the route stage 2202 s at six threads; misses the 45-minute aim
2026-12-24,mke_top,close_check_1,52b780a,close,,,,,,,,the closing stage run again with its two new skips (held pins and drivers' pins) on ci_2's build: the closed top's DEF is identical (sha256 c0a5a6caa03258a0...); the committed layout does not change
2026-12-24,mke_top,band_6,5bcc193+packed,route,-156.8,,,,11301,,,band_5 with MKE_BAND_GRID=1 (the M6 pair above the band let into the margin) at 12 threads: global route 41 tracks of overflow but detailed routing left 11301 violations on M6 and M4 in the margin over the west column; --only power ir on that base layout 1.72% VDD (12.1 mV at input426 in the south-west pocket) and 1.47% VSS (10.3 mV at load_slew22798 in the band); slack setup -156.8 ps hold passing; slew 98 pins
2026-12-24,mke_top,nb1,f82ae88,close,,,,,,,,the committed flow at twelve threads with the packed request halves (commits 89e6603 to f82ae88): route stage 1182 s (2202 s at six threads in ci_2); the closing stage read -7.1 ps on one end (u_loader.port_data[176]) and swapped one cell to SLVT; no pin over the slew limit
2026-12-24,mke_top,nb1,f82ae88,signoff,5.9,0,9.6,,,,,--only slack electrical PASS (setup +5.9 ps egress_tready to the egress beat gate; hold +9.6 ps at FF); --only rtl PASS 6 of 6 (every register paired); --only power ir: 4.47% VDD (31.3 mV at input1051 0.594 397.17) and 3.61% VSS (25.3 mV at rebuffer14175 230.634 397.44) open; recorded
2026-12-24,all,ci_3,056da48,ci,,,,,,,,make ci from a clean clone (HOME empty) with the top at twelve threads beside the release run's sign-off of revision A's slice: all 15 steps pass in 2575 s (42.9 min); flow_top 1857 s of which the route stage 1413 s; closed DEF equal to nb1's
2026-12-24,mke_slice,release_1_1,f82ae88,signoff,49.0,0,13.1,,0,,,make signoff from a clean clone with an empty build folder: SIGNOFF PASS (27 checks pass); figures of slice_s5 and release_1
2026-12-24,mke_top,release_1_1,f82ae88,signoff,5.9,0,9.6,,0,11258,67525,make signoff from a clean clone: SIGNOFF OPEN (27 checks pass); open ir 4.47% VDD 3.61% VSS; rtl passes 15397 of 15397 registers with the packed request halves; closed DEF equal to nb1's
2026-12-24,mke_slice_rev_a,release_1_1,f82ae88,signoff,,,,,0,,,make signoff from a clean clone: SIGNOFF PASS (28 checks pass); no spare used; XOR through M1 empty on 19 layers
2026-12-24,mke_top_rev_b,release_1_1,f82ae88,signoff,5.6,0,9.6,,0,,,make signoff from a clean clone: SIGNOFF OPEN (28 checks pass); open ir 4.47% VDD 3.61% VSS (the base's); rtl passes 15398 of 15398 registers; 30 spare gates and 1 spare flop; XOR through M1 empty on 21 layers
2026-12-24,mke_top_rev_b,st_1,056da48,equiv,,,,,,,,revision B's equivalence self-test with lane 0's null-map flag matched in either polarity on a copy of release_1_1's revision B: _064305_/B moved back to _032911_; proof NOT-EQUIVALENT (exit 1); self-test PASS (release_1_1's own step had stopped with exit 2 on the old net name)
2026-12-24,mke_top_rev_a,release_1_1,f82ae88,signoff,5.9,0,9.6,,0,,,make signoff from a clean clone: SIGNOFF OPEN (27 checks pass); open ir 4.47% VDD 3.61% VSS (the base's); rtl passes 15397 of 15397 registers; XOR through M1 empty on 21 layers
2026-12-25,mke_top,band_7,4e11178+trial,route,-87.7,-579.6,,,720,,,"band trial at 12 threads with the north margin at 23.76 um (from the track count), M5 and M7 strap copies over the band's rows drawn with the power grid, the link registers' clock nets on M4 to M7 and length bounds on the link's nets: placement wns -87.7 ps (egress_tvalid); about 400 merger cells moved into the west channel's mouth in global placement; global route overflow at the mouth 2789 and 3468 tracks after repair (2556 and 2903 without the bounds and clock layers on the same placement); detailed routing stalled at 720 violations at its 12th iteration and was stopped"
2026-12-25,mke_top,band_8,4e11178+trial,place,-57.6,-614.9,,,,,,"band_7 with the margin back at 23.22 um, the bounds on the link's own wires only and the core gate's last stage set between its ports' drivers: the merger moved as in band_7 (1041 cells from y 200 to 220 um against 864 in band_5); global route overflow at the mouth 5566 and 5593 tracks; stopped at the start of detailed routing"
2026-12-25,mke_top,band_9,4e11178+trial,route,-130.3,,6.8,,2040,,,"band_8 with the strap copies drawn after global placement: spreading as in band_5; detailed routing converged in 7 iterations with no signal-net violation but 2040 Rect Only violations on M3 at the strap copies' vias (VDD and VSS); --only power ir 1.722% VDD (12.1 mV at input471 0.594 8.37) and 1.299% VSS (9.09 mV at _050566_ 142.371 382.32), both within the share; --only slack electrical: setup -130.3 ps egress_tvalid from the core gate stage moved alone, -20.2 ps scan_in[12] to slice 3 (2 ends), hold +6.8 ps, slew 73 scan enable pins at 358 ps; link first stages 30 ps late at FF against 75 in band_5"
2026-12-25,mke_top,band_10,4e11178+trial,route,-112.5,-278.6,,,838,,,"band_9 without the core gate move and with the closing stage's scan enable drivers: placement wns -112.5 ps; detailed routing stalled at 838 shorts on M7 over slice 0's east edge between two pairs of nets of the spine's west edge corridor and was stopped at its 12th iteration"
2026-12-25,mke_top,band_11,4e11178+trial,route,19.9,0,,,414,,,"band_10 with the core gate stage and the cells of its paths to both ports' drivers set along the lines to those drivers: placement wns +19.9 ps; global route overflow at the mouth 46 and 139 tracks after repair; detailed routing stalled at 414 violations from its 10th iteration (341 shorts between net4862 and net6636 on one M7 track over slice 0's east edge) and was stopped at its 16th"
2026-12-25,mke_top,band_12,4e11178+trial,route,-126.8,-6388.8,10.2,,2040,,,"band_11 with detailed routing ended at its 16th iteration and the violations' nets routed again (flow/route_eco.tcl): the M7 pair cleared, 2040 Rect Only violations left at the strap copies' vias (VDD and VSS); the routed repair hook read setup -126.8 ps (-283.8 ps at slice 3's load_data before its first round), hold +10.2 ps, 231 pins at or over a limit; stopped in the routed repair's rerouting to leave the machine to the release run"
2026-12-25,mke_top,band_12r,4e11178+trial,route,-31.6,-330.1,,,2040,,,"band_12's route stage again to the same point without the routed repair (POST_DETAIL_ROUTE_TCL=flow/route_eco.tcl, DETAILED_ROUTE_END_ITERATION=16, 12 threads, 2251 s): the ECO left the 2040 Rect Only violations of the strap copies; timed in a session of the project's own at SS alone on OpenROAD's extraction with the vias' resistance: worst setup -31.6 ps at the link's first stages (link_in_data[2] through eight hold buffers), no pin over the slew or capacitance limit with scan_en held low; not taken to sign-off"
2026-12-25,mke_top,band_12f,4e11178+trial,signoff,-143.7,,8.8,,2040,,,"band_12r's route finished through the final report and the closing stage (1643 cells to SLVT, 35 repeaters, 1 scan enable driver swapped): --only slack electrical FAIL: setup -143.7 ps on 7 of 35440 endpoints (loader to slice 3 load_data, net17397 routed 472.7 um for a 42.8 um half perimeter at slice 0's east edge), hold +8.8 ps, output budgets pass, slew 4 pins (646 ps at close_slew34051/A on that net); drop not run"
2026-12-25,mke_top,dt,3a9bfc3,close,0.0,,,,0,,,"the committed flow at 3a9bfc3 without band settings through the closing stage at four threads, to run the new default paths (grid finish, post-placement hook, route ECO, scan enable check): no error; detailed routing left no violation (route_eco.tcl: none); the scan enable check swapped none of 675 nets; final report wns 0.00 ps; at four threads the layout is not nb1's and was not compared with it"
2026-12-25,mke_slice,release_1_2,4e11178,signoff,49.0,0,13.1,,0,,,make signoff from a clean clone (4 h 57 min; all 29 steps exit 0): SIGNOFF PASS (27 checks pass)
2026-12-25,mke_slice_rev_a,release_1_2,4e11178,signoff,,,,,0,,,make signoff from a clean clone: SIGNOFF PASS (28 checks pass); XOR through M1 empty on 19 layers
2026-12-25,mke_top,release_1_2,4e11178,signoff,5.9,0,9.6,,0,,,make signoff from a clean clone: SIGNOFF OPEN (27 checks pass); open ir 4.47% VDD 3.61% VSS; closed DEF equal to nb1's byte for byte; revision B's mended equivalence self-test passed inside the run
2026-12-25,mke_top_rev_b,release_1_2,4e11178,signoff,5.6,0,9.6,,0,,,make signoff from a clean clone: SIGNOFF OPEN (28 checks pass); open ir (the base's); 30 spare gates and 1 spare flop; XOR through M1 empty on 21 layers
2026-12-25,mke_top_rev_a,release_1_2,4e11178,signoff,5.9,0,9.6,,0,,,make signoff from a clean clone: SIGNOFF OPEN (27 checks pass); open ir (the base's); XOR through M1 empty on 21 layers
2026-12-25,mke_top,ab_before,c3dcf48,bench,,,,,,,,signoff --only bench with the bench of 8a7463e (interleave heap beats set to 0) on the RTL before the APB mend: apb_reset fails 6 checks (ID and CONFIG read 0 and the unmapped read has no pslverr when held through an APB reset from either phase); interleave fails its bound at 392 beats in 490 cycles
2026-12-25,mke_top,ab_after,c15df5c,bench,,,,,,,,signoff --only bench with the bench of 8a7463e: every test passes; interleave 904 beats in 904 cycles
2026-12-25,mke_top,ingress_h,8a7463e+edits,bench,,,,,,,,signoff --only bench on a scratch copy whose interleave test takes its heap beats from a plusarg: H 0 0.800 (392/490) H 8 0.870 (456/524) H 24 0.942 (584/620) H 64 1.000 (904/904); the bound fails below 64
2026-12-25,mke_top,ar1,b0c5dff,route,-61.6,-1146.4,,,,,,the whole flow on the mended RTL and derated constraints at twelve threads: final report of the route stage; synthesis changed with the constraints and every cell moved
2026-12-25,mke_top,ar1,b0c5dff,close,-70.4,-1263.7,,,,,,before the closing repair: 44 ends under 3 ps and 34 pins over the slew limit up to 611 ps at the spine's west edge beside the west channel's mouth; the stage stopped with ODB-0368 on a held driver (input1000); layout abandoned
2026-12-25,mke_top,am1,d360779,close,-7.1,,,,0,,,release 1.2's layout (nb1) from the RTL and constraints before the mend (layout netlist and placed DEF equal to nb1's rebuild); closing stage: -7.1 ps on one end before its repair as in nb1 and one cell swapped; the APB mend found 2 reset uses in the data cones and added 2 cells; 6 nets routed again with no violation; final report setup +19.58 ps
2026-12-25,mke_slice,release_1_3,b0c5dff,signoff,49.0,0,13.1,,0,,,signoff run with --record on release 1.2's slice layout rebuilt on a new machine: SIGNOFF PASS (28 checks pass); drop 0.61%; 114.26 mW
2026-12-25,mke_top,release_1_3,d360779,signoff,5.4,0,9.6,,0,,,signoff run with --record on am1: SIGNOFF OPEN (28 checks pass); open ir 4.47% VDD 3.61% VSS at the same link cells as nb1; setup at egress_tready into the egress beat gate with the SRAMs' setup checks derated
2026-12-25,mke_top_rev_b,release_1_3,668c149,signoff,6.6,0,9.6,,0,,,signoff run with --record on revision B made again on am1: SIGNOFF OPEN (29 checks pass); open ir (the base's); 30 spare gates and 1 spare flop; XOR through M1 empty on 21 layers; equivalent to its RTL
2026-12-25,mke_slice_rev_a,release_1_3,668c149,signoff,49.0,0,13.1,,0,,,signoff run with --record on revision A's slice made again: SIGNOFF PASS (29 checks pass); XOR through M1 empty on 19 layers; equivalent to its RTL; a first run beside revision B's top was killed when the machine ran out of memory
2026-12-25,mke_top_rev_a,release_1_3,668c149,signoff,5.4,0,9.6,,0,,,signoff run with --record on the base top am1 with revision A's slice: SIGNOFF OPEN (28 checks pass); open ir (the base's); XOR through M1 empty on 21 layers
