Release run
===========

``make signoff NUM_CORES=8 SIGNOFF_FLAGS=--record`` from a clean checkout
of fbb9422 in a build folder of its own, with an empty HOME, started at
21:16 UTC and uninterrupted. fbb9422 differs from the fourth pass's
d160d33 in the ECO stage only (below). It is the run that release 1.0
rests on: its figures are in the README's table, and its final database
is the one the hand-off views were built from.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - synthesis
     - 2 min
     - the fourth pass's netlist, byte for byte
   * - floorplan to placement
     - 7 min
     - fences at 43.5% (north-west) and 42.6% (north-east) at floorplan,
       as on the fourth pass
   * - clock tree
     - 11 min
     - SS setup -23.8 ps (12 endpoints), SS hold +21.0 ps, FF hold
       +4.2 ps, 2,343 hold cells, 94,689 cells: the fourth pass's figures
   * - global route and setup repair
     - 17 min
     - no overflow at the end (10 min 37 s); 1,544,359 um; before repair
       SS setup -345.0 ps (2,364 endpoints), SS hold -62.3 ps, FF hold
       -97.6 ps (541); after repair SS setup -164.7 ps (139 endpoints),
       FF setup -72.0 ps (1 endpoint)
   * - detailed route
     - 45 min
     - markers 49,096 after the initial route, then 11,900, 9,340, 629,
       160, 107, 92, 28, 28 and 0
   * - ECO stage
     - 65 min
     - see below; markers 50,073 after the initial route, then 11,928,
       10,479, 817, 183, 115, 45, 35, 27, 23, 19, 4, 4 and 0
   * - final stage, GDS, views, own scripts and ``signoff run``
     - 33 min
     - SIGNOFF FAIL, 24 checks passed; every own script passed but
       ``check-targets`` (placed cells)

ECO stage: routed again from the start
--------------------------------------

On the fourth pass the ECO stage kept the routed wires and routed only the
changed nets and the nets of the cells beside them, 23,730 nets, in guides
from an incremental global route that read the guides saved by the
detailed router. Its detailed route began with 98,226 markers and did not
converge (runs, Fourth full pass). Two trials on the fourth pass's routed
database, each with the fourth pass's extracted parasitics, judged the two
ways on from there:

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Result
   * - ECO A
     - the same incremental route with no layer adjustment (full track
       capacity) on every layer, since the saved guides stand for routed
       wires, not estimates
     - the incremental global route again ended with
       ``[WARNING GRT-0115] Global routing finished with congestion``; the
       initial detailed route stood at 27,250, 48,171 and 65,968 markers
       at 30, 60 and 80% against 29,094, 51,275 and 69,705 on the fourth
       pass, and was stopped there
   * - ECO B (the change taken)
     - every signal and clock wire removed after repair, a full global
       route with the global-route stage's settings, and a detailed route
       from nothing
     - global route without overflow after 19 extra iterations
       (10 min 7 s, 1,574,113 um); initial detailed route 51,263 markers
       against 49,369 at the route stage, stopped in the next iteration
       to keep the release run's memory

fbb9422 takes B. In this run the stage read SS setup -236.4 ps (1,164
endpoints, TNS -58,560 ps), SS hold -58.7 ps, FF hold -105.0 ps (600) and
4,936 slew and 184 capacitance violators on the routed block's extraction;
repair reached SS setup -45.3 ps (7 endpoints), SS hold +16.9 ps and FF
hold +5.0 ps on estimates, with 2,124 added cells, 543 resized and 116
moved (5,225 changed nets). The full global route ended without overflow
(183 overflowed cells after 10 iterations, 4 after 20), and detailed
routing converged to zero markers in 47 minutes.

The extraction after the new route read:

.. list-table::
   :header-rows: 1

   * - Figure
     - before repair (routed block)
     - repair, on estimates
     - after the new route (extracted)
   * - SS setup
     - -236.4 ps, 1,164 endpoints, TNS -58,560 ps
     - -45.3 ps, 7 endpoints
     - -364.1 ps, 758 endpoints, TNS -49,200 ps
   * - SS hold
     - -58.7 ps, 16 endpoints
     - +16.9 ps
     - -132.0 ps, 19 endpoints
   * - FF setup
     - +118.2 ps
     - +123.1 ps
     - +30.9 ps
   * - FF hold
     - -105.0 ps, 600 endpoints
     - +5.0 ps
     - -144.0 ps, 346 endpoints
   * - slew and capacitance violators
     - 4,936 and 184
     - none left on estimates
     - 2,197 and 36

