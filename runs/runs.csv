run,commit,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,utilization_pct
standin,d8a5f5f+,place,-12.819,-22603.1,,,,,89.8
standin_strips,d8a5f5f+,place,-12.386,,,,,,89.8
own,0d9a5f5,floorplan failed,,,,,,,
a_head,1323b95,place,-1.324,-14.905,-0.222,538206,,2404406,62.7
a_nobands,1323b95+,place,-1.273,-13.903,-0.228,0,,2292217,59.7
a_nostrips,1323b95+,place,-1.307,-14.949,-0.238,,,2403828,62.7
padconnect,1323b95+,place,-1.324,-14.905,-0.222,,,2404406,62.7
b_head,e66f051,place,-1.324,-14.905,-0.222,,,2404406,62.7
c_senders,e66f051+,place,-1.015,-14.241,-0.225,,,2405918,62.7
d_slices,c3f844e,place,-0.996,-14.042,-0.229,,,2405999,62.7
d_slices_route,c3f844e,global route failed,,,,586775,,,
e_perlink,c3f844e+,place,,-14.164,,607539,,,
f_cones,c3f844e+,place,,-14.654,,45609,,,
g_link7,c3f844e+,place,,-13.840,,0,,,
h_free,c3f844e+,place,-0.942,-13.834,,1,,2290522,59.7
i_l36,41bca15,place,-1.158,-14.109,-0.226,0,,2152646,56.1
j_snug,198317b,place,-1.439,-14.370,-0.231,0,,2179410,56.8
base,838ce09,place,-1.439,-14.370,-0.231,0,,2179410,56.8
base,2ad676a,global route failed,0.359,,,97935,,2516115,66.6
base,691c6fc,route,,,,4,3,,61.1
next,c4d1dd4,route,0.167,,0.049,4,2,,60.9
base,e91f3a8,route,0.161,,0.048,,0,,60.9
base,e95c3d9,signoff,0.326,0,0.029,,0,2323134,60.6
r3,c4871f5,route,0.806,,0.073,,0,,
r4,c4871f5,route,0.802,,0.071,,0,,
base,dad42c2,signoff,0.657,0,0.035,,0,,60.4
lines40,3ef9fd3,place,-1.165,-11.215,-0.231,,,2320910,60.5
lines44,3ef9fd3,place,-0.703,-10.728,-0.230,,,2470168,64.4
l40h,3ef9fd3+,route,0.770,,0.072,,0,,
l40l,3ef9fd3+,route,,,,,0,,
base,fb4245b,signoff,0.571,0,0.048,,0,1899931,65.0
eco,c05278e,signoff,0.471,0,0.047,,0,1900780,65.0
g160,9f9158f,signoff,0.293,0,0.074,,0,1899902,65.0
spare,190f503,signoff,0.323,0,0.070,,0,1929500,65.8
metal,a59ed89,signoff,0.131,0,0.070,,0,1929460,65.8
lowpower_1,4e97300,signoff,0.083,0,0.077,0,0,1960240,66.6
lowpower_2,ef13f59,signoff,-0.135,-0.259,0.063,0,0,,
lowpower,3ba7132,signoff,0.322,0,0.063,0,0,1964040,66.7
grade175_1,567167c,signoff,0.287,0,0.088,0,4,2033560,
grade175_2,7f0e89c+,signoff slack,0.433,0,0.055,,,,
grade175_4,7f0e89c,signoff,0.431,0,0.085,0,0,,
grade175,2c33946,signoff,0.537,0,0.076,0,0,1974500,66.9
grade175,d9c608b,signoff,0.423,0,0.086,0,0,2018610,68.1
