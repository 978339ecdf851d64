Sign-off run with the clock wires kept
======================================

``make signoff NUM_CORES=8 SIGNOFF_FLAGS=--record`` from a clean checkout
of 537c2bd in a build folder of its own, with an empty HOME, started at
02:27 UTC and uninterrupted. 537c2bd differs from the release run's
fbb9422 in the ECO stage only: when it removes the signal wires to route
the repaired block again, it keeps the clock nets' wires (trial C of the
record Release run). The run took 3 h 13 min; trial F below routed beside
it for 75 minutes, and its detailed routes took 49 and 47 minutes (45 and
47 in the release run). It is not a release: release 1.0 stays b23f704.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - synthesis to the routed block
     - 88 min
     - the release run's figures at every stage: the same netlist (86,819
       cells), tree stage SS setup -23.8 ps and 2,343 hold cells, global
       route without overflow and SS setup -164.7 ps after repair,
       detailed route markers 49,096, 11,900, 9,340, 629, 160, 107, 92,
       28, 28 and 0
   * - ECO stage
     - 72 min
     - routed block on its extraction: SS setup -236.4 ps (1,164
       endpoints), SS hold -58.7 ps, FF hold -105.0 ps (600), 4,936 slew
       and 184 capacitance violators; repair -45.3 ps, +16.9 ps, +5.0 ps
       on estimates, 2,124 cells added, 543 resized, 116 moved; global
       route of the signal nets without overflow (11 min 43 s, 1,511,246
       um); detailed route around the kept clock wires 51,907 markers
       after the initial route, then 6,248, 3,684, 453, 141, 79, 62, 61,
       12, 12, 7, 7 and 0 (47 min, peak 20.6 GB); after the route SS setup
       -288.6 ps (476 endpoints, TNS -20,486 ps), SS hold +14.4 ps, FF hold
       -13.9 ps (7), 2,035 slew and 41 capacitance violators
   * - final stage, GDS, own scripts and ``signoff run``
     - 33 min
     - see below

The ECO stage repeated trial C figure for figure, at 8 threads where the
trial ran at 6.

Verdict
-------

::

   SIGNOFF FAIL depth_convert (not signed off): 24 passed; failed: slack;
   open: clocks, electrical; not applicable: lock, frozen, antenna,
   rebuilt, levels, faults, record
   PASS scan-sim  PASS xcheck  FAIL check-targets  PASS views
   PASS macro-crossings

``slack`` failed only on two pending rows, hold at SS and TT in func,
under which nothing failed any more (the command asks for their removal);
every other miss had its row. ``check-targets`` failed on placed cells
alone (97,158 against the plan's 96,000). ``record`` wrote
runs/signoff.csv. The pending list was then renewed to this run's misses,
and ``signoff run`` on the same build folder, without ``--record``, gave
**SIGNOFF OPEN depth_convert (not signed off): 25 passed; open: slack,
clocks, electrical**, so every miss is listed with its cause.
``runs/clock_kept_signoff.txt`` holds the verdict lines and failed items of
both, ``runs/clock_kept_paths.txt`` the five worst setup and hold paths of
the final stage, and ``runs/routed_clock_kept.png`` the final layout, drawn
by ``make final-picture`` (scripts/layout_picture.py) from this run's final
database.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off command unless named)
     - release run (fbb9422)
     - this run (537c2bd)
   * - setup at SS
     - -364.1 ps, 742 endpoints
     - -288.6 ps, 469 endpoints, TNS -20.46 ns
   * - setup at TT and FF
     - -106.8 ps (7) and met
     - -23.0 ps (1) and met
   * - output setup at SS
     - -77.1 ps on 32 outputs
     - -49.0 ps on 14 outputs (``u_port_reset.reset_out_n`` to
       ``l2_req_valid``)
   * - hold in func at SS, TT and FF
     - -132.0, -139.3 and -144.0 ps
     - met, met and -20.4 ps (9 endpoints)
   * - hold in shift at SS, TT and FF
     - -132.0, -139.3 and -144.0 ps
     - -8.3 ps (9), -4.8 ps (5) and -20.4 ps (15)
   * - port skew of clk at SS, TT and FF
     - 204, 186 and 175 ps
     - 173, 160 and 153 ps, on ``u_port_reset.reset_out_n``
   * - clock-pin slew at TT
     - 95.2 ps on 10 pins
     - 91.2 ps on 10 pins (``g_lane[0]`` result registers)
   * - clk skew at SS (``make check-targets``)
     - 334.7 ps (378.4 to 713.1 ps)
     - 282.6 ps (381.5 to 664.1 ps)
   * - worst clock-tree slew at SS (``make check-targets``)
     - 548.9 ps at ``clkbuf_leaf_3_clk_regs/A``
     - 469.3 ps at ``clkbuf_leaf_3_clk_regs_free/A``
   * - slew and capacitance at SS
     - 2,149 and 33 pins
     - 2,006 and 39 pins
   * - IR drop
     - 1.77% (VSS), 0.81% (VDD)
     - 1.46% (VSS, 10.2 mV), 0.81% (VDD)
   * - power at TT
     - 62.8 mW
     - 62.7 mW (macros 32.9 mW)
   * - wire length
     - 1,363,010 um
     - 1,360,775 um
   * - DRC
     - clean beyond 64,352 stock markers
     - clean beyond 60,060 stock markers (the deck ran on 94 of the
       die's 468 windows)

Detailed routing, DRC, LVS, the netlist against the RTL, gate-level
simulation, coverage (100% and 100%), mutants (96.7% and 90%), IR drop,
power and the placement, grid and structure checks passed, as in the
release run.

Keeping the clock wires brought hold back to within 21 ps and took the
worst setup from -364.1 to -288.6 ps. The worst paths are unchanged: from
the sequencer's track counter in the south-east (launched at 481 ps)
through 19 gates to the L2 port's credits (captured at 410 ps). The
failing endpoints of the ECO stage's extraction (476, read by
``runs/trials/endpoint_groups.tcl``) fall into these groups of start and
end unit:

