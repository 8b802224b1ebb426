run,date,commit,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,notes
place_01,2026-12-22,69bab79,place,-5.632,-1569.311,-0.181,,,,"first full-size run; bank RTL before its first commit; 44248 logic cells; one setup repair before legalization"
place_02,2026-12-22,69bab79,place,-5.572,-551.120,-0.185,,,880307,"bank RTL as in 1cb0dad; 37377 logic cells; one setup repair; clk_core register WNS -3.08"
place_03,2026-12-22,fc47d23,place,-5.589,-170.300,-0.174,,,,"second setup repair after legalization, without the rebuffer chain removal; clk_core register WNS -0.88"
place_04,2026-12-22,fc47d23,place,-5.589,-161.867,-0.174,,,882421,"second repair and chain removal; clk_core register WNS -0.85; worst WNS is rd_data_o against clk_readout"
place_05,2026-12-22,74bf273,place,-5.580,-100.693,-0.187,,,883934,"SPI, BIST and clock and reset block held in the south strip; clk_core register WNS -0.09; worst WNS is rd_data_o against clk_readout, rd_ready_i -1.02"
place_06,2026-12-22,ce1f169,place,-0.217,-3.428,-0.435,,,,"queue depth 4: 34956 logic cells; readout outputs and rd_ready_i as two-cycle paths; utilization 51.9%"
place_07,2026-12-22,2881346,place,-0.192,-4.013,-0.444,,,,"core sized from the measured cell area (792000 um2): utilization 53.0%, die 3180 um; every floorplan check passes"
cts_01,2026-12-23,2881346,cts,-0.95,-28.81,-6.08,,,,"four clock tree trials on the place_07 database without repair; root buffers every 200 um and clusters of 100 um taken; hold figure mixes corners at the forwarded ports"
r1,2026-12-23,321c0f6,grt,-0.617,-12.8,0.050,0,,919968,"first run past placement, depth 4; 44-cell rebuffer chain on a merge path; scan enable with 7632 loads; global-route repair stalled at -1.07 and was stopped"
r2,2026-12-23,41e4f84,grt,-0.149,,,0,,,"rebuffer chains removed after the tree (170 cells); global-route repair stalled at -1.14 on merge paths through scan hold cells and was stopped"
r3,2026-12-23,dd2d8fc,eco,0.924,0.000,-0.066,0,0,1053101,"first run to the routed stage, depth 8; decap by insert_decap crashed and was replaced; the ECO repair with a full reroute went to -3.24 ns and was dropped; flow figures after extraction, both corners in one session"
r5,2026-12-23,612c33a,signoff,-6.264,-174.8,0.000,0,1,1062233,"first full sign-off run; bench, gatesim, lvs, rtl, mutants, equiv pass; slews on long nets, unconnected dont_touch supplies, shift tester timing, SPI clock slew, M2.j density and the bond-pad ports open; die 3280 um, utilization 52.96%"
r6,2026-12-23,ac9828e,signoff,-7.060,-137.4,-0.070,0,,1060660,"r5's misses mended in the flow: grid and IR pass (0.82%, 77.8 mW), shift timing near met, 215 of 224 spare squares; BIST nets still slow at the slow corner (typical +0.13 ns); clock slew 430 ps on 40 pins; drc, lvs and source checks not rerun"
r7,2026-12-23,232bb15,grt,-11.481,-394.7,-0.169,,,,"repair on global-route parasitics, moved leaf clock drivers, cross-domain delay cells, hold margin 0.12 (1048 hold cells, setup after the tree -1.17); stopped at global routing by EST-0104 after the antenna repair, then by RSZ-3006 on a dont_touch delay cell; flow figures with both corners loaded"
r8,2026-12-23,d1996f8,signoff,-0.611,-22.64,-0.004,0,0,1108630,"make signoff from a clean checkout; 22 checks pass incl. drc, lvs, ir (0.77%), gatesim, equiv, crossings; strip cells join its group, 224 of 224 spare squares; open: merge-path setup through a 33-cell rebuffer chain, 2 SCD hold endpoints, clock slew 210 ps on 6 pins, 4 slew pins, 1 antenna net, the bond-pad ports (tool)"
r9,2026-12-23,abd7554,grt,,,,,,,"r8 tree with rebuffer chains removed after the global-route repair: remove_buffers crashed the router (GlobalRouter::removeNet, signal 11); stopped, change reverted"
r10,2026-12-23,3ae8049,eco,-0.530,-14.096,0.013,0,0,,"trial from r8's placement: capacitance per corner as sign-off, no buffer move after the first setup pass; global route -1.50 to -0.98 ns; extracted -0.375 ns slow, -0.037 ns fast hold; ECO repair on the routed database mended hold (46 cells) but its 644 rerouted nets took setup to -0.530 ns; no sign-off"
r11,2026-12-23,3ae8049,eco,-0.611,-22.643,-0.004,,,,"ECO stage alone on r8's routed database: the flow's per-corner SPEF reads sign-off's figures; router stopped with DRT-1010 after extraction in the same session, so extraction moved to sessions of its own"
r12,2026-12-23,3ae8049,cts,,,,,,,"tree stage from r8's placement with 166 buffers in front of the 72 clock gates: gated registers at 3.395 ns against 3.481 ns ungated, hold cells 1778 to 1296"
r13,2026-12-23,0a1753b,signoff,-0.667,-19.37,0.021,0,1,1103360,"make signoff from a clean checkout and signoff run --release on its build: SIGNOFF FAIL, 23 checks pass incl. lvs, ir, gatesim, equiv, rtl, mutants, goals; hold met in every mode; open: setup (ECO setup repair took -0.442 to -0.667), clock slew 211 ps on 7 pins, 7 slew and 2 capacitance pins, antenna net _06203_, M1 density and decap 0% (ECO removed decap), the bond-pad ports (tool); first sign-off command stopped by the kernel for memory"
r14,2026-12-23,db21c38,eco,-0.714,-19.045,0.022,,,,"r13 routed database through the ECO stage without setup repair and with decap kept (6.00%): 140 nets rerouted for slew and antennas took setup from -0.442 to -0.714 ns, antenna net stayed; since then only a hold miss reopens the routed database"
r15,2026-12-23,a540af2,signoff-partial,-0.442,-7.205,0.022,0,,,"r13 routed database unchanged through the ECO stage (hold met, decap 6.00%): --only slack,electrical,clocks,antenna,drc: setup -0.442 ns on 39 endpoints, hold and capacitance met, clock slew 211 ps on 7 pins, 7 slew pins (reset net), antenna _06203_; drc not ended"
r16,2026-12-23,5a69719,signoff-partial,-0.442,-7.205,0.022,0,,,"make final on a new machine (76 min), same figures as r13 and r15 at every stage; --only electrical,clocks,antenna,slack: setup -0.442 ns on 39 endpoints, clock slew 210.75 ps on 7 pins, 7 slew pins (video reset o21ai, a BIST collar nand2, the test_mode_i pad), antenna _06203_ (diodes legalized 430 um away, outside the south strip); --only routing: top_layer fails on the bond pads (tool)"
r17,2026-12-24,de901a5,signoff-partial,-0.466,-12.01,0.014,0,,,"trial from r16's placement: far trunk sinks repeated, dummy loads out of the leaf tests, test_mode_i pad buffered (hold cells 1296 to 1042), slew repaired again after the global-route setup repair, 119 strip antenna diodes; ECO of 1120023 took setup to -0.704 (reset fanout rebuilt), ECO of de901a5 repairs hold only (43 cells, 84 nets): --only electrical,clocks,antenna,slack: setup -0.466 ns on 57 endpoints, everything else met (clock slew 61 ps)"
booth_01,2026-12-24,ffc6230,cts,-0.822,-62.99,0.050,,,,"probe: the flow of r17 with SYNTH_ARGS = -booth, synthesis to the tree at four threads: cell area -0.2%, 1046 hold cells, slow setup after the tree -0.822 ns (bank 3 merge) against -0.490 ns without; stopped, not taken"
r18,2026-12-24,ffc6230,signoff,-0.466,-12.01,0.014,0,0,1102382,"make signoff SIGNOFF_ARGS=--record from a clean clone (flow to detailed routing from 1120023, the clone then fast-forwarded to ffc6230 before the ECO stage): SIGNOFF OPEN, 26 checks pass incl. drc (863 rules, density), lvs, ir 0.72/0.76%, power 79.55 mW, gatesim, equiv, rtl, mutants, coverage, goals; hold +0.014 ns, clock slew 61 ps, no slew, capacitance or antenna miss; open: setup -0.466 ns on 57 bank merge endpoints (pending, six attempts) and the bond-pad ports (tool:); own checks and clock figures pass"
t1,2026-12-24,dc22614+,final,0.236,0.000,0.020,0,0,1143720,"trial of the rebuilt merge stage with 32 registered cell selects and v w formed one stage early (working tree on dc22614): 43644 logic cells, merge +0.45 ns after the tree, routed slow setup +0.236 ns (flow extraction), ECO hold +0.020 ns; own utilization 54.1% after the tree and 54.2% final, over the 53 +/- 1% band, so not taken"
t2,2026-12-24,dc22614+,cts,0.470,0.000,0.035,,,1084592,"trial: cell gathered by a lane one-hot and the source bits, both products in M (working tree on dc22614): 41081 logic cells, merge +0.49 ns after the tree, own utilization 53.3%"
t3,2026-12-24,248ad79,cts,0.500,0.000,0.013,,,1086483,"trial of the committed merge stage (t2 with one register bit for the write source of another lane): 40954 logic cells, worst merge path +0.50 ns after the tree (r18 database, same script: -0.220 ns), own utilization 53.3%"
r19,2026-12-24,ecbd11a,signoff,0.512,0.000,0.022,0,0,1137251,"make signoff SIGNOFF_ARGS=--record from a clean clone, rebuilt merge stage: SIGNOFF FAIL, 25 checks pass incl. slack (setup +0.512 ns, hold +0.022 ns), drc, lvs, ir 0.75/0.74%, power 80.18 mW, gatesim, equiv, mutants, coverage; failed antenna (1 net, 207.22) and rtl (2508 registers unproved, 825 unpaired); own checks, clock figures, pad list, hand-off and test-own-checks pass; release run on the same build: SIGNOFF FAIL (rtl, routing, antenna, record)"
r20,2026-12-24,ef7429f,signoff,0.479,0.000,0.022,0,0,1152291,"make signoff SIGNOFF_ARGS=--record from a clean clone, blend terms registered in D and ECO pin diodes: the sign-off step was stopped by the kernel (out of memory, release run beside it) and repeated alone on the same build with --record: SIGNOFF OPEN, 27 checks pass incl. rtl 6/6, antenna, slack (setup +0.479 ns, hold +0.022 ns), drc, lvs, ir 0.71/0.75%, power 81.54 mW; open only routing (tool: row); own checks, clock figures, pad list, hand-off 14/14 and test-own-checks pass; release run on the same build: SIGNOFF FAIL (routing, record)"
t21f,2026-12-24,5374b98,grt,-0.338,-2.100,-0.060,0,,,"tree trial on r20's placement: H-tree over the core, gate buffers, clock nets on Metal4 and Metal5, chains in tree order; 1,387 tree buffers, no dummy load, 63 hold cells after the tree (r20: 902); trials a to e in runs/t21.rst"
r21,2026-12-25,5374b98,signoff,0.514,0.000,0.017,0,0,1059301,"make signoff SIGNOFF_ARGS=--record from a clean clone, floorplan clock tree, power over the full-rate window: SIGNOFF FAIL, 26 checks pass incl. slack, drc, lvs, ir 0.61/0.63%, power 74.03 mW (clock network 12.73 mW); failed clocks (shift port skew 1.243 ns, limit 1.2) and open routing (tool: row); clock figures: spread 0.675 ns missed, other tree targets met; 219 hold cells; no release taken"
t22,2026-12-25,67cab88,signoff-only,0.520,0.000,-0.064,0,,,"clock tree cut at macro rows, nodes at row gaps, multiplexers one stage higher, on r21's placement: spread 0.470 ns (r21 0.675), 1,454 tree buffers, 82 hold cells after the tree; signoff --only: clocks pass, hold -0.064 ns at the head of chain 0 after the ECO stage"
t22c,2026-12-25,67cab88,signoff-only,0.483,0.000,-0.041,0,,,"t22 with chains starting nearer their input pads: spread 0.515 ns; signoff --only: clocks pass, hold -0.041 ns at the head of chain 0; this is the flow of 67cab88"
t22d,2026-12-25,3f8fa65,signoff-only,0.483,0.000,0.022,0,,,"ECO stage in rounds with delay cells beside the pins of true misses that the resizer left, on t22c's routed database: 9 hold cells, hold +0.022 ns; signoff --only: parasitics, electrical, slack and clocks pass"
r22,2026-12-25,3f8fa65,signoff,0.483,0.000,0.022,0,0,1060497,"make signoff SIGNOFF_ARGS=--record from a clean clone: SIGNOFF OPEN, 27 checks pass, open only the tool: routing row; port skew 1.022 ns (r21 failed at 1.243), hold +0.022 ns after one ECO round with delay cells beside four pins; power 74.88 mW (clock network 13.58 mW), drop 0.62/0.63%, current density 43.2%; spread 0.515 ns missed, other tree targets met; 121 hold cells; release 1.2 on this build: --release reads SIGNOFF FAIL on the tool: routing row alone, 28 passed"
t23,2026-12-25,d9664c2,global-route,,,,,,,"first clock gated RTL, 202 gates: tree stopped on a leaf box with 14 local roots (FLW-0907), then 10 with clones; built with box splitting: 1700 tree buffers, 165 hold cells after the tree, 556 more flip-flops (announce addresses and collar bus registers split per bank); stopped in global routing"
t24,2026-12-25,bc34169,global-route,-0.310,-2.500,0.038,0,,,"123 gates (45 clones), 7200 registers behind gates; 1556 tree buffers, arrivals 2.549 to 3.000 ns after the tree, 45 hold cells after the tree; stopped in detailed routing when r23 started"
r23,2026-12-25,28f8127,signoff,0.413,0.000,0.023,0,0,1062148,"make signoff SIGNOFF_ARGS=--record from a clean clone: SIGNOFF OPEN, 27 checks pass, open only the tool: routing row; 123 clock gates (168 with clones), 84.1% of clk_core registers gated, clk_core network and registers 18.11 mW (r22 37.12), power 55.90 mW, drop 0.46/0.43%, current density 30.2%; 71 hold cells, no chain head delay cell; spread 0.524 ns and 1556 tree buffers missed; mutants 26 of 30 with the extra bench (25 of 30 at a release); release 1.3 on this build: --release reads SIGNOFF FAIL on routing (tool: row) and mutants, 27 passed, record 20 of 20"
t25,2026-12-25,7492b82,final,0.460,0.000,0.024,0,,1061168,"flow trial of the RTL of r24 (CR-01 fix, three reset terms gone): same figures as r24 at every stage; gatesim 22 of 22 with the bench of 4801fa6, rtl and equiv 6 of 6 each on its netlists"
r24,2026-12-25,4801fa6,signoff,0.460,0.000,0.024,0,0,1061168,"make signoff SIGNOFF_ARGS=--record from a clean clone: SIGNOFF OPEN, 27 checks pass, open only the tool: routing row; bench alone 26 of 30 and 16 of 20 mutants, bench 31.3 s of CPU; clk_core network and registers 18.33 mW, power 56.06 mW, drop 0.47/0.43%, current density 25.7%; 80 hold cells; spread 0.997 ns (projection header gate left 463 um from its group after cloning), 1577 tree buffers; own BIST netlist check stopped on a Verilator internal error, passed from 5771bb1"
t26,2026-12-25,8343970,cts,,,,,,,"flow trial of the cloned-gate placement fix: clk_core arrivals after the tree 2.561 to 2.997 ns (spread 0.436 ns, r24 0.764 ns, r23 0.451 ns at the same stage), 1567 tree buffers, 53 hold cells; stopped after the tree"
r25,2026-12-25,559f3fe,signoff,0.445,0.000,0.027,0,0,,"make signoff SIGNOFF_ARGS=--record from a clean clone with the cloned-gate placement fix: SIGNOFF OPEN, 27 checks pass, open only the tool: routing row; make signoff 8 passed, 1 failed (spread 0.498 ns); power 55.92 mW, clk_core network and registers 18.18 mW, 79 hold cells, 1570 tree buffers, mutants 26 of 30 and 16 of 20; no release run"
r25_120,2026-12-25,cbf728a,signoff,-0.745,-22.504,0.027,0,0,,"r25's routed database timed at 120 MHz (func_120, make grade-timing on its sign-off parasitics): 105 failing endpoints, merge 25 (-0.745 ns, from m_source), header 32 (-0.542), memory reads 18 (-0.242, age plane), register file 15, age plane 8, readout 5, hops 2; memory inputs +0.017 ns"
t27,2026-12-25,cde6785,cts,-0.375,-7.065,,,,,"flow closed against 120 MHz, no RTL change; after the tree (wires estimated, func_120): 40 failing endpoints, header 19 (-0.375 ns), memory reads 21 (-0.174); merge met (+0.059 ns); placed WNS -0.430 ns with ideal clocks"
t28,2026-12-25,39c0a26,cts,-0.360,-5.920,,,,,"t27 with the merge's lane selects registered in D: merge +0.167 ns after the tree; header 22 (-0.360), memory reads 19 (-0.151)"
t29,2026-12-25,1088aa5,cts,-0.160,-1.277,,,,,"t28 with the header's operand selects registered: header met; only the age plane's memory reads fail (20 endpoints, -0.160 ns)"
r26,2026-12-26,716b44f,signoff,1.056,0.000,0.022,0,0,,"make signoff SIGNOFF_ARGS=--record from a clean clone, both grades on one build: base SIGNOFF FAIL on one clock pin at 151.14 ps (video capture register hung on a level-3 net); 120 MHz sign-off killed by the out-of-memory killer after slack failed at -0.134 ns (8 endpoints: merge 3, header 5; launch late against capture below clones of one gate); spread 0.520 ns; utilization 53.47%, 42521 logic cells"
t31,2026-12-26,c7d3325,eco,-0.113,-0.223,0.149,,,,"ECO sizing rounds on a copy of r26's routed database: 120 MHz setup -0.134 to -0.111 (round 1) and -0.113 ns (round 2); stopped in round 3"
r27,2026-12-26,c7d3325,signoff,1.076,0.000,0.022,0,0,,"make signoff SIGNOFF_ARGS=--record from a clean clone, both grades on one build: base SIGNOFF OPEN, 27 passed, only the tool: routing row (its sign-off stopped twice by the out-of-memory killer and run again alone); 120 MHz SIGNOFF FAIL on setup -0.114 ns (5 merge endpoints, pending after four attempts); clock slew 143.4 ps, hold +0.022 ns, power 56.08 / 61.03 mW, clk_core network and registers 18.22 mW, current density 30.2% / 33.3%, spread 0.559 ns, mean insertion 2.746 ns, 81 hold cells; release 1.5: base SIGNOFF FAIL on the tool: routing row alone (28 passed), 120 MHz SIGNOFF FAIL on routing and slack"
r28,2026-12-26,2fc1c22,signoff,1.180,0.000,0.024,0,0,1100278,"new layout with the three pin mends (open sweep stamps after a clear or BIST, SPI effects at clock 48, readout output stage cleared on the launch edge); flow from a clean clone of 2fc1c22, make signoff from a clean clone of 6cdc8eb on that build: base SIGNOFF OPEN, 27 passed, only the tool: routing row; 120 MHz run stopped by the out-of-memory killer after 19 checks (setup -0.010 ns on 2 endpoints, pending), its other checks but drc and lvs run again alone and passed; clock slew 141.4 ps, hold +0.024 ns, power 56.40 / 61.39 mW, drop 0.48/0.44 and 0.53/0.49%, current density 21.9% / 24.3%, spread 0.679 ns, 91 hold cells, 42904 logic cells, utilization 53.53%"
r29,2026-12-27,a538668,signoff,1.154,0.000,0.024,0,0,1118761,"antenna diodes at every signal input of a memory or pad cell and beside every gate they drive (3,663 diodes; 5 pad inputs left without, nearest free sites 183 to 402 um away); flow from a clean clone of a538668 on a rebuild of d36a4d8 to the placement; base SIGNOFF OPEN, 27 passed, only the tool: routing row (run again alone after the out-of-memory killer stopped it beside the 120 MHz run); 120 MHz --only all but drc, lvs: setup -0.036 ns on 2 endpoints (pending); GDS antenna check: 6 gates of one net at 202.8 on Metal4 (the rebuild of r28: 225.1 and 214.9 inside two memories); clock slew 140.6 ps, hold +0.024 ns, power 56.41 / 61.41 mW, drop 0.48/0.44 and 0.53/0.49%, current density 21.6% / 24.3%, spread 0.668 ns, 89 hold cells, utilization 53.80%"
r30,2026-12-27,b4e96c6,signoff,1.154,0.000,0.024,0,0,1118788,"r29 routed database through the new antenna stage (flow from a clean clone of b4e96c6 on r29's build): round 1 found r29's 202.8 on one flop's net and put 5 diodes at its inputs, round 2 and the final GDS no gate over the ratio; base SIGNOFF OPEN, 27 passed, only the tool: routing row; 120 MHz --only all but drc, lvs: setup -0.036 ns on 2 endpoints (pending); other figures as r29"
