Runs
====

Each row is one run that decided something. Figures come from the run's own
reports; the record beside it gives the cause and the fix. The sign-off row's WNS
and TNS are the sign-off command's at SS on extracted parasitics; the other
rows are the flow's own, on estimates.
``signoff.csv`` holds the main figures of the last full sign-off run, written
by ``make signoff SIGNOFF_FLAGS=--record``.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS clk (ps)
     - TNS clk (ps)
     - Hold
     - Overflow
     - DRC
     - Cells
     - Record
   * - synthesis, LANES 4
     - 9e89f60
     - synthesis
     - not timed
     - not timed
     - not run
     - not run
     - not run
     - 101,840
     - First synthesis and the choice of LANES
   * - synthesis, LANES 2
     - 35ce584
     - synthesis
     - not timed
     - not timed
     - not run
     - not run
     - not run
     - 88,031
     - First synthesis and the choice of LANES
   * - placement A, LVT
     - 35ce584
     - detailed placement
     - -120.5
     - -76,460
     - not run
     - not run
     - not run
     - 91,463
     - First placement of the full design
   * - placement B, SLVT allowed
     - b09708c
     - detailed placement
     - -12.1
     - -437
     - not run
     - not run
     - not run
     - 91,782
     - First placement of the full design
   * - clock tree
     - (this commit's flow/clock.tcl)
     - clock tree, setup and hold repair
     - -14.6
     - -73.9
     - SS +0.5, FF -4.2
     - not run
     - not run
     - 101,314
     - First clock tree
   * - first tree, global route
     - 88c459c
     - global route on the first tree
     - -806.7
     - -303,425
     - SS -133.2, FF -151.1
     - 0
     - not run
     - 101,314
     - Timing after global routing
   * - full pass, clock tree
     - 7bdab58
     - clock tree, setup and hold repair
     - -17.7
     - -183.9
     - SS +0.4, FF -3.4
     - not run
     - not run
     - 101,854
     - First full pass to GDS and sign-off
   * - full pass, global route
     - 7bdab58
     - global route, repair on routed estimates
     - -417.3
     - -155,517
     - SS -55.2, FF -92.0
     - 0
     - not run
     - about 103,500
     - First full pass to GDS and sign-off
   * - full pass, sign-off
     - 7bdab58
     - detailed route, GDS, ``make signoff``
     - -455.7
     - -221,000
     - SS -38.0, FF -73.7
     - 0
     - 1 routing marker, 0 DRC
     - 106,495
     - First full pass to GDS and sign-off
   * - second pass, clock tree
     - fe0ec97
     - clock tree, setup and hold repair (synthesis with ``-keepdc``)
     - -23.1
     - -158.7
     - SS +0.7, FF -3.5
     - not run
     - not run
     - 100,151
     - First full pass to GDS and sign-off (last section)
   * - second floorplan, placement
     - 4d280ac
     - detailed placement
     - -10.9
     - -77.7
     - not run
     - not run
     - not run
     - 90,372
     - Second floorplan
   * - second floorplan, clock tree
     - 4d280ac
     - clock tree, setup and hold repair
     - -3.9
     - -22.9
     - SS +20.9, FF +6.2
     - not run
     - not run
     - 94,433
     - Second floorplan
   * - second floorplan, global route A
     - 4d280ac
     - global route, 0.25 adjustment
     - not timed
     - not timed
     - not run
     - 37,915 (GRT-0116)
     - not run
     - 94,433
     - Second floorplan
   * - second floorplan, global route E
     - d188c16
     - global route, 0.10 adjustment, gates in the region of most loads
     - -346.4 before repair
     - -67,795 before repair
     - SS -56.4, FF -61.6 before repair
     - 0
     - not run
     - 94,498
     - Second floorplan
   * - second full pass
     - d188c16, then 79841d9
     - repair after global route, not finished
     - -346.4 before repair
     - -67,795 before repair
     - SS -56.4, FF -61.6 before repair
     - 0
     - not run
     - 94,498
     - Second full pass, stopped in repair after global routing
   * - ECO stage on the first pass
     - 80e72b5 (flow/eco.tcl)
     - ECO repair and initial route of the changed nets
     - -167.5 after repair, estimates
     - -12,910 after repair, estimates
     - SS +8.2, FF -0.6 after repair, estimates
     - not run
     - 3,991 after the first optimization iteration, not finished
     - 108,334
     - ECO stage on the first pass's routed database
   * - repair trial A
     - 79841d9 (tree), trial script
     - ``repair_design`` on global-route parasitics, stopped
     - -346.4 before repair
     - -67,795 before repair
     - not run
     - 0
     - not run
     - not counted
     - Repair after global routing
   * - repair trial B
     - 79841d9 (tree), trial script
     - slew repair on placement estimates, global route, setup repair
     - -114.2 after setup repair
     - -736.8 after setup repair
     - not run
     - 0
     - not run
     - not counted
     - Repair after global routing
   * - full pass of 765094b (trial D)
     - 765094b
     - hold repair after global route, stopped after 40 min
     - -120.2 after setup repair
     - not read
     - SS -35.3, FF -40.7 before repair
     - 0
     - not run
     - not counted
     - Repair after global routing
   * - repair trial E, SPEF read back
     - 765094b (tree), trial script
     - setup and hold repair on SPEF read back
     - -9.4, on placement estimates (not adopted)
     - -9.4
     - SS +17.4, FF +8.0 (placement estimates)
     - 0
     - not run
     - not counted
     - Repair after global routing
   * - trial leaf split with tree buffers
     - 765094b (placed), trial regions.tcl
     - clock tree and global route, before repair
     - -418.8 before repair
     - not read
     - FF -58.6 before repair
     - 0
     - not run
     - 94,189 after the tree
     - Repair after global routing
   * - third full pass
     - 0be75be
     - detailed route, stopped after 148 min
     - -181.2 at global route after repair
     - -4,644 at global route after repair
     - SS -74.9, FF -59.8 at global route, not repaired there
     - 0
     - 787 markers after 15 iterations
     - 94,498 after the tree
     - Third full pass, stopped in detailed routing
   * - marker map, 2 iterations
     - 0be75be (global route), runs/trials/route_markers.tcl
     - detailed route, iteration 1
     - not timed
     - not timed
     - not timed
     - 0
     - 26,671 after iteration 1
     - not counted
     - Third full pass, stopped in detailed routing
   * - adjustment trials Z, A to F
     - 0be75be (global route), runs/trials/gr_adjust.tcl
     - global route only
     - not timed
     - not timed
     - not timed
     - Z none; B 10 after 30 iterations; A, C to F 1,659 to 13,712 after 10, stopped
     - not run
     - not counted
     - Routing convergence: pin density and layer adjustments
   * - global-route stage of d160d33 on the third pass's tree
     - d160d33 (stage), 0be75be (tree)
     - global route and setup repair, then initial detailed route
     - -531.8 before repair, -510.1 after
     - -278,443 before repair, -87,693 after
     - SS -189.0, FF -163.0
     - 0
     - 53,060 after the initial route
     - not counted
     - Routing convergence: pin density and layer adjustments
   * - fourth full pass
     - d160d33
     - detailed route to 0 markers; ECO stage stopped in its detailed route
     - -164.7 at global route after repair; -239.7 extracted before the ECO
     - -5,072 at global route after repair; -60,510 extracted
     - SS -52.0, FF -100.0 extracted before the ECO
     - 0
     - 0 after the route stage; 2,396 after 12 iterations of the ECO route, stopped
     - 94,689 after the tree
     - Fourth full pass
   * - sign-off of the fourth pass, ECO stage left out
     - d160d33
     - final stage, GDS, views, own scripts, ``signoff run``
     - -239.7 (sign-off, SS)
     - -60,480 (sign-off, SS)
     - SS -52.0, TT -80.7, FF -100.0 (sign-off)
     - 0
     - 0 markers; DRC and LVS clean
     - 95,034
     - Fourth full pass
   * - ECO route marker map
     - d160d33 (ECO repaired database), runs/trials/eco_route_markers.tcl
     - ECO detailed route, iterations 0 and 1 again
     - not timed
     - not timed
     - not timed
     - GRT-0115 in the stage
     - 98,226, then 12,209 (4,441 M3/M4 shorts, 1,925 against an SRAM, 1,301 against a supply net)
     - not counted
     - Fourth full pass
   * - ECO trial A: incremental route with no layer adjustment
     - d160d33's stage with no adjustment, fourth pass's routed database
     - ECO repair, incremental global route, initial detailed route (stopped at 80%)
     - not timed
     - not timed
     - not timed
     - GRT-0115 again
     - 65,968 at 80% of the initial route (69,705 on the fourth pass)
     - not counted
     - Release run
   * - ECO trial B: route again from the start
     - fbb9422 (stage), fourth pass's routed database
     - ECO repair, full global route, initial detailed route (stopped in iteration 1)
     - not timed
     - not timed
     - not timed
     - 0
     - 51,263 after the initial route
     - not counted
     - Release run
   * - trial L: far leaf copies
     - fbb9422 with runs/trials/leaf_far_copies.diff, fourth pass's placed database
     - clock tree, global route and setup repair
     - -482.2 before repair, -206.6 after
     - -161,100 before repair, -9,788 after
     - SS -112.3, FF -119.8 (1,452)
     - 0
     - not routed
     - not counted
     - Release run
   * - release run
     - fbb9422
     - ``make signoff`` from a clean checkout, uninterrupted, 2 h 59 min
     - -364.1 (sign-off, SS); -236.4 before the ECO stage
     - -49,030 (sign-off, SS)
     - SS -132.0, TT -139.3, FF -144.0 (sign-off)
     - 0 at the global-route and ECO stages
     - 0 markers after the route and ECO stages; DRC and LVS clean
     - 97,158
     - Release run
   * - ECO trial C: clock wires kept
     - fbb9422 with the clock wires kept (taken after the release), release run's routed database
     - ECO repair, full global route of the signal nets, detailed route, extraction
     - -288.6 (SS, extracted)
     - -20,486 (SS, extracted)
     - SS +14.4, FF -13.9 (7)
     - 0
     - 0 after 12 iterations
     - 97,158
     - Release run
   * - sign-off run with the clock wires kept
     - 537c2bd
     - ``make signoff`` from a clean checkout, uninterrupted, 3 h 13 min
     - -288.6 (sign-off, SS); -236.4 before the ECO stage
     - -20,460 (sign-off, SS)
     - SS met, TT met, FF -20.4 in func; shift -8.3, -4.8, -20.4 (sign-off)
     - 0 at the global-route and ECO stages
     - 0 markers after the route and ECO stages; DRC and LVS clean
     - 97,158
     - Sign-off run with the clock wires kept
   * - ECO trial D: unchanged signal wires kept
     - 537c2bd with runs/trials/eco_keep_unchanged.diff, release run's routed database
     - ECO repair, global route of the changed nets, detailed route (stopped by DRT-1231 in iteration 2)
     - not timed
     - not timed
     - not timed
     - 57 overflowed tracks
     - 50,362 after the initial route, 2,385 after iteration 1
     - not counted
     - Sign-off run with the clock wires kept
   * - trial F: repeaters for far clock loads
     - 537c2bd with runs/trials/clock_far_loads.diff (reach 55 um), release run's placed database
     - clock tree, global route and repair, detailed route, extraction
     - -247.5 at global route after repair; -307.3 routed (extracted)
     - -14,113 at global route; -117,291 routed (extracted)
     - routed SS -32.3, FF -33.1 (461)
     - 0
     - 0 after 10 iterations
     - not counted
     - Sign-off run with the clock wires kept
   * - trial G: repeaters for every load of a far-reaching clock net
     - 537c2bd with runs/trials/clock_far_loads.diff (reach 55 um, ``CTS_FAR_BALANCED``), release run's placed database
     - clock tree, global route and repair
     - -358.6 before repair, -194.1 after
     - -178,884 before repair, -12,676 after
     - SS -63.6 (335), FF -46.1 (470) at global route
     - 0
     - not routed
     - not counted
     - Sign-off run with the clock wires kept
   * - ECO trial E: changed nets routed around the kept wires
     - 3f704df (runs/trials/eco_kept_guides.diff), routed database of the sign-off run of 537c2bd
     - ECO repair, global route of the changed nets, detailed route in the kept guides, extraction
     - -591.1 (SS, extracted)
     - -262,702 (SS, extracted)
     - SS +13.3, FF -10.9 (1)
     - 57 overflowed tracks
     - 0 after 8 iterations
     - not counted
     - ECO route in the kept guides
   * - ECO trial E2: changed nets routed as if alone
     - 6dcba68 (runs/trials/eco_changed_alone.diff), routed database of the sign-off run of 537c2bd
     - ECO repair, global route of the changed nets, detailed route (stopped in iteration 3)
     - not timed
     - not timed
     - not timed
     - 0
     - 105,460 after the initial route, then 49,117 and 42,869
     - not counted
     - ECO route in the kept guides
   * - ECO trial I: critical nets first
     - 537c2bd with ``-critical_nets_percentage 10`` on the ECO global route, routed database of the sign-off run of 537c2bd
     - ECO repair, global route (stopped at the detailed route)
     - not timed
     - not timed
     - not timed
     - 0; the same 1,511,246 um as the run's
     - not routed
     - not counted
     - ECO route in the kept guides
   * - ``make signoff`` of 3f704df and of 6dcba68, stopped
     - 3f704df, 6dcba68
     - the route stage (stopped once trials E and E2 had shown their results)
     - -164.7 at global route after repair
     - -5,072 at global route after repair
     - not timed
     - 0
     - 49,369 after the initial route in both, 11,445 after iteration 1 in the run of 6dcba68 (537c2bd's run: 49,096 and 11,900)
     - not counted
     - ECO route in the kept guides
   * - trial H: clock routed first
     - 537c2bd with runs/trials/clock_first.diff and clock_first_repair.tcl, tree-stage database of the sign-off run of 537c2bd
     - clock route, global route of the signal nets, setup repair; detailed route and extraction
     - -358.5 before repair, -63.1 after (global route)
     - -151,981 before repair, -146 after (global route)
     - SS -7.1 (2), FF -16.2 (155) at global route
     - 0
     - clock nets 0 after 3 iterations; route stage 52,117 after the initial route, 54 after 10 iterations (stopped)
     - not counted
     - Clock routed first
   * - trial J: the global-route stage with the clock routed first
     - flow/global_route.tcl of this record's commit, tree-stage database of the sign-off run of 537c2bd
     - global-route stage, 7 threads, 24 min
     - -358.5 before repair, -63.1 after
     - -151,972 before repair, -146 after
     - SS -7.1 (2), FF -16.2 (155) after repair
     - 0
     - clock nets 0 after 3 iterations; signal nets not routed
     - not counted
     - Clock routed first
   * - sign-off run with the clock routed first
     - 6473c0f
     - ``make signoff`` from a clean checkout, uninterrupted, 4 h 38 min
     - -356.2 (sign-off, SS); -184.1 before the ECO stage
     - -75,210 (sign-off, SS)
     - func met at SS, TT and FF; shift -22.2, -10.6, -8.7 (sign-off)
     - 0 at the global-route and ECO stages
     - 8 markers after the route stage, 0 after the ECO stage; DRC and LVS clean
     - 96,384
     - Sign-off run with the clock routed first
   * - trials K, N and N2: fitted estimates, slew, capacitance and hold repaired at global route
     - 6473c0f with runs/trials/groute_repair_on_routes.diff (N2; N without the scan flops' sizing, K with an earlier fit), trial J's signal-routed database
     - global-route stage's repair and timing steps
     - K -102.6, N -101.7, N2 -84.9 (fitted estimates); N2 -180.6 after a full global route
     - K -204, N -167, N2 -115; N2 -9,993 after a full global route
     - FF: K -7.8 (153), N and N2 -5.3 (6)
     - 0; 2 after N2's full global route
     - K's route stage: 115,197 after the initial route, 11,096 after 4 iterations (stopped)
     - not counted
     - Estimates fitted to the extraction
   * - trial S: signal nets' global route and timing in one session
     - 6473c0f, trial J's clock-routed database
     - global route of the signal nets, timing in the same session
     - -358.5 (2,119 endpoints), as in a fresh session (2,125)
     - -151,817
     - FF -6.7 (141), fresh session -6.7 (142)
     - not counted
     - not routed
     - not counted
     - Estimates fitted to the extraction
   * - trial T: trial N2's repair in the signal route's session
     - 6473c0f with runs/trials/groute_repair_on_routes.diff and the signal step running on into the repair, trial J's clock-routed database
     - global route of the signal nets, ``repair_design`` (stopped after 20 minutes in its first pass)
     - -575.6 before repair (fitted estimates)
     - -369,786 before repair
     - FF -6.3 (126) before repair
     - 0
     - not routed
     - not counted
     - Estimates fitted to the extraction
   * - trial U: a second round of the repair after a congestion-aware global route
     - 6473c0f with runs/trials/groute_repair_on_routes.diff, trial N2's netlist routed again globally (runs/trials/groute_again.tcl)
     - repair and timing steps, global route again
     - -180.6 before, -89.0 after repair, -124.2 after the global route (fitted estimates)
     - -10,009 before, -244 after repair, -1,070 after the global route
     - SS +20.6, FF +3.3 after the global route
     - 0
     - not routed
     - not counted
     - Estimates fitted to the extraction
   * - Vt swap trials: the resizer's Vt swap and rounds of swaps on routed databases
     - 6473c0f's databases and extractions (route stage and ECO stage) with runs/trials/rsz_vt_swap.tcl, rsz_vt_swap_only.tcl and vt_swap_rounds.tcl
     - one session each, no wire changed
     - route stage: -184.1 before, -114.5 after rounds (141 endpoints); ECO stage: -356.2 before, -356.5 after rounds (365)
     - route stage: -55,843 before, -2,122 after; ECO stage: -75,261 before, -27,957 after
     - unchanged by the swaps
     - not run
     - not routed again
     - no cell added
     - Vt swap after routing
   * - sign-off run with Vt swaps after the ECO route
     - 2ad924b
     - ``make signoff`` from a clean checkout in a copy of the build folder of 6473c0f's sign-off run, redoing the ECO stage and what follows, 1 h 52 min
     - -356.5 (sign-off, SS), 364 endpoints
     - -27,950 (sign-off, SS)
     - func met at SS, TT and FF; shift -22.2, -10.6, -8.7 (sign-off)
     - 0 at the ECO stage
     - 0 after the ECO stage; DRC and LVS clean
     - 96,384
     - Vt swap after routing
   * - trial G2: ECO stage with the routed wires kept
     - 2ad924b with runs/trials/eco_kept_wires.diff, route-stage database of 6473c0f's sign-off run
     - ECO stage to the detailed route, four attempts stopped by DRT-1231, a fifth with six access points a pin at 24 markers after 9 and more iterations (not finished)
     - -114.5 after swaps, -52.2 after repair (estimates)
     - -1,937 after swaps, -67 after repair (estimates)
     - SS +10.5, FF +5.0 after repair (estimates)
     - 56 after the global route of the changed nets
     - 62,264 after the initial route, 4,435 after iteration 1 (fourth attempt), then DRT-1231
     - 96,369 (repair step)
     - Vt swap after routing
   * - sign-off run with the port budgets read as in sign-off and flops swapped
     - 78f1fc9
     - ``make signoff`` from a clean checkout in a copy of the build folder of 6473c0f's sign-off run, redoing the ECO stage and what follows, 2 h 23 min
     - -412.3 (sign-off, SS), 236 endpoints
     - -31,000 (sign-off, SS)
     - func met at SS, TT and FF; shift -24.7, -14.0, -10.2 (sign-off)
     - 0 at the ECO stage
     - 0 after the ECO stage; DRC and LVS clean
     - 96,386
     - Vt swap after routing
   * - SDC read on parasitics: final stage and ``check-targets`` again on a finished run
     - 0417760, final and ECO databases of the sign-off run of 78f1fc9
     - final stage and ``check-targets`` (func and shift at SS)
     - -412.3 (extraction), 236 endpoints, sign-off's count (241 with the SDC read first)
     - -30,995 (-31,124 with the SDC read first)
     - not changed
     - not run
     - not run
     - 96,386
     - Constraints on parasitics and a second ECO round
   * - sign-off run of 0417760 (not finished)
     - 0417760
     - ``make signoff`` from a clean checkout and an empty build folder; died with the machine's session in the route stage's detailed route, after 60 iterations and 3 h 27 min
     - -60.2 at global route after repair (-334.2 before)
     - -148 at global route after repair
     - SS -5.8 (2), FF -15.4 (158) at global route after repair
     - 0
     - 34 markers after 60 iterations of the route stage (8 after 53 on the run of 6473c0f)
     - not counted
     - Constraints on parasitics and a second ECO round
   * - trial G2e: kept-wire route in rounds
     - trial G2's branch (78f1fc9 with runs/trials/eco_kept_wires.diff) and runs/trials/eco_marker_rounds.tcl, G2's repaired database
     - detailed route, 10 iterations, then one round with 20 nets unrouted (stopped after 4 iterations); extraction and swaps of the first
     - -937.9 before, -899.4 after swaps (extraction), set by one net routed anew
     - -91,559 before, -53,829 after swaps
     - SS +4.0, FF +0.8
     - not recorded
     - 35 after 10 iterations; 90 in the next round
     - not counted
     - Constraints on parasitics and a second ECO round
   * - trial E3: a second ECO round on the stage's own route
     - b54966f with runs/trials/eco_second_round.diff, ECO database of the sign-off run of 78f1fc9
     - repair and global route of the changed nets; detailed route stopped by DRT-1231 in its second iteration; its retry, restarted once the memory allowed, at 2,913 markers after 7 iterations and still running when recorded
     - -412.3 before, -30.2 after repair (estimates for the changed nets)
     - -30,995 before, -58 after repair
     - SS +16.7, FF +5.0 after repair; shift -22.3 at u_axi_reset.reset_out_n/SE left
     - not recorded
     - 65,337 after iteration 0, 11,528 after iteration 1; retry 65,231, 11,073, 7,906, 4,481, 3,398, 3,045, 2,913
     - 392 added
     - Constraints on parasitics and a second ECO round
   * - run of 48fcabb: landing state in the north-west fence
     - 48fcabb
     - ``make signoff`` from a clean checkout and an empty build folder; stopped in the route stage by DPL-0033 (a clock buffer clamped off the site grid)
     - -142.3 at global route after repair (-935.0 before)
     - -791 at global route after repair
     - SS +8.7, FF -5.9 (6) at global route after repair
     - 14
     - not routed
     - not counted
     - Landing state with the L2 port
   * - trial Z: zone split, buffers pulled into the channels
     - 48fcabb with the first form of runs/trials/zone_split.diff, 48fcabb's global placement
     - global route, 6 threads
     - -223.9 at global route after repair (-561.3 before)
     - -322 at global route after repair
     - SS -3.3 (1), FF -11.8 (13) at global route after repair
     - 9
     - not routed
     - 795 zone buffers
     - Nets between the zones
   * - trial Z2: zone split, buffers on the row top
     - da4115c with runs/trials/zone_split.diff, the global placement of 0417760
     - global route, 6 threads
     - -86.4 at global route after repair (-466.8 before)
     - -1,495 at global route after repair
     - SS -1.7 (5), FF -13.4 (40) at global route after repair
     - 1
     - not routed
     - 94,918 after the tree stage (799 zone buffers)
     - Nets between the zones
   * - trial M: repair with 30% slew and capacitance margins on placement estimates
     - da4115c with runs/trials/repair_margins.diff, the global placement of 0417760
     - global route, 6 threads
     - -103.6 at global route after repair (-535.5 before)
     - -937 at global route after repair
     - SS -0.5 (2), FF -10.7 (154) at global route after repair
     - 1
     - not routed
     - 97,192 after the tree stage; 1,867 slew and 30 capacitance misses at global route (2,908 and 117 on the run of 0417760)
     - Repair with margins on placement estimates
   * - sign-off run of 0417760, resumed with the route stage of 48fcabb
     - 0417760 with flow/route.tcl of 48fcabb
     - ``make signoff`` again in the run's own checkout and build folder, from the route stage on; SIGNOFF FAIL (24 passed; failed: slack, clocks; open: electrical), clocks only on the stale row of clock-pin slew at TT
     - -230.7 at the final stage (-175.8 before the ECO stage)
     - -11,778 at the final stage
     - SS +14.2, FF +2.6 (func) at the final stage
     - 0
     - 40 markers after the route stage's 20 iterations; 0 after the ECO stage's route
     - not counted
     - Constraints on parasitics and a second ECO round
   * - trial H: hold rounds from scan_en on the routed block
     - flow/eco.tcl of this record's commit, on the ECO database of the resumed run of 0417760
     - ECO hold rounds and final stage, 6 threads; ``signoff run --only parasitics,slack``
     - -230.7 at the final stage (unchanged)
     - -11,778 at the final stage (unchanged)
     - shift met at SS, TT and FF (sign-off slack check; -21.8, -12.0, -13.4 before); func SS +14.2, FF +2.6
     - 0
     - 0 markers after the hold round's route (one DRT-1231 retry)
     - one HB4xp67 added
     - Hold from scan_en after the route
   * - trial S: setup round on the routed block
     - runs/trials/setup_round_steps.tcl, on the same database
     - stopped in repair_timing (RSZ-0074 with guides loaded, segmentation fault without)
     - not timed
     - not timed
     - not run
     - not run
     - not routed
     - not counted
     - Hold from scan_en after the route
   * - landing register, judged at global route
     - this record's commit (RTL), flow of 1e0a837 up to global route
     - global route, 8 threads
     - -106.7 at global route after repair (-455.3 before); track queue's worst +41.2 (-31.4 on the run of 0417760)
     - -253 at global route after repair
     - SS -13.2 (16), FF -19.7 (28) at global route after repair
     - 0
     - not routed
     - 87,210 at synthesis (86,825 before)
     - Landing register
   * - trial F: landing register and the track queue fenced with the L2 port
     - 2986a33 with runs/trials/landing_fence.diff
     - global route, 6 threads
     - -82.5 at global route after repair (-509.3 before); track queue's worst -8.5
     - -453 at global route after repair
     - SS -13.8 (21), FF -18.5 (32) at global route after repair
     - 3
     - not routed
     - 3,583 slew and 86 capacitance misses at global route
     - Landing register
   * - trial E: slew repair on the routed block's extraction, changed nets routed again
     - runs/trials/slew_round.tcl, on trial H's database
     - detailed route (64 iterations), extraction, timing; 6 threads
     - -1,111.9 on extraction (-177.4 on estimates after repair)
     - -60,910 on extraction
     - SS +10.9, FF +0.1
     - not run
     - 6 markers (shorts against the staging SRAMs)
     - 403 buffers added, 147 resized; 1,107 slew and 76 capacitance misses (2,260 and 37 before)
     - Slew repair on the routed block
   * - trial Q: sizing round on the routed block
     - flow/eco.tcl of this record's commit (``ECO_FROM=size``), on the ECO database of the resumed run of 0417760; 6 threads
     - sizing round (one DRT-1231 retry), hold rounds, final stage; ``signoff run --only parasitics,slack``
     - -175.6 in sign-off's slack check, 48 endpoints (-230.7 on 232 before)
     - -2,093 in sign-off's slack check (-11,778 before)
     - func SS +8.7, FF +2.3 (flow); shift met at SS, TT and FF (sign-off)
     - not run
     - 0 markers after the sizing round's route and the hold round's
     - 162 cells with a new master, 194 nets routed again, one HB4xp67; 2,244 slew and 37 capacitance misses (2,260 and 37 before)
     - Sizing round on the routed block
   * - landing register, ECO stage continued from its route step
     - content of 2986a33 with flow/eco.tcl of 1e0a837, in the build folder of the row above (``ECO_FROM=route``)
     - ECO route, 8 threads; stopped in its 46th iteration
     - -119.1 after the ECO stage's repair, on estimates (-137.9 before the ECO stage)
     - not timed after the route
     - FF -10.4 (296) before the ECO stage
     - not run
     - 28 markers from the 29th iteration to the 46th; no routed database
     - not counted
     - Landing register
   * - clean sign-off run of 5a91e79
     - 5a91e79
     - ``make signoff NUM_CORES=8``; stopped in the route stage
     - -106.7 at global route after repair (as the landing register's run)
     - -253 at global route after repair
     - SS -13.2 (16), FF -19.7 (28) at global route after repair
     - 0
     - not routed
     - not counted
     - Landing register
   * - trial R: the landing register's ECO route capped, the nets of its last markers routed anew
     - runs/trials/eco_marker_reroute.tcl, on the repaired database of the row before last; 6 threads
     - ECO route capped at 20 iterations, then one round (three DRT-1231 retries); stopped in the second round
     - not timed
     - not timed
     - not run
     - not run
     - 70 markers after 20 iterations, all in one 10 um square at the mouth of the channel between the staging SRAMs of bank 1; 18 after the round's 20 iterations, all in the same square
     - 43 nets in the markers, 19 of them return-word bits
     - Landing register
   * - trial Q2: drive pass ahead of the sizing round
     - runs/trials/drive_round.diff on flow/eco.tcl of b92469e, on the database of trial Q; 8 threads
     - sizing round's route (two DRT-1231 retries); stopped in its 20th iteration
     - -215.9 on estimates after the repair
     - not timed after the route
     - not timed
     - not run
     - 2,588 markers after 19 iterations
     - 357 drivers given a stronger cell (scan flops missed by a name lookup), 511 new masters, 949 nets routed again; 1,371 slew misses on estimates
     - Sizing round on the routed block
   * - same RTL without the keep-outs, ``make groute``
     - 9698b5d
     - global route after repair, 8 threads
     - -84.4 at global route after repair
     - -17,718
     - FF -10.0 (5)
     - 0
     - not routed
     - 87,598 at synthesis
     - Mouth keep-outs and the core-reset mend
   * - sign-off run with mouth keep-outs
     - e960847, moved to 48646a3 before its sign-off step
     - ``make signoff NUM_CORES=8``; stopped in the ECO stage's sizing round
     - -7.8 at global route after repair; -18.7 after the ECO stage's repair on estimates; -1,406.4 after its new route
     - -40.6 at global route after repair
     - FF -23.0 (136) at global route after repair
     - 4
     - route stage 0 markers; ECO stage's new route 47 markers
     - 87,598 at synthesis
     - Mouth keep-outs and the core-reset mend
   * - sign-off run, routed block kept in the ECO stage
     - 088cd77, ``make signoff`` from the ECO stage on, in a copy of the run of e960847's build folder
     - sign-off: SIGNOFF FAIL (24 passed; failed: slack, clocks; open: electrical)
     - -14.6 (10 endpoints); -167.8 before the ECO stage, -27.1 after its Vt swaps
     - -79.0
     - FF -0.6 (3), func and shift
     - not run again (4 at the global-route stage)
     - 0 markers (the sizing round's route); DRC clean beyond the stock markers
     - 95,832 placed
     - Routed block kept in the ECO stage
   * - trial: the ECO stage's clock leaves routed again on M4 to M7
     - runs/trials/eco_clock_leaves.diff on flow/eco.tcl of 2cf6a9c, on the routed database of the run of e960847; 6 threads
     - leaves round: incremental global route, detailed route, extraction
     - -167.7 on the extraction
     - -26,358.6
     - FF -0.6 (3)
     - not counted
     - 0 markers after 17 minutes
     - 20 clock nets routed again; worst clock-pin slew at SS 115.5 ps (114.5 before), leaves again on M2 and M3
     - Routed block kept in the ECO stage
   * - sign-off run with three sizing rounds and endpoint hold cells
     - 2cf6a9c, ``make signoff`` from the ECO stage on, in a copy of the run of 088cd77's build folder
     - sign-off: SIGNOFF FAIL (24 passed; failed: slack, clocks; open: electrical)
     - -14.6 (7 endpoints)
     - -72.2
     - met at every corner (+3.1 at FF)
     - not run again (4 at the global-route stage)
     - 0 markers; DRC clean beyond the stock markers
     - 95,849 placed
     - Routed block kept in the ECO stage
   * - soft keep-outs, first run
     - 23e913a, ``make signoff`` from an empty build folder
     - global route; the route stage was killed by the out-of-memory killer
     - -1.0 (2 endpoints) at global route after repair
     - -1.4
     - FF -12.0 (155) at global route
     - 0
     - not run
     - 95,635 placed at global route
     - Soft keep-outs and register drive
   * - register drive and drive passes
     - a39c577, ``make signoff`` over the tree of the run of f838dd5 (same tree sources)
     - route stage, stopped unfinished
     - -8.5 (2 endpoints) at global route after repair
     - -9.3
     - FF -9.6 (155) at global route
     - 0
     - 4,170 markers after 12 iterations of the route stage, stopped
     - 95,587 placed at global route
     - Soft keep-outs and register drive
   * - soft keep-outs, route and ECO stages
     - 23e913a, ``make signoff`` over the first run's build folder up to global route
     - ECO stage, stopped in its first sizing round
     - -163.9 (752) on the routed block's extraction; -44.6 after 2,963 Vt swaps
     - -17,117.5
     - FF -17.5 (97) on the routed block
     - 0 (first run's global route)
     - 0 markers after 12 iterations of the route stage
     - not counted after the ECO stage
     - Soft keep-outs and register drive
