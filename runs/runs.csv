run,stage reached,WNS (ps),TNS (ps),hold (ps),overflow,DRC count,area (um2)
tile_1,placement,41.2,0,-9.8,,not routed,9333
tile_1,clock tree,24.9,0,10.0,,not routed,9892
tile_2,placement,47.4,0,-9.7,0.099,not routed,9436
tile_2,clock tree,7.8,0,10.0,,not routed,10114
top_1,placement,-441.6,-231409.8,2.2,0.100,not routed,291065
top_1 latency trial,placement,-585.8,-985096.2,-239.2,,not routed,291558
top_2 earlier draw,placement,-390.7,-183261.2,4.7,0.094,not routed,292568
top_2,placement,-584.1,-338254.2,5.1,0.087,not routed,292093
top_3,clock tree,-376.7,-289705.8,2.5,,not routed,295493
top_4,placement,-276.0,-3049.3,-0.3,0.094,not routed,293238
top_5,placement,-321.7,-108416.2,5.2,0.089,not routed,292398
top_5 global route trial,global route,-281.9,-55936.5,1.2,,not routed,292398
top_6,clock tree,-270.1,-196048.7,4.8,,not routed,293764
top_6 global route trial,global route,-297.5,-93950.4,-24.2,,not routed,293764
tile_3,placement,40.8,0,-0.7,,not routed,9479
tile_3,clock tree,19.2,0,9.9,,not routed,10066
tile_3,global route,12.3,0,10.1,0,not routed,10173
tile_3,detailed route,9.9,0,7.9,0,0,10173
tile_3,sign-off,23.3,0,8.1,0,0,10117
top_7 global route,global route,-7.7,-11.8,9.9,0,not routed,296708
top_7 route,detailed route,-27.4,-285.9,2.1,0,3030,
top_7,routed ECO and final,0.1,0.0,2.1,0,2329,296708
tile_4,sign-off,23.3,0,8.1,0,0,10117
top_8,placement,-186.9,-963.0,-8.4,,not routed,293535
top_8,clock tree,-126.0,-6282.5,-0.9,,not routed,295399
top_8 global route,global route,-37.5,-37.5,-1.2,0,not routed,296257
top_8 route,detailed route,-5.8,-23.4,-1.0,0,11,
top_8,routed ECO and final,-1.4,-3.7,9.4,0,17,296643
flat_timing (top_7 layout),flat timing of the routed top (nets renamed),-26.4,-2164.6,2.1,0,2329,
flat_timing (top_8 layout),flat timing of the routed top,-26.4,-2229.6,8.0,0,17,
top_9,placement,-62.4,-876.3,0.1,,not routed,293478
top_9,clock tree,-25.0,-576.6,-8.5,,not routed,295627
top_9 global route,global route,-60.9,-1839.9,4.4,0,not routed,298010
top_9 route,detailed route,-62.2,-3513.4,1.4,0,1063,
top_9,routed ECO and final,-9.8,-18.0,10.4,0,105,298219
top_10,placement,-63.4,-120.0,-8.3,,not routed,294278
top_10,clock tree,-24.9,-450.1,-8.2,,not routed,295833
top_10,global route,7.7,0.0,-6.4,0,not routed,296791
top_10,detailed route,7.5,0.0,-5.1,0,0,
top_10,routed ECO and final,16.4,0.0,9.9,0,0,297221
top_11,placement,-108.5,-672.1,-8.3,,not routed,293692
top_11,clock tree,-51.8,-1522.3,-2.3,,not routed,295312
top_11,global route,-71.5,-7084.8,10.1,0,not routed,297257
top_11,detailed route,-90.6,-6681.1,8.6,0,0,
top_11,routed ECO and final,-27.1,-379.7,8.6,0,0,297736
top_12,placement,-57.2,-194.0,-4.5,,not routed,293599
top_12,clock tree,-14.7,-344.7,-4.5,,not routed,296021
top_12,global route,-6.5,-6.5,6.2,0,not routed,296951
top_12,detailed route,-13.7,-27.4,-0.3,0,1,
top_12,routed ECO and final,-2.0,-5.2,5.8,0,2,297258
top_13,routed ECO and final,16.4,0.0,9.9,0,0,297221
top_14,placement,-103.8,-3218.7,-0.1,,not routed,293507
top_14,clock tree,-4.0,-11.6,-51.6,,not routed,296726
top_14,global route,-14.8,-74.2,8.6,0,not routed,297673
top_14,detailed route,-21.1,-1092.2,0.7,0,2,
top_14,routed ECO,-1.8,-1.8,10.0,0,3,
top_15,placement,-53.4,-563.4,-6.5,,not routed,293693
top_15,clock tree,-32.1,-361.3,3.3,,not routed,295663
top_15,global route,-49.7,-530.6,9.5,0,not routed,296697
top_15,detailed route,-37.8,-732.4,0.9,0,0,
top_15,routed ECO,-37.2,-641.8,9.8,0,34,297025
top_16,placement,-82.0,-736.9,-8.5,,not routed,293726
top_16,clock tree,4.0,0.0,-80.8,,not routed,295835
top_16,global route,-10.3,-10.3,-1.2,0,not routed,296562
top_16,detailed route,-14.4,-97.0,-4.0,0,0,
top_16,routed ECO,14.7,0.0,9.3,0,0,296997
top_17,routed ECO,7.6,0.0,7.6,0,0,297014
top_18,routed ECO,14.2,0.0,7.1,0,0,297045
top_19,placement,-82.6,-722.9,-8.1,,not routed,293726
top_19,clock tree,-7.6,-17.9,-2.0,,not routed,295908
top_19,global route,-31.6,-222.7,5.6,0,not routed,296876
top_19,detailed route,-22.5,-666.6,-3.6,0,0,
top_19,routed ECO,-3.4,-5.6,7.6,0,0,297259
top_20,routed ECO,-3.1,-4.6,8.0,0,0,297261
top_21,placement,-82.6,-722.9,-8.1,,not routed,293726
top_21,clock tree,-7.6,-17.9,-2.0,,not routed,295908
top_21,global route,-31.6,-222.7,5.6,0,not routed,296876
top_21,detailed route,-20.2,-515.0,-2.9,0,0,
top_21,routed ECO,-4.4,-7.6,8.5,0,0,297240
top_22a,placement,-285.9,-12567.9,-1.9,,not routed,293640
top_22a,clock tree,-7.2,-17.8,-51.2,,not routed,295832
top_22a,global route,-15.6,-118.3,-0.8,0,not routed,296917
top_22a,detailed route,-16.1,-84.3,2.7,0,168221,
top_22b,placement,-154.8,-528.8,-1.1,,not routed,293581
top_22b,clock tree,-54.8,-84.8,-17.2,,not routed,295436
top_22b,global route,-41.8,-1411.3,9.0,0,not routed,296514
top_22b,detailed route,-41.7,-1743.6,4.3,0,165013,
top_22,placement,-112.9,-500.5,1.9,,not routed,293586
top_22,clock tree,-21.4,-71.4,-13.8,,not routed,295588
top_22,global route,-59.5,-623.9,7.7,0,not routed,296467
top_22,detailed route,-53.5,-1109.6,1.8,0,117,
top_22,routed ECO,9.2,0.0,9.9,0,77,296829
top_23,placement,18.4,0.0,0.8,,not routed,293586
top_23,clock tree,-28.7,-817.3,0.7,,not routed,295515
top_23,global route,-62.6,-527.9,8.7,0,not routed,296688
top_23,detailed route,-44.2,-638.3,5.2,0,0,
top_23,routed ECO,5.3,0.0,10.0,0,0,297048
top_24,placement,-41.4,-41.4,-3.6,,not routed,293795
top_24,clock tree,-58.9,-5806.9,0.5,,not routed,295838
top_24,global route,-3.9,-6.7,8.4,0,not routed,296997
top_24,detailed route,-13.5,-241.3,5.6,0,0,
top_24,routed ECO,7.5,0.0,9.5,0,0,297950
top_25,hold stage,9.3,0.0,8.3,0,0,
top_25,final,7.4,0.0,9.5,0,0,297950
top_26,placement,-30.5,-49.3,-0.8,,not routed,293589
top_26,clock tree,-38.2,-1588.2,1.3,,not routed,295180
top_26,global route,-1.6,-1.6,6.7,0,not routed,296893
top_26,detailed route,-10.0,-116.4,-0.3,0,0,
top_26,routed ECO,18.6,0.0,8.8,0,0,
top_26,port stage,-0.5,-0.5,8.8,0,0,
top_26,hold stage,6.4,,6.8,0,0,
top_26,final,-0.5,-0.5,8.8,0,0,297361
