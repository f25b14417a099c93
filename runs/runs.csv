run,stage,lanes,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,record
first-synthesis,synthesis,4,,,,,,407785,01_first_synthesis.rst
first-placement,detailed placement,4,-1.299,-24.670,0.074,0.099,,563878,02_first_placement.rst
placement-no-kept-resize,detailed placement,4,-6.915,-9076.188,0.103,,,548191,04_keep_resize.rst
three-lane-placement,detailed placement,3,0.112,0.000,0.085,0.097,,476261,05_placement_three_lanes.rst
channel-mouths,detailed placement,3,0.093,0.000,0.084,,,484147,06_channel_mouths.rst
route-first,global route (overflow),3,0.020,0.000,0.050,102810,,535366,07_route_first.rst
