run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,note
synth_first,tlsrx_lane,synthesis,123,0,-14,,,5685,ideal clocks and no wires; GHASH_DIGIT 32
synth_first,tlsrx_top,synthesis,-132,-1262,-14,,,8044,ideal clocks and no wires; before the dispatcher and completion queue rework
synth_top_rework,tlsrx_top,synthesis,210,0,,,,,ideal clocks and no wires; 44571 logic cells
place_first_lane,tlsrx_lane,detailed placement,37.8,0,10.9,324,,6331.7,placement parasitics; ideal clock hold; overflow from a trial global route
place_first_lane,tlsrx_lane,global route estimate,-305.5,-54500,,324,,6331.7,same placement timed with global-route parasitics
place_first_top,tlsrx_top,detailed placement,-200.5,-3782.8,13.2,17731,,9524.0,netlist before the rework; lanes without timing views
route_first_lane,tlsrx_lane,global route,12.6,0,6.8,33,,18039,after the clock tree; placement parasitics; area with SRAMs
route_first_lane_trial,tlsrx_lane,final,-71.3,-6166,-13.0,,0,18181,trial placement with empty SRAM gaps; extracted; hold at FF
route_first_lane_trial_eco,tlsrx_lane,final after ECO,-61.4,-216,-26.9,,0,18327,same database after one ECO round
place_lane_channels,tlsrx_lane,detailed placement,84.7,0,11.0,813,,6594.9,channel registers and 36 chains; placement parasitics; ideal clock hold
place_lane_channels,tlsrx_lane,global route estimate,-204.0,-1607.0,,813,,6594.9,same placement timed with global-route parasitics
place_top_rework,tlsrx_top,global placement,,,,,,,routability-driven placement diverged (GPL-0305)
place_top_rework,tlsrx_top,detailed placement,-32.5,-88.6,12.9,,,9037.0,scan port registers wrongly swapped to scan flops
place_top_rework,tlsrx_top,detailed placement,-580.2,-3550.1,11.1,,,9300.7,scan port registers moved to their pins (step removed)
place_top_rework,tlsrx_top,detailed placement,-213.3,-836.5,1.1,,,9102.1,kept; 7 failing endpoints all on scan ports; lanes without timing views
place_top_rework,tlsrx_top,detailed placement,1.0,0,9.6,,,9159.8,kept; scan port paths moved whole to the spine's ends; lanes without timing views
route_lane_channels,tlsrx_lane,global route,-310.0,-1820.0,-222.4,,,,after the clock tree; before repair; stopped by its 50-minute time-out in the overflow iterations
route_lane_taps_trial,tlsrx_lane,global route repair,12.2,0,0.4,0,,,earlier clock tree; SRAM feeds retapped on global-route parasitics; 989 hold buffers
route_lane_taps,tlsrx_lane,global route repair,12.2,0,-0.1,0,,18577,make route-lane at 583facd; 731 hold buffers; global-route parasitics
route_first_top,tlsrx_top,global route probe,,,,65026,,,36 um spine as committed before; placed; two rounds; nets over 1000 pins left out
route_first_top,tlsrx_top,global route probe,,,,39215,,,36 um spine; trial copy of the lane abstract without its M6 obstructions
route_first_top,tlsrx_top,global route probe,,,,2034,,,45 um spine (kept); placed; two rounds
route_first_top,tlsrx_top,global route probe,,,,6298,,,45 um spine; placement density 0.45; two rounds
route_first_top,tlsrx_top,global route probe,,,,381,,,48 um spine; placed; two rounds
route_first_top,tlsrx_top,detailed placement,6.8,0,,,,,45 um spine; placement parasitics; lanes without timing views
route_first_top,tlsrx_top,clock tree,-421.8,-421.8,-132.2,27246,,9850,45 um spine; setup at SS and hold at FF with placement parasitics; hold not yet repaired; overflow from a two-round probe; cell area without lanes
route_first_top,tlsrx_top,global route,,,,,,,45 um spine; 30 rounds left overflow and the router went on; stopped after 80 minutes
route_first_top,tlsrx_top,global route,,,,,,,48 um spine trial with the lane's derating; 19 of 30 rounds in 50 minutes; stopped
route_lane_channel20_trial,tlsrx_lane,global route repair,10.8,0,7.8,0,,18596,trial checkout with 20 um SRAM channels; global-route parasitics
route_lane_channel20_trial,tlsrx_lane,detailed route,,,,,46468,,same trial; first iteration of eight threads; stopped in the second for memory
route_first_top,tlsrx_top,global route probe,,,,1186,,,45 um spine; lane abstract with M1 to M4 whole and the M5 band; M5 and M6 shapes as top obstructions; placed; two rounds
route_lane_taps,tlsrx_lane,detailed route,,,,,16437,,make route-lane at 583facd; after five iterations on four threads; not finished
route_lane_taps,tlsrx_lane,detailed route,,,,,15832,,make route-lane at 583facd; after six iterations; 15560 of them in the channel of pair 1; not finished
gp_channel_density,tlsrx_lane,global placement probe,102.7,0,,,,,channels held to 65% by partial blockages; pair 1 channel 295.4 um2 of cells against 427.8 without; probes at 30 55 75 100% in route_lane_channels
route_lane_channels,tlsrx_lane,global route repair,20.2,0,7.4,0,,18525,make route-lane at fd98cd7; 738 hold buffers; global-route parasitics; hold at FF
route_lane_channels,tlsrx_lane,detailed route,,,,,5553,,make route-lane at 3b6f7b5; five iterations on eight threads (41890 16491 13570 6404 5553); 4214 in the channel of pair 1
route_lane_channels,tlsrx_lane,final,-31.3,-62.6,-8.0,,5553,18525,make route-lane at 3b6f7b5; flow extraction; hold at FF
signoff_lane_first,tlsrx_lane,sign-off,-31.3,-62.6,-8.0,,5478,,signoff run at 3b6f7b5; SIGNOFF FAIL; router checker 5478 markers; 1915 trace shorts; 48 LVS shorts; 202 DRC markers in 73 of 364 windows
route_top_groute,tlsrx_top,global route,-146.9,-24670.9,-302.2,0,,,make route-top at 465054d; after setup repair; hold before its repair; lanes untimed
signoff_lane_power,tlsrx_lane,sign-off power and IR,,,,,,,"signoff run --only structure,power,ir at 65cf0f3 on the layout of 3b6f7b5; 62.05 mW; IR drop 0.27% (1.87 mV); structure passes with res_verdict[2] listed"
signoff_lane_gatesim,tlsrx_lane,sign-off gate-level runs,,,,,,,"signoff run --only bench,gatesim,mutants with the completion queue's checks waiting for a first reset; 24 of 24 gate-level runs pass"
probe_channel_registers,tlsrx_lane,global route probe,20.5,0,10.8,,,,channel registers locked at their pins in global placement; write buffer and ingress copy moved out; CTS figures; global route kept overflow after 30 rounds and dropped channel 1's read clock rule; stopped
eco_lane_first,tlsrx_lane,ECO final,10.2,0,5.6,,4038,,make eco-lane at c1b2f92; flow extraction; 311 hold buffers; 336 cells changed; nine router iterations (8921 to 4038); 3867 in the channel of pair 1
signoff_lane_eco,tlsrx_lane,sign-off,10.2,0,4.6,,4004,,signoff run --record on make eco-lane at c1b2f92; SIGNOFF FAIL; slack passes; 1472 trace shorts; 42 LVS shorts; 186 DRC markers in 73 of 364 windows; clock slew 389.1 ps; port skew 86.0 ps
route_top_skew,tlsrx_top,clock tree,-624.1,-15962.6,-150.9,,,,make route-top at c1b2f92; placement parasitics after setup and hold repair; 1635 trim buffers; 13827 hold buffers; clk registers 921.6 to 1083.9 ps at SS
route_top_skew,tlsrx_top,global route,,,,26,,,make route-top at c1b2f92; 30 rounds in 1 h 54 min; 8 edges; route stage stops
route_top_skew,tlsrx_top,detailed route,,,,,118910,,make route-top-congested at 70e499f; first iteration of five on eight threads (37 min); stopped in the second
scan_order_top,tlsrx_top,clock tree,-623.0,-15488.0,-153.1,,,,make route-top with chains of whole clock leaves; placement parasitics after setup and hold repair; 9362 hold buffers; 6395 hold endpoints before repair
scan_order_top,tlsrx_top,global route,,,,50,,,same run; 30 rounds in 2 h 2 min; 23 edges at x 848.7 and 894.3 um and over lane 3; route stage stops
route_top_first_gds,tlsrx_top,detailed route,,,,,52043,,make route-top-congested at d1ebb15; two iterations on eight threads (116852 then 52043); 35527 markers in the stage report
route_top_first_gds,tlsrx_top,final,-1066.3,-657394.3,-642.0,,52043,286286,same run; flow extraction; no repair after global route; hold at SS
probe_lane_gate_copies,tlsrx_lane,global route repair,22.1,0,7.7,0,,18495,probe from 628bbc0 with a clock gate copy for each SRAM column and gate clusters of 30 um; global-route parasitics; 28 clock pins over 60 ps at TT against 76
probe_lane_read_selects,tlsrx_lane,detailed route,,,,,8974,,probe from 628bbc0 with read selects moved next to their SRAM pins; second iteration on four threads against 16491; 2164 in pair 1's channel against 6090
signoff_top_first,tlsrx_top,sign-off parts,-760.8,,-566.3,,,,signoff run --only on make route-top-congested; gatesim 24 of 24; equiv placement grid corners parasitics pass; slack electrical rtl structure crossings open; hold -476.2 ps at FF; LVS 773 shorts; DRC and the remaining layout checks did not report
top_clock_trunk,tlsrx_top,clock tree,-105.9,,1.8,,,,tree stage with the own trunk on the placed top of scan_order_top and the lane views of 3b6f7b5; placement parasitics after repair; 3723 hold buffers; registers 803.8 to 836.2 ps at SS
route_lane_read_selects,tlsrx_lane,global route repair,25.0,0,5.9,0,,,make views-lane at baa5276; read selects at their SRAM pins and clock gate copies; global-route parasitics; hold at FF
route_lane_read_selects,tlsrx_lane,detailed route,,,,,666,,same run; five iterations on eight threads (33442 9545 7317 1393 666); 519 at the mouth of pair 1's channel
route_lane_read_selects,tlsrx_lane,final,-53.4,-442.8,-13.3,,666,,same run; flow extraction; hold at FF
route_lane_read_selects,tlsrx_lane,ECO final,-22.1,-43.7,5.2,,72,,make views-lane at d6a40dd (first round); 499 hold buffers; 520 cells changed; nine iterations (2074 to 72); flow extraction
signoff_lane_read_selects,tlsrx_lane,sign-off,-22.1,,5.2,,41,,signoff run --record on that layout; SIGNOFF FAIL; 11 trace shorts; 7 LVS shorts; no DRC marker of a non-stock rule in 73 of 364 windows; clock slew 74.6 ps; port skew 54.9 ps
probe_top_groute_base,tlsrx_top,global route,,,,464,,,probe on the tree stage database of scan_order_top; overflow at round 12 of 30 with 450 at x 790 to 950 um; stopped
probe_top_groute_no_hold,tlsrx_top,global route,,,,919,,,probe with the 9362 hold buffers taken out; round 9 against 931; east end unchanged; stopped
probe_top_groute_east_derated,tlsrx_top,global route,,,,22263,,,probe with M2 0.30 M4 0.25 M6 0.10 on the spine between x 795 and 945 um; round 3 against 2151; stopped
probe_top_east_density,tlsrx_top,global route,-626.3,-19587.4,-148.7,790,,,placement to global route with the spine's east end held to 50% in global placement; tree stage slack at SS; round 7 against 807 with 381 at x 780 to 800 um; stopped
probe_top_groute_no_lane_scan,tlsrx_top,global route,,,,2,,,probe with the lanes' scan links left unrouted; round 16; none in the east end; stopped
probe_top_groute_no_lane_scan_no_hold,tlsrx_top,global route,,,,0,,,probe with the lanes' scan links left unrouted and the hold buffers taken out; 12 rounds in 6 min
probe_top_groute_cugr,tlsrx_top,global route,-2018.9,-842110.9,-1025.0,71001,,,probe with global_route -use_cugr on the tree stage database of scan_order_top; stage layer adjustments; CUGR's own total wire overflow with 42571 nets over; 2 min 34 s; wirelength 2340499 um; M2 nearly unused and M4 and M6 over
probe_top_spine_46_5,tlsrx_top,clock tree,-621.3,-19193.2,-116.4,,,,floorplan to tree stage with spine_height 46.5 (46.56 um); die 1079.568 x 320.928 um; 9216 hold buffers; floorplan check fails the spine only
probe_top_spine_46_5,tlsrx_top,global route,,,,0,,,same run; 0 after 13 rounds in 17 min; 1894 at round 2 and 520 at round 4 against 3830 and 1560; wirelength 2084896 um
probe_top_spine_48,tlsrx_top,clock tree,-611.0,-20827.0,-119.6,,,,floorplan to tree stage with spine_height 48 (48.03 um); die 1079.568 x 322.400 um; 9822 hold buffers; floorplan check fails the spine only
probe_top_spine_48,tlsrx_top,global route,-782.8,-42377.7,-261.8,0,,,same run; 0 after 11 rounds in 12 min; 1599 at round 2 and 351 at round 4 against 3830 and 1560; wirelength 2085396 um; route stage saved 11_route; slack before repair
probe_top_spine_50,tlsrx_top,clock tree,-663.0,-22106.5,-80.9,,,,floorplan to tree stage with spine_height 50 (50.02 um); die 1079.568 x 324.384 um; 9552 hold buffers; floorplan check fails the spine only
probe_top_spine_50,tlsrx_top,global route,,,,0,,,same run; 0 after 10 rounds in 11 min; 1864 at round 2 and 245 at round 4 against 3830 and 1560; wirelength 2105353 um
top_clock_trunk_new_netlist,tlsrx_top,clock tree,19.3,0,-8.2,,,,floorplan to tree stage at 178452e with the netlist of 89a6002 and the lane views of 3b6f7b5 on the 45 um spine; 5359 hold buffers; hold -25.7 ps at FF; registers 811.2 to 911.6 ps at SS
signoff_top_function,tlsrx_top,sign-off function,,,,,,,"signoff run --only lock,design,bench,coverage,mutants at e10eab1 with the reset pipeline of 89a6002; 16 of 16 bench items; lines 99.7%; branches 98.9%; mutants 29 of 30 and 19 of 20"
eco_lane_second_round_preview,tlsrx_lane,ECO detailed route,,,,,71,,second round of c4dc178 from the first round's final database in a folder of its own; 76 hold buffers; 77 cells changed; five iterations (341 192 185 71 71); stopped unfinished
signoff_top_drc_congested,tlsrx_top,sign-off DRC,,,,,170476,,signoff run --only drc -j 8 on make route-top-congested with the lane views it was built on; 692 of 3456 windows in 5371 s; 20 rules; 157653 V6.S.1-2-3 and 2485 M6.W.2 at the grid's M5-to-M8 stacks; 704363 stock-rule markers not judged
route_top_trunk_135,tlsrx_top,clock tree,16.3,0,11.4,,,,make route-top at 0a8f38c (48 um spine; 0.9 um grid halo); registers 759.8 to 796.2 ps; lane flops at 775.3 ps; 3457 hold buffers; hold +5.4 ps at FF
route_top_trunk_135,tlsrx_top,global route,-199.9,-3007.9,-139.1,0,,,same run; no overflow in 1024 s; slack before repair; on route parasitics lane pins 392 to 540 ps and registers 607 to 974 ps; hold repair stalled at -126.5 ps after 2100 iterations and was stopped
route_top_trunk_45,tlsrx_top,clock tree,12.3,0,11.3,,,,make route-top with the scripts of f5a9b39 (repeaters every 45 um; grid stack of 3a665d2); registers 833.6 to 869.8 ps; lane flops at 851.0 ps; hold +4.3 ps at FF
route_top_trunk_45,tlsrx_top,global route,-115.1,-4593.9,-45.0,0,,,same run; no overflow in 803 s; slack before repair; lane pins 499.1 to 529.5 ps; registers 830.8 to 953.9 ps (mean 892.4)
route_top_trunk_45,tlsrx_top,global route repair,10.7,0,4.3,0,,286301,same run; 60 slew buffers; 1966 hold buffers; hold -37.3 ps at FF (TNS -1274.1) left on lane drain outputs into the third drain column (RSZ-0064); 640 s
route_top_trunk_45,tlsrx_top,detailed route,,,,,3772,,same run; five iterations on eight threads in 1 h 44 min (66144 23183 18144 6285 3772); 2078 of them M6 spacing to the lanes' strips over the lanes
route_top_trunk_45,tlsrx_top,final,-105.5,-1389.3,-4.5,,3772,,same run; flow extraction; hold -44.6 ps at FF; flow drop analysis VDD 0.80% VSS 1.31%; cell report 66124 logic cells 0 excluded SLVT 0.16%
signoff_top_second,tlsrx_top,sign-off parts,-105.5,,-4.5,,4284,,signoff run --only on make route-top with the scripts of f5a9b39; structure equiv rtl placement grid corners parasitics crossings macros power sdc constrained exceptions pass; IR VDD 16.12% VSS 16.68% at 521.89 mW; slack electrical routing lvs open; checker 4284 violations and 402 shorts; hold -44.6 ps at FF; shift hold -59.8 ps at SS; LVS 158 shorts; 240 slew pins at SS
eco_top_first,tlsrx_top,ECO,10.0,,8.0,,,,make eco-top on the second GDS; 66 slew buffers; 124 cells resized; 1149 hold buffers; figures on its estimate; stopped in detailed route on DRT-1231 (a scan flop's SE pin next to a new buffer)
probe_top_adjust_48,tlsrx_top,global route,-191.2,-8269.9,-146.8,0,,,tree stage of route_top_trunk_45 routed with adjustments M2 0.40 M3 0.30 M4 0.25 in a worktree; no overflow in 21 min; wirelength 2122323 um against 2036694
probe_top_spine_56,tlsrx_top,global route,-118.1,-4648.1,-33.1,0,,,floorplan to global route with spine_height 56 and adjustments M2 0.40 M3 0.30 M4 0.25 in a worktree; die 1079.568 x 330.400 um; no overflow in 1136 s; wirelength 2107594 um; hold -42.6 ps at FF
flat_timing_top_second,tlsrx_top,flat timing,-116.4,-3041.7,-25.4,,,,make check-flat-timing on the second GDS with its sign-off extraction and the lane of d6a40dd; hold -47.9 ps at FF (374 endpoints); shift hold -19.0 ps at SS and -42.7 ps at FF
eco_top_retry,tlsrx_top,ECO detailed route,,,,,12694,,eco.tcl run directly on the second GDS with ECO_LOG; DRT-1231 retry freed one net each time (three times); third attempt 24500 15239 14812 12694 then DRT-1231 again; stopped by hand as not converging
route_top_strips,tlsrx_top,detailed route,,,,0,,,make route-top with the strips' design-rule width (b458ccd) from the global route on; global route and repair as route_top_trunk_45; stopped by hand in detailed route after 3 min for route_top_m6 which carries that change too
probe_top_clock_m6,tlsrx_top,global route,-104.9,-6149.2,-11.6,0,,,tree stage of b458ccd routed globally with clock nets on M6-M7 in a worktree; no overflow; registers 771.4 to 866.7 ps (mean 820.5); lane pins 449.4 to 474.3 ps; hold -34.0 ps at FF; the same database on M4-M7 read registers 830.8 to 953.9 ps and hold -45.0 ps (SS) and -59.9 ps (FF)
probe_top_ir_lane_shapes,tlsrx_top,IR,,,,,,,"sign-off's drop analysis run again on a database rebuilt from the second GDS's DEF; with the lane abstract as built 16.12% VDD (as sign-off); with each lane supply strap cut into one shape per M5 crossing 0.77% VDD and 1.29% VSS; the shapes stay one pin, which the solver ties to one node, so this understates the drop (see check_ir_top_second)"
route_top_m6,tlsrx_top,global route,-83.1,-6119.5,2.9,0,,,make route-top with the scripts of 5c35305 from the tree on; tree stage setup +10.1 hold +12.2 (SS) +3.7 (FF); registers 775.0 to 816.5 ps and lane flops about 814 ps at the tree stage; after global route registers 727.4 to 801.8 ps and lane pins 499.0 to 532.0 ps; hold -8.1 ps at FF before repair; stopped by hand 6 min into detailed route for route_top_grid which carries the lane drop fix
check_ir_top_second,tlsrx_top,own IR check,,,,,,,make check-ir on the second GDS's DEF with sign-off's instance power of signoff_top_second; VDD 2.049% at gen_lane[1] east end; VSS 1.904% at gen_lane[3]; 1.572% VSS at the top's cells at the spine's east end
probe_top_ir_bumps_centred,tlsrx_top,own IR check,,,,,,,ir_top.tcl on the second GDS's DEF with the bump array centred on the die; VDD 2.17% (lane drop fault still in that layout); VSS 1.376% at gen_lane[3] and 1.247% at the top's own cells
mutants_aad_fill,both,mutants,,,,,,,"signoff run --only lock,design,bench,coverage,mutants at both levels before and after the AAD filler; lane 29 to 30 of 30, top 29 of 30; control 19 of 20 at both"
handoff_views,tlsrx_lane,hand-off,-22.1,-43.7,5.2,,,,make views on the lane of route_lane_read_selects (ECO first round); flow extraction at SS TT FF (one rule set); hold at FF; clk registers 250.8 to 354.4 ps at SS (mean 306.0); cell report 51473 logic cells 0 excluded SLVT 0.03%
handoff_views,tlsrx_top,hand-off,-105.5,-1389.3,-4.5,,,,make views on the top of route_top_trunk_45 (second GDS); hold -44.6 ps at FF and -59.8 ps in shift mode at SS; clk registers 753.7 to 907.7 ps at SS (mean 831.8); lane clock pins 440.8 to 485.5 ps; cell report 66124 logic cells 0 excluded SLVT 0.16%; scan shift 360 chains 77035 flops longest 222
probe_lane_tree_leaves,tlsrx_lane,global route,-126.6,-1879.9,-75.3,0,,,main run's detailed placement with leaves of 20 registers and leaf buffers for registers on branch nets; tree stage skew 55.4 ps at SS and 37.3 ps at FF on placement parasitics; at global route 90.9 ps at SS and worst port register +44.9 ps; wirelength 707639 um; figures before repair
probe_lane_tree_balance,tlsrx_lane,global route,-98.8,-2678.0,-66.2,0,,,as probe_lane_tree_leaves with subtrees balanced by delay stages at the tree stage; tree stage skew 47.6 ps at SS; at global route 105.3 ps at SS and 9 port registers over; not taken
probe_lane_corner_cut,tlsrx_lane,global route,-184.0,-569.5,-88.1,0,,,main run's placement with rows and supply stacks cut from 4 x 6 um under each SRAM pin edge and the tree of probe_lane_tree_balance; pair 1's mouth 106 cells against 190 and 30 full M6 gcells against 61; wirelength 683144 um; -184.0 ps on one unbuffered net before repair
probe_lane_macros_cut,tlsrx_lane,global route,-79.9,-4617.8,-108.7,0,,,flow from the macro stage with the corner cut and the tree of probe_lane_tree_balance; global placement 9% longer (HPWL 488835 um); 21 extra rounds; wirelength 744912 um
route_top_grid,tlsrx_top,clock tree,10.1,0,12.2,,,,make route-top with the scripts of e93b477 (lane drops inside the lanes' pins; tree balanced to the lanes' mean; clock nets on M6 and M7); registers 775.0 to 816.5 ps (mean 793.9); lane pins 549.2 to 552.3 ps; lane flops about 814.2 ps; hold +3.7 ps at FF
route_top_grid,tlsrx_top,global route,-123.4,-5135.8,-6.9,0,,,same run; no overflow in 866 s; slack before repair; hold -29.0 ps at FF; registers 727.2 to 820.8 ps (mean 774.3); lane pins 499.0 to 522.4 ps
route_top_grid,tlsrx_top,global route repair,10.2,0,15.2,0,,286109,same run; 66 slew buffers; 133 hold buffers (1966 on route_top_trunk_45); hold -6.7 ps at FF (TNS -26.7)
route_top_grid,tlsrx_top,detailed route,,,,,3691,,same run; five iterations on eight threads in 1 h 31 min (51622 20372 16583 5599 3691); 2156 of them M6 spacing between top wires on the free tracks and the lanes' strips; 1438 in the spine east of x = 800 um
route_top_grid,tlsrx_top,final,-64.5,-1583.5,-8.3,,3691,,same run; flow extraction; hold -19.4 ps at FF (TNS -300.9); flow drop analysis VDD 0.80%; GDS merged with the lane of eco_lane_estimate round 1
eco_lane_estimate,tlsrx_lane,ECO,6.9,0,15.7,,164,,"make views-lane with the ECO of 4832b34; round 1 from the routed lane: repair on the placement estimate (no EST-0027), 8 slew buffers, 30 hold buffers, 457 cells changed, 920 nets rerouted; router 666 to 164 violations; flow extraction setup +6.9 ps at SS and hold +4.8 ps at FF; round 2 stopped in setup repair on RSZ-0074 (a net without a complete global route)"
signoff_lane_estimate,tlsrx_lane,sign-off,0.7,,4.8,,134,34438,"signoff run --record (whole) on the ECO round 1 of eco_lane_estimate; SIGNOFF FAIL: slack fails only on its stale pending row; routing (134 checker violations and 36 traced shorts at pair 1's mouth), LVS (19 shorts), clocks (slew 74.6 ps at 14 pins; port skew 54.4 ps) and electrical (26 pins at SS) open; DRC, IR 0.376%, power 62.04 mW, gate-level 24 of 24, equivalence and RTL comparison pass"
signoff_top_third,tlsrx_top,sign-off parts,-64.5,,-6.2,,4253,,"signoff run --only in three folders on route_top_grid with the lane views of d6a40dd; setup -64.5 ps (55 endpoints) and output setup -34.5 ps at SS; hold -6.2 ps at SS and -19.4 ps at FF (35 endpoints); 303 slew pins at SS; checker 4253 violations and 420 shorts; 143 LVS shorts; power passes (25.56 mW of the top's own cells); IR passes (VDD 0.474%, VSS 0.967% at the top's own cells); clocks open (port register skew 67.2 ps at SS, clock slew 88.8 ps at 45 pins); RTL comparison fails (13459 of 13535 registers paired; listed as a fault of the command); goals has no bench figure in a run without the bench; structure equiv crossings placement size parasitics corners pass"
flat_timing_top_third,tlsrx_top,flat timing,-64.5,-2655.4,14.8,,,,make check-flat-timing on route_top_grid with sign-off's extraction of signoff_top_third and the lane of signoff_lane_estimate; 121 endpoints; shift mode at SS passes (hold +23.1 ps)
check_ir_top_third,tlsrx_top,own IR check,,,,,,,make check-ir on route_top_grid with sign-off's instance power of signoff_top_third; VDD 1.225% at gen_lane[3]; VSS 1.366% at gen_lane[7] and 1.261% at the top's own cells; with the lane 1.741% of 2%; IR_SPLIT PASS
checks_third,both,own checks,,,,,,,make check-scan check-cells on route_top_grid and the lane of signoff_lane_estimate: scan shift passes (lane 36 chains longest 220; top 360 chains 77035 flops longest 222); cell report passes (lane 51418 logic cells SLVT 0.01%; top 63461 SLVT 0.16%; 0 excluded)
clock_tree_top_third,both,own check,,,,,,,make check-clock-tree on route_top_grid and the lane of signoff_lane_estimate; lane skew 103.9 ps SS 77.5 ps FF; top 135.8 ps SS 94.9 ps FF; lanes' registers +44 to +68 ps after the top's mean at SS (lane mean 305.5 ps from its pin against the 263.8 ps the tree took)
checks_third_more,both,own checks,,,,,,,make check-scan-isolation and check-reset-netlist on route_top_grid and the lane of signoff_lane_estimate: both pass
route_lane_tree_leaves,tlsrx_lane,global route repair,,,,0,,,make views-lane with the scripts of aedfe78 (row cut and tree changes of f11b745); tree stage setup +26.6 hold +10.9 (SS) +6.8 (FF); global route no overflow; repair inserted 242 buffers in 117 nets and stopped on DPL-0036 (wire9725 over the SRAM row at 199.7 131.8 um); the changes were taken out
signoff_top_drc_third,tlsrx_top,sign-off DRC,,,,,,,"signoff run --only drc on route_top_grid with six jobs beside the lane's run; 713 windows; stopped by hand after about 58 windows in 35 min, since it could not end within the session; no marker count"
signoff_top_rtl_retry,tlsrx_top,sign-off rtl,,,,,,,signoff 1.6d run --only rtl on route_top_grid (scripts of e93b477): fails again; 90 of 13459 paired registers and 2 outputs differ (34 on the first try); unpaired registers are those named from a memory in synthesis (u_counters count[0][32..255]); row stays tool:
probe_top_route_trim,tlsrx_top,global route repair,-75.5,-320.5,-38.1,0,,,the skew trim of 54a2635 on the third pass's global route (route_top_grid) in a folder of its own; registers 727.2-820.8 -> 795.7-833.6 ps; setup before repair -123.4 -> -75.5 ps SS; hold -6.9 -> -38.1 ps SS and -29.0 -> -17.5 ps FF; first try stopped on a division by zero in Opendp::pointOffMacro inside insert_buffer (no detailed placement set up yet); stopped by hand in the electrical repair
route_top_fourth,tlsrx_top,detailed route,7.7,0,1.7,0,170842,,make route-top with the scripts of 957c18a and the lane views of the first ECO round (mean register arrival 303.2 ps); tree stage setup before repair -45.8 ps (-115.0 on the third pass); global route stage: trims 1081 leaf + 12 lane + 3 ctrl_clk delay cells; registers 815.8-858.5 ps; 3460 electrical repair buffers; setup +7.7 ps hold +8.7 SS +1.7 FF; router iteration 0 left 170842 violations in 68 min (63423 on the third pass; M2 and M4 shorts and end-of-line keep-outs up 4-6 times; M6 spacing 2319 -> 623); stopped there
probe_top_spine_density,tlsrx_top,global placement,-39.2,-249.7,,,,,worktree from 957c18a with a partial blockage over the spine during global placement; 50% east of x=775 um: bin 800-900 um 944 um2 but 700-800 um 1943 um2; 70% over the whole spine: bins from 700 um 1347 1597 1205 1289 um2 (2173 at 800-900 on the fourth pass); placement slack -39.2 ps against +23.0; the 70% placement through the tree stage (setup before repair -131.5 ps after +13.4 hold +12.1) and global route (no overflow; -143.1 ps before repair); router iteration 0 on that global route without its repair (ROUTE_LAST_ITERATION=0): 57543 violations in 28 min (63423 third pass 170842 fourth)
route_lane_row_cut,tlsrx_lane,detailed route,10.3,0,7.9,,309,,make views-lane in a worktree with the row cut and tree changes of f11b745 and the move onto rows of f5971b1; global route stage legalised (DPL-0036 gone); setup +10.3 ps hold +14.3 SS +7.9 FF there; detailed route left 309 violations after iteration 4 (666 with d6a40dd's scripts); flow's final setup -77.5 ps TNS -12340 ps (-53.4 and -443 with d6a40dd's scripts)
signoff_lane_rowcut_pnr,tlsrx_lane,sign-off parts,-77.5,,-4.3,,,,signoff run --only routing lvs slack clocks electrical -D layout=pnr on route_lane_row_cut before its ECO; setup -77.5 ps SS (440 endpoints; buffer_valid into u_ctrl block_index through INVx1 on 19 fF); hold -4.3 ps FF (44 endpoints at the SRAM write data); 30 LVS shorts (one VDD to VSS); 379 slew pins at SS (worst u_staging/u_buffer.u_gate.u_icg/SE 0.512 ns); checker 239 violations and 65 shorts at x 91 to 123 um y 7 to 65 um; clock slew 190.9 ps at TT at 31 pins (u_staging/u_buffer.u_register.q[9]); port register skew 87.1 ps at SS
ci_parallel,both,CI,,,,,,,.ci/run in a clean worktree at aa934e6 with an empty HOME: passed in 28 min 17 s beside a lane ECO route and a top route probe on eight threads each; top mutants 771 s; at 9cb0bc8 (bench runs beside the placement only) 25 min 27 s beside lighter load
eco_lane_row_cut,tlsrx_lane,ECO round 1,-115.1,-13025.6,7.4,,18,,first ECO round of route_lane_row_cut (make views-lane in a worktree with the scripts of f5971b1): router 309 -> 18 violations; setup -77.5 -> -115.1 ps on the flow extraction; hold +18.6 SS +7.4 FF; second round not finished
route_top_fifth,tlsrx_top,global route repair,-0.3,-0.3,-3.6,0,,,"make route-top with the scripts of 1a29b31 (spine held to 70% in global placement) and the lane views of the first ECO round; placement tree stage and global route repeat probe_top_spine_density; trim 1488 leaf + 8 lane + 3 ctrl_clk delay cells (registers 848.9-908.8 ps); 1583 electrical repair buffers; setup -0.3 ps hold +9.6 SS -3.6 FF after the stage; detailed route at 60% of iteration 0 with 87582 violations (third pass 36283; fourth 116533; probe without the stage's cells under 40751 at 70%), not ended"
views_lane_row_cut,tlsrx_lane,views,-94.3,-12713.5,7.1,,15,,second ECO round of route_lane_row_cut: router 18 -> 15 violations; setup -115.1 -> -94.3 ps on the flow extraction; views written one corner a run (mean register arrival 306.9 ps at SS); the abstract equals the one the top carries; make views-lane had stopped on the missing placement abstract (mk/route.mk now orders it)
route_top_sixth,tlsrx_top,detailed route,10.4,0,-14.3,0,123037,,make route-top from the tree stage with the scripts of 3019b91 (shared trim stages); tree stage trim 253 delay buffers (1135 on the fifth pass); global route stage: trim 356 (1488) + 14 lane + 5 ctrl_clk stages; registers 887.5-966.1 ps; 1614 electrical repair buffers (120 um wire limit); 343 hold buffers; setup +10.4 ps hold +9.3 SS -14.3 FF; router first iteration 123037 violations in 47 min (81654 at 60%; fifth 87582 at 60%); stopped
signoff_lane_rowcut_r2,tlsrx_lane,sign-off parts,-94.3,-12770,6.9,,0,,"signoff run --only routing,lvs,slack,clocks,electrical -D layout=eco_rowcut_round2 on the second ECO round of route_lane_row_cut: routing and LVS pass (the pending rows now fail as empty); setup -94.3 ps SS (463 endpoints; buffer_valid into u_ctrl block_index); clock slew 192.1 ps at TT at 31 pins in four leaf nets routed mostly on M2 and M3; port register skew 86.7 ps SS (one register of g_bank[5]); 32 slew pins at SS (worst u_table/_5102_/A 0.951 ns on a BUFx16f net of 64 fF)"
signoff_lane_rowcut_r3,tlsrx_lane,sign-off parts,-81.9,-9628,-26.4,,0,,"signoff run --only routing,lvs,slack,clocks,electrical -D layout=eco_round3 on a third ECO round (scripts of d8c8031: buffering allowed and five slow clock leaves split into 23 clusters) from the second round of route_lane_row_cut: router 15 -> 15 violations (the same M6 rule spacing); routing LVS and clock slew pass; setup -81.9 ps SS (402 endpoints); hold -26.4 ps FF (13 endpoints into u_buffer); port register skew 110.3 ps SS (u_buffer q[25]); 29 slew pins at SS; the repair read +10.6 ps on its estimate"
route_top_sixth_b,tlsrx_top,final,-123.1,-3048.5,-49.6,0,207,,make route-top from the global-route stage with the scripts of d8c8031 (repair after global route to slew and cap margins of 30 and 20% without the wire limit): 465 repair buffers (1614); 413 hold buffers with hold stuck at -48.5 ps on a completion queue scan input (RSZ-0064); setup +10.4 ps hold -45.9 SS -48.1 FF; router 71157 after the first iteration (34 min) 24378 20029 5512 2107 1722 1027 876 392 207 after iteration 12 (13291 s); final stage on the flow extraction: setup -123.1 ps SS hold -47.4 SS -49.6 FF; not yet judged by sign-off
eco_lane_round3,tlsrx_lane,ECO round 3,1.2,0,-13.7,,15,,third ECO round with the scripts of 7e4b12b (sizing-only setup repair without pin swaps and clones; five slow clock leaves split into 23 clusters with their drivers taken out) from the second round of route_lane_row_cut: 165 cells resized; router 15 -> 4469 -> 15 violations (the start's M6 rule spacing); flow extraction setup -94.3 -> +1.2 ps; hold +16.8 SS -13.7 FF (1 endpoint)
signoff_lane_rowcut_r3b,tlsrx_lane,sign-off parts,1.2,0,-13.7,,0,,"signoff run --only routing,lvs,slack,clocks,electrical -D layout=eco_round3 on eco_lane_round3: routing LVS setup and clock slew pass; hold -13.7 ps FF -2.9 ps TT at u_buffer q[29] (1 endpoint, a sibling leaf behind the split leaves' new buffers); port register skew 87.0 ps SS (g_bank[5] q[53]); 17 slew pins at SS 8 at TT (worst u_table/_5102_/A 0.953 ns)"
signoff_top_sixth,tlsrx_top,sign-off parts,-123.1,,-49.6,,205,,"signoff run --only routing,lvs,slack,clocks,electrical -j 5 on route_top_sixth_b with the lane views it was built on: checker 205 violations in 18 rules and 58 shorts (4253 and 420 on the third pass) nearly all at x 750-770 um y 157-165 um; LVS 37 shorts (143); port register skew passes (44.2 ps SS); clock slew 96.1 ps TT at 235 pins (record registers); setup -123.1 ps SS (68 endpoints) output setup -69.1 ps; hold -47.4 SS -49.6 FF (94 endpoints at record scan inputs); 110 slew pins at SS"
signoff_top_sixth_drc,tlsrx_top,sign-off DRC,,,,,,,signoff run --only drc -j 6 on route_top_sixth_b (713 windows 8547 s): 11 judged rules with markers; east-end spot M4.AUX.3 20 M4.S.1 20 M4.S.2 24 and a few on M5 M6 V4; grid M7-M8 via arrays V7.S.1-2-3 124 V7.W.1 32 M7.AUX.3 6 at y 138 um; 553074 markers in 17 rules that stock blocks break too not judged
eco_lane_round4_lift,tlsrx_lane,ECO round 4,,,,,25,,fourth ECO round from eco_lane_round3 with the scripts of 4c47af9 before the branch move went behind ECO_CLOCK_BRANCHES: 111 slow pins on 39 nets (27 buffers beside weak drivers 15 at far loads); two slow branch buffers moved one stage up (u_buffer's clock_leaf_eco and g_bank[5]'s clkbuf_4_12); router 15 -> 3520 -> 49 ... -> 25 violations with 10 of new kinds (M6 spacing of the two moved nets' root rule against SRAM and lane obstructions); refused by the gate (FLW-0167)
eco_lane_round4,tlsrx_lane,ECO round 4,-133.7,-15408.2,18.6,,15,,fourth ECO round from eco_lane_round3 with slow-net buffers only (27 beside weak drivers 15 at far loads; scripts of 4c47af9 with branch moves off): router 15 -> 3648 -> 385 -> 15 (the start's kinds); 12 hold buffers; flow extraction setup -133.7 ps SS (the buffered trunks routed round again; aes_req_tag[11] 323 ps to its new buffer) hold +18.6 SS +5.9 FF
signoff_lane_r4,tlsrx_lane,sign-off parts,-133.7,,5.9,,,,"signoff run --only electrical,slack -D layout=eco_round4 on eco_lane_round4: setup -133.7 ps SS (298 endpoints); hold +5.9 ps FF; 53 slow pins at SS (17 on round 3) worst u_table/slew_eco_1/A 0.922 ns; the step is now off (ECO_SLEW_NETS)"
eco_top_sixth,tlsrx_top,ECO,10.2,,8.0,,18330,,flow/scripts/eco.tcl with the scripts of 4c47af9 on route_top_sixth_b: 39 slow-net buffers; setup repair 183 resized (149 Vt swaps) to +10.2 ps on its estimate; 42 hold buffers for 559 endpoints; 642 cells changed and 1295 nets rerouted; router 207 -> 31409 -> 20000 -> 19523 -> 18540 -> 18330 (spine east end); two DRT-1231 retries; stopped by hand as not converging
eco_top_sixth_b,tlsrx_top,ECO,10.2,,8.0,,18140,,flow/scripts/eco.tcl with the scripts of aa60905 (Vt swaps keep place and wires; slow-net buffers off) on route_top_sixth_b: 9 repair buffers; 178 resized (145 Vt swaps) to +10.2 ps on its estimate; 43 hold buffers; 465 cells changed or moved and 928 nets rerouted; two DRT-1231 retries; router 207 -> 27585 -> 18555 -> 18140 in the spine's east end; stopped by hand as not converging
eco_lane_round5,tlsrx_lane,ECO round 5,9.8,0,8.0,,15,,ECO round from eco_lane_round3 with the scripts of aa60905 (sizing and hold repair only; slow-net buffers and branch moves off): 1 resized 12 hold buffers 13 cells changed 28 nets rerouted; router 15 -> 289 -> 145 -> 112 -> 15 (the start's kinds); flow extraction setup +9.8 hold +19.2 SS +8.0 FF
signoff_lane_r5,tlsrx_lane,sign-off parts,9.8,0,8.3,,0,,"signoff run --only routing,lvs,slack,clocks,electrical -D layout=eco_round5 -j 6 on eco_lane_round5: slack passes at every corner and mode; routing LVS and clock slew pass (the routing and LVS pending rows fail as empty); port register skew 86.4 ps SS at g_bank[5] q[53] (1 of 1197); 17 slew pins at SS (worst u_table/_5102_/A 0.953 ns)"
signoff_lane_round5,tlsrx_lane,whole sign-off,9.8,0,8.3,,0,34438,signoff run signoff/tlsrx_lane.toml -D layout=eco_round5 -j 8 --record on eco_lane_round5 (scripts of aa60905; the round run by hand): SIGNOFF OPEN with 26 checks passed; open clocks (port register skew 86.4 ps SS at g_bank[5] q[53]) and electrical (17 slew pins at SS worst 0.953 ns); routing LVS DRC IR (0.32%) power (62.64 mW) gatesim 24/24 equiv rtl mutants pass; the routing and LVS pending rows removed before it (a run before their removal failed on them as empty)
eco_top_third,tlsrx_top,ECO,,,,,16488,,flow/scripts/eco.tcl by hand on route_top_sixth_b with the lane views of eco_lane_round5 and cells locked unless their master or place changed: 9 repair buffers 167 resized (135 Vt swaps) 33 hold buffers; 236 new (194 not traced) 27 resized 0 other unlocked; 524 nets rerouted; two DRT-1231 retries; router 207 -> 25011 -> 16855 -> 16488 in the spine's east end; stopped
eco_lane_round6,tlsrx_lane,ECO round 6,10.3,0,6.6,,15,,ECO round from eco_lane_round5 with ECO_CLOCK_BRANCHES=place: two slow branch buffers moved to the centre of their loads (g_bank[5]'s clkbuf_4_12 by 20 um and 19 um) without the root clock rule; 1 hold buffer; 3 cells changed 6 nets rerouted; router 15 -> 259 -> 114 -> 109 -> 21 -> 16 -> 15 (the start's kinds); flow extraction setup +10.3 hold +19.1 SS +6.6 FF
signoff_lane_r6,tlsrx_lane,sign-off parts,10.3,0,6.8,,0,,"signoff run --only routing,lvs,slack,clocks,electrical -D layout=eco_round6 -j 6 on eco_lane_round6: clocks pass (port register skew 41.9 ps SS against 47.2; clock slew 48.8 ps TT) and the pending clocks row fails as empty; slack routing LVS pass (setup +10.3 hold +6.8 FF); 17 slew pins at SS (worst u_table/_5102_/A 0.953 ns)"
eco_lane_round7,tlsrx_lane,ECO round 7,-50.5,-1188.7,8.3,,15,,ECO round from eco_lane_round6 with ECO_SLOW_DRIVERS=1 (router on 12 threads: a second copy on 8 was killed by the memory limit): 31 drivers of slow nets sized up; 41 cells changed 90 nets rerouted; router 15 -> 2866 -> 348 -> 248 -> 35 -> 24 -> 23 -> 23 -> 15 -> 15; flow extraction setup -50.5 ps SS hold +19.4 SS +8.3 FF; 18 slew pins worst u_table/_5102_/A 0.943 ns; rejected
signoff_lane_round6,tlsrx_lane,whole sign-off,10.3,0,6.8,,0,34438,signoff run signoff/tlsrx_lane.toml -D layout=eco_round6 -j 12 --record on eco_lane_round6 (the round run by hand with the scripts of 6bf4ecd): SIGNOFF OPEN with 27 checks passed; open electrical only (17 slew pins at SS worst u_table/_5102_/A 0.953 ns); clocks pass (port register skew 41.9 ps SS clock slew 48.8 ps); routing LVS DRC IR (0.30%) power (62.64 mW) gatesim 24/24 equiv rtl mutants pass
signoff_top_rtl_s20,tlsrx_top,sign-off part,,,,,,,signoff run signoff/tlsrx_top.toml --only rtl on the sixth pass's layout with signoff 1.6d: 90 registers (u_counters count[1][*] and others) and two outputs (wr_awuser[8] wr_wstrb[0]) called different as on the third pass; 48 RTL and 39 netlist registers without a partner; the netlist names the counters' eight 32-bit words as two of 128 bits
eco_top_fourth,tlsrx_top,ECO (stopped),-46.0,,,,43174,,ECO try on route_top_sixth_b with ECO_SETUP_MOVES=vt ECO_DESIGN_REPAIR=0 ECO_PDN_STACKS=1 ECO_ROUTE_ITERATIONS=20 and the lane's sixth-round views: setup -123.1 -> -46.0 ps on the estimate (481 Vt swaps 11 size-ups); 208 hold buffers (RSZ-0032 reported 27); 32 grid stacks removed; 218 cells 435 nets rerouted; router 207 -> 43174 after its first iteration (two restarts on pins without access) -> 40006 at 30% of its second; stopped for the seventh pass
route_top_seventh_a,tlsrx_top,detailed route (stopped),11.7,0,9.7,0,,,make route-top with the scripts of 1bc7206 (lanes' scan pins beside their lanes) and the lane's sixth-round views: placement +42.4 ps; tree stage +18.5/+9.2 ps with 2121 hold buffers in 9 min; global route 1679941 um of wire (sixth pass 2165992) no overflow; repair stage +11.7 ps setup +9.7 SS +5.4 FF hold in 11 min; skew trim fault left registers at 784.7 to 876.1 ps; router 5291 violations at 20% of its first iteration (sixth pass 14162); stopped to rebuild from the tree stage with the trim fixed (141362e)
bench_reset_enable,both,sign-off function,,,,,,,"signoff run --only lock,design,bench,coverage,mutants -j 6 on the RTL whose clk-domain copies of CONTROL have no reset, with the resets run's new step (rst_n alone for 16 cycles with CONTROL.enable 0 and a record offered from the first cycle after it, both clk phases): 16 of 16 bench items; lines 99.7% branches 98.9%; mutants 29 of 30 and 19 of 20 (survivors 2 and 96 as before); the lane level likewise 15 of 15 bench items, lines 99.3% branches 98.3%, mutants 30 of 30 and 19 of 20 (survivor 95 as before); the same step on the RTL before the change fails the resets run with a beat accepted at the fourth edge after rst_n rose (Verilator build of the bench with the signoff build's flags, outside the repository)"
place_top_reset_enable,tlsrx_top,detailed placement,2.9,0,12.9,0,,,"make place-top on the RTL of 9b32200 (CONTROL's clk-domain copies without reset; 47,849 synthesized cells) with the scripts of 1bc7206 and 141362e and the lane abstract of this machine's rebuild: placement slack +2.9 ps at SS (worst u_completion_queue head[5] into head_ready_held), hold +12.9 ps ideal, 57,150 cells, utilization 84.9%, congestion global route without overflow (the seventh pass read +42.4 ps on the earlier netlist); tree stage not started, since it needs the lane's views"
route_lane_rebuild,tlsrx_lane,ECO round 1 (running),-81.0,-11253.9,-6.6,0,321,,"make eco-lane views-lane from the lane's synthesis on this machine (the build folder held no layout; the lane's netlist is unchanged byte for byte by 9b32200): tree 262 s; global route 1,641 s without overflow; repair stage setup +11.3 ps hold +12.0 SS +7.5 FF; detailed route 9,028 s on eight threads, 39,512 -> 11,309 -> 8,702 -> 321 violations after iteration 4; flow's final setup -81.0 ps TNS -11,253.9 ps at SS, hold +13.8 SS -6.6 FF (the row-cut flow's first run had 309 violations and -77.5 ps); ECO round 1 (193 cells new or resized, 382 nets rerouted, no hold leftovers) had its router stop once on a pin without access and start again, 7,430 -> 2,555 violations at landing; rounds 2 to 5 and the views not reached"
eco_lane_rebuild_round1,tlsrx_lane,ECO round 1 (failed),,,,,1316,,"make eco-lane on route_lane_rebuild (flow setup -81.0 ps, 321 router violations): 193 cells new or resized, 382 nets rerouted; the router stopped once on a pin without access (FLW-0164) and started again, 6,116 -> 1,275 before the stop, then 7,430 -> 2,555 -> 2,198 -> 1,522 -> 1,424 -> 1,390 -> 1,362 -> 1,329 -> 1,316 after iteration 8; the stage's gate refused the route (FLW-0167: 1,316 against the start's 321, 1,033 of new kinds: M2 spacing, shorts and end-of-line keep-outs, 266 of them on clock nets), so rounds 2 to 5 and the lane's views did not run; the violations lie in the logic band at x 80 to 180 um, y 0 to 60 um (345 in the 20 um bin at x 100 um, y 20 um)"
views_lane_routed,tlsrx_lane,views,-81.0,-10660.0,-6.6,,321,,"flow/scripts/lane_views.tcl by hand, one corner a run, with PNR_DIR=build/tlsrx_lane/pnr VIEW_DIR=build/tlsrx_lane/views_pre, from the routed lane of route_lane_rebuild before any ECO (the ECO failed, eco_lane_rebuild_round1): mean register clock arrival 301.8 ps at SS (306.9 on the row-cut flow's second ECO round); setup -81.0 ps at SS, hold -6.6 ps at FF on the flow's extraction; the abstract is the placement stages' own and the lane's free M6 tracks hold no wire (FREE_TRACKS PASS)"
route_top_reset_enable,tlsrx_top,final,-63.1,-1978.4,-33.2,0,0,,"make route-top LANE_VIEWS=build/tlsrx_lane/views_pre LANE_TIMING_VIEWS=(its six .lib and .clock files) on the placement of place_top_reset_enable (RTL of 9b32200) with the scripts of a26a2da and the views of views_lane_routed: tree stage 809 s, setup -192.5 -> +10.4 ps and hold -92.4 -> +11.5 ps SS, +5.0 ps FF; global route 864 s without overflow; repair stage 766 s, setup -85.3 ps before and +10.4 ps after, hold +10.8 ps SS +7.6 ps FF, 254 hold buffers; detailed route 12,648 s on eight threads, 49,653 -> 12,123 -> 8,482 -> 890 -> 162 -> 80 -> 22 -> 19 -> 10 -> 10 -> 4 -> 4 -> 0 violations (the sixth pass ended at 207); fill 50 s; final 1,162 s; the flow's extraction reads setup -63.1 ps TNS -1,978.4 ps at SS, hold -33.2 ps SS and -22.4 ps FF; the lanes are empty cells in its GDS, since the lane's ECO GDS does not exist (FLW-0261)"
signoff_top_reset_enable,tlsrx_top,sign-off parts,-63.1,-1933.0,-15.5,,,,"signoff run signoff/tlsrx_top.toml --only routing,lvs,slack,clocks,electrical -D lane_views=build/tlsrx_lane/views_pre -j 10 on route_top_reset_enable: setup -63.1 ps at SS (96 endpoints, u_completion_queue head[1] into cpl_data[18]); output setup -27.1 ps (1 endpoint); hold -15.5 ps SS -13.3 ps TT -11.8 ps FF at the top's scan_in stage flops (37/72/93 endpoints), shift mode alike; electrical 2 slew pins at SS (worst 0.338 ns; 110 on the sixth pass); LVS stops on gds/cells since the lanes are empty cells in the top's GDS; clocks 14 of 16 items pass, clock slew 93.8 ps at TT at 105 pins (worst u_regs axil_rdata[3]; 235 pins on the sixth pass); routing passes 6 of 7 items (its checker finds no violation; the seventh fails because the pending routing row no longer covers anything, and the row is removed), wire 1,769,700 um"
