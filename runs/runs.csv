run,stage,wns_ps,tns_ps,hold_ps,overflow_tracks,drc,cell_area_um2
partition-place-1,placement,18.8,0.0,-3.8,1502,not routed,7086.7
partition-place-2,placement,-1.8,-1.8,-4.0,113,not routed,7066.5
partition-place-3,placement,-11.4,-11.4,-0.8,227,not routed,7353.2
partition-place-4,placement,-17.0,-18.1,-4.2,208,not routed,7381.5
partition-place-5,placement,-64.1,-168.1,-4.2,223,not routed,7252.6
partition-place-6,placement,1.9,0.0,-3.9,175,not routed,7215.6
