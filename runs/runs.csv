run,stage,wns_ps,tns_ps,hold_ps,overflow_tracks,drc,cell_area_um2
partition-place-1,placement,18.8,0.0,-3.8,1502,not routed,7086.7
partition-place-2,placement,-1.8,-1.8,-4.0,113,not routed,7066.5
partition-place-3,placement,-11.4,-11.4,-0.8,227,not routed,7353.2
partition-place-4,placement,-17.0,-18.1,-4.2,208,not routed,7381.5
partition-place-5,placement,-64.1,-168.1,-4.2,223,not routed,7252.6
partition-place-6,placement,1.9,0.0,-3.9,175,not routed,7215.6
bev_pool-place-1,placement,-581.7,-22197.1,-103.8,not kept,not routed,9261.3
bev_pool-place-2,placement,-481.6,-187682.3,-103.6,not kept,not routed,8897.5
bev_pool-place-3,placement,-127.6,-789.9,0.9,not kept,not routed,9103.0
bev_pool-place-4,placement,-17.4,-26.0,7.8,not kept,not routed,9197.5
bev_pool-place-5,placement,-61.4,-585.9,1.6,not kept,not routed,9195.5
bev_pool-place-6,placement,-85.6,-1478.3,1.9,not kept,not routed,9509.5
bev_pool-place-7,placement,-58.5,-208.5,4.2,2,not routed,9254.6
bev_pool-place-8,placement,-49.6,-287.9,3.3,not kept,not routed,9202.1
bev_pool-place-9,placement,-75.7,-1393.8,8.9,not kept,not routed,9391.5
bev_pool-place-10,placement,19.5,0.0,3.3,not kept,not routed,9384.0
bev_pool-place-11,placement,21.2,0.0,2.4,143,not routed,9635.2
partition-place-7,placement,-15.7,-18.5,-8.2,164,not routed,7144.8
partition-place-8,placement,-44.8,-1184.2,-8.7,119,not routed,7185.8
partition-cts-1,clock tree,2.4,0.0,6.0,48,not routed,
partition-cts-2,clock tree,8.7,0.0,6.1,18,not routed,
partition-route-1,detailed route,13.0,0.0,7.1,18,4,7802.9
partition-route-2,detailed route,15.7,0.0,4.8,23,0,7771.1
partition-route-3,detailed route,10.6,0.0,5.1,13,0,7953.6
partition-route-4,detailed route,,,,17,0,
partition-route-5,detailed route,13.4,0.0,6.1,16,0,7869.4
partition-signoff-1,timing sign-off,19.9,0.0,4.2,23,0,7771.1
partition-signoff-2,timing sign-off,15.0,0.0,6.5,13,0,7953.6
partition-signoff-3,timing sign-off,17.4,0.0,6.2,16,0,7869.4
partition-signoff-4,layout sign-off,,,,16,0,7869.4
bev_pool-place-12,placement,-151.3,-2587.3,0.6,1126,not routed,9367.8
bev_pool-place-13,placement,-151.5,-1224.6,0.5,7178,not routed,9404.3
bev_pool-cts-1,clock tree,-202.3,-9982.5,-393.9,not kept,not routed,not kept
bev_pool-cts-2,clock tree,-164.3,-12713.9,-71.4,not kept,not routed,not kept
bev_pool-grt-1,global route,-142.3,-16599.9,not kept,678,not routed,12323
bev_pool-cts-3,clock tree,-225.5,-19418.6,5.3,not kept,not routed,9741
bev_pool-grt-2,global route,-145.5,-65900.1,5.2,7759,not routed,11729
bev_pool-cts-4,clock tree,-211.7,-12372.3,6.5,not kept,not routed,9627
bev_pool-grt-3,global route,-144.1,-38903.8,-4.0,3873,not routed,11589
bev_pool-grt-4,global route,-178.4,-39546.3,-100.6,7815,not routed,11530
bev_pool-place-14,placement,-181.9,-6202.2,0.6,7,not routed,9590.1
bev_pool-cts-5,clock tree,-177.4,-13581.9,6.3,not kept,not routed,9826
bev_pool-grt-5,global route,-116.3,-8071.2,5.9,40,not routed,10623
bev_pool-place-15,placement,-174.4,-2698.0,1.2,14,not routed,9573.0
bev_pool-cts-6,clock tree,-204.8,-12087.7,6.5,not kept,not routed,9825
bev_pool-grt-6,global route,-176.7,-7877.3,7.9,42,not routed,10898
partition-signoff-full-1,whole sign-off,19.9,0.0,4.2,23,0,7771.1
partition-signoff-full-2,whole sign-off,17.4,0.0,6.2,16,0,7869.4
partition-signoff-full-3,whole sign-off,,,-0.9,,0,
bev_pool-place-16,placement,-154.2,-8012.6,0.6,5,not routed,9558.7
bev_pool-cts-7,clock tree,-210.3,-12107.8,4.1,not kept,not routed,9797
bev_pool-grt-7,global route,-100.9,-253.5,5.8,65,not routed,10370
partition-ir-1,IR and timing sign-off,21.8,0.0,7.0,19,0,7890.0
bev_pool-grt-8,global route,-76.7,-23400,,,not routed,
bev_pool-grt-9,global route,-103.9,-27200,,,not routed,
bev_pool-grt-11,global route,-124.9,-39600,,74,not routed,
bev_pool-grt-12,global route,-79.4,-14000,,,not routed,
bev_pool-route-1,detailed route,-100.7,-5579.2,-5.1,,0,
bev_pool-final-4,detailed route,-88.5,-1411.0,7.8,,0,
bev_pool-final-5,detailed route,-111.5,-1686.1,4.3,65,0,12106.7
partition-signoff-full-4,whole sign-off,21.8,0.0,7.0,19,0,7890.0
partition-signoff-full-5,whole sign-off,21.8,0.0,7.0,19,0,7890.0
bev_pool-signoff-full-2,whole sign-off,-77.0,-3927,,,0,
bev_pool-signoff-full-3,whole sign-off,-104.9,-2816,-141.9,65,0,12106.7
bev_pool-grid-1,detailed route,-132.2,,7.1,,0,
bev_pool-final-6,detailed route,-112.4,-10951.2,4.3,,0,
bev_pool-place-15,clock tree,-384.5,-55567.6,5.7,,not routed,
bev_pool-final-7,detailed route,-27.1,-1565.0,4.7,,0,12155.1
bev_pool-final-8,detailed route,-23.6,-1538.2,4.6,,0,12155.4
partition-signoff-full-6,whole sign-off,21.8,0.0,7.0,,0,7890.0
bev_pool-final-10,detailed route,-39.2,,10.6,,0,
bev_pool-final-11,detailed route,-38.8,,10.6,,0,
bev_pool-final-13,detailed route,-9.9,,10.6,,0,
bev_pool-final-14,detailed route,-14.1,,10.4,,0,
bev_pool-place-16,placement,-261.6,-100241.3,7.6,,not routed,
bev_pool-place-17,placement,-344.9,-129631.7,-1.8,,not routed,
bev_pool-place-18,clock tree,-692.4,-248361.7,1.9,,not routed,
bev_pool-signoff-full-7,whole sign-off,-24.9,-172.8,1.1,,0,
bev_pool-final-15,routed ECO,-39.6,,5.4,,0,
bev_pool-final-16,routed ECO,-34.9,,5.7,,0,
bev_pool-final-17,routed ECO,-15.7,,5.4,,0,
bev_pool-final-18,routed ECO,-4.0,,5.5,,0,
bev_pool-final-19,routed ECO,-1.5,,5.8,,0,
bev_pool-final-21,routed ECO,-11.0,,5.7,,0,
bev_pool-final-22,routed ECO,15.8,,10.9,,0,
bev_pool-final-23,routed ECO,15.7,,11.0,,0,12341.5
bev_pool-signoff-full-8,whole sign-off,14.8,0.0,10.9,,0,12341.5
bev_pool-final-24,routed ECO,7.9,,9.2,,,
bev_pool-final-25,routed ECO,-4.7,,6.7,,,
bev_pool-final-26,routed ECO,-0.9,,13.4,,,
bev_pool-final-27,routed ECO,7.9,,9.6,,,
bev_pool-final-28,routed ECO,7.9,,9.6,,,12229
bev_pool-final-29,routed ECO,7.9,,9.6,,,
bev_pool-final-30,routed ECO,10.9,,12.0,,0,12229
bev_pool-signoff-full-9,whole sign-off,9.4,0.0,13.0,,0,12229.1
partition-release-1,whole sign-off (release bars),21.8,0.0,7.0,,0,7890.0
bev_pool-release-1,whole sign-off (release bars),9.4,0.0,13.0,,0,12229.1
bev_pool-eco1-1,ECO 1 on 1.0's final top,10.9,,12.0,,0,12230.7
partition-signoff-full-7,whole sign-off,21.8,0.0,7.0,,0,7890.0
bev_pool_eco1-signoff-1,whole sign-off,9.4,0.0,13.0,,0,12230.7
partition-release-1.1,whole sign-off (release bars),21.8,0.0,7.0,,0,7890.0
bev_pool_eco1-release-1.1,whole sign-off (release bars; record failed),9.4,0.0,13.0,,0,12230.7
bev_pool-eco1-2,ECO 1 with two hold buffers off flat timing's missing paths,14.8,,7.9,,0,
partition-release-1.1-3,whole sign-off (release bars),21.8,0.0,7.0,,0,7890.0
bev_pool_eco1-release-1.1-3,whole sign-off (release bars),13.3,0.0,8.5,,0,12230.5
partition-release-1.2,whole sign-off (release bars),21.8,0.0,7.0,,0,7890.0
bev_pool_eco1-release-1.2,whole sign-off (release bars),13.3,0.0,8.5,,0,12230.5
bev_pool_eco1-record-3,slack renewed into the record (--only slack --record),13.3,,8.5,,,
bev_pool-release-1.2,whole sign-off of release 1.0's top (release bars),9.4,0.0,13.0,,0,12229.1
partition_1500-trial-0,"placement, 1.2's RTL at 666.7 ps on 1.2's outline",-148.5,-4031.7,-8.1,,not routed,7475.6
partition_1500-trial-0,"routed, sign-off slack",7.0,,2.4,,0,
partition_1500-trial-1,"placement, 1.2's RTL at 666.7 ps",-89.1,-967.6,-8.1,,not routed,7474.0
partition_1500-trial-1,"routed, sign-off slack",-1.1,,4.3,,0,8169.6
partition_1500-trial-2,"placement, speed grade's RTL",-84.4,-451.0,-8.4,,not routed,7816.7
partition_1500-trial-5,"placement, two clear copies",-53.0,-300.3,-8.1,,not routed,7865.6
partition_1500-trial-6,"placement, estimate derate 0.05",-29.6,-101.0,-8.2,,not routed,7932.2
partition_1500-trial-7,"placement, BIST inputs registered",-39.4,-81.9,-14.1,,not routed,8037.1
partition_1500-trial-7,"routed, sign-off slack",15.3,,5.9,,0,8913.4
bev_pool_1500-trial-1,"placement, 1.2's RTL at 666.7 ps",-414.4,-164606.9,1.2,,not routed,10046.6
bev_pool_1500-trial-2,"placement, 1.2's RTL at 666.7 ps",-202.3,-23195.2,4.8,,not routed,10095.9
bev_pool_1500-trial-3,"placement, speed grade's RTL",-128.4,-132.8,2.9,,not routed,10504.6
bev_pool_1500-trial-4,"placement, record_enable",-22.7,-81.8,8.8,,not routed,10621.2
bev_pool_1500-trial-4,"routed ECO, router's timing on its extraction",-37.8,,-6.9,,0,
partition_1500-record-1,"whole sign-off, SIGNOFF PASS (--record)",15.3,0.0,5.9,,0,8803.5
partition_1500-ci-1,"routed, final report on the router's extraction (d53e833)",10.6,0.0,1.8,,0,8913.4
bev_pool_1500-ci-1,"placement (d53e833)",-5.4,-5.4,4.9,,not routed,10575.5
bev_pool_1500-ci-1,"routed to filler cells before the ECO, OpenROAD's extraction",-41.5,,-4.5,,1,
bev_pool-eco2-1,ECO 2 on release 1.2's final top,14.8,,7.9,,0,12243.1
bev_pool_eco2-early-1,"sign-off groups frozen, goals, equiv, rtl, crossings, structure, slack",13.3,,8.5,,,
partition-release-1.3,whole sign-off (release bars),21.8,0.0,7.0,,0,7890.0
bev_pool_eco2-release-1.3,whole sign-off (release bars),13.3,0.0,8.5,,0,12243.1