.. list-table::
   :header-rows: 1

   * - Start unit to end unit
     - Endpoints
     - Worst (ps)
     - Cells on the deepest path
   * - sequencer to L2 port
     - 13
     - -288.6
     - 21
   * - sequencer to staging
     - 43
     - -221.3
     - 28
   * - staging to L2 port
     - 97
     - -130.0
     - 12
   * - staging to register file
     - 39
     - -115.3
     - 11
   * - sequencer to swizzle
     - 13
     - -112.0
     - 25
   * - lane 1 to lane 1
     - 109
     - -98.1
     - 26
   * - L2 port to plane store
     - 19
     - -88.0
     - 12
   * - sequencer to sequencer
     - 77
     - -73.3
     - 24
   * - eleven other groups
     - 66
     - -68.3 to -0.2
     - 7 to 25

The deepest failing paths start in the sequencer in the south-east and end
in the L2 port and converters in the north-west or in the staging registers
in the channels: 17 to 28 cells at 1 GHz at SS. The long wires on them carry
the largest stage delays (190 ps on an AO32 that drives 22 fF).

Clock nets on the extraction
----------------------------

``runs/trials/clock_net_slew.tcl`` on the same database: every clock net
with a slew over 80 ps at SS at its loads has loads 68 to 110 um from its
driver. The worst is the feed of leaf 3 and its two copies,
``clknet_4_0__leaf_clk_regs``: 469 ps; three of its seven loads, leaf 3 and
its copies, lie 61 to 98 um from its BUFx24 driver; routed it runs 287.7 um
(M2 14.9, M3 46.7, M4 102.7, M5 102.4, M6 15.4, M7 5.6 um) with 110 vias
(``runs/trials/wire_layers.py``). The tree stage's placement estimate of the
same tree gave that net 60 ps and an arrival of 404 ps at the copies,
against 572 ps after the route. The next are ``clknet_leaf_39_clk`` (284 ps,
110 um), ``clknet_4_3__leaf_clk_regs`` (211 ps, 71 um), ``clknet_2_0_0_clk``
(209 ps, 107 um) and two of the tree's delay nets (131 and 119 ps, 81 to 85
um). The register that sets the port skew, ``u_port_reset.reset_out_n``,
hangs on a copy of leaf 3.

Trial D: signal wires of unchanged nets kept
--------------------------------------------

``runs/trials/eco_keep_unchanged.diff`` on the release run's routed
database and extraction, 6 threads: the ECO stage removes only the wires
of the 5,225 changed nets (3,101 of them had wires) and keeps every other
net's. The repair was the release run's. The global router took the kept
wires as used tracks and routed the 5,225 nets alone (9 min 55 s, 354,576
um) with 57 overflowed tracks left (at most 4 in one cell). The detailed
route found 50,362 markers after the initial route and 2,385 after the
first iteration (trial C: 51,907 and 6,248), then stopped in the second
iteration with ``[ERROR DRT-1231] Pin u_regfile.g_row[7].stored[11]$_DFF_P_/SI
does not have access point``: a pin of an unchanged register whose net
kept its wire, 8.4 um from the nearest changed cell. The likely cause,
not confirmed in the router's code, is that the router gives no access
point to a pin whose net it reads as routed, and cannot route that net
again once a marker makes it rip the net up. The trial was dropped;
the repair still rests on wires that the stage then removes.

