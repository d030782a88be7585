run,level,stage,lags,rtl,synth_cells,placed_instances,utilization_pct,wns_ps,tns_ps,hold_ps,overflow,drc,std_cell_area_um2,note
r01,bme_chain,detailed placement,32,fdab2ae,26383,28701,65.8,+7.3,0,,,,4053,first pass; no setup repair at placement
r02,bme_chain,detailed placement,32,fdab2ae,26383,28701,65.8,+29.3,0,,,,4053,setup repair added to the placement repair stage
r03,bme_top,detailed placement,32,uncommitted draft,39119,62196,61.1,-364.6,-28220,,,,5649,first pass; AXI ready outputs combinational from a core_clk flop
r04,bme_top,detailed placement,32,uncommitted draft,39119,62196,61.1,-149.6,-1011,,,,5649,setup repair added; AXI ready and bus_out paths remain
r05,bme_chain,detailed placement,24,LAGS=24,22395,23924,66.0,+28.5,0,,,,3465,LAGS set to 24: the nearest to 113000 cells as placed (section Size of runs/sizing.rst)
r06,bme_top,detailed placement,24,f7a2cf3,37603,61453,,+42.7,0,,,,5504,bus fences kept through the scan swap; bus pins in bit order; port-buffer strips; AXI ready registered
r07,bme_chain,routed,24,7054a83,22395,25714,70.0,+34.2,0,+7.0,0,0,4161,scan stitch; clock tree; routing M1-M5; GDS; sign-off layout and timing groups pass (s01)
r08,bme_top,routed,24,49ce685,37603,61291,64,+9.1,0,+5.9,0,0,,scan stitch; clock trees on the routed partition views; routing to M7; GDS; IR and scan_out arcs open (s02)
s03,bme_chain,signoff,24,0f46af4,22395,25714,70.0,+39.6,0,+7.0,0,0,4181,whole sign-off run with --record: SIGNOFF PASS
s01,bme_chain,signoff,24,7054a83,22395,25714,70.0,+39.6,0,+7.0,0,0,4161,"whole run then groups alone: layout and timing pass; bench, crossings and port buffers fixed after it"
s02,bme_top,signoff,24,49ce685,37603,61291,64,+7.1,0,+5.8,0,0,,whole run then groups alone on the final layout: IR drop and 8 unconstrained scan endpoints fail
f01,flat,own checks,24,0f46af4,,164147,,-553.6,-4439.9,-119.7,,,,"flat timing, lane report, SLVT and scan shift on the sign-off netlists and SPEF of s02 and s03"
r09,bme_chain,routed,24,b8bf007,22395,26464,57.7,+24.1,0,+5.8,0,0,4187,outline fixed at 131.8 x 55.1 um (58%); scan_in bound of a lane period; lane data balanced after global route (24.7 ps); views per mode and merged
r10,bme_top,routed,24,b8bf007,38022,70310,53.3,+15.4,0,+6.7,0,0,8663,die 245.1 x 254.6 um (53% own area); M8/M9 straps every 5 um; divider clocked 40 ps ahead of the mean; scan_in bound of a lane period
s04,bme_chain,signoff,24,7ce9fc6,22395,26464,57.7,+27.9,0,+6.3,0,0,4161,whole run with --record on r09 and the earlier bench: SIGNOFF PASS
s05,bme_top,signoff,24,bb6eb99,38010,70310,53.3,+25.1,0,+6.5,0,0,8435,whole run with --record on r10: every check passes and the run fails only on the three pending rows it closed (IR 1.70%)
f02,flat,own checks,24,ba866b2,,164717,,+23.8,0,+6.5,,,,"flat timing in both modes at SS and FF, lane report, SLVT, scan shift of all ten chains on the netlists and SPEF of s04 and s05: all pass"
s06,bme_chain,signoff,24,26a3feb,22395,26464,57.7,+27.9,0,+6.3,0,0,4161,whole run with --record on r09 and the bench that catches two more survivors: SIGNOFF PASS; its build was lost with the machine
r11,bme_chain,routed,24,5daadd7,22395,26464,57.7,+24.1,0,+5.8,0,0,,r09 rebuilt from an empty build folder on a replaced machine: same slack and instance count
r12,bme_top,routed,24,5daadd7,38022,70310,53.3,+15.4,0,+6.7,0,0,,r10 rebuilt from an empty build folder on a replaced machine: same slack and instance count
s07,bme_top,signoff,24,5daadd7,38010,70310,53.3,+25.1,0,+6.5,0,0,8435,"whole run on r12: every check passes but levels, which found no run of the partition on this GDS; partitions' power left out (64.8 mW)"
s08,bme_chain,signoff,24,e4b203a,22395,26464,57.7,+27.9,0,+6.3,0,0,4161,whole run with --record on r11: SIGNOFF PASS
s09,bme_top,signoff,24,e4b203a,38010,70310,53.3,+25.1,0,+6.5,0,0,8435,"whole run with --record on r12 after s08: SIGNOFF PASS (IR 1.70%, 98.7 mW)"
f03,flat,own checks,24,e4b203a,,164717,,+23.8,0,+6.5,,,,own checks of f02 repeated on the netlists and SPEF of s08 and s09: all pass with the same figures
f04,flat,own checks,24,00b1693,,164717,,+23.8,0,+6.5,,,,flat check judging core_clk insertion and spread in both modes at SS and FF on the netlists and SPEF of s08 and s09: fails shift SS at 109.1 ps as it should; the other three pass
r13,bme_chain,routed,24,00b1693,22395,26464,57.7,+24.1,0,+5.8,0,0,4187,first build with the ECO stage: no change needed; final DEF identical to r11's
r14,bme_top,routed,24,00b1693,38022,69684,53.2,+17.5,0,+7.1,0,0,8627,scan clock of the AXI registers tapped on its own; ECO stage in place of the routed repair: no change needed; 626 fewer instances than r12
s10,bme_top,signoff,24,00b1693,,69684,,+26.3,0,+6.6,,,,partial run (slack clocks electrical constrained sdc exceptions) on r14: all six pass
f05,flat,own checks,24,00b1693,,,,+25.1,0,+6.6,,,,flat timing in both modes at SS and FF on s10's top and s08's partition: all pass; core_clk spread 86.4 ps in both modes at SS
e01,bme_chain,eco trial,24,00b1693,,,,+24.1,0,+11.9,,0,,"ECO stage on r13 with a hold margin of 12 ps outside the build: 979 buffers added, 28 resized, 2025 nets routed again without violations"
r15,bme_top,routed,24,1e6eef6,38022,69532,53.2,+17.4,0,+5.6,0,0,,no hold repair at the clock tree stage; ECO stage mended -19.1 ps of setup on extracted wires with 4 resized cells; 1097 fewer added cells than r12
s11,bme_top,signoff,24,1e6eef6,,69532,,+23.5,0,+5.5,,,,partial run (slack electrical) on r15: both pass
f06,flat,own checks,24,1e6eef6,,,,+23.1,0,+5.5,,,,flat timing in both modes at SS and FF on s11's top and s08's partition: all pass; core_clk spread 85.6 ps at SS
h01,handoff,handoff check,24,64253a2,,,,+25.1,0,+6.5,,,,each hand-off SDC of r11 and r12 loaded alone with the hand-off netlist and s08/s09 SPEF in a fresh timer session: 0 unconstrained endpoints; worst setup and hold within 0.6 ps of sign-off in all eight
r16,bme_chain,routed,24,64253a2,22395,26464,57.7,+24.1,0,+5.8,0,0,4161,release 1.0 run z01 from an empty build folder: final DEF identical to r11's; ECO stage changed nothing
r17,bme_top,routed,24,64253a2,38022,69532,53.1,+17.4,0,+5.6,0,0,8603,release 1.0 run z01: final DEF identical to r15's; ECO stage resized 4 cells (setup -19.1 to +17.4 ps on extracted wires)
s12,bme_chain,signoff,24,64253a2,22395,26464,57.7,+27.9,0,+6.3,0,0,4161,z01: whole run with --record on r16: SIGNOFF PASS; outline goal 7260.3 of 7300 um2
s13,bme_top,signoff,24,64253a2,38010,69532,53.1,+23.5,0,+5.5,0,0,,z01: whole run with --record on r17 after s12: SIGNOFF PASS; outline goal 62406 of 62700 um2; IR 1.65%; 98.4 mW
f07,flat,own checks,24,64253a2,,163939,,+23.1,0,+5.5,,,,z01: flat timing in both modes at SS and FF (spread 85.6 ps SS both modes); lanes; SLVT 10.2%; scan shift of ten chains; floorplan targets: all pass
h02,handoff,handoff check,24,64253a2,,,,+23.5,0,+5.5,,,,z01: hand-off views of r16 and r17 checked alone: 0 unconstrained endpoints; all eight within 1 ps of s12/s13 (largest gap 0.9 ps)
s14,bme_chain,signoff,24,64253a2,22395,26464,57.7,+27.9,0,+6.3,0,0,4161,z01: release run on r16 after s12: SIGNOFF PASS with every release bar; record 17 of 17
s15,bme_top,signoff,24,64253a2,38010,69532,53.1,+23.5,0,+5.5,0,0,,z01: release run on r17 after s13: SIGNOFF PASS with every release bar; record 17 of 17
z01,release,make signoff,24,64253a2,,163939,,,,,,,,release 1.0 from an empty build folder: r16 r17 s12 s13 f07 h02 s14 s15 all pass; exit 0 after 211 min
h03,handoff,handoff check,24,64253a2,,,,+23.5,0,+5.5,,,,release 1.0 layouts rebuilt in build/flow with partial timing runs of both levels: clock gate cells derived by the shipped script and one SDC per mode and corner; all 12 level/mode/corner checks pass with 0 unconstrained endpoints and setup and hold within 0.0005 ps of sign-off; the kit's cells leave 3050 endpoints of the chain's shift mode unconstrained; top folder without its LEF and Liberty views (not built)
r18,bme_top,routed,24,2614782,38022,,,+53.6,0,+7.5,,,,trial outside the build (flow not committed): outline from the 7500 um2 cell goal (239.0 x 254.6 um); bus flops and inverters fixed in three channels with their spans kept from repair; global placement keeps no buffers; no hold repair before the ECO stage (5 ps); 15998 added cells; the dont-touch inverters left 513 bus outputs without port buffers
s16,bme_top,signoff,24,2614782,,,,+57.8,0,+9.6,,,,partial run (slack electrical) on r18: both pass
r19,bme_top,routed,24,2614782,38022,,,+28.0,0,+1.0,,,,trial: bus port buffers restored; setup repair after placement sizes without buffering; hold padding only where the 1 ps margin is missed; 15188 added cells of which 5723 by limit repair after global route (crosstalk cures)
r20,bme_top,routed,24,2614782,38022,,,+32.7,0,+0.4,,,6618,trial: limit repair without crosstalk cures; 5035 added cells; bus group 2234
s17,bme_top,signoff,24,2614782,,,,+39.1,0,-0.05,,,6618,partial run (slack clocks electrical placement power goals) on r20: hold -0.05 ps at u_cov_ram2 wd_in[59] (the ECO stage read +4.3 ps) and 6 slews up to 332 ps on the scan enable tree fail; top power 51.8 mW without the partitions
r21,bme_top,routed,24,2614782,38022,,,+30.1,0,+3.3,,,,trial: stage 0 of the bus clocked early by taps (30.6 ps at SS); 10% slew margin after global route; ECO hold margin 5 ps; 4934 added cells; bus group 1937
s18,bme_top,signoff,24,2614782,,,,+33.7,0,+2.7,,,6598,partial run (slack electrical clocks placement) on r21: all pass
r22,bme_top,routed,24,2614782,38022,,,+33.7,0,+0.9,,,,trial: the ECO stage times on OpenROAD's extraction with a 1 ps margin; 865 hold cells; not counted further
r23,bme_top,routed,24,2614782,38022,,,+45.3,0,-0.4,,,,trial: outline re-derived from the recovered area (232.1 x 254.6 um); ECO margin 2 ps; the 27 taps on one branch slowed it and stage 0 lost its lead; 1624 hold cells
r24,bme_top,routed,24,9c1a993,38022,,53.1,+30.2,0,+1.3,,,6604,stage 0 leaves moved up one level of the tree (379.7 to 361.6 ps at SS); 4517 added cells (release 1.0: 24367); bus group 1837; 60 hold cells spare at every corner; figures of the ECO stage
s19,bme_top,signoff,24,9c1a993,,,,+30.4,0,+0.8,,,6604,partial run (slack electrical clocks placement) on r24: all pass; die 59107 um2
s20,bme_chain,signoff,24,9c1a993,22395,26464,57.7,+27.9,0,+6.3,0,0,4161,whole run with --record on the partition's release 1.0 layout (r16; final DEF and GDS rebuilt identical): SIGNOFF PASS; figures unchanged
s21,bme_top,signoff,24,9c1a993,38010,,53.1,+30.4,0,+0.8,0,0,6604,whole run with --record on r24 after s20: SIGNOFF PASS; goals cell area 6604.4 of 7500 um2 and power 85.7 of 94 mW; die 59107 um2; IR VDD 0.66% VSS 1.02%
f08,flat,own checks,24,b6af3a9,,144503,,+27.8,0,+1.9,,,,flat timing of s20 and s21 in both modes at SS and FF with 0 unconstrained endpoints and 0 clock sinks without a clock (after the unread-input fix); spread 67.9 ps SS func; lanes; SLVT 11.4%; scan shift of ten chains; floorplan targets: all pass
h04,handoff,handoff check,24,a3a2c68,,,,+30.4,0,+0.8,,,,hand-off views of r16 and r24 after s20 and s21: both folders complete with manifest; no kit file; all 12 level/mode/corner checks pass with 0 unconstrained endpoints and figures equal to sign-off's
r25,bme_chain,routed,24,9b92a35,22395,26464,57.7,+24.1,0,+5.8,0,0,4161,release 1.1 run z02 from an empty build folder: final DEF identical to r16's; ECO stage changed nothing
r26,bme_top,routed,24,9b92a35,38022,,53.1,+30.2,0,+1.3,0,0,6604,release 1.1 run z02: final DEF identical to r24's; ECO stage added 1061 hold cells (figures of the ECO stage)
s22,bme_chain,signoff,24,9b92a35,22395,26464,57.7,+27.9,0,+6.3,0,0,4161,z02: whole run with --record on r25: SIGNOFF PASS; runs/signoff.csv unchanged
s23,bme_top,signoff,24,9b92a35,38010,,53.1,+30.4,0,+0.8,0,0,6604,"z02: whole run with --record on r26 after s22: SIGNOFF PASS; goals 59107 of 62700 um2 die, 6604.4 of 7500 um2 cells, 85.7 of 94 mW; runs/signoff.csv unchanged"
f09,flat,own checks,24,9b92a35,,144503,,+27.8,0,+1.9,,,,z02: flat timing in both modes at SS and FF with 0 unconstrained endpoints and 0 clock sinks without a clock; lanes; SLVT 11.4%; scan shift of ten chains; floorplan targets: all pass
h05,handoff,handoff check,24,9b92a35,,,,+30.4,0,+0.8,,,,z02: hand-off views of r25 and r26 with the manifest naming z02 and 9b92a35; no kit file; 12 of 12 checks equal to sign-off
s24,bme_chain,signoff,24,9b92a35,22395,26464,57.7,+27.9,0,+6.3,0,0,4161,z02: release run on r25 after s22: SIGNOFF PASS with every release bar; record 17 of 17
s25,bme_top,signoff,24,9b92a35,38010,,53.1,+30.4,0,+0.8,0,0,6604,z02: release run on r26 after s23: SIGNOFF PASS with every release bar; record 17 of 17
z02,release,make signoff,24,9b92a35,,144503,,,,,,,,release 1.1 from an empty build folder: r25 r26 s22 s23 f09 h05 s24 s25 all pass; exit 0 after 98 min
x01,bme_top,crosstalk estimate,24,9b92a35,,,,-71.5,,-17.6,,,,layout tool's crosstalk estimate of r26 (= r24) on sign-off's kind of extraction: plain setup +30.2 at SS and hold +1.3 at FF; crosstalk setup -71.5 at SS (224 endpoints) and hold -17.6 at SS and -13.5 at FF (504 endpoints); its noise cures would add 5579 cells on 4888 nets and resize 729 drivers
r27,bme_chain,routed,24,732f6bc,22395,,58.8,+27.6,0,+7.9,0,0,,18 clusters of 16 spares (288; 36 flops) on an 18 um lattice; worst cell 16.9 um from a cluster; ECO stage changed nothing; every later build gave the same final DEF
s26,bme_chain,signoff,24,732f6bc,22395,,58.8,+32.0,0,+7.6,0,0,4239,whole run with --record on r27: SIGNOFF PASS; its GDS was later written again by another build
r28,bme_top,routed,24,e3a5b2c,,,,+35.9,0,+0.8,,,,spares on a 22 um lattice in clusters of 15 (1080); worst cell 24.0 um from a cluster; flow's final report
r29,bme_top,routed,24,732f6bc,,,,+22.6,0,-3.8,,,,lattice of 20 um (1245 spares); hold miss on a bus stage 0 input at FF; flow's final report
r30,bme_top,routed,24,07547ac,,,,+18.3,0,+3.7,,,,clusters for row space out of reach (1350 spares); ECO hold margin 5 ps; ECO stage figures
s27,bme_top,signoff,24,07547ac,38452,,,+17.5,0,+4.3,,,6831,whole run on r30: SIGNOFF FAIL: port skew 47.3 ps on bus stage 0 (tree one level deeper with spare flops as sinks) and levels (partition GDS written again)
s28,bme_chain,signoff,24,a92ac1f,22395,,58.8,+32.0,0,+7.6,0,0,4239,whole run with --record on r27's final DEF as it stands with its GDS: SIGNOFF PASS
r31,bme_top,routed,24,a92ac1f,,,,+37.8,0,+0.2,,,,spare flops hung on leaves after the tree; reach samples in every piece of a row (1560 spares); worst cell 17.3 um from a cluster
r32,bme_top,routed,24,a92ac1f,,,,+37.8,0,+4.6,,,,second hold round under a 2 ps floor in the ECO stage
r33,bme_top,routed,24,4040a2c,,,,+36.7,0,+4.9,,,,bus nets at double spacing and one ECO round under the crosstalk estimate: crosstalk setup -116.1 to -82.6 ps and hold -9.5 to -3.1 ps
r34,bme_top,routed,24,4040a2c,,,,+36.7,0,+4.4,,,,scan flops free to size and two crosstalk rounds: crosstalk setup -82.5 and hold -0.4 ps; no scan flop sized so the change was taken back
r35,bme_top,routed,24,4040a2c,,,54.0,+36.7,0,+4.4,,,,rounds logged (plain 1302 added; crosstalk 395 added); routed utilization 54.02% of the own area
r36,bme_top,routed,24,d802549,,,53.8,+27.3,0,+4.8,,,,no AND or OR in the mix (1352 spares); crosstalk setup -82.7 and hold +0.1 ps
s29,bme_top,signoff,24,d802549,,,53.8,,,,,,,whole run on r36 stopped after two failed checks: clock slew 99.5 ps at TT on far spare flops hung on leaves and 394 ps data slew on one net
r37,bme_top,routed,24,70dd205,,,54.1,+40.0,0,+2.6,,,,far spare flops on the tree and slew repair to 20% in every ECO round; crosstalk setup -2.0 and hold -0.1 ps; utilization over
r38,bme_top,routed,24,70dd205,,,54.1,+29.0,0,+2.8,,,,slew repair to 10%; crosstalk setup -52.7 and hold +0.2 ps; utilization over
r39,bme_top,routed,24,70dd205,38452,,53.8,+39.9,0,+4.7,,,6827,clusters of ten with one flop (1040 spares; 104 flops); crosstalk setup -177.2 to -11.4 and hold -16.7 to +0.1 ps
s30,bme_top,signoff,24,70dd205,38452,,53.8,+40.1,0,+3.8,0,0,6827,whole run with --record on r39: SIGNOFF FAIL on port skew alone (42.1 ps against 40.7 on bus stage 0); power 86.7 of 94 mW
x02,bme_top,crosstalk estimate,24,70dd205,,,,-11.4,,+0.1,,,,layout tool's crosstalk estimate of r39: setup -11.4 at SS (8 endpoints); hold +5.3 at SS and +0.1 at FF; its noise cures would add 5318 cells
r40,bme_top,routed,24,e59e07b,,,54.2,+41.4,0,+4.2,,,,bus leaves lead by 35 ps at most: 1 of 30 moved; crosstalk rounds added 1163 cells; utilization over
r41,bme_top,routed,24,75fe599,38452,,53.8,+40.2,0,+4.9,,,,bus leaves lead by 42 ps at most: 20 of 30 moved; crosstalk setup -194.0 to -19.8 and hold -17.0 to 0.0 ps; 1864 added 267 resized by the ECO stage
e02,bme_top,metal-only ECO,24,75fe599,,,,+2.8,0,+4.9,,,,change of eco/01-overrun-clear.patch on r41: 19 points; 25 spares (8 as another type); 65 nets routed again; proof EQUIVALENT; one NAND2 spare 25.6 um from its aim
s32,bme_top,signoff,24,b483542,,,,+3.0,0,+4.9,,,,partial run of signoff/bme_top.eco.toml on e02 (--only frozen equiv slack): all three pass; frozen 0 added 0 removed 0 resized 0 moved 65 nets rerouted; SIGNOFF PARTIAL
s31,bme_top,signoff,24,75fe599,38452,,53.8,+40.9,0,+4.9,0,0,6838,whole run with --record on r41: SIGNOFF FAIL on port skew alone (43.8 ps against 40.7 on bus stage 0; 62 of 1223 port registers); goals 6837.8 of 7500 um2 cells and 86.8 of 94 mW; every other check passes
f10,flat,own checks,24,7fdcd88,,151202,,+2.8,0,+4.9,,,,changed top e02 on s32 with the chain's s28 (copy of the build): lanes SLVT 10.6% scan of ten chains floorplan and spares (1015 free) pass; flat fails core_clk spread in every mode and corner (265.1 ps func SS) as r41 on s31 does (264.8 ps)
h06,handoff,handoff check,24,7fdcd88,,,,+3.0,0,+4.9,,,,hand-off of r27 and e02 with HANDOFF_TOP=eco against s28 and s32 (copy of the build): both folders complete with the ECO's files and manifest; 11 of 12 equal to sign-off; bme_top shift FF hold +1.349 against +4.879 on a lane_data path that sign-off leaves untimed
r42,bme_top,routed,24,,,,,+26.4,0,-20.5,,,,working tree after 64dd7be: port skew trim on extracted wires (8 stage 0 leaves BUFx6f to BUFx4; worst lead 44.6 to 35.0 ps); second crosstalk round added 1110 cells of which 1104 slew buffers
r43,bme_top,routed,24,,,,54.3,+46.9,0,+5.1,,,,working tree: crosstalk rounds without slew repair and a last plain round; setup repair under crosstalk added 1370 buffers; utilization over
r44,bme_top,routed,24,43dc22d,38452,,53.9,+42.0,0,+5.2,,,,crosstalk rounds by sizing alone; port skew 34.5 ps on the stage's timer; crosstalk setup -8.8 and hold -30.4 ps by the stage's reading
s33,bme_top,signoff,24,43dc22d,38452,,53.9,+42.5,0,+4.7,0,0,6872,whole run with --record on r44: SIGNOFF PASS; port skew 34.6 ps; goals 6871.8 of 7500 um2 and 87.0 of 94 mW
x03,bme_top,crosstalk estimate,24,43dc22d,,,,,,,,,,crosstalk measurement of r44 stopped in its first cure trial (RSZ-3003 on a kept driver); no figures
r45,bme_top,routed,24,45c2405,38452,,53.9,+45.2,0,+4.1,,,,base of release 1.2: far spare flops moved to leaves nearer the mean (11 of 31); partition leaves BUFx12f; SRAM and divider taps trimmed on extracted wires (3 taps); identical final DEF in a second folder
s34,bme_top,signoff,24,45c2405,38452,,53.9,+46.0,0,+4.1,0,0,6874,whole run with --record on r45: SIGNOFF PASS; port skew 32.7 ps; clock slew 46.2 ps at TT; IR 0.66% and 0.77%; goals 6874.4 of 7500 um2 and 87.0 of 94 mW
x04,bme_top,crosstalk estimate,24,1872fc6,,,,-61.2,,-4.4,,,,layout tool's crosstalk estimate of r45: setup -61.2 at SS (121 endpoints); hold -0.5 at SS and -4.4 at FF (197 endpoints of bus stage 0); its noise cures would add 5254 cells; double spacing cures the worst net
f11,flat,own checks,24,45c2405,,,,+32.0,0,+4.1,,,,base r27 and r45 on s28 and s34: flat timing in both modes at SS and FF (core_clk spread 77.0 ps func SS and 93.1 ps shift SS; insertion 363.4 ps); lanes; SLVT 11.5%; scan of ten chains; floorplan 58.8% and 53.9%; spares: all pass
e04,bme_top,metal-only ECO,24,45c2405,,,,-38.0,0,+1.9,,,,change of eco/01-overrun-clear.patch on r45: 19 points; 30 spares; 81 nets routed again; proof EQUIVALENT; setup missed through a weak base inverter loaded by the patch (e03 on r44 and e07 alike)
e12,bme_top,metal-only ECO,24,a24f64f,,,,+11.7,0,+1.7,,3,,change on r45 with the patch ranked by its own slack and ten weak base inverters and buffers copied on spares: 19 points; 39 spares; 90 nets routed again; 0 findings; proof EQUIVALENT; the router had left 3 violations that the stage did not check (e05 to e11 in runs/eco_metal.rst)
f12,flat,own checks,24,a24f64f,,,,+11.7,0,+4.0,,,,changed top e12 on s35 with the chain's s28: flat timing in both modes at SS and FF (spread 76.9 ps func SS and 93.0 ps shift SS); lanes; SLVT 11.5%; scan of ten chains; floorplan; spares (39 in use and 1001 free): all pass
s35,bme_top,signoff,24,a24f64f,,,,+11.7,0,,,3,,whole run with --record of signoff/bme_top.eco.toml on e12: routing failed on 3 end-of-line violations between two changed nets at an AO22 spare's B1 and B2 pins; stopped after that check with every earlier check passed; not recorded
e20,bme_top,metal-only ECO,24,e09010c,,,,+10.6,0,+1.8,,0,,change of release 1.2 on r45: route clean in the fourth attempt after a pin swap and a tied input left the same violations and spare_c84_6 was left out; 39 spares; 87 nets routed again; one gate 25.1 um from its spare; proof EQUIVALENT (e13 to e19 in runs/eco_metal.rst)
f13,flat,own checks,24,e09010c,,,,+10.6,0,+4.1,,,,changed top e20 on s36 with the chain's s28: flat timing in both modes at SS and FF (spread 76.9 ps func SS and 93.0 ps shift SS); lanes; SLVT 11.5%; scan of ten chains; floorplan; spares (39 in use and 1001 free): all pass
s36,bme_top,signoff,24,e09010c,38452,,53.9,+10.7,0,+4.1,0,0,6874,whole run with --record of signoff/bme_top.eco.toml on e20: SIGNOFF PASS; frozen 0 added 0 removed 0 resized 0 moved and 87 nets routed again on the base layers clock tree pins outline ports and M8 M9 V7 V8; mutants 30 of 30 and 18 of 20; goals 6874.4 of 7500 um2 and 87.0 of 94 mW
h07,handoff,handoff check,24,554a467,,,,+10.7,0,+4.1,,,,hand-off of r27 and e20 with HANDOFF_TOP=eco against s28 and s36: both folders complete with both spare inventories the change list the slacks before and after and base commit 45c2405; 12 of 12 equal to sign-off
i01,bme_top,inserted cells,24,554cce8,38452,,,,,,,,,base r45 by make record-spare-hold-cells: 6402 cells added by the layout (goal 12000); 399 hold cells spare at every corner (goal 200: missed); bus group 2627 cells of which 1042 hold cells (goal 2052: missed); spares counted apart
z03,release,make signoff,24,c42dfff,,,,,,,,,,release 1.2 attempt in a worktree with no lock beside it: the partition's whole run gave SIGNOFF PASS with the lock check N/A; stopped there
z04,release,make signoff,24,c42dfff,,,,,,,,,,release 1.2 attempt beside the lock: layouts with the same final DEF as z03; three whole runs SIGNOFF PASS with runs/signoff.csv unchanged; own checks pass; hand-off step failed (make handoff checks-handoff as one call ran the check beside the build under make -j3); stopped in the partition's release run
h08,handoff,handoff check,24,c42dfff,,,,+10.7,0,+4.1,,,,z04's build: make handoff HANDOFF_TOP=eco then make checks-handoff HANDOFF_TOP=eco run by hand after z04 stopped: 12 of 12 equal to sign-off; not part of a release
x05,bme_top,crosstalk estimate,24,c42dfff,,,,-61.2,,-4.4,,,,layout tool's crosstalk estimate of the base top in z04's build (final DEF equal to z05's r47): every figure equal to x04 on r45 (setup -61.17 at SS on 121 endpoints; hold -0.45 at SS and -4.37 at FF on 197 endpoints; noise cures 5254 cells)
r46,bme_chain,routed,24,2dabdfa,22395,,58.8,,,,0,0,,z05: partition from RTL to GDS and routed views; final DEF sha256 a7119cb6 equal to z03 and z04
r47,bme_top,routed,24,2dabdfa,38452,,53.9,,,,0,0,,z05: base top from RTL to GDS; final DEF sha256 d2c9ee4c equal to z03 and z04
e21,bme_top,metal-only ECO,24,2dabdfa,,,,,,,,0,,z05: change of eco/01-overrun-clear.patch on r47 as in e20: 19 points; 39 spares; 87 nets routed again; one gate 25.1 um from its spare; proof EQUIVALENT; final DEF sha256 241a0685 equal to z03 and z04
s38,bme_chain,signoff,24,2dabdfa,22395,,58.8,+32.0,0,+7.6,0,0,4239,z05: whole run with --record on r46: SIGNOFF PASS; runs/signoff.csv unchanged
s39,bme_top,signoff,24,2dabdfa,38452,,53.9,+46.0,0,+4.1,0,0,6874,z05: whole run with --record on r47: SIGNOFF PASS; runs/signoff.csv unchanged; goals 6874.4 of 7500 um2 and 87.0 of 94 mW
s40,bme_top,signoff,24,2dabdfa,37942,,53.9,+10.7,0,+4.1,0,0,6874,z05: whole run with --record of signoff/bme_top.eco.toml on e21: SIGNOFF PASS; frozen 0 added 0 removed 0 resized 0 moved and 87 nets routed again; mutants 30 of 30 and 18 of 20; runs/signoff.csv unchanged
f14,flat,own checks,24,2dabdfa,,,,+32.0,0,+4.1,,,,z05: base r46 and r47 on s38 and s39: flat timing in both modes at SS and FF (spread 77.0 ps func SS and 93.1 ps shift SS); lanes; SLVT 11.5%; scan of ten chains; floorplan 58.8% and 53.9%; spares: all pass
f15,flat,own checks,24,2dabdfa,,,,+10.6,0,+4.1,,,,z05: changed top e21 on s40 with the partition's s38: flat timing in both modes at SS and FF (spread 76.9 ps func SS and 93.0 ps shift SS); lanes; SLVT 11.5%; scan of ten chains; floorplan; spares (39 in use and 1001 free): all pass
h09,handoff,handoff check,24,2dabdfa,,,,+10.7,0,+4.1,,,,z05: hand-off of r46 and e21 with HANDOFF_TOP=eco against s38 and s40: manifest names z05 and 2dabdfa for every file; both spare inventories; change list; slacks before and after; base commit 45c2405; no kit file; 12 of 12 equal to sign-off
s41,bme_chain,signoff,24,2dabdfa,22395,,58.8,+32.0,0,+7.6,0,0,4239,z05: release run on r46 after s38: SIGNOFF PASS with every release bar; lock compared; record 17 of 17
s42,bme_top,signoff,24,2dabdfa,37942,,53.9,+10.7,0,+4.1,0,0,6874,z05: release run of signoff/bme_top.eco.toml on e21 after s40: SIGNOFF PASS with every release bar; frozen 0 0 0 0 and 87 nets routed again; record 17 of 17
z05,release,make signoff,24,2dabdfa,,,,,,,,,,release 1.2 from an empty build folder beside the lock: r46 r47 e21 s38 s39 s40 f14 f15 h09 s41 s42 all pass; runs/signoff.csv unchanged; exit 0 after 141 min
k01,bme_top,crosstalk cure trial,24,545d41b+,,,,-54.6,,-4.6,,,,cure stage script on r47's ECO database: spacing alone on 341 nets in 3 rounds; setup under the crosstalk estimate -61.2 to -54.6 at SS; plain setup 45.3 to 44.1 (runs/crosstalk_cure.rst)
k02,bme_top,crosstalk cure trial,24,545d41b+,,,,-55.5,,,,,,drivers one step up or spacing; 3 rounds; hold round at 2 ps: stopped in the hold round; which counted the bus spans after the ECO stage's hold cells (a fault of the stage script)
k03,bme_top,crosstalk cure trial,24,545d41b+,,,,-58.3,,-13.8,,,,as k02 with that count taken out: 246 added and 534 resized (+28.1 um2); hold under the estimate -4.4 to -13.8 at FF; plain setup 17.8 and hold -0.0; stopped on plain timing
k04,bme_top,crosstalk cure trial,24,545d41b+,,,,-16.7,,-4.7,,,,arc and wire apart; three paths an endpoint; 4 rounds; margin 5 ps; no hold round: 288 resized (+5.4 um2); 131 nets spaced; plain unchanged (45.2 and 1.9 in a session of its own)
r48,bme_top,routed,24,545d41b+,,,53.9,+37.4,0,+3.5,0,0,,AND2 for the second inverter of the top's spare mix; cure stage at margin 5 ps and 6 rounds: the estimate -1.5 after the ECO stage and -8.1 after the cure (rounds between -21.2 and +0.7); 79 resized; 44 spaced
k05,bme_top,crosstalk cure trial,24,545d41b+,,,,+0.2,,+1.0,,,,r48's ECO database; margin 0 ps and hold round at 1 ps: setup under the estimate +0.2 at SS and hold +1.0 at FF; 9 added and 57 resized (+2.3 um2); 4 nets spaced
k06,bme_top,crosstalk cure trial,24,545d41b+,,,,+0.5,,-0.0,,,,r48's ECO database; margin 0 ps; no hold round: 7 resized (+0.2 um2); 4 nets spaced
r49,bme_top,routed,24,545d41b+,,,53.9,,,,0,0,,r48 rebuilt with k05's settings: the cure's database equal to k05's; utilization 53.9%
x06,bme_top,crosstalk estimate,24,545d41b+,,,,+0.2,,+1.0,,,,crosstalk measurement of r49: setup +0.18 at SS and hold +1.04 at FF under the estimate; no endpoint fails
e22,bme_top,metal-only ECO,24,545d41b+,,,,,,,,,,change of function on r49: two gates 28.5 and 29.9 um from their spares; the route check stopped on an unread 'Corner Spacing' line
e23,bme_top,metal-only ECO,24,545d41b+,,,,-69.1,,+4.5,,0,,r49 with the patch trading spares to bring gates into reach: 0 findings; setup -69.1 on the stage's timer; proof EQUIVALENT; not kept
e24,bme_top,metal-only ECO,24,545d41b+,,,,-6.5,,+4.5,,0,,r49 without trades: 3 gates 26.2 to 28.5 um from their spares; setup -6.5; proof EQUIVALENT
e25,bme_top,metal-only ECO,24,545d41b+,,,,-62.4,,+4.5,,0,,r49 with trades only with gates of no less slack: 2 findings; setup -62.4; proof EQUIVALENT; not kept
k07,bme_top,crosstalk cure trial,24,545d41b+,,,,-27.5,,-15.0,,,,r47's ECO database with k05's settings: the hold round took the 197 bus stage 0 inputs from -4.4 to -15.0 under the estimate and plain hold to -1.8; stopped on plain timing
r50,bme_top,routed,24,545d41b+,,,,+42.6,0,+2.4,0,0,,release 1.2's mix and placement (r47) with the cure at margin 0 ps and no hold round: the estimate -61.2 to -26.6 at SS and -4.9 at FF; 240 resized (+4.7 um2); 94 spaced
e26,bme_top,metal-only ECO,24,545d41b+,,,,-11.6,,+2.0,,0,,change of function on r50: 0 findings; setup -11.6 at u_seq.overrun_count[9]; proof EQUIVALENT
x07,bme_top,crosstalk estimate,24,545d41b+,,,,,,,,,,crosstalk measurement of r50 stopped: 205 failing paths read at FF min against 206 counted (a slack printed 0.000 with VIOLATED)
e27,bme_top,metal-only ECO,24,545d41b+,,,,-6.5,,+4.5,,0,,r49 with trades bounded to 10 um of weighted wire: none taken; as e24
r51,bme_top,routed,24,4840889,,,53.8,+29.2,0,+5.2,0,0,,AND2 for the second inverter and OAI21 for the OA21; cure at margin 0 with hold round at 1 ps: the estimate -66.6 to +0.05 at SS and +1.10 at FF; 24 added and 341 resized (+9.1 um2); 318 spaced; utilization 53.8%; worst spare distance 16.98 um
x08,bme_top,crosstalk estimate,24,4840889,,,,+0.05,,+1.10,,,,crosstalk measurement of r51: setup +0.05 at SS and hold +1.10 at FF under the estimate; no endpoint failing; the aim -166.0 and -46.2; noise cures 5334 cells (off)
e28,bme_top,metal-only ECO,24,4840889,,,,+18.2,,+4.7,,0,,change of function on r51: 34 spares; 81 nets routed again; route clean in the second attempt after a pin trade at cluster 81; one AO21 25.0 um from its spare; proof EQUIVALENT
s43,bme_top,signoff,24,4840889,,,53.8,+32.2,0,+4.7,0,0,,whole run with --record on r51: FAIL on the port skew of core_clk in func mode at SS (43.3 ps against 40.7 on u_bus_stage0.out_data[223]; 51 of 1223 port registers over); the 24 other checks it reached passed; stopped; runs/signoff.csv unchanged
x09,bme_top,crosstalk estimate,24,f663da1,,,,-26.6,,-4.9,,,,crosstalk measurement of r50 with the mended count and trial rule: -26.57 at SS and -4.85 at FF; the cure stage's own figures
r52,bme_top,routed,24,9084492-,,,,+24.8,0,+5.2,0,0,,r51's ECO database with the cure stage's port skew repair: no leaf could be resized (BUFx8 leaves outside the drive list; fresh reading 43.2 ps); cure rounds ended at -13.1 ps
e29,bme_top,metal-only ECO,24,9084492-,,,,+19.0,,+4.9,,0,,change of function on r52: 34 spares; one AO21 25.0 um from its spare; proof EQUIVALENT
r53,bme_top,routed,24,9084492,,,,,0,,0,0,,BUFx8 among the port skew drives; port skew repaired on the cure stage's fresh reading: ECO stage took 8 leaves down; fresh reading 39.3 ps; the estimate -63.9 to -14.0 at SS and +1.1 at FF; 11 added and 348 resized (+8.3 um2); 320 spaced
e30,bme_top,metal-only ECO,24,9084492,,,,+18.6,,+4.8,,0,,change of function on r53: 19 points; 34 spares; 81 nets routed again; one AO21 25.0 um from its spare; proof EQUIVALENT
x10,bme_top,crosstalk estimate,24,9084492,,,,-14.0,,+1.1,,,,crosstalk measurement of r53: setup -14.01 at SS on 4 endpoints of u_cov.product; hold +1.13 at FF; equal to the cure stage's figures
s45,bme_top,signoff,24,9084492,38452,,53.8,+27.5,0,+4.8,0,0,6828,whole run with --record on r53: SIGNOFF PASS; port skew 39.4 ps against 40.7 (README target 35 missed); cell area 6827.9 um2; power 86.7 mW; rewrote the base top's rows of runs/signoff.csv
f16,flat,own checks,24,9084492,,,,+27.6,0,+4.8,,,,candidate base r53 on s45 with the partition's s38: flat timing in both modes at SS and FF (spread 82.2 ps func SS and 97.7 ps shift SS; insertion 364.5 ps; axi_clk 508.1 ps); lanes; SLVT 10.3%; scan of ten chains; floorplan 58.8% and 53.8%; spares 16.98 um: all pass
s46,bme_top,signoff,24,9084492,37942,,53.8,+21.2,0,+4.8,0,0,6828,whole run with --record of signoff/bme_top.eco.toml on e30: SIGNOFF PASS; frozen 0 added 0 removed 0 resized 0 moved and 81 nets routed again; mutants 30 of 30 and 18 of 20; rewrote the changed top's rows of runs/signoff.csv
f17,flat,own checks,24,9084492,,,,+18.6,0,+4.8,,,,changed top e30 of the candidate base on s46 with the partition's s38: flat timing in both modes at SS and FF (func setup +18.6 and spread 82.2 ps; shift spread 97.7 ps); lanes; SLVT 10.3%; scan of ten chains; floorplan; spares (34 in use and 1006 free; 16.98 um): all pass
b01,bme_top,bench,24,dcd25c4,,,,,,,,,,the bench with the five new cases on the RTL before the repairs (make bench-before): backpressure iq skew pause core_reset all_resets fail and the other five pass
b02,bme_top,bench,24,dcd25c4,,,,,,,,,,the same from all ones: every run fails the power-up check
b03,bme_top,bench,24,0a8ffdd,,,,,,,,,,the bench on the repaired RTL: all 11 runs pass from the default start and all ones and three random starts and in four states; 21.5 s together; iq prints latest 16 and first 17 for SHIFTS and WINDOW
r54,bme_chain,routed,24,0a8ffdd,22395,,58.8,+27.6,0,+7.9,0,0,4239,partition rebuilt on this machine from unchanged sources
r55,bme_top,routed,24,0a8ffdd,38967,,54.0,+28.9,0,+1.5,0,0,6888,top from the repaired RTL; crosstalk cure port skew target 37 ps; utilization 53.995%
s47,bme_chain,signoff,24,0a8ffdd,22395,,58.8,+32.0,0,+7.6,0,0,4239,whole run with --record on r54: SIGNOFF PASS; mutants 30 of 30 and 17 of 20
s48,bme_top,signoff,24,0a8ffdd,38955,,54.0,+33.1,0,+0.9,0,0,6888,whole run with --record on r55: SIGNOFF PASS; port skew 35.1 ps (plan 35 ps missed by 0.1); 87.0 mW; mutants 30 of 30 and 17 of 20 (survivors 90 94 95)
f18,flat,own checks,24,0a8ffdd,,,,+32.0,0,+0.5,,,,own checks on r55 with s47 and s48: flat timing (spread 90.3 ps); lanes; SLVT; scan of ten chains; floorplan 58.8% and 53.995%; spares 16.33 um: all pass
r56,bme_top,routed,24,e0b9f41,38967,,54.0,+28.9,0,+2.3,0,0,6890,r55 with the crosstalk cure stage run again at a 33 ps port skew target: 7 leaves down in drive; crosstalk estimate setup -52.9 at SS and hold -9.6 at FF after the cure
q01,bme_top,signoff,24,e0b9f41,,,,+33.1,0,+1.8,,,,--only slack clocks electrical on r56: pass; port skew 32.9 ps
z06,both,release procedure,24,e0b9f41,,,,,,,,,,make signoff from an empty build in a clean clone: layouts equal r54 and r56; s49 s50 SIGNOFF PASS; f19 all own checks pass but floorplan (top 54.0003%); h10 12 of 12; release runs s51 and s52 SIGNOFF PASS; exit 1 on the own checks
s49,bme_chain,signoff,24,e0b9f41,22395,,58.8,+32.0,0,+7.6,0,0,4239,whole run with --record in z06: SIGNOFF PASS
s50,bme_top,signoff,24,e0b9f41,38955,,54.0,+33.1,0,+1.8,0,0,6890,whole run with --record in z06: SIGNOFF PASS; port skew 32.9 ps; 87.0 mW; IR 0.66% and 0.84%; mutants 30 of 30 and 17 of 20
f19,flat,own checks,24,e0b9f41,,,,+32.0,0,+1.2,,,,own checks in z06 on s49 and s50: flat timing (spread 87.4 ps); lanes; SLVT 10.1%; scan of ten chains; spares 16.87 and 16.33 um pass; floorplan FAIL (top 54.0003% against 53 within 1)
h10,both,hand-off,24,e0b9f41,,,,,,,,,,hand-off of the partition and the top in z06 and its check: 12 of 12
s51,bme_chain,signoff,24,e0b9f41,22395,,58.8,+32.0,0,+7.6,0,0,4239,release run in z06: SIGNOFF PASS with the recorded figures compared
s52,bme_top,signoff,24,e0b9f41,38955,,54.0,+33.1,0,+1.8,0,0,6890,release run in z06: SIGNOFF PASS with the recorded figures compared
r57,bme_top,routed,24,d29d1e1,38967,,53.97,+28.9,0,+5.6,0,0,6881,r56's ECO database with the crosstalk cure stage padding plain hold to 5 ps: 7 cells added and 278 resized (+4.68 um2) in place of 88 and 359 (+13.06 um2); plain hold +5.44 ps at FF; the estimate -52.7 setup SS and -7.9 hold FF; the same DEF again in z07
r58,bme_top,crosstalk cure stage,24,d29d1e1,38967,,,,,,,,,the same with plain hold padded to 8 ps: 49 cells added and 282 resized (+7.96 um2); plain hold +5.91 ps at FF; not carried further
z07,both,release procedure,24,d29d1e1,,,,,,,,,,make signoff from an empty build in a clean clone: layouts equal r54 and r57; s53 s54 SIGNOFF PASS; f20 all own checks pass; h11 12 of 12; s55 s56 SIGNOFF PASS; make signoff passed every step
s53,bme_chain,signoff,24,d29d1e1,22395,,58.8,+32.0,0,+7.6,0,0,4239,whole run with --record in z07: SIGNOFF PASS
s54,bme_top,signoff,24,d29d1e1,38955,,53.97,+33.1,0,+4.9,0,0,6881,whole run with --record in z07: SIGNOFF PASS; port skew 32.8 ps; 86.9 mW; IR 0.66% and 0.84%; mutants 30 of 30 and 17 of 20; hold at bus_in_data[415]
f20,flat,own checks,24,d29d1e1,,,,+32.0,0,+4.6,,,,own checks in z07 on s53 and s54: flat timing (func SS hold +12.1 and FF +5.4; spread 87.1 ps); lanes; SLVT 10.1%; scan of ten chains; floorplan 58.8% and 53.97%; spares 16.87 and 16.33 um: all pass
h11,both,hand-off,24,d29d1e1,,,,,,,,,,hand-off of the partition and the top in z07 and its check: 12 of 12
s55,bme_chain,signoff,24,d29d1e1,22395,,58.8,+32.0,0,+7.6,0,0,4239,release run in z07: SIGNOFF PASS with the recorded figures compared (17 of 17)
s56,bme_top,signoff,24,d29d1e1,38955,,53.97,+33.1,0,+4.9,0,0,6881,release run in z07: SIGNOFF PASS with the recorded figures compared (17 of 17)
q02,both,signoff,24,9ed6547,,,,,,,,,,--only lock of both levels in the working tree: pass
i02,bme_top,inserted cells,24,d29d1e1,,,,,,,,,,make record-spare-hold-cells on r57 of z07: 5935 cells added; 1630 hold cells of which 201 (16.1 um2) only before endpoints that meet hold at FF and SS without them; bus group 2360
b04,bme_top,bench,24,eb8e7ad,,,,,,,,,,make bench-survivor SURVIVOR=top94: all 11 runs pass on the copy with the top's mutant 94 (23 s)
b05,bme_top,bench,24,eb8e7ad,,,,,,,,,,bench-survivor on a scratch copy with a mutant that starts the window count at 2: all 11 runs fail and the target exits 1
p01,bme_chain,mutant proof,24,eb8e7ad,,,,,,,,,,proof-top94-any-window: NOT-EQUIVALENT with WINDOW free (tap_data[17]); 62 s; exit 1 as expected
p02,bme_chain,mutant proof,24,eb8e7ad,,,,,,,,,,proof-top94 with WINDOW loaded at markers and the spacing rule: INCONCLUSIVE after 1387 s (budget 1800 s)
p03,bme_chain,mutant proof,24,eb8e7ad,,,,,,,,,,proof-top94-ctrl on the decimator and window control alone: INCONCLUSIVE after 1126 s
m01,bme_top,bench probe,24,958d6cf,,,,,,,,,,pause run on a bench copy printing marker times: lags 11.95 (10 ns) 22.31 (20 ns) and 30.04 samples (30 ns); widest skew 2.65 samples (runs/top_repairs.rst section 3)
m02,bme_top,bench probe,24,958d6cf,,,,,,,,,,3000 single pauses at random lanes phases and leads (lags 10.5 to 33.3 samples): no lane flag up to a lag of 16.65; OVERFLOW at once every time above 19.11; UNDERFLOW at once every time above 25.32 (runs/top_repairs.rst section 3)
h12,both,hand-off,24,9732b8e,,,,,,,,,,"make handoff HANDOFF_RUN=h12 in a clone of 9732b8e on z07's layouts and sign-off runs, with runs/signoff.csv changed: same files and hashes as h11; manifest names 9732b8e alone and run h12; with doc/spec.rst changed too it adds uncommitted changes"
p04,bme_chain,mutant proof,24,3f52a02,,,,,,,,,,formal-top94-ctrl: k-induction with lemmas proved (step 30; 20 s) (runs/mutant_formal.rst)
p05,bme_chain,mutant proof,24,3f52a02,,,,,,,,,,formal-top94: k-induction with lemmas proved under the window copy wrapper (step 30; 618 s)
p06,bme_chain,mutant proof,24,3f52a02,,,,,,,,,,formal-chain107: k-induction with lemmas proved with WINDOW in 64 to 2048 (step 38; 471 s)
p07,bme_chain,mutant proof,24,3f52a02,,,,,,,,,,formal-chain104: k-induction with lemmas proved on chain_core with free inputs (step 39; 276 s)
p08,bme_chain,mutant proof,24,3f52a02,,,,,,,,,,formal-top90-ready-read: k-induction with lemmas proved with taps read only while tap_ready is high (step 35; 642 s)
p09,bme_chain,mutant proof,24,3f52a02,,,,,,,,,,formal-top94-any-window: difference at tap_data in step 39 of the base case; 21 s; exit 0 as expected
s57,bme_chain,signoff,24,f0108b0,22395,,58.8,+32.0,0,+7.6,0,0,4239,whole run with --record in z08: SIGNOFF PASS; excerpts equal s53's; runs/signoff.csv unchanged
s58,bme_top,signoff,24,f0108b0,38955,,53.97,+33.1,0,+4.9,0,0,6881,whole run with --record in z08: SIGNOFF PASS; excerpts equal s54's; runs/signoff.csv unchanged
f21,flat,own checks,24,f0108b0,,,,+32.0,0,+4.6,,,,own checks in z08 on s57 and s58: all pass; flat and lane reports equal f20's but for the build path
h13,both,hand-off,24,f0108b0,,,,,,,,,,hand-off in z08 and its check: 12 of 12; manifest names f0108b0 and z08 in every row; files equal h11's but for dates and build paths (GDS equal in content)
s59,bme_chain,signoff,24,f0108b0,22395,,58.8,+32.0,0,+7.6,0,0,4239,release run in z08: SIGNOFF PASS (27 checks)
s60,bme_top,signoff,24,f0108b0,38955,,53.97,+33.1,0,+4.9,0,0,6881,release run in z08: SIGNOFF PASS with the recorded figures compared (17 of 17)
z08,both,release procedure,24,f0108b0,,,,,,,,,,make signoff HANDOFF_RUN=z08 from an empty build in a clean clone (2 h 37 min): layouts equal r54 and r57; s57 s58 SIGNOFF PASS; f21 all pass; h13 12 of 12 with a manifest naming f0108b0 and z08; s59 s60 SIGNOFF PASS (runs/release_z08.rst)
