run,commit,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,utilization_pct
standin,d8a5f5f+,place,-12.819,-22603.1,,0.096,,,89.8
standin_strips,d8a5f5f+,place,-12.386,,,0.092,,,89.8
own,0d9a5f5,floorplan failed,,,,,,,
a_head,1323b95,place,-1.324,-14.905,-0.222,0.087,,2404406,62.7
a_nobands,1323b95+,place,-1.273,-13.903,-0.228,0.096,,2292217,59.7
a_nostrips,1323b95+,place,-1.307,-14.949,-0.238,0.097,,2403828,62.7
padconnect,1323b95+,place,-1.324,-14.905,-0.222,0.087,,2404406,62.7
b_head,e66f051,place,-1.324,-14.905,-0.222,0.087,,2404406,62.7
c_senders,e66f051+,place,-1.015,-14.241,-0.225,0.087,,2405918,62.7
d_slices,c3f844e,place,-0.996,-14.042,-0.229,0.087,,2405999,62.7