Trials F and G: repeaters for far clock loads
---------------------------------------------

``runs/trials/clock_far_loads.diff`` with a reach of 55 um, from the
release run's placed database, 4 threads for the tree and global-route
stages and 6 for the detailed route: the tree stage put 19 BUFx12
repeaters after the leaf split and 5 after the SRAM taps.

.. list-table::
   :header-rows: 1

   * - Figure
     - release run (and this run)
     - trial F
   * - tree stage, estimates
     - SS setup -23.8 ps (12), SS hold +21.0 ps, FF hold +4.2 ps, 2,343
       hold cells
     - SS setup -62.4 ps (17), SS hold +11.0 ps, FF hold +3.3 ps, 2,255
       hold cells
   * - global route, before repair
     - SS setup -345.0 ps (2,364, TNS -170,157 ps), SS hold -62.3 ps, FF
       hold -97.6 ps (541)
     - SS setup -441.1 ps (1,558, TNS -117,181 ps), SS hold -54.3 ps, FF
       hold -43.3 ps (358)
   * - global route, after repair
     - SS setup -164.7 ps (139, TNS -5,072 ps)
     - SS setup -247.5 ps (338, TNS -14,113 ps)
   * - detailed route
     - 49,096 markers, 0 after 9 iterations
     - 48,806 markers, 0 after 10 iterations
   * - routed block, extracted
     - SS setup -236.4 ps (1,164, TNS -58,560 ps), SS hold -58.7 ps, FF
       hold -105.0 ps (600), 4,936 slew violators
     - SS setup -307.3 ps (1,844, TNS -117,291 ps), SS hold -32.3 ps, FF
       hold -33.1 ps (461), 4,909 slew violators
   * - clk register arrivals at SS, extracted
     - 381.5 to 664.1 ps, mean 472.0 ps (this run's final database)
     - 410.2 to 640.1 ps, mean 497.1 ps
   * - ``u_port_reset.reset_out_n`` clock arrival at SS
     - 651.6 ps, 180 ps after the mean (this run's final database)
     - 570.3 ps, 73 ps after the mean
   * - worst clock-pin slew at SS
     - 104.6 ps (this run's final database)
     - 74.6 ps
   * - clock nets over 100 ps and over 60 ps of slew at SS
     - 7 and 23 (this run's final database)
     - 3 and 20; the feed of leaf 3 at 90.1 ps

The repeaters did what they were for: the feed of leaf 3 fell from 469 to
90 ps, the clk arrivals from 283 to 230 ps of spread, the port register
from 180 to 73 ps behind the mean, and hold at FF from -105.0 to -33.1 ps.
But setup came out worse at every stage from global route on, with the
sequencer's own paths (328 failing endpoints, -161.0 ps) and the staging
to L2 port paths (288, -168.6 ps) the largest groups: a repeater delays
its branch by the buffer's own delay while its siblings keep theirs, so
it moves the skew between neighbouring leaves instead of removing it. The
change was not taken into the flow. Trial G, the same change
with every load of such a net repeated (the near ones too, so that all
its branches take one more stage; 35 repeaters after the split and 7
after the taps, 6 threads), was judged at global route: tree stage SS
setup -11.8 ps (12 endpoints), SS hold +3.5 ps, FF hold +1.8 ps and 2,556
hold cells; global route before repair SS setup -358.6 ps (2,324, TNS
-178,884 ps), SS hold -63.6 ps on 335 endpoints, FF hold -46.1 ps (470);
after repair SS setup -194.1 ps (358, TNS -12,676 ps). Setup stays worse
than without repeaters and hold at SS fails on many more endpoints, so it
was not routed. Balancing against the siblings of the repeated net as
well, or a tree built on clock wire estimates near the routed ones, is
the next step; the remaining
worst clock net (``clknet_leaf_39_clk``, 210.9 ps) ended with its
repeater 93 um from its driver.

Next
----

- Setup: the deepest paths (sequencer to L2 port and staging, 20 to 28
  cells) miss by 200 to 290 ps after the ECO stage's new route and by
  about 150 ps at global route; they need either shorter wires (the
  sequencer beside the converters) or fewer cells between registers.
- The ECO stage's repair still rests on wires that it removes. Keeping the
  unchanged signal wires fails in the router (trial D); a second repair on
  the new route's extraction would cost another route.
- Clock: a repeater for each far clock load group, balanced against its
  siblings, to bring the port skew and the clock-pin slew within their
  limits without moving setup.
