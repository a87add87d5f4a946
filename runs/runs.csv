run,commit,stage reached,WNS (ns),TNS (ns),hold (ns),overflow,DRC count,area (um2),note
first_placement,c251e0b,place,-0.258,-0.258,-0.009,0,not routed,23632,clk_core WNS +0.068; the only miss is hresetn to ahb_hreadyout under the reset set_max_delay; hold with ideal clocks; cells 15486 um2 at 57.5% of 26917 um2 free
clock_tree,d216e62,cts,-0.042,not kept,-0.053,not routed,not routed,24211,macro clock pins one buffer each fed two levels above the register leaves; hold before repair -156.9 ps with the pins on a leaf; figures before repair except area
first_route,d216e62,route,not extracted,not extracted,not extracted,702,1647,24226,queues of even channels faced the centre; access vias on their pins hit the macro supply bars; extraction refused 315 layout faults
route_v4_blockage,d216e62,route,-0.0048,-0.0306,0.0082,12,36,not kept,V4 blockage around macro pin columns; 36 markers between back-to-back macros 10 nm apart; both corners in one session
route_pair_gap,d216e62,route,0.0028,0.000,0.0036,7,0,24227,pair gap 64 nm; edges over capacity over the even queues; shift hold repaired from this run on
route_macro_order,d216e62,route,0.0218,0.000,-0.0056,1,0,24315,tally bank in the column facing the centre; 1.7% of the die above 100% of routing capacity
route_final,d216e62,eco,0.0286,0.000,0.0078,0,0,24342,routability-driven placement at density 0.62; SDC read after parasitics; port buffers; scan_en repaired for slew; ECO had nothing to repair; 16196 um2 of cells with taps at 58.7% of 27616 um2 free
ir_and_outline,4725104,finish,0.0279,0.000,0.0018,0,0,24375,macro M7 straps at 2.7 um and macro M5 at 1.5 um; M8 and M9 at 2.0 um on a 10.8 um pitch; growth 1.19 from the routed area; 16229 um2 of cells with taps at 61.7% of 26301 um2 free; IR drop VDD 1.64% and VSS 1.42% against 3.66% and 3.92%
clock_slew_limit,a64a480 with the limit added,finish,0.0059,0.000,0.0089,0,0,not kept,clock-path limit of 75 ps in both modes; 35 clock pins over it at the slow corner on one feed with 22 macro buffers; 10431 hold buffers with 6 ps of hold margin
clock_slew,2f509fb,finish,0.0259,0.000,0.0090,0,0,24635,trunk buffer per macro band row on its own feed two levels above the leaves; no clock pin over 75 ps (67.7 ps worst); skew 35.3 ps; 6900 hold buffers; 16489 um2 of cells with taps at 62.7% of 26301 um2 free
strip,e20b96d on the base of 2f509fb,finish,0.0245,0.000,0.0090,0,0,not kept,26 rows (7.02 um) off the north edge of the routed base; grid cut at the new edge; cells over an 80 um band pressed south and legalized; 61501 cells moved; 413 hold buffers; 16521 um2 of cells with taps at 66.7% of 24756 um2 free; no pin moved but the north pins
release_base,d1b6bb8 (flow of 2f509fb),signoff,0.0298,0.000,0.0087,0,0,24635,SIGNOFF PASS with --release; 29 checks; IR drop 1.55%; 117371 placed cells
release_strip,f49487d (strip script of e20b96d),signoff,0.0278,0.000,0.0087,0,0,not kept,SIGNOFF PASS with --release; 30 checks; frozen logic ports and pin order unchanged; IR drop 1.55%; 117788 placed cells; utilization 65.98% without taps
eco1_base,8ef1dab (ECO script of 6fba182 on the base of 2f509fb),finish,0.0270,0.000,0.0090,0,0,not kept,release 1.1 ECO: 8 patch cells and 486 spare cells placed with every 1.0 cell locked; 10 hold buffers on the spare scan inputs; 147 nets changed and 179 rerouted; 62.91% by the floorplan check; flow's own reports
eco1_strip,8ef1dab (ECO script of 6fba182 on the strip of e20b96d),finish,0.0245,0.000,0.0090,0,0,not kept,release 1.1 ECO: 8 patch cells and 486 spare cells; 15 hold buffers; 152 nets changed and 216 rerouted; 66.97% by the floorplan check; flow's own reports
record_eco1_base,2de0270,signoff,0.0292,0.000,0.0087,0,0,16356,recording run of the figure-bearing checks; all passed; goals met (queued 2742 and 1882; utilization 62.19%)
record_eco1_strip,2de0270,signoff,0.0284,0.000,0.0087,0,0,16394,recording run of the figure-bearing checks; all passed; goals met (queued 2742 and 1882; utilization 66.22%)
release_eco1_base,1954218 (ECO of 6fba182; configuration and record of 2de0270),signoff,0.0292,0.000,0.0087,0,0,16356,SIGNOFF PASS with --release; 30 checks; frozen 0 changes with 504 cells added and 183 nets rerouted; IR drop 1.55%; 117875 placed cells
release_eco1_strip,1954218 (ECO of 6fba182; configuration and record of 2de0270),signoff,0.0284,0.000,0.0087,0,0,16394,SIGNOFF PASS with --release; 30 checks; frozen 0 changes with 509 cells added and 223 nets rerouted; IR drop 1.55%; 118297 placed cells; utilization 66.22% without taps
clean_base,e3a6de9 (clean checkout; make signoff),signoff,0.0298,0.000,0.0087,0,0,16298,one make signoff run from a clean checkout and an empty build folder: SIGNOFF PASS; 29 checks; record check equal; final DEF and netlist byte for byte those of release_base
clean_strip,e3a6de9 (clean checkout; make signoff),signoff,0.0278,0.000,0.0087,0,0,16335,same make signoff run: SIGNOFF PASS; 30 checks; record check equal; final DEF and netlist byte for byte those of release_strip
clean_eco1_base,e3a6de9 (clean checkout; make signoff),signoff,0.0292,0.000,0.0087,0,0,16356,same make signoff run: SIGNOFF PASS; 30 checks; frozen 0 changes with 504 cells added and 183 nets rerouted; final DEF and netlist byte for byte those of release_eco1_base
clean_eco1_strip,e3a6de9 (clean checkout; make signoff),signoff,0.0284,0.000,0.0087,0,0,16394,same make signoff run: SIGNOFF PASS; 30 checks; frozen 0 changes with 509 cells added and 223 nets rerouted; final DEF and netlist byte for byte those of release_eco1_strip; the whole make signoff took 335 minutes
eco2_record_base,401f8cd,signoff,0.0289,0.000,0.0087,0,0,16356,first whole run of release 1.2 base with --record: SIGNOFF PASS; 29 checks; frozen against 1.1 0 changes with 0 cells added removed resized or moved and 25 nets rerouted; 1 KB rate 4000; 12 spare gates connected
eco2_record_strip,401f8cd,signoff,0.0284,0.000,0.0087,0,0,16394,first whole run of release 1.2 strip with --record: SIGNOFF PASS; 29 checks; frozen against 1.1 0 changes with 0 cells added removed resized or moved and 26 nets rerouted; 1 KB rate 4000; 12 spare gates connected
eco2_release_base,401f8cd,signoff,0.0289,0.000,0.0087,0,0,16356,release run of release 1.2 base with the release bars and signoff/pending empty: SIGNOFF PASS; 30 checks; record check 27 of 27 equal; frozen against 1.1 0 changes
clean_eco2_base,9ac43ee (clean checkout; make signoff),signoff,0.0289,0.000,0.0087,0,0,16356,make signoff as one command on a clean checkout with an empty build folder and HOME: SIGNOFF PASS; 30 checks; record check 27 of 27 equal; frozen against 1.1 0 cells added removed resized or moved and 25 nets rerouted; final DEF and netlist byte for byte those of eco2_record_base
clean_eco2_strip,9ac43ee (clean checkout; make signoff),signoff,0.0284,0.000,0.0087,0,0,16394,same make signoff run: SIGNOFF PASS; 30 checks; record check 27 of 27 equal; frozen against 1.1 0 cells added removed resized or moved and 26 nets rerouted; final DEF and netlist byte for byte those of eco2_record_strip; 1.0 and 1.1 hashes equal; the whole make signoff took 233 minutes
eco2_release_strip,401f8cd,signoff,0.0284,0.000,0.0087,0,0,16394,release run of release 1.2 strip with the release bars and signoff/pending empty with nothing open: SIGNOFF PASS; 30 checks; record check 27 of 27 equal; frozen against 1.1 0 changes
grade_trial1_base,before d76717e (no spares; no reset branch),route,0.0266,0.000,0.0069,0,0,16285,1.15 GHz grade trial at 869 ps on the 1.0 base die; figures of the flow after its ECO stage; floorplan check 61.92%; worst by class routed: inputs +25.7 ps; reset to ports +77.7 ps; grant loop +56.8 ps; SRAM reads +37.4 ps
grade_trial1_strip,before d76717e (no spares; no reset branch),route,0.0168,0.000,0.0068,0,0,16327,strip script on grade_trial1_base; floorplan check 65.95%
grade_trial2_base,d76717e,route,0.0284,0.000,0.0065,0,0,16407,32 spare groups (50.6 um2) and one reset driver per edge; repair merged the drivers back into the reset tree; floorplan check 62.38%
grade_trial2_strip,d76717e,route,0.0350,0.000,0.0072,0,0,16527,strip of grade_trial2_base; floorplan check 66.76%
grade_base,c970b65,route,0.0198,0.000,0.0064,0,0,16403,layout of record: reset branch of trunk and leaves kept out of repair; floorplan check 62.37%; SLVT 11.7%; reset to ports +59.0 ps
grade_strip,c970b65,route,0.0107,0.000,0.0074,0,0,16434,strip script on grade_base; floorplan check 66.38%
grade_record_base,c970b65,signoff,0.0206,0.000,0.0050,0,0,16212,recording run: SIGNOFF FAIL; 25 checks passed; coverage mutants and gatesim fail on the bench's reset_core run (14-cycle bound at 869 ps); bench open; power 245.4 mW; IR 1.762%; utilization 61.64%
grade_diagnostic,c970b65,function,,,,,,,bench coverage and mutants with the reset_core run at the interface's bound for 869 ps (+ready_bound=15): all runs pass; lines 100%; branches 100%; mutants 30 of 30 and 20 of 20; no sign-off
grade_record_strip,c970b65,signoff,0.0188,0.000,0.0073,0,0,16248,recording run of the grade's strip: SIGNOFF FAIL; 25 checks passed; coverage mutants and gatesim fail on the bench's reset_core run; bench open; frozen logic ports pin_order 0 changes; IR 1.901%; utilization 65.63%
clean_clone_hashes,30fa648 (clean clone: bash .ci/run then make check-release-hashes),hashes,,,,,,,the six layouts of releases 1.0 to 1.2 rebuilt from a clean clone with an empty build folder: all 18 listed hashes of final DEF netlist and GDS equal; check-release-hashes-bad fails on a changed hash as it must; CI 12 of 12 steps in 2323 s before it
grade_open_base,38491f0 (layout of c970b65),signoff,0.0206,0.000,0.0050,0,0,16212,whole run of the grade's base with the open list in place: SIGNOFF OPEN; 26 checks passed; open bench coverage mutants gatesim (the bench's reset_core run); record check 27 of 27 equal
grade_open_strip,b0b65a3 (layout of c970b65),signoff,0.0188,0.000,0.0073,0,0,16248,whole run of the grade's strip with the open list in place: SIGNOFF OPEN; 26 checks passed; open bench coverage mutants gatesim (the bench's reset_core run); record check 27 of 27 equal
r14_1050_record_base,1bb1c24,signoff,0.0196,0.000,0.0060,0,0,16183,recording run of the 1.05 GHz base of release 1.4: SIGNOFF PASS; 29 checks passed; frozen ports pins pin_order outline against the 1.0 base 4 of 4; crossings 16 of 16; IR 1.671%; power 224.0 mW; utilization 61.53%; goals 7 of 7
ci_clean_r14,92c0337 (clean clone: bash .ci/run),detailed route,,,,0,0,,CI of release 1.4 in a clean clone with an empty build folder and HOME: 6 of 6 steps passed in 1775 s (function_1050 211 s with coverage 3 of 3 and mutants 2 of 2; function_1150 31 s; crossing 113 s; flow_1050 1083 s; strip_1050 137 s; flow_1150 200 s)
r14_crossing_bench_first,uncommitted (before 1bb1c24),bench,,,,,,,first mend with the reset registered inside sgs_cdc: the locked bench at 952 ps failed 12 of 12 runs at their start (cmd_ready still low 14 cycles after the reset); the version of record keeps every release count and passes 12 of 12
r14_crossing_check,6522f7a,synth,,,,,,,structural crossing check: the 1.0 synthesized netlist (sgs_cdc of 1.2) fails with 147 offenders among 149 crossing registers; the 1.4 synthesized netlists of both grades pass with 0
r14_1050_flow_base,1bb1c24,finish,0.0199,0.000,0.0058,0,0,16373,1.05 GHz base of release 1.4 on the 1.0 die: own reports; utilization 62.25%; SLVT 9.7%; clock slew at most 59.2 ps; scan shift passes; equivalence to the 1.4 RTL proved; no pin moved against the 1.0 base
r14_1050_flow_strip,1bb1c24,finish,0.0197,0.000,0.0054,0,0,16417,1.05 GHz strip of release 1.4 by the strip script: own reports; utilization 66.32%; SLVT 9.6%; clock slew at most 60.1 ps; scan shift passes; equivalence proved; pin comparison 0 moved west south east and north in order
r14_1150_flow_base,1bb1c24,finish,0.0326,0.000,0.0071,0,0,16363,1.15 GHz base of release 1.4 on the 1.0 die: own reports; utilization 62.21%; SLVT 8.5%; clock slew at most 63.6 ps; scan shift passes; equivalence to the 1.4 RTL proved; no pin moved against the 1.0 base
r14_1150_flow_strip,1bb1c24,finish,0.0153,0.000,0.0077,0,0,16412,1.15 GHz strip of release 1.4 by the strip script: own reports; utilization 66.30%; SLVT 8.5%; clock slew at most 63.1 ps; scan shift passes; equivalence proved; pin comparison 0 moved west south east and north in order
r14_quick_slack,9e56f85 (layouts of 1bb1c24),slack,0.0161,0.000,0.0044,,,,sign-off command with --only frozen slack electrical (no sign-off) on the other three release 1.4 layouts: 1.05 GHz strip setup +20.3 ps hold +4.4 ps; 1.15 GHz base +35.1 ps +7.0 ps; 1.15 GHz strip +16.1 ps +7.5 ps; frozen electrical and slack pass on all three
r14_clean_1050_base,9e56f85 (clean clone: make signoff SIGNOFF_FLAGS=--record),signoff,0.0196,0.000,0.0060,0,0,16183,whole run of the 1.05 GHz base made by make signoff from a clean clone with an empty build folder and HOME: SIGNOFF PASS; 29 checks passed; figures equal to r14_1050_record_base; final DEF netlist and GDS byte for byte those of the main build
r14_clean_1050_strip,9e56f85 (clean clone: make signoff SIGNOFF_FLAGS=--record),signoff,0.0203,0.000,0.0044,0,0,16231,whole run of the 1.05 GHz strip made by make signoff: SIGNOFF PASS; 29 checks passed; frozen logic ports pin_order 0 changes against the 1.05 GHz base; IR 1.671%; power 224.0 mW; utilization 65.56%; die 36546.9 um2; goals 8 of 8
r14_clean_1150_base,9e56f85 (clean clone: make signoff SIGNOFF_FLAGS=--record),signoff,0.0351,0.000,0.0070,0,0,16173,whole run of the 1.15 GHz base made by make signoff: SIGNOFF OPEN; 25 checks passed; open bench coverage mutants gatesim (the locked bench's reset_core run); frozen ports pins pin_order outline against the 1.0 base 0 changes; IR 1.809%; power 245.3 mW; utilization 61.49%
r14_clean_1150_strip,9e56f85 (clean clone: make signoff SIGNOFF_FLAGS=--record),stopped,,,,,,,the last step of the clean make signoff (whole run of the 1.15 GHz strip) was stopped after its first checks for the session's time; make signoff did not finish
r14_probe_counters,uncommitted probe copy of the 1.4 logic of 1bb1c24,bench,,,,,,,a copy of the bench's reset_ahb run with display statements in the register block (not committed): the first counter load after each release of hresetn came 17 to 20 ns later; passes as the unmodified run does
r14_1150_diagnostic,1bb1c24 (make grade-function-diagnostic),bench,,,,,,,coverage and mutants on the 1.15 GHz logic from a copy of the design file with +ready_bound=15 (no sign-off): every bench run passes; lines 1101 of 1101 and branches 398 of 398 covered; mutants 30 of 30 and 20 of 20 in control logic caught; ends SIGNOFF FAIL only because the pending rows of the listed miss find nothing failing in the copy
