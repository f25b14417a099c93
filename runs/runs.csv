run,stage,lanes,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,record
first-synthesis,synthesis,4,,,,,,407785,01_first_synthesis.rst
first-placement,detailed placement,4,-1.299,-24.670,0.074,0.099,,563878,02_first_placement.rst
placement-no-kept-resize,detailed placement,4,-6.915,-9076.188,0.103,,,548191,04_keep_resize.rst
three-lane-placement,detailed placement,3,0.112,0.000,0.085,0.097,,476261,05_placement_three_lanes.rst
channel-mouths,detailed placement,3,0.093,0.000,0.084,,,484147,06_channel_mouths.rst
route-first,global route (overflow),3,0.020,0.000,0.050,102810,,535366,07_route_first.rst
probe-strips-open,global route probe (overflow),3,-4.728,,,21788,,475361,08_edge_strips.rst
probe-strips-open-repaired,global route probe (overflow),3,-0.443,-47.578,,21811,,477239,08_edge_strips.rst
probe-strips-cut,global route probe,3,-0.140,-10.520,,81,,467252,08_edge_strips.rst
routed-pass-placement,detailed placement,3,-0.134,-1.502,0.108,,,453555,09_route_full.rst
routed-pass-tree,clock tree and repair,3,-0.019,-0.019,0.050,,,497825,09_route_full.rst
routed-pass-groute,global route (overflow),3,,,,5983,,497825,09_route_full.rst
routed-pass-final,detailed route (5 rounds) and sign-off,3,-3.378,-710.9,-0.868,,18588,497825,10_signoff_first.rst
signoff-whole,detailed route (5 rounds) and whole sign-off,3,-3.378,-710.9,-0.868,5983,18588,497825,11_signoff_whole.rst
probe-leaf-gates,global route probe after tree and repair (overflow),3,,,,2895,,477404,12_spine_routability.rst
probe-leaf-buffers,global route probe after tree and repair (overflow),3,-2.007,-31.270,0.050,6736,,481614,12_spine_routability.rst
probe-strips-slew,global route probe after tree and repair,3,-0.192,-0.877,0.053,4,,441294,12_spine_routability.rst
probe-route-vs-estimate,global route probe of the second pass (400 endpoints),3,-1.723,,,,,,13_step_and_tree.rst
antenna-on-groute,global route with antenna repair on the second pass's tree,3,-2.457,-1108.246,-0.117,,,452260,13_step_and_tree.rst
wire-model,global route before antenna repair,3,-0.633,-53.846,-0.527,86,,455310,13_step_and_tree.rst
wire-model-clock-layers,global route before antenna repair,3,-0.633,-10.865,0.035,148,,455451,13_step_and_tree.rst
routed-second-pass,detailed route (12 rounds) and whole sign-off,3,-4.687,-2311,-0.324,,530,452260,14_routed_second_pass.rst
eco-second-pass,ECO on the routed second pass and whole sign-off of the revision,3,-4.689,-2312,-0.328,,1672,,15_eco_second_pass.rst
antenna-free-cells,global route with antenna repair among free cells (record 13's tree),3,-3.125,-423.532,0.032,,,,16_tree_and_antennas.rst
antenna-locked-cells,global route with antenna repair among locked cells (record 13's tree),3,-0.589,-14.980,0.040,,,463208,16_tree_and_antennas.rst
third-pass-groute,global route after antenna repair,3,-1.090,-20.687,-0.018,171,,468592,16_tree_and_antennas.rst
third-pass-groute-adjusted,global route with met1 and met2 held to 0.45 and 0.35 before antenna repair,3,-0.977,-26.451,-0.007,6160,,461823,16_tree_and_antennas.rst
third-pass-droute,detailed route stopped in its tenth round,3,,,,,4483,,16_tree_and_antennas.rst
routability-placement,global route with met1 and met2 held to 0.45 and 0.35 after routability-driven placement,3,-7.435,-1108.770,-0.049,27858,,,16_tree_and_antennas.rst
third-pass-droute-11,detailed route of the third pass's global route stopped in its twelfth round,3,,,,,2038,,17_route_and_far_pins.rst
groute-adjusted-035,global route with met1 and met2 held to 0.35 and 0.30 after antenna repair (third pass's tree),3,-1.014,-88.470,-0.071,1594,,469868,17_route_and_far_pins.rst
tree-clk-pin-south,clock tree stage with the clk pin at the south edge (third pass's placement; insertion 3.475 ns at ss),3,,,,,,,17_route_and_far_pins.rst
tree-no-leaf,clock tree stage with gates and heads driving 16 registers within 100 um and no leaf buffer (insertion 3.802 ns at ss),3,,,,,,,17_route_and_far_pins.rst
tree-leaves-24,clock tree stage with leaves of 24 registers within 150 um (insertion 3.465 ns; 36 clock pins over 150 ps at tt),3,,,,,,,17_route_and_far_pins.rst
leaves-24-groute,global route with antenna repair of the tree with leaves of 24 within 150 um (insertion 4.415 ns and spread 1.014 ns at ss; dropped),3,-0.420,-10.110,-0.069,230,,478328,17_route_and_far_pins.rst
tree-leaves-16,clock tree stage with leaves of 16 registers within 100 um (insertion 4.087 ns; 10 clock pins over 150 ps at tt),3,,,,,,,17_route_and_far_pins.rst
third-pass-droute-routed,detailed route of eleven rounds with its database written (flow estimate on extracted wires),3,-0.942,-77.997,-0.030,,2038,468592,18_routed_third_pass.rst
third-pass-route-repair,repair stage on the routed database with three rounds of detailed routing,3,,,,,9321,,18_routed_third_pass.rst
third-pass-final,final database after the repair stage (flow extraction),3,-2.305,-862.236,0.025,,9321,470369,18_routed_third_pass.rst
third-pass-droute-signoff,sign-off of the detailed route stage's database through fill and GDS without the repair stage (probe),3,-1.210,-222.300,0.000,,1944,468592,18_routed_third_pass.rst
placement-routability-driven,global placement with routability driving (marker spot 69.4% dense),3,,,,,,,18_routed_third_pass.rst
placement-partial-blockage,global route after a 50% partial blockage under the error table's south-east during global placement,3,-1.763,-40.771,0.011,196,,468876,18_routed_third_pass.rst
route-repair-nine-rounds,repair stage on the routed database with nine rounds of detailed routing (probe on four threads; eight rounds read),3,,,,,3558,,18_routed_third_pass.rst
east-bus-revision,revision on the third pass's final database (sign-off figures at the revision's budgets),3,-4.097,,0.046,,9528,470386,18_routed_third_pass.rst
groute-repair-third-tree,global route with one round of repair on the route's parasitics (third pass's tree),3,-0.298,-17.000,0.049,171,,469998,19_fourth_pass.rst
groute-repair-third-tree-two,global route with two rounds of repair on the route's parasitics (third pass's tree),3,-0.098,-0.261,0.010,171,,470017,19_fourth_pass.rst
lane-regions,global placement with a region per lane (did not converge in 5000 iterations),3,,,,,,,19_fourth_pass.rst
fourth-pass-placement,detailed placement with the frame control spread during global placement,3,-0.663,-24.386,0.107,,,430110,19_fourth_pass.rst
fourth-pass-tree,clock tree stage and its repair,3,-0.497,-15.498,0.051,,,462062,19_fourth_pass.rst
fourth-pass-groute-one-round,global route with one round of repair,3,-0.976,-6.354,-0.032,177,,470012,19_fourth_pass.rst
fourth-pass-groute-margins,global route with two rounds of repair at 0.3 ns setup and 0.15 ns hold margins,3,-2.826,-676.770,0.004,177,,479171,19_fourth_pass.rst
fourth-pass-groute,global route with two rounds of repair (routed),3,-0.181,-0.211,-0.021,177,,470140,19_fourth_pass.rst
edge-strip-rows,global route with rows kept in the edge strips under a soft blockage (probe),3,-0.271,-0.287,0.051,696,,,19_fourth_pass.rst
routing-on-probe,detailed routing called again on the third pass's routed database (eight rounds read),3,,,,,1598,,19_fourth_pass.rst
fourth-pass-droute,detailed route of eleven rounds (eight threads),3,,,,,1496,,19_fourth_pass.rst
fourth-pass-final,final database (flow extraction),3,-0.614,-110.285,-0.042,,1496,470140,19_fourth_pass.rst
fourth-pass-signoff,whole sign-off of the final database,3,-1.010,,-0.022,,503,470140,19_fourth_pass.rst
east-bus-revision-fourth,revision on the fourth pass's final database (sign-off figures at the revision's budgets),3,-1.010,,-0.022,,670,,19_fourth_pass.rst
fourth-pass-route-extract,routed database extracted with the kit's rules per corner and cut resistances,3,-1.010,-317.983,-0.022,,1496,470140,20_route_fix.rst
fourth-pass-route-fix,repair stage on the routed database: 20 hold cells and 16 more detailed-route rounds (eight threads),3,-1.016,-321.383,0.038,,216,470315,20_route_fix.rst
fourth-pass-route-fix-signoff,whole sign-off of the repaired database,3,-1.016,,0.038,,67,470315,20_route_fix.rst
east-bus-revision-fourth-fixed,revision on the repaired fourth pass (sign-off figures; 827 router markers),3,-1.016,,0.038,,201,,20_route_fix.rst
fifth-pass-place,detailed placement with the flags set at C1 (four threads),3,-0.848,-9.974,0.113,,,432068,21_flag_and_antennas.rst
fifth-pass-cts,clock tree and its repair (four threads),3,-0.103,-0.794,0.056,,,462682,21_flag_and_antennas.rst
fifth-pass-groute-repaired,global route after two repair rounds (four threads),3,0.023,0.000,0.048,18,,,21_flag_and_antennas.rst
fifth-pass-groute-jumpers,antenna repair with diodes and jumpers,3,-7.378,-43.924,-0.100,18,,,21_flag_and_antennas.rst
fifth-pass-groute-diodes,antenna repair with diodes only,3,-1.517,-2.490,-0.070,18,,,21_flag_and_antennas.rst
fifth-pass-groute-third,diodes only then a third repair round after re-estimating parasitics,3,-1.166,-3.176,-0.049,18,,,21_flag_and_antennas.rst
fifth-pass-droute,detailed route of eight rounds (eight threads),3,,,,,10936,,21_flag_and_antennas.rst
fifth-pass-droute-extracted,detailed route of eight rounds on the flow's extraction,3,-0.762,-48.734,-0.051,,10936,,22_port_registers.rst
fifth-pass-route-fix-stopped,repair stage on the routed database stopped after four rounds,3,,,,,9908,,22_port_registers.rst
sixth-pass-trial-cluster-ports,global route with only the cluster ports held (diodes only),3,-0.330,-2.078,0.044,,,,22_port_registers.rst
sixth-pass-trial-cluster-ports-jumpers,the same with jumpers and diodes,3,-0.803,-10.884,0.024,,,,22_port_registers.rst
sixth-pass-place,detailed placement with the port registers held at their pins (eight threads),3,-0.494,-5.212,0.103,,,432253,22_port_registers.rst
sixth-pass-cts,clock tree and its repair (eight threads),3,-0.079,-0.084,0.052,,,460309,22_port_registers.rst
sixth-pass-groute-repaired,global route after two repair rounds (four threads),3,0.002,0.000,0.051,2,,,22_port_registers.rst
sixth-pass-groute-diodes,diodes only and a third repair round,3,0.002,0.000,0.054,2,,466838,22_port_registers.rst
sixth-pass-groute-jumpers,jumpers and diodes and a third repair round,3,0.002,0.000,0.053,2,,466340,22_port_registers.rst
sixth-pass-groute-adjustment-probe,first global route with met1 to met4 held back by 0.35 0.30 0.15 0.15 (three threads),3,,,,1400,,,22_port_registers.rst
sixth-pass-antenna-trial,one round of antenna diodes on the detailed route and two router rounds (three threads),3,,,,,2517,,22_port_registers.rst
sixth-pass-droute,detailed route of eight rounds on the flow's extraction (twelve threads),3,0.054,0.000,0.047,,1773,466340,22_port_registers.rst
sixth-pass-route-fix,repair stage on the routed database: no delay cells and 24 rounds (twelve threads),3,0.039,0.000,0.047,,5,466340,22_port_registers.rst
sixth-pass-route-antennas,antenna stage: 273 diodes on the detailed wires and 13 rounds (twelve threads),3,0.048,0.000,0.040,,0,467023,22_port_registers.rst
sixth-pass-signoff,sign-off of the base: SIGNOFF OPEN (24 passed; open routing antenna lvs clocks electrical),3,0.048,0.000,0.040,,0,467023,22_port_registers.rst
sixth-pass-revision-signoff,east-bus revision (1 cell moved) and its sign-off: SIGNOFF OPEN (24 passed; open routing antenna drc lvs clocks electrical),3,0.048,0.000,0.040,,12,467023,22_port_registers.rst
seventh-pass-place,detailed placement with the pins off the straps' via stacks (eight threads),3,-0.456,-4.926,0.104,,,432779,23_seventh_pass.rst
seventh-pass-cts-leaves-32,clock tree with leaves of up to 32 registers (twelve threads),3,-0.031,-0.073,0.051,,,461481,23_seventh_pass.rst
seventh-pass-cts-leaves-16,clock tree with clkbuf_16 leaves of up to 16 registers (three threads),3,-0.202,-0.401,0.050,,,471503,23_seventh_pass.rst
seventh-pass-groute-leaves-32,global route with design repair after the antennas (twelve threads),3,-1.531,-1.538,0.021,0,,468469,23_seventh_pass.rst
seventh-pass-groute-leaves-16,global route with design repair after the antennas (three threads),3,-0.046,-0.046,0.056,0,,477554,23_seventh_pass.rst
sixth-pass-revision-rounds,east-bus revision on the sixth pass with 16 detailed-route rounds (four threads),3,,,,,0,,23_seventh_pass.rst
seventh-pass-droute,detailed route of eight rounds on the flow's extraction (twelve threads),3,-0.344,-1.306,0.018,,2888,477554,23_seventh_pass.rst
seventh-pass-route-fix-detoured,repair stage with electrical buffers and setup resizing and 24 rounds; changed nets not held to their boxes (twelve threads),3,-5.090,-51.164,0.031,,14,478478,23_seventh_pass.rst
seventh-pass-route-fix,repair stage with changed nets but the electrical buffers' held to their boxes and 24 rounds (twelve threads),3,0.116,0.000,0.031,,2,478478,23_seventh_pass.rst
seventh-pass-antennas,antenna stage on the detailed wires: 311 diodes and 12 rounds; 5 nets over the ratio (twelve threads),3,0.125,0.000,0.031,,0,479271,23_seventh_pass.rst
seventh-pass-clock-balance,clock balance: 7 clock buffers swapped for delay buffers; spread 0.782 to 0.548 ns at ss (twelve threads),3,0.125,0.000,0.020,,0,479276,23_seventh_pass.rst
seventh-pass-signoff-first,sign-off of the seventh pass with the second-round diodes left open: FAIL on routing and lvs opens,3,0.125,0.000,0.048,,0,479280,23_seventh_pass.rst
seventh-pass-antennas-second-round-routed,antenna stage with its second round's nets routed again from the global route: net3193 shorted (twelve threads),3,-0.013,-0.013,0.031,,16,479271,23_seventh_pass.rst
seventh-pass-signoff,sign-off of the seventh pass without the second antenna round: OPEN on antenna and electrical,3,0.125,0.000,0.048,,0,479261,23_seventh_pass.rst
seventh-pass-revision,east-bus revision on the seventh pass: 3 cells added and 2 moved of 53128; 0 markers (four threads),3,,,,,0,,23_seventh_pass.rst
late-repair-new-route,late repair with the changed nets on a new global route: two resized drivers' nets detoured and a buffer before ready's D (twelve threads),3,-1.134,-2.610,0.020,,0,,24_late_repair.rst
late-repair-box-2,late repair with the changed nets held to the box of their pins and 2 gcells: stopped at 401 markers after 5 rounds,3,,,,,401,,24_late_repair.rst
late-repair-box-8,late repair with the changed nets held to the box of their pins and 8 gcells: stopped at 285 markers after 7 rounds,3,,,,,285,,24_late_repair.rst
late-repair-round-1,late repair first round on the last route's guides: 0 markers and no net over the antenna ratio after 2 passes (twelve threads),3,0.079,0.000,0.020,,0,479409,24_late_repair.rst
late-repair-round-1-signoff,sign-off of the first round alone: FAIL on the antenna pending row with nothing under it; electrical open on one net,3,0.079,0.000,0.048,,0,479409,24_late_repair.rst
late-repair-goal-1.40,late repair against a 1.40 ns slew goal: 57 nets resized; 33 markers after 8 rounds and 7 antenna nets; stopped,3,,,,,33,,24_late_repair.rst
late-repair-goal-1.47,late repair against a 1.47 ns slew goal: clean route; an error table output at 27.96 fF,3,0.046,0.000,0.020,,0,479417,24_late_repair.rst
late-repair-round-2,late repair second round on the first round's extracted wires: 8 SRAM outputs buffered and one driver resized,3,0.076,0.000,0.020,,0,479476,24_late_repair.rst
late-repair-round-3,late repair third round from make: 3 worst-pin drivers resized and one antenna buffer; no pin over a limit at ss,3,0.076,0.000,0.020,,0,479511,24_late_repair.rst
late-repair-signoff,sign-off of the base after three late repair rounds: PASS (29 passed),3,0.076,0.000,0.048,,0,479511,24_late_repair.rst
late-repair-revision,east-bus revision on the signed-off base: 0 cells added and 2 moved of 53144; 0 markers; sign-off PASS (30 passed) (four threads),3,0.076,0.000,0.048,,0,479511,24_late_repair.rst
eighth-pass-synthesis,synthesis of the repaired RTL: 48797 instances,3,,,,,,355742,25_fault_repair.rst
eighth-pass-place,detailed placement (eight threads),3,-0.528,-12.347,0.100,,,432641,25_fault_repair.rst
eighth-pass-cts,clock tree (twelve threads),3,-0.214,-0.850,0.054,,,470225,25_fault_repair.rst
eighth-pass-groute-clock-diodes,global route with diodes on two clk trunk nets: latest clk registers 4.027 ns (twelve threads),3,-0.211,-1.261,0.042,0,,477763,25_fault_repair.rst
eighth-pass-groute,global route with the clock nets kept out of the antenna repair (twelve threads),3,-0.607,-0.831,0.053,0,,477399,25_fault_repair.rst
eighth-pass-droute,detailed route of eight rounds on the flow's extraction (twelve threads),3,-0.414,-1.030,0.045,,3454,477399,25_fault_repair.rst
eighth-pass-route-fix,repair stage with 24 rounds on the flow's extraction (twelve threads),3,0.077,0.000,0.040,,130,478251,25_fault_repair.rst
eighth-pass-antennas,antenna stage on the detailed wires: 309 diodes; 12 diodes on 11 clock nets moved the clk tree later (latest 4.195 ns); 164 markers (twelve threads),3,-0.182,-0.722,-0.024,,164,479024,25_fault_repair.rst
eighth-pass-balance,clock balance: 7 swaps to a spread of 0.662 ns; stopped as setup fails at ss (twelve threads),3,-0.182,-0.722,-0.024,,164,479024,25_fault_repair.rst
corner-blockage-trials,global placement of the eighth pass's floorplan with four treatments of the spine corner below the error table (three threads each),3,,,,,,,26_ninth_pass.rst
ninth-pass-place,detailed placement with the spine corner blockage (eight threads),3,-0.409,-9.640,0.107,,,431882,26_ninth_pass.rst
ninth-pass-cts,clock tree with 316 antenna diodes at tree buffer inputs (twelve threads),3,-0.108,-0.250,0.052,,,469737,26_ninth_pass.rst
ninth-pass-groute,global route: insertion 3.744 ns and spread 0.648 ns at ss (twelve threads),3,-0.030,-0.047,0.050,0,,475933,26_ninth_pass.rst
ninth-pass-droute,detailed route of eight rounds on the flow's extraction (twelve threads),3,-0.090,-0.146,0.037,,2398,475933,26_ninth_pass.rst
ninth-pass-route-fix-locked,repair stage with every cell but the new and resized ones locked: a resized register moved 117 um; setup fails (twelve threads),3,-1.393,-3.419,0.035,,4,476920,26_ninth_pass.rst
ninth-pass-route-fix-neighbours,repair stage with the cells beside resized ones free: 194 moved; setup fails (twelve threads),3,-0.430,-1.080,0.037,,4,476920,26_ninth_pass.rst
ninth-pass-route-fix-room,repair stage resizing only where the larger cell fits: 10 resized and 27 kept; stopped in its nineteenth round at 185 markers (twelve threads),3,,,,,432,,26_ninth_pass.rst
tenth-pass-synthesis,synthesis with the multiplier rows and carry-save trees dissolved into the track loop: 41300 instances,3,,,,,,322130,27_tenth_pass.rst
tenth-pass-place,detailed placement of the new netlist (eight threads),3,-0.609,-3.121,0.110,,,404830,27_tenth_pass.rst
tenth-pass-cts,clock tree: insertion 3.602 ns at ss (twelve threads),3,-0.130,-0.131,0.049,,,442105,27_tenth_pass.rst
tenth-pass-groute,global route: spine density 65.6% (twelve threads),3,-0.097,-0.097,0.052,0,,447238,27_tenth_pass.rst
tenth-pass-droute,detailed route of eight rounds on the flow's extraction (twelve threads),3,-0.101,-0.151,0.027,,1869,447238,27_tenth_pass.rst
tenth-pass-route-fix,repair stage: 44 nets buffered and 23 cells resized; 0 markers after 23 rounds in 75 min (twelve threads),3,0.068,0.000,0.040,,0,447983,27_tenth_pass.rst
tenth-pass-antennas,antenna stage on the detailed wires: 312 diodes and one clock-net gate diode; 0 markers (twelve threads),3,0.079,0.000,0.039,,0,448764,27_tenth_pass.rst
tenth-pass-balance,clock balance: 5 SRAM clock buffers swapped to a spread of 0.596 ns (twelve threads),3,0.079,0.000,0.039,,0,448764,27_tenth_pass.rst
tenth-pass-late-split,late repair first round: stopped on a buf_16 of the scan enable's tree over the slew limit with no larger size,3,,,,,,,27_tenth_pass.rst
tenth-pass-late-clock-buffer,late repair first round with the load split: a buffer put in front of a register's clock pin for an antenna; stopped,3,,,,,,,27_tenth_pass.rst
tenth-pass-late-repair,three late repair rounds: one load split and 22 antenna repairs in the first; nothing in the second and third (twelve threads),3,0.067,0.000,0.039,,0,449028,27_tenth_pass.rst
tenth-pass-signoff,sign-off of the base over the stage-by-stage build: PASS (29 passed) (eight cores),3,0.067,0.000,0.039,,0,449028,27_tenth_pass.rst
tenth-pass-revision,east-bus revision on the signed-off base: 0 cells added and 2 moved of 46065; 0 markers; sign-off PASS (30 passed) (four threads),3,0.067,0.000,0.040,,0,449028,27_tenth_pass.rst
