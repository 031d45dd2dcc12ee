====
Runs
====

Every run that decided something is listed here, failed ones too. Slack is setup slack at SS
(0.63 V, 100 C) with 5% OCV and 28 ps uncertainty, at 941 ps, with ideal clocks and placement
parasitics up to r12. From r13 the figures are at the stage named, and from r16 on extracted parasitics
of the routed database, worst over SS and FF for hold. DRC is the router's marker count. Area is the
placed standard-cell and macro area up to r12.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage
     - WNS (ps)
     - TNS (ps)
     - Hold
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - r01
     - all
     - synthesis at 12, 16, 20 bins
     - 
     - 
     - not run
     - 
     - 
     - see record
     - ``r01_first_synthesis.rst``
   * - r02
     - ltm_lane
     - global placement
     - -247.3
     - -10,722
     - not run
     - 0
     - not run
     - 12,883
     - ``r02_lane_placement.rst``
   * - r03
     - ltm_lane
     - global placement
     - -92.6
     - -841
     - not run
     - 0
     - not run
     - 13,350
     - ``r02_lane_placement.rst``
   * - r04
     - ltm_lane
     - global placement
     - -24.8
     - -44
     - not run
     - 0
     - not run
     - 13,344
     - ``r02_lane_placement.rst``
   * - r05
     - ltm_grid
     - global placement
     - -128.5
     - -9,838
     - not run
     - 0
     - not run
     - 
     - ``r05_grid_placement.rst``
   * - r06
     - ltm_grid
     - global placement
     - -41.6
     - -5,253
     - not run
     - 0
     - not run
     - 8,679
     - ``r05_grid_placement.rst``
   * - r07
     - ltm_lane
     - global placement
     - +3.6
     - 0
     - not run
     - 0
     - not run
     - 13,337
     - ``r07_setup_repair.rst``
   * - r08
     - ltm_grid
     - global placement
     - -4.0
     - -4
     - not run
     - 0
     - not run
     - 8,724
     - ``r07_setup_repair.rst``
   * - r09
     - ltm_top
     - global placement
     - -766.1
     - -33,464
     - not run
     - 0
     - not run
     - 125,388
     - ``r09_top_placement.rst``
   * - r10
     - ltm_top
     - global placement
     - -698.7
     - -4,570
     - not run
     - 0
     - not run
     - 125,371
     - ``r09_top_placement.rst``
   * - r11
     - ltm_top
     - global placement
     - -178.3
     - -1,076
     - not run
     - 0
     - not run
     - 125,679
     - ``r09_top_placement.rst``
   * - r12
     - ltm_top
     - global placement
     - +2.5
     - 0
     - not run
     - 0
     - not run
     - 125,675
     - ``r09_top_placement.rst``
   * - r13
     - ltm_lane
     - clock tree, RAM clocks on a trunk net
     - 
     - 
     - -277.6 before repair; RSZ-0060 at 10,598 buffers
     - 
     - not run
     - 
     - ``r13_first_full_pass.rst``
   * - r14
     - ltm_grid
     - detailed route, RAM pins off the M4 tracks
     - 
     - 
     - 
     - 
     - stopped (DRT-0255)
     - 
     - ``r13_first_full_pass.rst``
   * - r15
     - ltm_lane
     - global route and its repair
     - -155.9
     - -6,867
     - -149.8
     - 28
     - not run
     - 
     - ``r13_first_full_pass.rst``
   * - r16
     - ltm_grid
     - final, sign-off (SIGNOFF OPEN)
     - -1.0
     - -1
     - +3.3
     - 0
     - 34 markers
     - 3,200 (cell area)
     - ``r13_first_full_pass.rst``
   * - r17
     - ltm_lane
     - final, sign-off (SIGNOFF OPEN)
     - -113.4
     - -3,253
     - -125.6
     - 28
     - 0
     - 
     - ``r13_first_full_pass.rst``
   * - r18
     - ltm_top
     - clock tree trials (EST-0104, SDC, trunk 304 ps)
     - -118.9
     - -1,001
     - -2.3
     - 0
     - not run
     - 
     - ``r13_first_full_pass.rst``
   * - r19
     - ltm_top
     - final, sign-off (netlist names clash)
     - -39.5
     - -414
     - -25.9
     - 0
     - 0
     - 
     - ``r13_first_full_pass.rst``
   * - r20
     - ltm_top
     - rebuilt with distinct clock net names, sign-off
     - -43.3
     - -428
     - -23.8
     - 0
     - 0
     - 
     - ``r13_first_full_pass.rst``
   * - r21
     - ltm_lane
     - tie net flattened, register merging off, ECO trial on r17 (router stopped, signal 11)
     - -23.3
     - 
     - +5.0
     - 
     - not run
     - 
     - ``r21_closure.rst``
   * - r22
     - ltm_lane
     - clock tree trials on r17's placement (insertion 367 to 378 ps)
     - 
     - 
     - 
     - 
     - not run
     - 
     - ``r21_closure.rst``
   * - r23
     - ltm_lane, ltm_grid
     - strap pitch trials, IR and global route
     - -115.9 to -1,020.8
     - 
     - 
     - up to 3,280
     - not run
     - 
     - ``r21_closure.rst``
   * - r24
     - ltm_lane
     - rebuild; global route / extracted / after the ECO's full re-route
     - -155.8 / -117.7 / -845.7
     - -6,913 / -1,314 / -52,632
     - -34.8 / -29.5 / -7.1
     - 159
     - 16 / 309
     - 
     - ``r21_closure.rst``
   * - r25
     - ltm_grid
     - rebuild, sign-off recorded (SIGNOFF OPEN)
     - -15.5
     - 
     - +1.3
     - 
     - 0
     - 
     - ``r21_closure.rst``
   * - r26
     - ltm_top
     - rebuild on r24's views, new trunk; extracted before the ECO
     - -303.1
     - -8,980
     - -88.9
     - 0
     - not finished
     - 
     - ``r21_closure.rst``
   * - r27
     - ltm_lane
     - repair trials at global route on r24 (best: live-route sizing, SPEF hold)
     - -106.3
     - -200
     - -4.5
     - 159
     - not run
     - 
     - ``r27_repair_at_global_route.rst``
   * - r28
     - ltm_lane
     - two rebuilds with new chain ends and port buffers (stopped at global route), then r24's placement with repair at global route and the new ECO stage
     - -127.4
     - -721
     - -5.2
     - 159
     - 14
     - 
     - ``r27_repair_at_global_route.rst``
   * - r29
     - ltm_grid
     - rebuild with chain ends beside their pins, repair at global route, ECO; sign-off recorded (SIGNOFF OPEN, slew only)
     - +0.1
     - 0
     - +4.3
     - 0
     - 0
     - 
     - ``r27_repair_at_global_route.rst``
   * - r30
     - ltm_top
     - rebuild on the partitions' global-route views; global route after repair; detailed route not finished
     - -234.6
     - -3,185
     - +2.3
     - 0
     - 2,517 (round 14)
     - 
     - ``r27_repair_at_global_route.rst``
   * - r31
     - ltm_top
     - tree trials on r30's placement; rebuild on the partitions' final views with gates moved up the own tree and density 0.60; sign-off (SIGNOFF FAIL on stale r20 rows)
     - -78.0
     - -610
     - -0.1
     - 0
     - 0
     - 
     - ``r31_top_on_final_views.rst``
   * - r32
     - ltm_top
     - ECO stage on r31: slew with scan free, threshold swaps, hold, full re-route; sign-off recorded
     - -42.2
     - 
     - -2.1
     - 0
     - 0
     - 
     - ``r31_top_on_final_views.rst``
   * - r33
     - ltm_grid
     - ECO stage on r29's route: two slew passes, second round in its own session, 30% margin; sign-off recorded
     - -18.0
     - -77.9
     - +8.9
     - 0
     - 0
     - 
     - ``r33_grid_eco_slew.rst``
   * - r34
     - ltm_lane
     - trials to global route on the frozen outline (A: frozen width, derived height; B: frozen width and height); not built further
     - -206.8 (B)
     - -15,046 (B)
     - -3.8 (B)
     - 0
     - 
     - 
     - ``r34_lane_frozen_outline.rst``
   * - r35
     - ltm_top
     - rebuild on the grid's r33 views with the new mesh, long-leaf and port-register buffers; the new ECO stage broke timing; not signed off
     - -508.8
     - -5,993
     - -19.4
     - 0
     - 0
     - 
     - ``r35_top_eco_regression.rst``
   * - r36
     - ltm_grid
     - ECO stage with buffering moves in its setup repair, on r29's route; SIGNOFF PASS
     - +1.3
     - 0
     - +8.7
     - 0
     - 0
     - 
     - ``r36_grid_eco_buffering.rst``
   * - r37
     - ltm_top
     - rebuild on the grid's r36 views with the APB and geometry fences; clean route; two ECO runs broke timing in their re-route (-2,842 and -3,053 ps); not signed off; figures of the extracted route
     - -45.9
     - -284.6
     - -43.7
     - 0
     - 0
     - 
     - ``r37_top_fences.rst``
   * - r38
     - ltm_top
     - rebuild from the tree with the gated branches lifted past the long-leaf buffers, on the lane's r28 and the grid's r36 views; both ECO rounds; sign-off (SIGNOFF FAIL, 23 checks pass); a hold stage after the ECO was tried and stopped in the router (DRT-1231)
     - -8.1
     - -8.9
     - -13.3
     - 0
     - 0
     - 
     - ``r38_top_gated_branches.rst``
   * - r39
     - ltm_lane
     - frozen outline, clock tree split by zones, 2.7 um straps, chains ending at their pins, BUFx6f port buffers, ECO no longer passed through; 12 trials to global route; sign-off SIGNOFF OPEN, 26 checks pass, hold and port skew open
     - +14.4
     - 0
     - -19.0
     - 0
     - 0
     - 
     - ``r39_lane_zones.rst``
   * - r40
     - ltm_top
     - rebuilt on the lane's r39 and the grid's r36 views, at the frozen outline; own tree's root beside the hub; both ECO rounds; sign-off SIGNOFF FAIL, 23 checks pass (DRC and die area now pass; slew and port skew from gate moves)
     - -8.2
     - -14.0
     - -22.1
     - 0
     - 0
     - 
     - ``r40_top_on_frozen_lane.rst``
   * - r41
     - ltm_lane
     - the ECO's split nets estimated from placement, on r39's route; sign-off SIGNOFF FAIL with the hold row taken out ahead of the run (OPEN with it), 26 checks pass, hold -5.6 ps at FF on input ports and port skew 58.1 ps open; trial L2 (strip gates past their delay buffer, the SDC read again in the ECO): hold and setup pass in sign-off, port skew 47.3 ps and 11 slew pins
     - +30.7
     - 0
     - -5.6
     - 0
     - 0
     - 
     - ``r41_eco_split_nets.rst``
   * - r42
     - ltm_top
     - rebuilt from the tree on the lane's r41 and the grid's r36 views, gate moves bounded by slew, the new ECO; sign-off SIGNOFF OPEN, 26 checks pass (setup, hold, DRC, IR pass; port skew, 6 slew pins and the lane open)
     - +10.1
     - 0
     - +3.7
     - 0
     - 0
     - 
     - ``r42_top_on_lane_r41.rst``
   * - r43
     - ltm_lane
     - trials B to E: delay buffers removed after the tree on its global routes (4 rules), in scratch trees from r43's placement; not kept (1,000 to 2,200 more hold buffers, E -24.9 ps at global route)
     - +15.1 (B)
     - 0
     - +5.1 (B)
     - 0
     - 
     - 
     - ``r43_rebuild_and_tree_trials.rst``
   * - r43
     - ltm_grid
     - rebuilt from synthesis on a new machine, ECO of up to three rounds (two ran); sign-off SIGNOFF PASS, 28 checks
     - +4.7
     - 0
     - +2.8
     - 0
     - 0
     - 
     - ``r43_rebuild_and_tree_trials.rst``
   * - r43
     - ltm_lane
     - rebuilt from synthesis on a new machine (L2's tree), ECO of three rounds; sign-off: only port skew open (47.16 ps against 47.05 ps), hold and slew pass
     - +27.8
     - 0
     - +6.7
     - 0
     - 0
     - 
     - ``r43_rebuild_and_tree_trials.rst``
   * - r44
     - ltm_top
     - rebuilt on the r43 views with chain ends on ungated flops, stopped in its ECO's second round (no final database); port registers 23.7 ps from their mean at SS on the extracted route (r42: 95.2 ps in sign-off)
     - -7.8
     - 
     - -2.9
     - 0
     - 0
     - 
     - ``r44_top_on_r43_views.rst``
   * - r45
     - ltm_lane
     - r43's database with the final stage's port trim (5 leaf clock buffers of late port registers to SLVT); sign-off SIGNOFF PASS, 29 checks; port skew 43.00 ps at SS (r43: 47.16)
     - +27.8
     - 0
     - +5.9
     - 0
     - 0
     - 
     - ``r45_port_trim_and_top.rst``
   * - r45
     - ltm_top
     - r44's detailed route, ECO of three rounds and final stage on the lane's and grid's r43 final views; port trim swapped nothing; flow: 6 slew pins, hold -1.0 ps at FF on one scan hop
     - +22.8
     - 0
     - -1.0
     - 0
     - 0
     - 
     - ``r45_port_trim_and_top.rst``
   * - r46
     - ltm_top
     - r45's ECO database, a fourth ECO round (hold repaired inside the 10 ps margin, slew repair of the nets its repair made, partition masters from the final views) and the final stage; the block's model with derated arcs and min libraries; sign-off SIGNOFF PASS, 29 checks (hold +4.0 ps at FF, no slew miss, macros check passes); every level now signed off
     - +20.6
     - 0
     - +4.0
     - 0
     - 0
     - 
     - ``r46_top_fourth_round.rst``
   * - r47
     - ltm_grid
     - rebuilt from its floorplan with the west RAM column spaced for eviction pins two tracks apart; floorplan check passes; sign-off SIGNOFF PASS, 28 checks
     - +0.1
     - 0
     - +3.1
     - 0
     - 0
     - 3,293.3
     - ``r47_grid_pin_pitch.rst``
   * - r47
     - ltm_top
     - r46's ECO database, a fifth ECO round routing every net again on the grid's r47 abstract, and the final stage; sign-off stopped in its DRC check by a machine replacement, no verdict; flat setup +0.3 ps, flat hold -16.5 ps at SS (grid gain write outputs); flat check's shift-mode budgets mended; derated partition views tried and not kept
     - +28.6 (flow)
     - 0
     - +2.5 (flow)
     - 0
     - 0
     - 
     - ``r47_grid_pin_pitch.rst``
   * - r48
     - ltm_lane
     - ``make -j4 signoff`` in a clean clone at a3618d8, from synthesis (7 threads); sign-off SIGNOFF PASS, 27 checks, the figures of r45
     - +27.8
     - 0
     - +5.9
     - 0
     - 0
     - 7,510.5
     - ``r48_clean_make.rst``
   * - r48
     - ltm_grid
     - the same run (8 threads), the figures of r47 at every stage; sign-off SIGNOFF PASS, 27 checks
     - +0.1
     - 0
     - +3.1
     - 0
     - 0
     - 3,293.3
     - ``r48_clean_make.rst``
   * - r48
     - ltm_top
     - the same run (10 threads), from its floorplan on the partitions' final views, with min libraries that take the earliest arrivals with no output load; stopped in ECO round 1 (setup -12.1 ps and hold -4.1 ps before it, setup +12.3 ps after its setup repair) when the machine was replaced; no sign-off
     - -12.1 (ECO round 1, before repair)
     - 0
     - -4.1 (ECO round 1, before repair)
     - 0
     - 0
     - 
     - ``r48_clean_make.rst``
   * - r49
     - ltm_lane
     - ``make -j4 signoff`` again in a clean clone at 5fa5e9a (flow of a3618d8), lock compared, 7 threads: r48's figures at every stage; sign-off SIGNOFF PASS, 28 checks; ``--release`` SIGNOFF PASS, 29 checks
     - +27.8
     - 0
     - +5.9
     - 0
     - 0
     - 7,510.5
     - ``r49_clean_make.rst``
   * - r49
     - ltm_grid
     - the same run (8 threads), r48's figures at every stage; sign-off SIGNOFF PASS, 28 checks; ``--release`` SIGNOFF PASS, 29 checks
     - +0.1
     - 0
     - +3.1
     - 0
     - 0
     - 3,293.3
     - ``r49_clean_make.rst``
   * - r49
     - ltm_top
     - the same run (12 threads), from its floorplan on the partitions' final views: four ECO rounds from -12.1 / -4.1, -4.4 / -1.3, +22.1 / -3.0 and +18.7 / +1.9 ps; final stage +7.6 / +4.4 ps; sign-off setup +7.6 ps, hold +4.4 ps at FF, fails on 2 data slew pins and clock slew at TT; flat setup -30.7 ps, hold -8.8 ps at SS, insertion 683.9 ps, skew 314.4 ps
     - +7.6
     - 0
     - +4.4
     - 0
     - 0
     - 
     - ``r49_clean_make.rst``
   * - r50
     - ltm_lane
     - ``make -j4 signoff`` in a clean clone, flow, constraints and RTL of c823764 (mended sof window, lane port reset, long-line flag; line buffers at 4.0 mW for IR), lock compared, 9 threads: three ECO rounds from -2.7 / -2.0, +7.6 / +3.7 and +21.6 / +4.4 ps, final +16.5 / +4.0 ps; sign-off SIGNOFF FAIL on IR drop 0.567% and 34 slew pins
     - +17.8
     - 0
     - +4.0
     - 0
     - 0
     - 7,578.1
     - ``r50_clean_make.rst``
   * - r50
     - ltm_grid
     - the same run (5 threads), r49's figures at every stage; sign-off SIGNOFF PASS, 28 checks, IR drop 0.24%
     - +0.1
     - 0
     - +3.1
     - 0
     - 0
     - 3,293.3
     - ``r50_clean_make.rst``
   * - r51
     - ltm_lane
     - ``make -j4 signoff`` in a fresh clone of d617eb4 (flow, constraints and RTL of c823764), lock compared, 9 threads: r50's figures at every stage; sign-off SIGNOFF FAIL on IR drop 0.567% and 34 slew pins, as r50
     - +17.8
     - 0
     - +4.0
     - 0
     - 0
     - 7,578.1
     - ``r51_clean_make.rst``
   * - r51
     - ltm_grid
     - the same run (5 threads), r50's figures; SIGNOFF PASS, 28 checks
     - +0.1
     - 0
     - +3.1
     - 0
     - 0
     - 3,293.3
     - ``r51_clean_make.rst``
   * - r52
     - ltm_lane
     - ``make -j4 signoff`` in a fresh clone of 6964f53 (ECO slew rules) on a copy of r51's build, lock compared, 9 threads: ECO from r51's routed database, two rounds with repair, no pin over the slew limit; sign-off SIGNOFF FAIL on IR drop 0.564% only, ``electrical`` 13 of 13
     - +15.2
     - 0
     - +5.8
     - 0
     - 0
     - 7,595.1
     - ``r52_slew_rules.rst``
   * - r52
     - ltm_grid
     - the same run (5 threads): ECO again with the rules off, database identical to r51's; SIGNOFF PASS, 28 checks
     - +0.1
     - 0
     - +3.1
     - 0
     - 0
     - 3,293.3
     - ``r52_slew_rules.rst``
   * - r52
     - ltm_top
     - the same run (13 threads): floorplan on the r52 lane views, the same as r51's, stages to detailed route kept from r51; ECO rounds from -17.8 / -3.3, -12.6 / -30.3, -1.3 / -4.2 and -3.7 / +4.3 ps, leaving 26, 9, 1 and 0 slew pins; final stage +15.7 / +9.0 ps; sign-off SIGNOFF FAIL on ``levels`` alone, ``electrical`` 13 of 13
     - +15.7
     - 0
     - +9.0
     - 0
     - 0
     - 6,523.0
     - ``r52_slew_rules.rst``
   * - r53
     - ltm_lane
     - ``make -j4 signoff`` in a fresh clone of 62415b6 (partition views over the input transition) with an empty build, lock compared, 9 threads: every database byte for byte r52's; SIGNOFF FAIL on IR drop 0.564% only
     - +15.2
     - 0
     - +5.8
     - 0
     - 0
     - 7,595.1
     - ``r53_clean_make.rst``
   * - r53
     - ltm_grid
     - the same run (5 threads): every database byte for byte r52's; SIGNOFF PASS, 28 checks
     - +0.1
     - 0
     - +3.1
     - 0
     - 0
     - 3,293.3
     - ``r53_clean_make.rst``
   * - r53
     - ltm_top
     - the same run (13 threads), placed and routed on the new views: ECO rounds from -7.0 / -3.6, -21.7 / -41.7, -22.3 / +6.0, -24.4 / +4.2 and -21.8 / +6.7 ps; final stage -21.2 / +7.8 ps; sign-off fails ``slack`` at -21.1 ps (``pix_out_ready[3]`` into ``u_lane3``), ``electrical`` 13 of 13; flat setup -11.1 ps on the flow's parasitics
     - -21.2
     - -21.5
     - +7.8
     - 0
     - 0
     - 
     - ``r53_clean_make.rst``
   * - r54
     - ltm_lane, ltm_top
     - development runs of the lane's port budgets (536 and 496 ps on ``pix_out_ready``, 436 ps on ``pix_in_*``), the top's latest own clock sinks and the lane's RAM clock buffers under the VDD straps; not a run of record (lane at 496 ps: SIGNOFF FAIL on IR 0.569% and one capacitance pin, setup +6.2 ps, hold +8.0 ps)
     - 
     - 
     - 
     - 
     - 
     - 
     - ``r54_port_budgets_and_tree.rst``
   * - r55
     - ltm_lane
     - ``make -j4 signoff`` from an empty build, layouts at 88c65cf (ce69fb4's layout), ended at 509183f, lock compared, 9 threads: SIGNOFF PASS, 28 checks; IR drop 0.256%
     - +8.2
     - 0
     - +3.2
     - 0
     - 0
     - 7,605.0
     - ``r55_clean_make.rst``
   * - r55
     - ltm_grid
     - the same run (5 threads): SIGNOFF PASS, 28 checks
     - +0.1
     - 0
     - +3.1
     - 0
     - 0
     - 3,293.3
     - ``r55_clean_make.rst``
   * - r55
     - ltm_top
     - the same run (13 threads): SIGNOFF PASS, 29 checks, ``levels`` included; IR drop 1.927%
     - +13.6
     - 0
     - +5.8
     - 0
     - 0
     - 6,540.8
     - ``r55_clean_make.rst``
   * - r55
     - block, flat
     - the same run, own checks on the sign-off parasitics: FLAT TIMING OPEN (insertion 586.5 ps, skew 224.3 ps at SS and 138.1 ps at FF, listed); ``make signoff`` exit 0
     - +8.2
     - 0
     - +3.2
     - 
     - 
     - 
     - ``r55_clean_make.rst``
