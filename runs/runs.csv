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
