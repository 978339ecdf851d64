Repair after global routing
===========================

The second full pass (runs, Second full pass) stopped in ``repair_design``
on global-route parasitics. Three trials were run at 6 threads from that
pass's clock-tree database (79841d9), each in a session of its own, with
the fences released as in the global-route stage.

Cause
-----

A stack sample of trial A, taken while its progress table stood still:

::

   grt::Graph2D::updateCongestionHistory
   grt::FastRouteCore::run
   grt::GlobalRouter::findRouting
   grt::GlobalRouter::updateDirtyRoutes
   est::EstimateParasitics::ensureWireParasitic
   rsz::Resizer::resizeToTargetSlew
   rsz::RepairDesign::makeRepeater
   rsz::RepairDesign::repairNetWire

With global-route parasitics, every repeater that ``repair_design`` makes
asks for the parasitics of its new nets, and those come from a new run of
the global router over the dirty nets. Each run walks the whole routing
grid, and in incremental mode it also legalizes the whole block, which is
what the second pass showed fourteen times in 110 minutes. The trial of
the last session without incremental routing did the same, for the same
reason. ``repair_timing`` also reroutes its dirty nets, but once a move
rather than once a repeater, and it finished.

Trials
------

.. list-table::
   :header-rows: 1

   * - Trial
     - Order
     - Time
     - Result
   * - A
     - global route; ``repair_design`` on its parasitics, outside
       incremental routing
     - stopped after 4 min of repair
     - 35,000 of 96,077 drivers, 112 buffers; one driver's repeaters had
       held it for 3 min when it was stopped
   * - B
     - ``repair_design`` on placement estimates and one legalization; global
       route; ``repair_timing -setup`` on its parasitics, outside
       incremental routing
     - 27 s repair, 7 min route, 5.5 min setup repair
     - 37 slew misses, 73 buffers; SS setup -270.5 ps (1,269 endpoints)
       before setup repair, -114.2 ps and TNS -736.8 ps after
   * - C
     - as B up to global route, with the database written
     - 14 min
     - the database for the path study below
   * - D, full pass of 765094b
     - as B, then ``repair_timing -hold`` on global-route parasitics
     - stopped after 40 min of hold repair
     - the global-route figures of B exactly (SS setup -270.5 ps before
       repair, -120.2 ps after); 986 hold endpoints within the 8 ps
       margin; hold repair had printed only its first row
   * - E
     - as B, with the routed parasitics of both corners written as SPEF
       and read back, and the resizer on placement estimates
     - 2.5 min setup, 47 s hold
     - SS setup -262.2 ps after reading back, then -9.4 ps after 50
       buffers and 219 resized cells: ``repair_timing`` had estimated every
       net again, so the block was timed on placement estimates

The stack of D's hold repair::

   grt::FastRouteCore::mazeRouteMSMD
   grt::FastRouteCore::run
   grt::GlobalRouter::findRouting
   grt::GlobalRouter::updateDirtyRoutes
   est::EstimateParasitics::updateParasitics
   rsz::RepairHold::makeHoldDelay
   rsz::RepairHold::repairEndHold

Each hold buffer reroutes, as each repeater did in trial A, and also rips
up the nets near congestion (``getCongestionNets``).

Fix
---

The global-route stage now repairs slew, capacitance and long wires on
placement estimates and legalizes once, routes, repairs setup on
global-route parasitics outside incremental routing, and legalizes and
routes the new cells once at the end (765094b, and 0be75be without hold
repair). Hold is repaired in the tree stage on placement estimates and in
the ECO stage on extracted parasitics, where the resizer has no estimate
source of its own and the routed nets keep their extracted wires. The ECO
stage also repairs slew and capacitance again.

Paths after global routing
--------------------------

Before setup repair, the twenty worst SS paths of trial C all run between
the south-east region and the north-west region: from the sequencer's track
counter to the L2 port's beat credits, the swizzle tokens and the plane
store's address registers, and from the expand converter's stage valid to
the sequencer's state and its pending-entry clock gates. The worst:

::

   Startpoint: u_sequencer.u_track.count[0]$_SDFF_PN0_
   Endpoint: u_l2_port.beat_credits[3]$_SDFF_PN1_
                         501.2  501.2   clock network delay (propagated)
                         405.7 1405.7   clock network delay (propagated)
                          33.7 1409.4   clock reconvergence pessimism
                               -270.5   slack (VIOLATED)