So the stage now finishes and halves the slew misses, but the new route
undoes much of the timing repair: the repair was made on the old wires,
and the new route, clock nets included, runs differently. The clock tree
suffers most. Its net ``clknet_4_0__leaf_clk_regs``, which feeds seven
leaves from (127.7, 74.9) um to the copies of leaf 3 in the north-west
near (44, 88) um, now has 548.9 ps of slew at ``clkbuf_leaf_3_clk_regs/A``
(449 ps on the fourth pass), and the clk tree's skew is 334.7 ps at SS
(arrivals 378.4 to 713.1 ps). The worst setup paths run from the
sequencer's track counter in the south-east, launched at 498 ps, to the
staging address registers and the L2 port's credits, captured at 418 to
420 ps; the worst hold paths are the swizzle's token shift hops in the
north-west, launched at 264 ps and captured at 470 to 479 ps at FF.
``runs/release_paths.txt`` lists the five worst of each.

What would keep the repair: route the repaired block with the clock wires
kept, so the tree that was timed stays (trial C below, now the stage's
way), and give the far copies of leaf 3 a short feed (trial L below was a
first attempt); or repeat the repair on the new route's extraction, at
about 65 minutes a round.

Trial C: clock wires kept
-------------------------

After the release run, the stage of fbb9422 with one change, the clock
nets' wires kept when the signal wires are removed, ran on this run's
routed database and extraction at 6 threads. Repair was the release
run's, figure for figure. The full global route of the signal nets ended
without overflow (1,511,246 um), and the detailed route around the kept
clock wires converged faster: 51,907 markers after the initial route, then
6,248, 3,684, 453, 141, 79, 62, 61, 12, 12, 7, 7 and 0, in 57 minutes.

.. list-table::
   :header-rows: 1

   * - Figure, extracted after the ECO route
     - release run (clock routed again)
     - trial C (clock wires kept)
   * - SS setup
     - -364.1 ps, 758 endpoints, TNS -49,200 ps
     - -288.6 ps, 476 endpoints, TNS -20,486 ps
   * - SS hold
     - -132.0 ps, 19 endpoints
     - +14.4 ps
   * - FF setup
     - +30.9 ps
     - +123.0 ps
   * - FF hold
     - -144.0 ps, 346 endpoints
     - -13.9 ps, 7 endpoints
   * - slew and capacitance violators at SS
     - 2,197 and 36
     - 2,035 and 41

Hold comes back to within 14 ps of its repair, so the clock's new route
was what undid it. Setup still falls from -45.3 ps on estimates to -288.6
ps: the worst path is the sequencer's track counter to the L2 port's
credits, launched at 481 ps and captured at 410 ps, and the new signal
route of its data path is longer than the one it was repaired on. The
change is committed after the release (the flow of release 1.0 is
fbb9422's); it has not been through ``make signoff``.

Trial L: far leaf copies
------------------------

The leaf split copies a leaf buffer whose sinks lie in two regions, puts
each copy among its sinks and feeds it from the leaf's input net. Two such
copies of leaf 3 sit 77.7 and 96.4 um from the driver of that net, which
stretches it across the block. The trial (``runs/trials/leaf_far_copies.diff``)
joined a group more than 30 um from that driver to a leaf of its own
region and tree within 15 um of the group's centre, or else put its copy
beside the driver. On the fourth pass's placed database it made 2 joins
and put 8 copies beside their drivers. The tree stage came out as before
(SS setup -23.8 ps, SS hold +21.0 ps, FF hold -0.7 ps on 3 endpoints),
but the global-route stage came out worse than the fourth pass's: before
repair SS setup -482.2 ps (1,924 endpoints) against -345.0, SS hold
-112.3 ps against -62.3, FF hold -119.8 ps on 1,452 endpoints against
-97.6 on 541; after repair SS setup -206.6 ps against -164.7. The worst
setup path there ran from the sequencer's track counter (launched at 521
ps) to the plane store's address registers (captured at 440 ps), as on
the fourth pass. The change was not taken, since one global route cannot
tell its effect from the spread between routes (runs of the same scripts
have differed by 75 ps before repair, README, Known weaknesses).

