run,commit,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,note
002,2080b01,3_4_detail,-21.2,-34.3,,,,9121.7,before: read word to read data crossing; 412 registers cloned; 27 array and solver registers over 32 sinks
002,1e5d32a,3_4_detail,56.4,0.0,,,,,flat read table; clone stage unchanged; 398 registers cloned; 19 array and solver registers over 32 sinks
002,bbf8c74,3_1_place,-25.3,,,,,,global placement before cloning; clk worst u_solver.u_datapath_y.fail_flag
002,bbf8c74,3_2_clone,64.4,0.0,,,,,407 registers cloned (28 for timing); 0 array and solver registers over 32 sinks
002,bbf8c74,3_4_detail,58.4,0.0,,,,9230.2,axi_clk +386.0 ps; largest sink count 32; reset arcs to AXI handshake outputs -164.3 ps (TNS -735.0) against a 1 ps budget
003,31d4730,3_4_detail,-163.3,-734.2,,,,9237.2,macros on the M4 grid 0.48 um apart; register paths +41.8 ps; misses are the five AXI reset arcs
003,31d4730,4_1_cts,-159.4,-738.2,10.0,,,,3071 hold buffers; macro clocks 35 to 41 ps ahead at fast
003,31d4730,5_1_global_route,-146.1,-683.5,8.9,0,,,568742 um; 1285 hold buffers
003,31d4730,5_2_detail_route,-142.3,-664.7,-2.5,,0,,extracted; 438968 um
003,31d4730,6_1_eco,-142.3,-664.7,8.3,0,0,9763.5,439438 um; 61791 cells; 57.76 % routed; SLVT 7.1 %; 32 sinks at most
003,31d4730,signoff,-138.7,-650.1,8.3,,0,9763.5,sign-off fails on slack (five AXI reset arcs only); ir VSS 102.12 %; rtl; record; VDD drop 2.76 %; 48.99 mW; DRC and LVS clean
004,50f6bbe,2_3_power_grid,,,,,,,544 M8 extensions across the macro columns; V8 arrays +417 on VDD and +529 on VSS; macro stacks unchanged
004,50f6bbe,4_1_cts,-159.4,-738.2,10.0,,,,3071 hold buffers; same as 003
004,50f6bbe,5_1_global_route,-146.1,-683.5,8.9,0,,,1230 hold buffers
004,50f6bbe,5_2_detail_route,-142.3,-664.7,-3.0,,0,,extracted; 438968 um
004,50f6bbe,6_1_eco,-142.3,-664.7,8.3,0,0,9763.7,439455 um; 61792 cells; 57.77 % routed; SLVT 7.1 %; 32 sinks at most
004,50f6bbe,signoff_ir,,,,,,,grid and ir only; VDD 1.81 %; VSS 2.61 % at the top capture buffer (102.12 % in 003)
004,50f6bbe,signoff,-138.7,-650.1,8.3,,0,9763.7,recorded; open on slack (five AXI reset arcs) and rtl only; 26 groups pass; IR VDD 1.81 % VSS 2.61 %; 48.99 mW; DRC and LVS clean
007,873322c,6_1_eco,43.9,0.0,8.6,0,0,9741.8,clean checkout; new reset bounds; 61492 cells; 57.69 % routed; SLVT 1.2 %; 32 sinks at most
007,9caa7f1,signoff,44.4,0.0,8.4,,0,9741.8,whole run; slack rows empty; open rtl (tool); record moved; IR VDD 1.81 % VSS 2.61 %; 49.07 mW
007,0b61a1f,signoff_slack,82.5,0.0,9.1,,,9748.3,setup repair to 80 ps without rebuilt cones; SLVT 7.5 %; 32 sinks at most
008,0b61a1f,6_1_eco,84.3,0.0,9.4,0,0,9748.3,release 1.0; two clean builds give the same DEF; 61580 cells; 57.71 % routed; SLVT 7.5 %; 32 sinks at most
008,6827c79,signoff,82.5,0.0,9.1,,0,9748.3,make signoff from a clean checkout: SIGNOFF OPEN; 28 pass; open rtl (tool); IR VDD 1.81 % VSS 2.61 %; 49.19 mW; --release SIGNOFF FAIL on rtl
009,f264676,4_1_cts,,,,,,,trial 4 from run 008's placement: hold ends under 10 ps at FF before repair 278 (2509 in run 008); scan inputs 7
009,f264676,signoff_slack,118.2,0.0,9.3,,,,trial 4: 755 hold buffers; 57376 cells; 48.89 mW; clock 4.026 mW; crossing hold at FF 12.3 and 20.2 ps
009,0124809,signoff,91.2,0.0,9.3,,0,9431.3,clean build: 57359 cells; 827 hold buffers; record and rtl open; 48.88 mW
010,c7f9b4a,4_1_cts,82.0,0.0,10.0,,,,764 hold buffers; chains along the tree; total gate onto the lane gate's net; 305 hold ends before repair (4 on scan inputs)
010,c7f9b4a,5_1_global_route,84.9,0.0,8.1,4,,,40 hold buffers; setup repair skipped at 82.0 ps
010,c7f9b4a,6_1_eco,97.9,0.0,10.1,,0,9427.3,release 1.1; 57385 cells; 826 hold buffers; 56.66 % routed; SLVT 9.0 %; 32 sinks at most
010,4f4cc4b,signoff,109.6,0.0,9.2,,0,9427.3,make signoff: SIGNOFF FAIL on record only (figures moved) and rtl open (tool); IR VDD 1.81 % VSS 2.61 %; 48.82 mW; clock 4.023 mW
010,c949a5d,signoff,109.6,0.0,9.2,,0,9427.3,--record: SIGNOFF OPEN; 27 pass; open rtl (tool)
010,c949a5d,signoff_release,109.6,0.0,9.2,,0,9427.3,--release: SIGNOFF FAIL on rtl only (tool); 28 pass
011,dab0ebd,signoff,96.1,0.0,6.1,,24,10320.6,iqe_l2 first build: east column flush; SIGNOFF FAIL on M8.S.5 (24) and VDD drop 3.36 %; bench resets miss (testbench); rtl open (tool)
011,4ceacab,signoff,102.7,0.0,4.7,,4292,10331.6,iqe_l2 second build: column 2.714 um in, narrow rows removed; drop VDD 1.78 % VSS 2.58 %; SIGNOFF FAIL on M4.W.3 (4292) from a reused via name
011,a1bcbf3,signoff,107.9,0.0,9.9,,0,10334.2,iqe_l2 third build: column 3.308 um in; SIGNOFF FAIL on record only (no row); open bench coverage mutants gatesim (testbench) and rtl (tool)
012,2b1c6a5,signoff,109.6,0.0,9.2,,0,9427.3,iqe make signoff: SIGNOFF OPEN; 28 pass; rtl open (tool); final DEF that of release 1.1 byte for byte
012,2b1c6a5,signoff,107.9,0.0,9.9,,0,10334.2,iqe_l2 make signoff: SIGNOFF FAIL on record only (no row); open bench coverage mutants gatesim (testbench) and rtl (tool); IR VDD 1.75 % VSS 2.58 %; 47.98 mW
012,d53f4f4,signoff,107.9,0.0,9.9,,0,10334.2,iqe_l2 --record: SIGNOFF OPEN; 24 pass
012,d53f4f4,signoff_release,107.9,0.0,9.9,,0,10334.2,iqe_l2 --release: SIGNOFF FAIL on bench coverage mutants gatesim (testbench) and rtl (tool); 25 pass
013,236d797,signoff,109.6,0.0,9.2,,0,9427.3,iqe make signoff: SIGNOFF OPEN; 28 pass; rtl open (tool); final DEF that of release 1.1 byte for byte; reset trials spaced from their checks
013,236d797,signoff,107.9,0.0,9.9,,0,10334.2,iqe_l2 make signoff: SIGNOFF OPEN; 29 pass; rtl open (tool); final DEF that of release 1.2 byte for byte; coverage 99.59/98.545 %; mutants 28/30 and 19/20
013,236d797,signoff_release,107.9,0.0,9.9,,0,10334.2,iqe_l2 --release: SIGNOFF FAIL on rtl (tool) alone; 29 pass
014,18d4298,signoff,107.7,0.0,6.6,,0,9601.0,iqe make signoff: SIGNOFF OPEN; 29 pass; rtl open (tool); 35 spare groups (840 cells) and 16 revision cells; 1252 hold buffers; supply pins M9 only
014,18d4298,signoff,101.3,0.0,4.5,,0,10445.7,iqe_l2 make signoff: SIGNOFF OPEN; 29 pass; rtl open (tool; outputs row added); 32 spare groups (768 cells); 1158 hold buffers; supply pins M9 only
014,18d4298,signoff_record,107.7,0.0,6.6,,0,9601.0,iqe --record: SIGNOFF OPEN; 28 pass
014,18d4298,signoff_record,101.3,0.0,4.5,,0,10445.7,iqe_l2 --record: SIGNOFF OPEN; 28 pass
014,18d4298,eco_drill,107.7,0.0,6.6,,0,9601.0,iqe revision drill 0x01 to 0x02: frozen slack equiv gatesim pass; 0 cells added; 2 nets rerouted; not released
014,18d4298,eco_drill,107.7,0.0,6.7,,0,9601.0,iqe spare drill (12 spares of group 21): structure frozen lvs slack equiv routing drc pass; 0 cells added; 16 nets rerouted; not released
014,18d4298,signoff_release,107.7,0.0,6.6,,0,9601.0,iqe --release: SIGNOFF FAIL on rtl (tool) alone; 29 pass
014,18d4298,signoff_release,101.3,0.0,4.5,,0,10445.7,iqe_l2 --release: SIGNOFF FAIL on rtl (tool) alone; 29 pass
015,4e5b6e0,signoff,87.9,0.0,7.8,,0,9640.0,iqe make signoff: SIGNOFF FAIL on record only (figures moved); 28 pass; rtl open (tool); 960 hold buffers; clk skew 17.2 ps; 49.44 mW
015,4e5b6e0,signoff,80.5,0.0,7.7,,0,10459.1,iqe_l2 make signoff: SIGNOFF FAIL on record only (figures moved); 28 pass; rtl open (tool); 944 hold buffers; clk skew 15.0 ps; 48.13 mW
015,4e5b6e0,signoff_record,87.9,0.0,7.8,,0,9640.0,iqe --record: SIGNOFF OPEN; 28 pass
015,4e5b6e0,signoff_record,80.5,0.0,7.7,,0,10459.1,iqe_l2 --record: SIGNOFF OPEN; 28 pass
015,4e5b6e0,eco_drill,87.9,0.0,7.8,,0,9640.0,iqe spare drill (12 spares of group 21): structure frozen drc (seed 1) pass; windows cover all 15 rerouted nets; 0 cells added; not released
015,4e5b6e0,eco_drill,87.9,0.0,7.8,,0,9640.0,iqe revision drill 0x01 to 0x02: frozen pass; slack and equiv stopped for memory; not released
015,4e5b6e0,signoff_release,87.9,0.0,7.8,,0,9640.0,iqe --release: SIGNOFF FAIL on rtl (tool) alone; 29 pass
015,4e5b6e0,signoff_release,80.5,0.0,7.7,,0,10459.1,iqe_l2 --release: SIGNOFF FAIL on rtl (tool) alone; 29 pass
016,1243805,trial,,,,,,,iqe: all three macro gates ICGx8DC on the clk pin; 3 root delay stages; 1067 hold buffers at the tree stage
016,1243805,trial,,,,,,,iqe: history chain reserve 0 and aim 50 ps at the tree stage; 1 root delay stage; 840 hold buffers at the tree stage
016,1243805,trial,,,,,,,both sizes: capture trunks driven by the ICGx4 alone; capture branches 15 to 20 ps later on extracted wires than estimated
016,e38787e,trial,107.1,0.0,9.9,,0,9502.9,iqe: BUFx12f behind the capture gates and size pairs in the trim; 890 hold buffers; clk skew 12.0 ps; 34.10 mW
016,e38787e,trial,99.3,0.0,7.7,,0,,iqe_l2: same flow; 1159 hold buffers; clk skew 28.1 ps; register data hold +8.12 ps; 30.33 mW
016,e38787e,trial,,,,,,,iqe_l2: gate joins judged by the register data ends' shortfall in sum; 1193 hold buffers at the tree stage against 992; dropped
016,7688580,trial,,,,,,,iqe_l2: tap and scan inputs repaired 1 ps beyond their budget in place of 2 ps; 1153 hold buffers; dropped
016,d1b114d,trial,96.4,0.0,9.4,,0,,iqe_l2: a late gate goes back to its own net after a join; 1060 hold buffers; clk skew 17.3 ps; kept
016,d1b114d,trial,,,,,,,both sizes: the shared net's driver resized after a join; no size came nearer the earlier arrival; dropped
016,222464b,trial,,,,,,,both sizes: crossings repaired at the ECO stage against 30 and 50 ps; windows 30.7 and 50.8 ps (iqe) and 30.9 and 49.9 ps (iqe_l2) for 909 and 1086 hold buffers; not in release 1.5
016,a1cf96a,signoff,107.1,0.0,9.9,,0,9502.9,iqe make signoff: SIGNOFF FAIL on record and rtl (s_axi_rresp[1] now named at one lane); 28 pass; 890 hold buffers; clk skew 12.0 ps; 34.10 mW
016,a1cf96a,signoff,96.4,0.0,9.4,,0,10379.2,iqe_l2 make signoff: SIGNOFF FAIL on record only; 28 pass; rtl open (tool); 1060 hold buffers; clk skew 17.3 ps; 30.31 mW
016,a1cf96a,signoff_record,107.1,0.0,9.9,,0,9502.9,iqe --record at 222464b: SIGNOFF OPEN; 28 pass
016,a1cf96a,signoff_record,96.4,0.0,9.4,,0,10379.2,iqe_l2 --record at 222464b: SIGNOFF OPEN; 28 pass
016,a1cf96a,signoff_release,107.1,0.0,9.9,,0,9502.9,iqe --release at d8d9f6e: SIGNOFF FAIL on rtl (tool) alone; 29 pass
016,a1cf96a,signoff_release,96.4,0.0,9.4,,0,10379.2,iqe_l2 --release at d8d9f6e: SIGNOFF FAIL on rtl (tool) alone; 29 pass
016,1562dd2,ci,,,,,,,.ci/run on a clean checkout with an empty HOME: pass in 18 min 45 s
016,d8d9f6e,ci,,,,,,,.ci/run on a clean checkout of the records commit with an empty HOME: pass in 19 min 10 s (a first run stopped on a full disk)
016,a1cf96a,eco_drill,107.1,0.0,9.9,,0,9502.9,iqe revision drill 0x01 to 0x02: frozen slack equiv routing lvs pass; 2 nets rerouted; DRC not run; not released
016,a1cf96a,eco_drill,107.1,0.0,9.9,,0,9502.9,iqe spare drill (12 spares of group 21): frozen slack equiv routing lvs pass; 15 nets rerouted; DRC seeds 1 2 6 found but not run; not released
016,a1cf96a,eco_drill,96.4,0.0,9.4,,0,10379.2,iqe_l2 revision drill 0x01 to 0x02: frozen slack equiv routing lvs pass; 2 nets rerouted; DRC not run; not released
017,32581f3,trial,-3.1,,,,,,iqe_1g2 trial: release 1.5 RTL through the tree stage at 833 ps; worst end the history gate enable; 240 ends under 80 ps
017,0f3ee2a,trial,44.1,,,,,,iqe_1g2 trial: history enable and address registered a cycle ahead; 221 ends under 80 ps; history macro inputs over 120 ps
017,3f981e9,trial,,,,,,,iqe and iqe_1g2: crossing window 32 and 50 ps from the tree stage on; every gate join refused; 1588 and 1560 hold buffers; dropped
017,99be067,trial,,,,,,,all levels: window at the ECO stage only; iqe clock tree check failed (history macro 60.7 ps ahead); 1391 hold buffers at iqe_l2 and 1141 at iqe_1g2
017,1aa8d24,trial,,,,,,,iqe: leaf of the history spine sized; history macros 59.7 to 59.9 ps ahead; 1258 hold buffers
017,bdd6e1a,trial,110.1,0.0,7.9,,0,,iqe: joined group gates sized at FF; 933 hold buffers; clk skew 19.4 ps; tap input hold +7.94 ps at sign-off
017,bdd6e1a,trial,98.9,0.0,8.1,,0,,iqe_l2: same flow; 1214 hold buffers; clk skew 31.0 ps; tap input hold +8.12 ps at sign-off
017,7b40b10,trial,,,,,,,iqe_1g2: history band 77 to 82 ps; trim took a stage off; history column 85.0 ps ahead routed; clock tree check failed
017,dd0a061,trial,41.6,0.0,9.1,,0,,iqe_1g2: history band 76 to 84 ps; 83.2 to 83.6 ps routed; 1141 hold buffers; clk skew 24.5 ps; 38.88 mW
017,d70165b,signoff,,,,,,,make signoff at the three levels side by side from a clean checkout: flow and the project's checks pass; the sign-off step ended by the out-of-memory killer at -j 8 each
017,d70165b,signoff_record,41.6,0.0,9.1,,0,9638.1,iqe_1g2 --record at 6b5987d: SIGNOFF OPEN; 28 pass; 1141 hold buffers; clk skew 24.5 ps; 38.88 mW
017,d70165b,signoff_release,99.8,0.0,9.0,,0,9505.0,iqe --release at 6b5987d: SIGNOFF FAIL on rtl (tool) alone; 29 pass; 1053 hold buffers; clk skew 12.1 ps; 33.95 mW
017,d70165b,signoff_release,93.7,0.0,6.7,,0,10454.3,iqe_l2 --release at 1ad5844: SIGNOFF FAIL on rtl (tool) alone; 29 pass; 1321 hold buffers; clk skew 12.7 ps; tap input hold +6.71 ps; 30.44 mW
017,d70165b,signoff_release,41.6,0.0,9.1,,0,9638.1,iqe_1g2 --release at 1ad5844: SIGNOFF FAIL on rtl (tool) alone; 29 pass; 1141 hold buffers; clk skew 24.5 ps; 38.88 mW
017,d70165b,eco_drill,99.9,0.0,9.0,,0,9505.0,iqe revision drill 0x01 to 0x02: frozen slack equiv routing lvs pass; 2 nets rerouted; DRC seeds 1 6 pass; cover pass; not released
017,d70165b,eco_drill,99.8,0.0,9.0,,0,9505.0,iqe spare drill (12 spares of group 21): frozen slack equiv routing lvs pass; 15 nets rerouted; DRC seeds 1 2 pass; cover pass; not released
017,d70165b,eco_drill,93.7,0.0,6.7,,0,10454.3,iqe_l2 revision drill 0x01 to 0x02: frozen slack equiv routing lvs pass; 2 nets rerouted; DRC seeds 1 2 6 pass; cover pass; not released
017,d70165b,eco_drill,41.6,0.0,9.1,,0,9638.1,iqe_1g2 revision drill 0x01 to 0x02: frozen slack equiv routing lvs pass; 2 nets rerouted; DRC seeds 3 4 pass; cover pass; not released
017,d70165b,eco_drill,41.6,0.0,9.1,,0,9638.1,iqe_1g2 spare drill (12 spares of group 21): frozen slack equiv routing lvs pass; 17 nets rerouted; DRC seeds 1 6 7 pass; cover pass; not released
017,c8462db,ci,,,,,,,.ci/run on a clean checkout with an empty HOME: stopped, the speed grade synthesized into iqe's folder under make test
017,8e1b9bd,ci,,,,,,,.ci/run on a clean checkout with an empty HOME: pass in 22 min 14 s
018,b387a41,trial,87.0,,10.0,,,13532,iqe_h1 trial: first RTL through the tree stage; no end under 80 ps; staging ends and their gate enable over 450 ps; 53382 cells
018,b387a41,trial,90.3,,,,,,iqe_h1 run 1: first routed build; 1250 hold buffers (190 in the staged-slice shift); clk skew 20.5 ps
018,78f5854,trial,97.2,,,,,,iqe_h1 run 2: two staging gates; 1306 hold buffers (407 on the staging flops at SS); clk skew 20.5 ps
018,78f5854,trial,89.4,,9.8,,,,iqe_h1 run 3: history column 40 ps ahead at the tree stage; 1101 hold buffers; clock tree check failed (capture 60.8 ps ahead)
018,3fb5a30,trial,101.6,0.0,10.1,,0,,iqe_h1 run 4: trim aims 52 and 60 ps; joins judged at SS; 1066 hold buffers; clk skew 18.4 ps by the check; clock trees pass
018,3fb5a30,trial,89.4,,9.8,,,,iqe_h1 run 4a: join bound 3 ps; clk skew 15.9 ps; 1882 hold buffers; not kept
018,3fb5a30,trial,94.8,,9.8,,,,iqe_h1 run 4b: joins held to the tree's span; clk skew 12.4 ps; 1950 hold buffers; not kept
018,12dcf1f,signoff,116.4,0.0,7.5,,0,9791.9,iqe_h1 make signoff from a clean checkout: SIGNOFF FAIL on rtl and record; tap input hold +7.51 ps at FF
018,a06db93,signoff,116.4,0.0,9.4,,0,9792.0,iqe_h1 make signoff from a clean checkout with the hold end padded: SIGNOFF FAIL on rtl (no row yet) and record; 1067 hold buffers; clk skew 17.2 ps; 31.05 mW
018,a06db93,signoff_record,116.4,0.0,9.4,,0,9792.0,iqe_h1 --record at 120e7c8: SIGNOFF OPEN; 28 pass; rtl open (tool rows)
018,a06db93,signoff_release,116.4,0.0,9.4,,0,9792.0,iqe_h1 --release at 7e2af26: SIGNOFF FAIL on rtl (tool) alone; 29 pass; lock and record pass
018,a06db93,gds_compare,,,,,,,iqe iqe_l2 iqe_1g2 built from a06db93 and from d70165b: every GDS record the same apart from dates; release 1.6 sign-off stands
018,ab6c434,ci,,,,,,,.ci/run on a clean checkout with an empty HOME: pass in 24 min 52 s, four levels two at a time
019,d444d43,signoff_slack,97.9,0.0,7.7,,,,iqe first build without hold-end lists: one tap input under +9.0 ps at FF
019,d444d43,signoff_slack,74.3,0.0,9.0,,,,iqe_l2 first build: history macro to window sums under +80 ps (flow read +81.4); hand-off timing check failed by 0.34 ps
019,d444d43,signoff_slack,40.6,0.0,7.0,,,,iqe_1g2 first build: capture macro write data at +6.96 ps at FF (flow read +13.79)
019,d444d43,signoff_slack,116.1,0.0,9.1,,,,iqe_h1 first build on a core from the netlist's area (die 131.598 um wide)
019,62f47cb,signoff_record,97.9,0.0,9.2,,0,9516.0,iqe --record at f4e27b4: SIGNOFF OPEN; 28 pass; rtl open (tool rows); 962 hold buffers
019,62f47cb,signoff_record,98.0,0.0,9.6,,0,10442.8,iqe_l2 --record at f4e27b4 with the macro guard: SIGNOFF OPEN; 28 pass; rtl open (tool rows); 1088 hold buffers
019,62f47cb,signoff_record,40.6,0.0,9.7,,0,9590.1,iqe_1g2 --record at f4e27b4 with the macro hold end: SIGNOFF OPEN; 28 pass; rtl open (tool rows); 1184 hold buffers; skew 15.02 ps
019,e7d1811,signoff_slack,100.4,0.0,9.0,,,,iqe_h1 on the released core (record run stopped after its timing checks): one register end at +8.999 ps at FF; 1663 hold buffers; hand-off timing check fails by 0.20 ps
019,24b82d1,signoff_record,100.4,0.0,9.1,,0,9807.6,iqe_h1 --record at 24b82d1: SIGNOFF OPEN; 28 pass; rtl open (tool rows); 1664 hold buffers
019,24b82d1,ci,,,,,,,.ci/run on a clean checkout with an empty HOME: pass in 27 min 40 s beside a sign-off run
019,24b82d1,signoff_release,97.9,0.0,9.2,,0,9516.0,iqe --release at 7dc881e: SIGNOFF FAIL on rtl (tool) alone; 29 pass; lock and record pass
019,24b82d1,signoff_release,100.4,0.0,9.1,,0,9807.6,iqe_h1 --release at 7dc881e: SIGNOFF FAIL on rtl (tool) alone; 29 pass; lock and record pass
020,66815ea,4_1_cts,,,,,,,iqe_h1 trials from the release 1.8 netlist: every join kept on the anchor's leaf net 337 register data ends under 10 ps before repair and 1122 tree-stage hold buffers (release 1.8: 572 and 1440)
020,66815ea,4_1_cts,,,,,,,iqe_h1 trial: group leaf buffer with each gate sized to its branch: 47 register data ends and 877 tree-stage hold buffers
020,7eacdf6,6_1_eco,,,,,,,iqe_h1: AXI gate ICGx5 to ICGx5p33DC (reference gap 0.931 to 0.479 ps); skew trim 16.6 to 13.1 ps at SS; 963 hold buffers; hand-off timing check passes
020,0feef01,6_1_eco,,,,,,,iqe_1g2 with the unjoined gates sized: 1017 hold buffers; skew trim 16.8 to 12.3 ps; AXI gate reference gap 0.554 to 0.392 ps
020,0feef01,signoff_record,106.7,0.0,9.1,,0,9769.1,iqe_h1 --record: SIGNOFF OPEN; 28 pass; rtl open (tool rows); 963 hold buffers; skew 13.9 ps
020,3f4a715,signoff_record,34.7,0.0,6.4,,0,9587.8,iqe_1g2 --record before its hold-end list: SIGNOFF OPEN; 28 pass; hold at FF +6.44 ps at a capture macro's write data and +8.59 ps at an AXI input (aim +9.0)
020,753c51a,signoff_slack,,,8.96,,,,iqe_1g2 record run stopped after its timing checks: three AXI inputs at +8.96 to +8.98 ps at FF
020,14674b3,signoff_record,93.0,0.0,9.2,,0,10436.0,iqe_l2 --record: SIGNOFF OPEN; 28 pass; rtl open (tool rows); 1047 hold buffers; skew 14.7 ps
020,03f3ea2,signoff_record,34.6,0.0,9.0,,0,9589.5,iqe_1g2 --record: SIGNOFF OPEN; 28 pass; rtl open (tool rows); 1035 hold buffers; skew 13.3 ps
020,03f3ea2,ci,,,,,,,.ci/run on a clean checkout with an empty HOME: pass in 31 min 7 s
020,ef2588b,signoff_release,106.7,0.0,9.1,,0,9769.1,iqe_h1 --release at ef2588b: SIGNOFF FAIL on rtl (tool) alone; 29 pass; lock and record pass
020,ef2588b,signoff_release,34.6,0.0,9.0,,0,9589.5,iqe_1g2 --release at ef2588b: SIGNOFF FAIL on rtl (tool) alone; 29 pass; lock and record pass
