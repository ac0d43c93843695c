run,level,record,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cells,area_um2,note
1,lrc_dir,equivalence.rst,place,+17.2,0,,,,74026,11274,stand-in retry tracker; one equivalence job: no answer after 16 min
2,lrc_dir,partition_placement.rst,place,+97.0,0,,,,79260,11952,stand-in retry tracker; delay buffer whole in the inner column
3,lrc_dir,partition_placement.rst,place,+90.8,0,,,,82943,12720,full RTL; 79079 cells at synthesis
4,lrc_top,top_fences.rst,place,-1051,-45351,,,,,,fences by netlist rules; flops left their groups
5,lrc_top,top_fences.rst,place,-1919,-244090,,,,,,flops kept in their fences
6,lrc_top,top_fences.rst,place,-1391,-187589,,,,,,inclusive fences; compact west block
7,lrc_top,top_fences.rst,place,+57.6,0,,,,,,fences from a trial placement; spine clusters 0 and 1 over 58%
8,lrc_top,top_fences.rst,place,-53.2,-78.5,,,,,,trial-placement fences held to 58%
9,lrc_top,top_fences.rst,place,-269.3,-25202.5,,,,,,full RTL; readout enable logic in a spine cluster
10,lrc_top,top_fences.rst,place,-52.8,-206.0,,,,27859,5379,full RTL; west-edge port logic in the west block; estimate on placed partition views
11,lrc_dir,partition_route.rst,route,+53.1,0,+10.3,0,1066,,,global-route slack after repair; detailed route jammed at the register-file pins
12,lrc_dir,partition_route.rst,route,,,,0,6,,,M5 kept off the memory pin columns; clock pins at the column ends entered from M5
13,lrc_dir,partition_route.rst,final,+81.5,0,-7.2,0,0,93363,13930,M5 keep-off 0.5 um past the end pins; one scan input misses hold at FF
14,lrc_dir,partition_route.rst,final,+81.4,0,+12.7,0,0,94769,14040,hold repaired again on the extracted wires
15,lrc_dir,partition_clock_tree.rst,signoff,+90.4,0,+12.5,0,0,94769,14040,first whole sign-off: clock slew 127 ps at TT and 7 ports without a buffer
16,lrc_dir,partition_clock_tree.rst,final,+101.2,0,+11.3,0,0,96030,14152,memories behind their own clock buffers; every port buffered
17,lrc_dir,partition_clock_tree.rst,signoff,+105.6,0,+10.3,0,0,96030,14151,second whole sign-off: every layout check passes; flop clock slew 59.9 ps at TT against 60
18,lrc_dir,partition_clock_tree.rst,final,+59.6,0,+10.9,0,0,94923,14018,memory clock buffers fed from the branch above the flops' leaves
19,lrc_dir,partition_clock_tree.rst,signoff,+84.6,0,+10.6,0,0,94923,14018,third whole sign-off: every layout check passes; port-register skew 60.9 ps against 62.5
20,lrc_dir,partition_band.rst,final,+81.2,0,+11.5,0,0,94505,13984,rebuilt from the RTL with the parser fix; M2 to M6
21,lrc_dir,partition_band.rst,route,-238.5,-3061,,1703,,,,signals on M2 to M5 only; stopped at global route
22,lrc_dir,partition_band.rst,final,+67.1,0,+11.3,0,0,94689,14059,M6 kept free of signals in a 43.2 um band along the spine edge
23,lrc_dir,partition_signoff.rst,signoff,+78.1,0,+10.9,0,0,94689,14059,whole sign-off of run 22: SIGNOFF PASS
24,lrc_top,top_route.rst,route,,,,295000,,,,first global route; partitions block M1 to M6
25,lrc_top,top_route.rst,route,-377.3,,-35.3,199,5120,,,M6 band; west block pulled and widened; trunk kept in its fences
26,lrc_top,top_route.rst,final,-340.4,-55737,+7.9,,0,53548,7933,die grid kept off the bands; clock gates go with their registers
27,lrc_top,top_route.rst,final,-280.5,-38928,+4.1,262,0,53470,7928,scan chains by west stretch and spine band
28,lrc_top,top_route.rst,route,,,,,,,,west root fed from the first column's tap; reroute after repair overflowed in a channel
29,lrc_top,top_route.rst,route,-536.5,-42567,+3.0,121,,,,as run 28 with a seventh of each layer kept back; stopped at global route
30,lrc_top,top_signoff.rst,signoff,-190.9,,-46.1,,0,53470,7928,whole sign-off of run 27: SIGNOFF FAIL on slack, clocks, electrical and levels
31,lrc_dir,partition_signoff.rst,signoff,+78.1,0,+10.9,0,0,94689,14059,run 23 repeated on the GDS streamed again from the same DEF: SIGNOFF PASS; the top's levels check then passes
32,lrc_top,top_clock.rst,final,-246.2,-2618,+8.5,,,48595,,north entry and H-tree; balance on the global routes by the earliest group; last repair without a balance
33,lrc_top,top_clock.rst,route,-252.6,,,,,,,no balance on the global routes; stopped before the detailed route
34,lrc_top,top_clock.rst,route,-198.0,,,,,,,partitions delayed by the top's mean on the global routes; stopped before the detailed route
35,lrc_top,top_clock.rst,route,-306.5,,,,,,,repeaters set between their pins before each legalization; stopped before the detailed route
36,lrc_top,top_clock.rst,route,-507.3,,,,,,,run 35's placement with the mean policy and slew repair at a 20% margin; stopped before the detailed route
37,lrc_top,top_clock.rst,final,-84.1,-734,-0.7,104,0,49634,7488,run 32 with a balance on the extracted detailed route and setup repair in the last round
38,lrc_top,top_signoff.rst,signoff,,,,,,,,whole sign-off of run 37 cut off by the machine's shutdown before slack; ir failed at 11.02%
39,lrc_top,top_lanes.rst,final,-84.1,-734,-0.7,104,0,49634,7488,run 37's files laid again on a new machine: the same figures
40,lrc_top,top_lanes.rst,route,-148.4,,,,,,,fences taken off for every repair; stopped at global route
41,lrc_top,top_lanes.rst,route,-304.3,,,,,,,fences taken off for the tree's and the route's repairs without cell moves; stopped at global route
42,lrc_top,top_lanes.rst,route,-102.0,,,,,,,repeater lanes from the floorplan; stopped at global route
43,lrc_top,top_lanes.rst,final,-46.5,-317,-15.4,,0,46363,7081,lanes opened at the route stage
44,lrc_top,top_lanes.rst,final,-1.0,-3,+1.9,,0,47347,7184,lanes opened at the clock tree stage
45,lrc_top,top_lanes.rst,final,+20.9,0,-2.0,,0,45205,6941,run 43 with the constraints read again after each balance
46,lrc_top,top_lanes.rst,final,-3.6,-4,+8.0,,0,50499,7430,run 44 with the constraints read again after each balance
47,lrc_top,top_lanes.rst,final,-44.5,-1340,-13.3,,0,45927,7184,lanes from the floorplan with clusters sized between them
48,lrc_top,top_lanes.rst,final,+58.9,0,+7.8,211,0,41670,6717,run 47 with buffers in the spine fences left to the lanes
49,lrc_top,top_lanes.rst,route,-918.4,,,,,,,run 48 with repair buffers taken out of the spine fences; stopped at global route
50,lrc_top,top_lanes.rst,final,-11.7,-12,-16.0,,0,41576,6743,run 48 with clusters held to 53% at the floorplan
51,lrc_top,top_lanes.rst,final,-27.8,-264,-24.2,,0,44184,6923,run 48 without the legalization before the repairs
52,lrc_dir,top_signoff.rst,signoff,+78.1,0,+10.9,0,0,94689,14059,whole sign-off in make signoff from a clean checkout of dd58c77: SIGNOFF PASS
53,lrc_top,top_signoff.rst,signoff,+60.6,0,+7.3,0,0,41670,6717,whole sign-off of run 48 in the same make signoff: SIGNOFF OPEN with ir open at 11.02%
54,lrc_dir,top_signoff.rst,signoff,+78.1,0,+10.9,0,0,94689,14059,release run of the partition on the layout of run 22: SIGNOFF PASS
55,lrc_top,top_signoff.rst,final,+18.5,0,+9.4,,0,45559,7028,grid about the partitions' middle lines (18bb23b) and the ECO stage (0bfb27b); hold +29.5 ps at SS
56,lrc_top,top_signoff.rst,signoff,,,,,,,,--only ir on run 55: 0.649% on VDD and 0.746% on VSS against 1.4%
57,lrc_top,top_signoff.rst,signoff,+43.8,0,+9.1,,,45559,7028,--only timing on run 55
58,lrc_top,top_lanes.rst,final,+59.0,0,+9.8,,0,45489,7025,run 55 with spine clusters held to 50% at the floorplan; spine cluster 1 ends at 68.9%
59,lrc_top,top_lanes.rst,final,-3.5,-8,+8.0,,0,43570,6961,run 55 with spine clusters held to 46%
60,lrc_top,top_lanes.rst,final,+0.8,0,+8.1,,0,44124,6931,run 55 with spine clusters held to 48%; hold mended by the ECO stage
61,lrc_top,top_lanes.rst,final,+20.9,0,+9.7,,0,45928,7120,run 60 with the west fence sized for 52%; partition clock pins 28.1 ps apart at SS
62,lrc_top,top_lanes.rst,final,+49.0,0,+5.1,,0,46110,7081,run 60 with the west fence sized for 46%; every fence within its bounds; partition clock pins 28.1 ps apart at SS
63,lrc_dir,top_signoff.rst,signoff,+78.1,0,+10.9,0,0,94689,14059,whole sign-off in make signoff from a clean checkout of f8bc3fa: SIGNOFF PASS
64,lrc_top,top_signoff.rst,signoff,+60.7,0,-1.7,0,0,46110,7081,whole sign-off of run 62 in the same make signoff: SIGNOFF FAIL on hold at FF (one scan path); IR 0.746%
65,lrc_top,top_signoff.rst,final,+49.3,0,+15.0,,0,47687,7202,run 62 with the ECO stage's 10 ps bound and 15 ps margin (e1696a5)
66,lrc_dir,top_signoff.rst,signoff,+78.1,0,+10.9,0,0,94689,14059,whole sign-off in make signoff from a clean checkout of d4079fe: SIGNOFF PASS
67,lrc_top,top_signoff.rst,signoff,+60.9,0,+11.4,0,0,47687,7202,whole sign-off of run 65's layout in the same make signoff: SIGNOFF PASS; IR 0.746%; own check measure-top fails on partition clock pins (27.9 ps at SS)
68,lrc_top,top_signoff.rst,eco,+49.7,0,+15.0,,0,47409,7181,run 65 with the ECO stage's trim of the partition feeds (3eff134): partition clock pins 8.5 ps at SS by make measure-top (27.9 before); sign-off --only timing PASS (setup +76.1 ps; hold +12.2 ps)
69,lrc_dir,top_signoff.rst,signoff,+78.1,0,+10.9,0,0,94689,14059,whole sign-off in make signoff from a clean checkout of 3eff134: SIGNOFF PASS
70,lrc_top,top_signoff.rst,signoff,+76.1,0,+12.2,0,0,47409,7181,whole sign-off of run 68's layout in the same make signoff: SIGNOFF PASS; IR 0.746%; every own check passes (partition clock pins 8.5 ps at SS)
71,lrc_top,top_signoff.rst,signoff,+76.1,0,+12.2,0,0,47409,7181,release run (--release) of run 70's layout: SIGNOFF PASS; 30 checks passed; record equal to run 70's
72,lrc_dir,top_signoff.rst,signoff,+78.1,0,+10.9,0,0,94689,14059,release run (--release) of run 69's layout: SIGNOFF PASS; 29 checks passed; record equal to run 69's
73,lrc_dir,top_signoff.rst,signoff,+78.1,0,+10.9,0,0,94689,14059,whole sign-off in make signoff from a clean checkout of 041ac0d: SIGNOFF PASS; every figure equal to run 69's
74,lrc_top,top_signoff.rst,signoff,+76.1,0,+12.2,0,0,47409,7181,whole sign-off in the same make signoff: SIGNOFF PASS; layout and every figure equal to run 70's
75,lrc_top,top_clock.rst,timing,+58.5,0,+12.7,0,,46845,,trial 10 (leaf trim and port reference on extracted arrivals): sign-off --only timing 8 passed; clock skew 80.3 ps; not adopted
76,lrc_top,top_clock.rst,timing,+48.8,0,+13.0,0,,47571,,trial 13 (port reference on extracted arrivals alone): sign-off --only timing 8 passed; flow inputs within -5.8 to +11.5 ps of sign-off; 27.3 ps of SS setup lost on axis_tready; not adopted
77,lrc_top,top_lanes.rst,measure,,,,,,47409,,make measure-wires with the crossing check on run 70's layout: no top net crosses a partition (most wire of one net over one 110.5 um); fixed repeater sites not needed
78,lrc_dir,rtl_repairs.rst,final,+77.2,0,+13.1,,,94274,13984,flow on the mended RTL (6536286's rtl/): type nibble and parser break repairs; hold +38.9 ps at SS
79,lrc_top,rtl_repairs.rst,final,+2.9,0,+14.8,,,47874,7188,flow on the mended RTL over run 78's views: worst setup on scan_a3_out[13] (port path); hold +42.2 ps at SS
80,lrc_dir,rtl_repairs.rst,signoff,+75.0,0,+12.5,0,0,94274,13984,whole sign-off in make signoff from a clean clone of 6536286 (run 78's layout rebuilt byte for byte): SIGNOFF PASS; mutants 96.7% (frame_parser.v line 157 survives)
81,lrc_top,rtl_repairs.rst,signoff,,,,,,47874,7188,whole sign-off of run 79's layout in the same make signoff: stopped after 45 minutes with 25 checks passed; make flat-timing failed on that layout (setup -2.6 ps at SS; top's mean +19.6 ps)
82,lrc_top,rtl_repairs.rst,final,+16.3,0,+14.8,,0,47439,7154,run 79 through the ECO stage's group and scan-output trims (c8fd1a5): every own check passes (flat setup +7.8 ps; top's mean +12.6 ps at SS)
83,lrc_top,rtl_repairs.rst,signoff,+53.7,0,+13.3,0,0,47439,7154,whole sign-off of run 82's layout: SIGNOFF PASS (28 checks); IR 0.739%; mutants 93.3% and 85.0%
84,lrc_dir,line_order.rst,final,+136.6,0,+10.6,,,,,flow on e110851 (beat and reply times): closed but 220.32 um wide; the floorplan sized the core for 48% of the rows
85,lrc_top,line_order.rst,global,,,,,,,,flow on e110851 with five kept arm changes: global route failed (GRT-0232; 2213 nets over 2162 tracks at the spine's west mouth)
86,lrc_dir,line_order.rst,signoff,,,,,,,,whole sign-off of run 84: SIGNOFF FAIL (die_area_um2 32836 against 32515; IR 0.654% against 0.6%)
87,lrc_top,line_order.rst,global,-134.4,,,,,,,flow with three kept arm changes on the fixed outline (6faa27c): stopped at global route on the readout chain
88,lrc_dir,line_order.rst,signoff,,,,0,0,,,whole sign-off of the fixed outline with the pins spread anew: SIGNOFF PASS (28 checks); not kept
89,lrc_top,line_order.rst,final,-38.2,-485.2,+26.9,,0,55112,,flow with two kept arm changes on run 88's partition: partition clock pins 75.2 ps apart at SS; 17183 hold buffers; not kept
90,lrc_dir,line_order.rst,signoff,+89.8,0,+10.7,0,0,95228,14187,whole sign-off of 337129f's partition (flow setup +81.5 ps at SS): SIGNOFF PASS (28 checks); IR 0.474%; mutants 96.7% and 95.0%
91,lrc_top,line_order.rst,final,+28.2,0,+13.6,,0,50421,,flow of 337129f over run 90's views: hold +38.8 ps at SS; logic 23929 clock 2788 hold 11742 repeaters 10166 port buffers 1796
92,lrc_top,line_order.rst,signoff,+36.8,0,+7.1,0,0,50421,7535,whole sign-off of run 91 in the same make signoff: SIGNOFF PASS (29 checks); port skew 34.5 ps; IR 0.751%; mutants 93.3% and 80.0%; make measure-top fails at SS (pins 33.2 ps; port registers -34.0 ps)
93,lrc_dir,timer_history.rst,signoff,+92.4,0,+11.6,0,,,,flow on ffc95af's tracker (rows start 49.7% full); its first whole sign-off stopped with the simulator builds of gatesim and mutants killed from outside
94,lrc_dir,timer_history.rst,signoff,+104.3,0,+10.9,0,0,,14501,whole sign-off of run 93: SIGNOFF PASS (28 checks); IR 0.474%; mutants 93.3% and 95.0%; coverage 99.46% and 98.92%; synthesis 81544 cells
95,lrc_top,timer_history.rst,global,,,,,,,,link pair 838 um2 (clear time of 18 bits a timer): global route GRT-0116 at the spine's west mouth (171%)
96,lrc_top,timer_history.rst,global,-403.5,,,,,,,link pair 713 um2 (four-change history): 14265 repair buffers; GRT-0232 at the mouth of columns 0 and 1
97,lrc_top,timer_history.rst,global,-430.8,,,,,,,713 um2 with link pairs last in the clusters' hand-off: GRT-0232 (4462 nets over 3089 tracks)
98,lrc_top,timer_history.rst,global,-381.7,,,,,,,713 um2 with clusters over the channels' halves and three-row lanes: failed global route
99,lrc_top,timer_history.rst,global,-273.2,,,,,,,link pair 662 um2 (judging registers cut) on run 98's floorplan: after repair; repair buffers kept out of the clusters ran up and down channel 0 to 1
100,lrc_top,timer_history.rst,global,,,,,,,,662 um2 with three-row lanes and link pairs last: GRT-0232 (3744 nets)
101,lrc_top,timer_history.rst,final,+38.6,0,+14.8,,0,51330,,662 um2 on run 91's floorplan (84659ac): global route -19.3 ps after repair; logic 26044 clock 2465 hold 10453 repeaters 10572 port buffers 1796; the layout kept
102,lrc_top,timer_history.rst,global,-105.9,,,,,,,progress hold (666 um2; one-cycle judges): readout chain after repair; stopped before detailed route
103,lrc_top,timer_history.rst,global,-101.6,,,,,,,progress hold with the retry counters in the west block: link pair judges after repair
104,lrc_top,timer_history.rst,global,-249.0,,,,,,,progress hold judging by the held progress's side of each change: column 3's partition resets after repair
105,lrc_top,timer_history.rst,global,-398.6,,,,,,,progress hold 688 um2 with the retry counters in the west block: column 3's resets and the retry window after repair
106,lrc_top,timer_history.rst,global,,,,,,,,688 um2 with three-row lanes: GRT-0232 at the mouth of columns 1 and 2 (2429 nets)
107,lrc_top,timer_history.rst,global,-1267.9,,,,,,,688 um2 on run 91's floorplan: the register read mux after repair
108,lrc_top,timer_history.rst,global,-648.2,,,,,,,688 um2 with link pairs placed by name: readout chain after repair
109,lrc_top,timer_history.rst,global,,,,,,,,688 um2 with link pairs by name and three-row lanes: GRT-0232 (2252 nets at columns 0 and 1)
110,lrc_top,timer_history.rst,global,,,,,,,,as run 109 with clusters at 50%: GRT-0232 (2141 nets at columns 0 and 1)
111,lrc_top,timer_history.rst,global,,,,,,,,688 um2 with the cfg fabric in a taller west block: GRT-0232 (3518 nets)
112,lrc_top,timer_history.rst,global,,,,,,,,688 um2 with link pairs readout stages and resets placed by name: GRT-0116 at the spine's west mouth (2245 nets)
113,lrc_top,timer_history.rst,global,,,,,,,,as run 112 with three-row lanes: GRT-0116 (287% at the west mouth)
114,lrc_top,timer_history.rst,global,-882.8,,,,,,,as run 112 with the surplus handed east first: GRT-0232 before repair
115,lrc_top,timer_history.rst,signoff,+54.9,0,+13.6,0,0,51330,7685,whole sign-off of run 101: SIGNOFF FAIL (design: 14 bench runs against 12; bench and gatesim: disarm_timers; coverage and mutants not measured; levels: partition GDS streamed again after run 94); every physical check passes; port skew 19.8 ps; IR 0.272%
116,lrc_dir,timer_history.rst,signoff,+104.3,0,+10.9,0,0,,14501,whole sign-off of the present partition GDS (same DEF as run 94): SIGNOFF PASS (28 checks); figures as run 94
117,lrc_top,timer_history.rst,signoff,+54.9,0,+13.6,0,0,51330,7685,whole sign-off of run 101 with 7837f5c's bench of 12 runs and run 116's partition GDS: SIGNOFF PASS (29 checks); IR 0.745%; mutants 96.7% and 80.0%; coverage 99.78% and 99.72%
118,lrc_dir,retry_fourth_pass.rst,final,+115.4,0,+11.4,0,,,,flow on deb5fbf's RTL (rows start 49.9% full; 50.1% with the fold's end through the parser pipeline stopped the floorplan); hold +36.5 ps at SS
119,lrc_top,retry_fourth_pass.rst,global,-192.6,,-69.3,,,,,708.6 um2 link pair; group 0 spread 353.7 ps at SS after the tree (capture-readout gates with flops 330 um apart); stopped at global route
120,lrc_top,retry_fourth_pass.rst,global,-137.1,-4216.1,-8.5,,,52326,,as run 119 with copies of far-spread clock gates (20); groups 16 to 131 ps; 27622 logic cells; stopped at global route
121,lrc_top,retry_fourth_pass.rst,final,+0.2,0,+11.3,0,,52072,,eab2965's link pair (mark route only) with the gate copies; hold +32.8 ps at SS
122,lrc_top,retry_fourth_pass.rst,final,+3.0,0,+14.3,0,,50329,,75c3309's link pair (oldest change kept for a running timer); hold +34.0 ps at SS
123,lrc_top,retry_fourth_pass.rst,final,+20.4,0,+13.5,0,,53704,,9a39392's link pair (anchors); hold +39.6 ps at SS; the layout kept
124,lrc_dir,retry_fourth_pass.rst,signoff,+132.5,0,+10.9,0,0,,,whole sign-off of run 118: SIGNOFF PASS (28 checks); IR 0.473%; mutants 90.0% and 90.0%; coverage 99.25% and 97.75%; synthesis 81627 cells
125,lrc_top,retry_fourth_pass.rst,final,+4.2,0,+10.5,0,,52889,,as run 123 with the mark's route registers loaded only while their partition is armed (run 123: 91.6% of top flops gated, under 92%); hold +38.4 ps at SS; the layout kept
126,lrc_top,retry_fourth_pass.rst,signoff,+18.2,0,+10.5,0,0,52889,,whole sign-off of run 125 with run 124's partition: SIGNOFF PASS (29 checks); port skew 15.6 ps; IR 0.748%; mutants 93.3% and 80.0%; coverage 99.79% and 99.74%; synthesis 27181 cells