Sign-off
--------

::

   SIGNOFF FAIL depth_convert (not signed off): 24 passed; failed: slack,
   record; open: clocks, electrical; not applicable: lock, frozen,
   antenna, rebuilt, levels, faults
   PASS scan-sim  PASS xcheck  FAIL check-targets  PASS views
   PASS macro-crossings

``slack`` failed on setup at TT (-106.8 ps, 7 endpoints), which had no
pending row because it passed on the fourth pass, and ``record`` on its
pending row, which the run's own ``--record`` had made stale (17 figures
written to runs/signoff.csv). ``check-targets`` missed placed cells only
(97,158 against the plan's 96,000). The pending list was then renewed to
this run's misses, and ``signoff run signoff/depth_convert.toml`` on the
same build folder, with its own output folder, gave ``SIGNOFF OPEN depth_convert (not signed off): 26 passed; open: slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults``; its
``lock`` check, not applicable in the clean checkout, ran and passed in the
working copy, and ``record`` passed on the renewed runs/signoff.csv.
``runs/release_signoff.txt`` holds every verdict line and failed item of
the release run. Against the fourth pass:

.. list-table::
   :header-rows: 1

   * - Figure
     - Fourth full pass (d160d33), ECO left out
     - Release run (fbb9422)
   * - setup at SS, TT, FF
     - -239.7 ps (1,219 endpoints), +19.8 ps, +85.3 ps
     - -364.1 ps (742 of 38,322 endpoints), -106.8 ps (7), +30.9 ps
   * - output setup at SS
     - -68.2 ps on 29 outputs (``l2_wr_data``)
     - -77.1 ps on 32 outputs (``u_port_reset.reset_out_n`` to
       ``l2_wr_strb``)
   * - hold at SS, TT, FF
     - -52.0 ps (17), -80.7 ps (45), -100.0 ps (600)
     - -132.0 ps (19), -139.3 ps (40), -144.0 ps (511)
   * - port skew of clk (50 ps)
     - 166 ps at SS on 11 registers
     - 204 ps at SS on 43 of 1,205 registers
   * - clock-pin slew at TT (60 ps)
     - 87.2 ps on 10 pins
     - 95.2 ps on 10 of 18,738 pins
   * - slew and capacitance at SS
     - 4,882 and 177 pins
     - 2,149 and 33 pins
   * - routing markers, DRC, LVS
     - 0 markers; DRC clean beyond 64,899 stock markers, LVS clean
     - 0 markers; DRC clean beyond 64,352 stock markers, LVS clean
   * - netlist against RTL, scan shift, nets over a macro
     - proved equal; 8 of 8 chains; none
     - proved equal; 8 of 8 chains; none (472 flanking nets at 2.58
       times their half-perimeter)
   * - placed cells (plan budget 96,000)
     - 95,034
     - 97,158
   * - wire, power, static drop
     - 1,339,890 um, 62.4 mW at TT, 1.44% (VSS) and 0.80% (VDD)
     - 1,363,010 um, 62.8 mW at TT, 1.77% (VSS) and 0.81% (VDD)
   * - views
     - read back (``make views`` passed)
     - read back, 2,752 port checks at SS and at FF within 10 ps
       (largest +5.7 and +7.4 ps)

The setup and hold misses are the ECO stage's, as above: before it, this
run's routed block read -236.4 ps and -105.0 ps, as the fourth pass's did.
Each target that stands open is in signoff/pending with this run's figure,
its best routed figure where that differs, and its cause.

Pictures
--------

``runs/routed_release.png`` shows the final layout of this run (fill and
decap left out). Floorplan, placement and tree come from the same stage
scripts as the fourth pass's (runs/placement_fourth.png).
