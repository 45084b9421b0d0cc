run,level,stage reached,WNS (ps),TNS (ps),hold (ps),overflow,DRC count,area (um2),commit
002,scb_slice,synthesis,-33.3,-648.1,,,,12288.6,e9a2add
003,scb_slice,placement,66.8,0.0,-0.5,,,13417.6,e9a2add
001,scb_top,floorplan,,,,,,2471.0,e9a2add
004,scb_top,placement,94.2,0.0,,16,,3536,e9a2add
005,scb_top,placement,-167.8,-44611.3,,3613,,,e9a2add
006,scb_top,placement,118.8,0.0,,13,,3634,e9a2add
007,scb_top,placement,38.8,0.0,,551,,3952,e9a2add
008,scb_slice,final,42.9,0.0,3.0,13,0,14295,ab13934
009,scb_slice,signoff,49.7,0.0,5.5,13,0,14191,ab13934
010,scb_top,global route,26.1,0.0,15.0,1,,5089.3,6cf1fb7
011,scb_top,clock tree,37.0,0.0,14.9,,,5089.3,6cf1fb7
012,scb_top,route,88.8,0.0,13.6,1,0,5089.3,6cf1fb7
013,scb_top,signoff (partial),90.8,0.0,3.8,1,0,5089.3,6cf1fb7
014,scb_slice,signoff,49.7,0.0,5.5,13,0,14191,9fa5317
015,scb_top,signoff (stopped in drc),90.8,0.0,3.8,1,,5089.3,e43a5e7
016,scb_slice,final,30.4,0.0,,37,0,14080.2,012b963
016,scb_top,final,87.4,0.0,9.6,1,0,4876.2,b544be2
017,scb_slice,final (strip),59.0,0.0,4.2,68,0,14269.8,51c2526
017,scb_top,final (strip),80.7,0.0,8.1,3,0,5213.2,51c2526
018,scb_slice,signoff,39.1,0.0,8.3,37,0,14080.2,51c2526
019,scb_top,signoff (stopped in drc),,,,1,,,b544be2
020,scb_top,signoff,108.6,0.0,10.3,2,0,4829.0,b8630b0
021,scb_slice,signoff (strip),59.0,0.0,4.2,68,0,14269.8,570ac42
022,scb_slice,signoff (release),39.1,0.0,8.3,14,0,14080.2,2cc6341
023,scb_slice,signoff (release strip),51.4,0.0,7.8,12,0,14112.7,2cc6341
024,scb_top,signoff (release; stopped in drc by a machine shutdown),106.5,0.0,13.0,0,0,4828.3,c7b3e29
025,scb_top,signoff (release strip; stopped in drc by a machine shutdown),135.5,0.0,6.9,2,0,5483.4,9079de0
026,scb_slice,signoff (release),39.1,0.0,8.3,14,0,14080.2,5e86f90
027,scb_slice,signoff (release strip),51.4,0.0,7.8,12,0,14112.7,5e86f90
028,scb_slice,signoff (release),39.1,0.0,8.3,14,0,14080.2,105cad2
029,scb_slice,signoff (release strip),51.4,0.0,7.8,12,0,14112.7,105cad2
030,scb_top,signoff (release),106.5,0.0,13.0,0,0,4828.3,105cad2
031,scb_top,signoff (release strip),135.5,0.0,6.9,2,0,5483.4,105cad2
039,scb_top,signoff (balanced scan chains),61.2,0.0,7.5,1,0,4867.8,d198f32
040,scb_top,signoff (balanced scan chains strip),107.2,0.0,16.7,1,0,5653.8,d198f32
041,scb_slice,signoff (mended next segment),40.7,0.0,8.3,41,0,14237.4,6a6c2a8
042,scb_slice,signoff (mended next segment strip),83.2,0.0,8.3,12,0,14192.4,6a6c2a8
043,scb_top,signoff (mended next segment),140.9,0.0,11.8,0,0,4949.2,6a6c2a8
044,scb_top,signoff (mended next segment strip; failed electrical),120.5,0.0,4.8,1,0,5733.5,21b817b
045,scb_slice,signoff (one command on a new machine),40.7,0.0,8.3,41,0,14237.4,ba0babc
046,scb_slice,signoff (one command on a new machine strip),83.2,0.0,8.3,12,0,14192.4,ba0babc
047,scb_top,signoff (one command on a new machine),140.9,0.0,11.8,0,0,4949.2,ba0babc
048,scb_top,signoff (one command on a new machine strip),126.1,0.0,3.2,1,0,6090.1,ba0babc
049,scb_slice,signoff (spacing deck on the whole GDS),40.7,0.0,8.3,41,0,14237.4,e5db742
050,scb_slice,signoff (spacing deck on the whole GDS strip),83.2,0.0,8.3,12,0,14192.4,e5db742
051,scb_top,signoff (slice metal beyond its outline seen by the router),144.4,0.0,13.5,0,0,4828.7,e5db742
052,scb_top,signoff (slice metal beyond its outline seen by the router strip),102.4,0.0,11.3,4,0,6073.7,e5db742
