run,block,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,note
rsi_line_group_place_01,rsi_line_group,placed,31.1,0,8.4,not kept,not routed,7290,core 145.8x97.2; utilization 51.4%; flow checks failed (supply pins after placement; scan ports unconstrained)
rsi_line_group_place_02,rsi_line_group,placed,9.9,0,8.3,0.099,not routed,7287,core 143.4x95.6; utilization 53.2%; floorplan check failed (SRAM 0.66 um below north edge)
rsi_line_group_place_03,rsi_line_group,placed,54.1,0,8.4,0.099,not routed,7304,core 144.7x95.0; utilization 53.1%; flow and floorplan checks passed
rsi_top_place_01,rsi_top,placed,-302.6,-3937.3,9.3,0.099,not routed,87459,die 500x250; clk_div2 path from u_ring.line_active to u_queue; partition gaps 12.15 and 10.80 um
rsi_line_group_place_04,rsi_line_group,placed,19.0,0,8.6,0.098,not routed,7304,core 144.7x95.0; utilization 53.1%; flow and floorplan checks passed; views with arcs on every pin against clk_core
rsi_top_place_02,rsi_top,placed,-0.1,-0.1,9.6,0.0998,not routed,86940,die 500x250; clk_core +3.9 and clk_div2 -0.1 ps; partition gaps 11.72 and 11.88 um; mapper pins multicycle 4/3
rsi_line_group_place_05,rsi_line_group,placed,70.1,0,10.6,0.098,not routed,7304,core 144.7x95.0; utilization 53%; interleaver write-back by constant lanes
rsi_top_place_03,rsi_top,placed,0.1,0,10.0,0.193,not routed,86939,die 500x250; every clock met; views of partition run 05
rsi_line_group_signoff_01,rsi_line_group,signed off,func met,0,-100.7 (shift),0,0,7772,first routed partition; shift hold from ring to core flops; crossings and scan port buffers missing
rsi_line_group_signoff_02,rsi_line_group,signed off,76.4,0,-20.0 (shift),0,0,7772,flow of 0eb9054; run 03 of the same database ends SIGNOFF OPEN
rsi_top_route_01,rsi_top,routed,94.9 (flow SS),0,-227.5 (flow SS),0,0,87068,trees as built by the tree builder; no hold repair; 0 router markers
rsi_top_signoff_01,rsi_top,signed off in groups,-690.8,-194323,-487.5,0,0,87068,clk_div2 tree 260 ps after clk_core; IR VSS 2.02%
rsi_line_group_signoff_03,rsi_line_group,signed off,73.1,0,3.1 (shift FF),0,0,7775,SIGNOFF PASS 27 checks; ring crossings and ring inputs timed for shift hold; ECO changed 14 nets
rsi_top_route_02,rsi_top,routed,-0.2 (flow after tree),0,-142.0 (flow after tree),0,0,87431,own trunks and balanced branches; 3287 hold buffers to the 5% bound; global route repair and ECO off; 0 router markers
rsi_top_signoff_02,rsi_top,signed off,-1024.8,-6593,-419.2,0,0,87431,SIGNOFF FAIL (stale pending rows); IR 1.69/1.75%; DRC and LVS clean; slow nets in the bank channel
rsi_top_cts_03a,rsi_top,tree stage,4.6 (flow after tree),0,-126.8 (flow after tree),not routed,not routed,,eight clk_div2 branches by equal halving; target 669.6 ps at SS with derate; stopped
rsi_top_grt_03a,rsi_top,global route,,,,did not converge,not routed,,k-means branches on the views without wire delay; trunk rules twice width and spacing; three rounds of 30 extra iterations dropping rules (GRT-0273); stopped
rsi_top_grt_03b,rsi_top,global route,-181.4 (repair after 30 moves),,,0,not routed,,rules off; 0 overflow 12.91%; setup repair 15 s a move; stopped for the corrected views
rsi_line_group_signoff_04,rsi_line_group,signed off,73.1,0,3.1 (shift FF),0,0,7775,SIGNOFF PASS 28 checks; views rewritten with the extracted parasitics read; die area 14271.5 um2 under the 14410 goal
rsi_top_route_03,rsi_top,routed,-289.9 (ECO report SS),-370.3,-154.3 (ECO report FF),0,0,,k-means branch tree against the budget; 6443 hold buffers at FF alone; repair at global route; ECO hold repair stopped on DRT-1231 so the routed database is kept
rsi_line_group_release_01,rsi_line_group,signed off,73.1,0,3.1 (shift FF),0,0,7775,signoff run --release: SIGNOFF PASS 29 checks; record within 2% of runs/signoff.csv
rsi_line_group_signoff_05,rsi_line_group,signed off,73.1,0,3.1 (shift FF),0,0,7775,make signoff RECORD=1 partition run: SIGNOFF PASS 28 checks; same GDS as sign-off 04
rsi_top_route_04a,rsi_top,routed,+51.0 (ECO report SS),0,-6.7 (ECO report FF),0,2,,window read restructured; no adder map; clock guides from a first pass; two shorts of a clk_div2 group net over u_group3 on M6; stopped after the ECO's hold step
rsi_top_route_04,rsi_top,routed,+50.8 (ECO report SS),0,+7.8 (ECO report FF),0,0,,guide check against macros; ECO ran twice (second slew step undone on DRT-1231); insertion met; 37 of 41 exit criteria met
rsi_top_route_05,rsi_top,routed,+50.8 (ECO report SS),0,+9.5 (shift FF) / +10.0 (func FF),0,0,,route 04 routing; ECO stage of 09e2cfc rerun from the router database; new final ECO stage: 21 long-net repeaters and shift hold with the ICG arcs opened; its figures equal sign-off's
rsi_line_group_signoff_06,rsi_line_group,signed off,73.1,0,3.1 (shift FF),0,0,7775,make signoff RECORD=1 at e4ebfd3: SIGNOFF PASS 28 checks; same GDS as sign-off 04
rsi_top_signoff_05,rsi_top,signed off,50.8,0,7.3 (shift SS),0,0,8264,make signoff RECORD=1 at e4ebfd3: SIGNOFF PASS 30 checks on route 05; own checks 11 of 13; exit criteria 37 of 41
rsi_top_release_01,rsi_top,signed off,50.8,0,7.3 (shift SS),0,0,8264,signoff run --release on route 05: SIGNOFF PASS 31 checks
rsi_line_group_release_02,rsi_line_group,signed off,73.1,0,3.1 (shift FF),0,0,7775,signoff run --release: SIGNOFF PASS 29 checks; same GDS as release run 01
rsi_top_route_06,rsi_top,routed,+49.4 (ECO report SS),0,+10.1 (shift FF) / +7.8 (func FF),0,0,,route 05's ECO result; final ECO of 1a7e9d2: 4 delay buffers off the partition ring branches; 112 repeaters in two rounds with partition pins counted; 79 hold buffers
rsi_line_group_signoff_07,rsi_line_group,signed off,73.1,0,3.1 (shift FF),0,0,7775,make signoff RECORD=1 at 1a7e9d2: SIGNOFF PASS 28 checks; same GDS as sign-off 04
rsi_top_signoff_06,rsi_top,signed off,49.4,0,7.8 (func FF),0,0,8277,make signoff RECORD=1 at 1a7e9d2: SIGNOFF PASS 30 checks on route 06; own checks 11 of 13 (flat func FF hold -1.1 ps at map1_valid; skew); exit criteria 37 of 41
rsi_top_route_07,rsi_top,routed,+49.4 (ECO report SS),0,+10.1 (shift FF) / +10.1 (func FF),0,0,,route 05's ECO result; final ECO of d0b8431: as route 06 plus 59 delay buffers on 40 partition-driven mapper outputs; 112 repeaters and 79 hold buffers in two rounds
rsi_line_group_signoff_08,rsi_line_group,signed off,73.1,0,3.1 (shift FF),0,0,7775,make signoff RECORD=1 at d0b8431: SIGNOFF PASS 28 checks; same GDS as sign-off 04
rsi_top_signoff_07,rsi_top,signed off,49.4,0,10.1 (func FF and shift FF),0,0,8281,make signoff RECORD=1 at d0b8431: SIGNOFF PASS 30 checks on route 07; own checks 12 of 13 (flat timing passes; skew); exit criteria 37 of 41
rsi_top_release_02,rsi_top,signed off,49.4,0,10.1 (func FF and shift FF),0,0,8281,signoff run --release on route 07: SIGNOFF PASS 31 checks
rsi_line_group_release_03,rsi_line_group,signed off,73.1,0,3.1 (shift FF),0,0,7775,signoff run --release: SIGNOFF PASS 29 checks; same GDS as release runs 01 and 02
rsi_line_group_tree_01,rsi_line_group,signed off (failed),75.4,0,1.8 (sign-off figures),0,0,,divided trees delayed to clk_core at the tree stage (2 and 3 BUFx4); scripts/signoff.sh rsi_line_group: SIGNOFF FAIL 28 passed; electrical: 14 pins of one net over 320 ps at FF (up to 332.8 ps); the ECO stage did not look at slew
rsi_line_group_signoff_09,rsi_line_group,signed off,75.6,0,1.4 (shift FF),0,0,,commit acb6b99: ECO times its extraction on its own SPEF and repairs slew within 15%; 3 repeaters and 7 hold buffers; scripts/signoff.sh rsi_line_group: SIGNOFF PASS 29 checks
rsi_line_group_signoff_10,rsi_line_group,signed off,75.6,0,1.4 (shift FF),0,0,,flow of acb6b99 rebuilt in an empty build folder (4 threads); signoff run at 4b08484 (repaired top RTL and its bench): SIGNOFF PASS 29 checks; same slack as sign-off 09
rsi_top_grt_04,rsi_top,global route (failed),+6.1 (placement),,,30630,not routed,,repaired RTL at b97d16d: 61529 cells; GRT-0116 after 30 rounds; 1238 mm of wire; 23.13% of the resources; the forwarded row's second row select; fixed in 28f7ed8
rsi_top_route_09a,rsi_top,global route (failed),+109.3 (placement),,,9198,not routed,,repaired RTL at 28f7ed8 with the placement repair of 02871a9: 56504 cells; GRT-0116 after 30 rounds; 818 mm; 15.21% used; overflow at both ends of the channel between the partition rows
rsi_top_route_09b,rsi_top,global route (failed),,,,3232,not routed,,as 09a with 15% of the tracks kept free: 766 mm; 12.78% used; 702 by round 20 and 3232 after round 30 (M6 1947)
rsi_top_route_09c,rsi_top,global route (failed),,,,2512,not routed,,as 09b with 5% kept free on M6 and M7 and 50 rounds (943d789): 754 mm; 12.15% used; 309 to 759 from round 20 to 45; a cut at the channel's west entrance (x 183.5 to 186.4 um) 12 to 20 tracks over
rsi_line_group_signoff_11,rsi_line_group,signed off,75.6,0,1.4 (shift FF),0,0,,signoff run --record at d7eec8c on sign-off 10's layout (bench with the copy_r test): SIGNOFF PASS 28 checks (record not applicable with --record)
rsi_top_route_10,rsi_top,routed (GDS),+20.9 (closing ECO SS),0,+10.0 (func and shift FF),0,0,,soft placement blockages over the channels between the partitions (eb5d44b): GRT 0 overflow after 12 rounds (723 mm); DRT 41 min 0 violations; ECO stage 9031 s; final ECO 6673 s (3 rounds; 2 cell pins over 320 ps at SS); closing ECO 2516 s (27e5898: 3 clock leaf buffers; 2 repeaters; ring branches trimmed; 0 router violations)
rsi_top_signoff_08,rsi_top,not signed off,20.9,0,5.1 (shift SS),0,0,8641,signoff run --record at ff38b2c on route 10 before its closing ECO: SIGNOFF FAIL 27 passed; failed crossings (scan-output entry) clocks (12 pins up to 130.8 ps at TT) electrical (2 pins up to 351.7 ps at SS); own checks 11 of 13
rsi_top_signoff_09,rsi_top,signed off,20.9,0,5.8 (shift SS),0,0,8642,signoff run --record at 27e5898 on route 10 with its closing ECO: SIGNOFF PASS 30 checks; own checks 13 of 13; exit criteria 41 of 41; CI 10 of 10 at 27e5898