The launching register's clock arrives 95.5 ps after the capturing
register's on global-route parasitics. On placement estimates of the same
database the two arrivals are 463.8 ps and 439.4 ps, 24.4 ps apart. The
tree is balanced on the estimates of its build, and the routed clock wires
move the north-west and south-east leaves apart by about 70 ps.

Clock arrivals on global-route parasitics
-----------------------------------------

The clk arrival of all 18,900 clock pins of trial C's database was read on
placement estimates and then on global-route parasitics of the same
database. Every arrival grows, by 6.6 to 158.6 ps (31.4 ps on average), and
the growth differs by area: about +40 ps in the west, +18 to +28 ps in
the east. The largest growth is on the gated trees of staging bank 1 in
channel 1, +149 to +158 ps on every register of its read and write trees,
which then arrive 620 to 630 ps after the clock edge, against 380 to 460 ps
for the other banks.

Those three clock gates hang on one leaf buffer in the south-east::

   net clknet_leaf_39_clk driver clkbuf_leaf_39_clk BUFx8 at (126.9, 45.4)
      delaybuf_17_clk                    BUFx24 (130.2, 58.3) southeast
      g_bank[1].g_half[0] read gate      ICGx1  (74.8, 22.7)  channel1
      g_bank[1].g_half[1] read gate      ICGx1  (88.9, 22.1)  channel1
      g_bank[1].g_half[1] write gate     ICGx1  (85.6, 64.5)  channel1

The leaf split of the clock stage left this leaf whole, because one of its
loads is a tree buffer and the split takes only leaves whose loads are all
registers, gates or macros. The leaf's wire runs 40 to 50 um from the
south-east across the macro row to the channel, where signals and clock
may not use M5 to M7, so the router takes it round.

A trial split that counted a tree buffer among a leaf's loads in the region
of its group, and moved the buffer itself to the middle of the loads it
kept and into their fence, was run from the placed database of 765094b at
6 threads:

.. list-table::
   :header-rows: 1

   * - Figure
     - Tree of 765094b
     - Trial split
   * - leaves split, copies
     - 17, 20
     - 31, 36
   * - after the tree: SS setup, FF hold (estimates)
     - -9.2 ps (5), -3.4 ps (10)
     - -10.5 ps (13), -7.7 ps (37)
   * - hold cells after the tree
     - 2,410
     - 2,088
   * - global route, before repair: SS setup, FF hold
     - -270.5 ps (1,269), -40.7 ps (178)
     - -418.8 ps (989), -58.6 ps (495)

The worst path stayed the same, from the sequencer's track counter, and
its launch arrived 541.5 ps after the edge against 501.2 ps. The trial was
not adopted. The launching register's leaf sits at the end of a trunk that
wanders: from the root at (128, 98) west to (93, 98), north to (89, 108),
east to (117, 93), west to (101, 88), whose BUFx24 drives eleven leaves
spread over 100 x 50 um, and then 40 um south-east to the leaf at
(138, 63). The trunk buffers lie between y 87 and 108 um, just north of
the macro row, where the detours of the crossing nets also run, so their
routed length, and the arrival at each region, may well depend on the
congestion there; the routed length of each trunk net was not measured. A
tree whose trunk follows the regions is the next change to try.

The stage of 0be75be
--------------------

The global-route stage of 0be75be ran twice on the clock-tree database of
the same stage scripts: once at 6 threads from the tree of the 765094b pass,
and once in the third full pass at 8 threads from its own tree.

.. list-table::
   :header-rows: 1

   * - Figure
     - 6 threads, tree of 765094b
     - third full pass, 8 threads
   * - global route wire
     - 1,368,460 um
     - 1,370,338 um
   * - before repair: SS setup, SS hold, FF hold
     - -270.5 ps (1,269), -35.3 ps (256), -40.7 ps (178)
     - -345.0 ps (949), -74.9 ps (452), -59.8 ps (716)
   * - after setup repair, legalization and rerouting
     - -158.4 ps (86), -28.2 ps (259), -40.7 ps (350)
     - -181.2 ps (140), -74.9 ps (452), -59.8 ps (716)
   * - stage time
     - 16 min
     - 14 min

The two clock-tree databases differ in two cells: two buffers of the plane
store's gated read tree sit up to 0.54 um apart, after legalization in a
different order; the placed databases are the same cell for cell. That
small difference gave a different global route and 75 ps more setup miss
before repair, so the stage figures at global route carry at least that
much noise, and a change judged there needs more than one run to be
believed. The placed databases of the two passes were compared with an
odb script; the cause of the different legalization was not traced.
