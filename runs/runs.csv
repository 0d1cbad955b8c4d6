level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,run
lane,synth,,,,,,1921,sizing
seq,synth,,,,,,10205,sizing
lane,place,-105.5,-112719,1.9,0,,2063,lane-place-1
lane,place,-4.6,-150,2.0,0,,2071,lane-place-2
lane,place,112.4,0,2.0,0,,2056,lane-place-3
seq,place,-717.4,-2629653,-9.4,0,,9437,seq-place-1
top,place,,,,,,,top-place-1
top,place,,,,,,,top-place-2
top,place,,,,,,,top-place-3
top,place,-920.4,,,,,,top-place-4
top,place,,,,,,,top-place-5
top,place,-503.0,-162669,2.2,0,,4437,top-place-6
seq,place,-753.2,-3988170,-9.3,0,,11991,seq-place-2
lane,cts,-19.2,-158,9.9,,,2110,lane-route-1
lane,grt,-11.7,-145,7.4,0,,2288,lane-route-1
lane,route,-10.9,-116,6.2,0,0,2288,lane-route-1
lane,final,5.1,0,6.2,0,0,2288,lane-route-2
seq,place,-634.9,-2294574,-9.7,0,,10334,seq-place-3
top,place,9.6,0,6.2,0,,4403,top-place-7
seq,place,-415.9,-1458644,-9.6,0,,9855,seq-place-4
seq,place,-285.0,-937348,-10.1,0,,9571,seq-place-5
seq,cts,-315.7,,10.0,,,,seq-place-5
seq,grt,-372.4,,10.0,0,,,seq-place-5
seq,place,-117.2,-179040,-9.2,0,,9754,seq-place-6
seq,cts,-152.7,,9.7,,,,seq-place-6
seq,grt,-177.9,,10.0,0,,,seq-place-6
seq,place,-67.8,-89369,2.0,,,,seq-place-7
seq,route,-391.5,,-2.1,0,0,,seq-route-2
seq,cts,-119.5,,9.7,,,,seq-route-3
seq,grt,-176.2,,10.0,0,,,seq-route-3
seq,route,-174.8,-251834,-4.2,0,0,,seq-route-3
seq,eco,-36.0,-2104,,,,,seq-route-3
seq,final,-27.0,,-3.5,0,0,10221,seq-route-3
seq,place,-35.5,-19140,,,,,seq-place-8
top,cts,-63.8,,-0.1,,,,top-route-3
top,grt,-205.2,,4.0,0,,,top-route-3
seq,cts,-70.6,,10.0,,,,seq-route-4
seq,grt,-99.8,,10.0,0,,,seq-route-4
seq,route,-104.0,-127073,0.5,,0,,seq-route-4
seq,eco,-0.6,-0.6,,,,,seq-route-4
top,place,-16.9,-16.9,,,,,top-route-4
top,cts,-63.0,,-6.3,,,,top-route-4
top,grt,-88.7,-2635,2.6,0,,,top-route-4
top,route,,,,,0,,top-route-4
top,place,-19.0,-120.1,,,,,top-route-5
top,cts,-79.4,,-2.6,,,,top-route-5
top,grt,-38.9,,7.7,0,,,top-route-5
top,place,-18.0,-123.8,,,,,top-route-6
top,cts,-77.3,,2.9,,,,top-route-6
top,grt,-16.8,,7.5,0,,,top-route-6
top,cts,-105.4,,1.2,,,,top-route-6 (pairs)
top,grt,-5.2,,6.9,0,,,top-route-6 (pairs)
top,route,-74.9,-1411.8,-12.2,,2,,top-route-5
top,eco,7.4,0.0,-12.2,,,,top-route-5
top,cts,-99.9,,3.6,,,69250,top-route-6
top,grt,-61.9,,7.3,0,,69611,top-route-6
top,route,-82.6,-1509.0,-23.4,,2,,top-route-6
top,eco,-9.6,,-29.3,,2,,top-route-6 (SLVT round; sign-off)
top,place,-51.7,-4109.1,,,,68447,top-route-7
top,cts,-103.1,,3.7,,,,top-route-7
top,grt,-34.6,,7.1,0,,,top-route-7
top,eco,-165.3,-2486.1,-1.3,,2,,top-route-6 (buffer round after the SLVT round; flow timing)
top,grt,-94.6,,6.9,0,,,top-route-7 (global route again; no M6 capacity over the partitions)
top,route,-53.7,-1049.5,-17.7,,2,,top-route-7
top,eco,-172.6,-695.2,-18.9,,3,,top-route-7 (buffer round; level routed again; flow timing)
top,eco,-31.5,,-7.7,,40277,,top-route-7 (buffer round then 228 SLVT and 10 RVT swaps; sign-off; routing markers from sign-off)
top,eco,-3.0,,-15.4,,2,,top-route-7 (477 SLVT and 364 RVT swaps on the detailed route; sign-off)
top,place,-24.5,-4024.5,,0,,,top-route-8 (flow timing; worst on the flow-only scan_en path into lane 3)
top,cts,-83.5,-4547.5,1.5,,,,top-route-8 (flow timing; worst on the flow-only scan_en path)
top,grt,-79.0,,7.3,0,,,top-route-8
top,route,-43.7,,-9.0,,1,,top-route-8 (flow timing; the router's one M6 short)
top,eco,10.1,,0.03,,0,,top-route-8 (1182 SLVT and 175 RVT swaps; sign-off; routing markers from sign-off)
top,place,-45.3,-4110.9,,0,,,top-route-9 (flow timing; worst on the flow-only scan_en path into lane 3)
top,cts,-96.7,,4.0,,,,top-route-9 (flow timing; 6103 hold buffers in the tree's repair)
top,grt,-37.0,,-14.0,0,,,top-route-9 (flow timing; hold includes 22 ps of flow-only margin at the line registers)
top,route,-60.1,-5255.4,-12.7,,0,,top-route-9 (flow timing on the extracted detailed route; no router violation)
top,eco,-10.5,,-1.9,,7,,top-route-9 trial 2 (repair round with repair_design then 1509 SLVT and 246 RVT swaps; sign-off; 7 routing markers from sign-off)
top,eco,2.6,,0.1,,2,,top-route-9 trial 4 (repair round with straight-line wire buffers then 1503 SLVT and 238 RVT swaps; sign-off setup at SS and hold at FF, func; 2 routing markers from sign-off; 10 slew pins)
top,eco,-57.5,,-14.2,,0,,top-route-9 trial 6 (repair round with buffers around the partitions; flow timing on its own extraction before the SLVT swaps; 0 slew pins)
top,eco,-17.4,-17.4,0.07,,0,,top-route-9 trial 6 (then 1405 SLVT and 243 RVT swaps and one net routed again beside the trunk; recorded sign-off; DRC passes)
top,eco,6.4,,0.07,,0,,top-route-9 trial 6 with the eight listed last swaps (recorded sign-off, OPEN; DRC passes)
top,eco,,,-4.3,,,,top-route-10 trial 1 (first chain load moved, which cut u_core_reset; sign-off stopped after equiv, crossings and hold failed)
top,eco,6.4,,0.08,,0,,top-route-10 trial 2 (reset synchronizer flops off the chains, tied low and swapped to RVT, on top-route-9 trial 6 with its last swaps; recorded sign-off, OPEN; DRC passes)
seq,place,-160.6,-310115,,,,,seq-place-9 (commit bcebaa0, marks per group of four IDs; 4 threads)
seq,place,-155.9,-238417,-9.1,,,,seq-place-9 (commit 354e783)
seq,place,-35.5,-19140,-9.2,,,,seq-place-9 (commit 3b260d4 placed again by the same flow; seq-place-8 repeated)
seq,place,-33.5,-7800,-9.0,,,,seq-place-9 (commit d6c5e51, retry entries and the top's free mark)
seq,cts,-74.1,,9.7,,,,seq-route-5 (commit d6c5e51; flow timing after the tree's hold repair; 8 threads)
seq,grt,-112.7,,10.0,0,,,seq-route-5 (flow timing after the global route's repair)
seq,route,-107.2,,3.8,,0,,seq-route-5 (extracted, before the repair; 12 threads)
seq,eco,0.8,0.0,,,,,seq-route-5 (23184 SLVT swaps, 30.0%; flow timing)
seq,eco,3.6,,1.6,,0,10506,seq-route-5 (five listed Vt swaps; recorded sign-off, OPEN; setup at SS and hold at FF)
top,place,-30.2,-44,-6.7,,,68571,top-route-11 (commit d6c5e51; make top-report on the placed level; 12 threads)
top,cts,-92.1,,-0.04,,,,top-route-11 (flow timing; 8068 hold buffers in the tree's repair)
top,grt,-47.3,,1.8,0,,,top-route-11 (flow timing after the global route's repair; 700037 um)
top,route,-61.2,,-44.7,,1,,top-route-11 (flow timing on the extracted detailed route; hold on rep_ready against the constraints' stale reference; one router short on M6)
top,eco,6.1,0.0,,,,,top-route-11 (1652 SLVT swaps; flow timing)
seq,place,-48.8,-24721,,,,,seq-route-6 (commit d339448; flow timing after the placement repair; 12 threads)
seq,cts,-101.5,,9.8,,,,seq-route-6 (flow timing after the tree's hold repair)
seq,grt,-124.9,,9.7,0,,,seq-route-6 (flow timing after the global route's repair; 656151 um)
seq,route,-127.7,,1.8,,0,,seq-route-6 (extracted, before the repair; 12 threads)
seq,eco,-7.7,-17.0,,,,,seq-route-6 (23450 SLVT swaps, 30.0%; flow timing)
seq,eco,3.7,,2.5,,0,10570,seq-route-6 (61 listed Vt swaps; recorded sign-off, OPEN; setup at SS and hold at FF)
top,place,-23.2,-40,-6.8,,,68550,top-route-12 (commit d339448 with seq-route-6 views; make top-report; 12 threads)
top,cts,-86.7,,4.0,,,,top-route-12 (flow timing; 7396 hold buffers)
top,grt,-66.9,,7.6,0,,,top-route-12 (flow timing after the global route repair; 703115 um)
top,route,-65.7,,-18.5,,0,,top-route-12 (flow timing on the extracted detailed route; stopped in the slew round on DRT-1231)
top,eco,-61.7,,-19.2,,0,,top-route-12 (flow timing after the slew round; routed again with the flop of u_merge/mhit_class[7] legalized anew)
top,eco,6.6,,,,,,top-route-12 (2068 SLVT swaps; flow timing; the run ended in the hold swaps when its machine was shut down)
