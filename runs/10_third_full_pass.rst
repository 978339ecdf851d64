Third full pass, stopped in detailed routing
============================================

``make signoff`` at 8 threads from a clean checkout of 0be75be in a build
folder of its own, started at 11:17 UTC. It was meant as the release run.
Its detailed routing converged too slowly to reach the ECO stage and
``make signoff`` within the session, and it was stopped there; nothing
after detailed routing ran.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - synthesis
     - 3 min
     - the same netlist as the passes before (same file, byte for byte)
   * - floorplan to placement
     - 9 min
     - the same placed database as the pass of 765094b, cell for cell
   * - clock tree
     - 17 min
     - SS setup -9.2 ps (5 endpoints), SS hold +12.7 ps, FF hold -3.4 ps
       (10 endpoints), 2,410 hold cells, 94,498 cells, SLVT 2.4%
   * - global route and setup repair
     - 14 min
     - no overflow, 1,370,338 um; before repair SS setup -345.0 ps (949
       endpoints), SS hold -74.9 ps (452), FF hold -59.8 ps (716); after
       setup repair, legalization and rerouting SS setup -181.2 ps (140
       endpoints), TNS -4,644 ps
   * - detailed route
     - more than 140 min
     - 787 markers after the 15th optimization iteration, stopped

Global route
------------

The 95.5 ps between launch and capture clock arrivals that sets the worst
paths is described in the record Repair after global routing; the worst
path of this pass runs from the sequencer's track FIFO to the L2 port's
beat credits with the launch clock at 476.7 ps and the capture clock at
410.2 ps. Hold is not repaired at this stage (0be75be), so the hold figures
stand as the tree left them, read on routed estimates.

Detailed route
--------------

Markers after each iteration, against the first full pass at the same
thread count:

.. list-table::
   :header-rows: 1

   * - Iteration
     - First full pass (7bdab58)
     - This pass
   * - initial route
     - 41,965
     - 68,430
   * - 1
     - 7,052
     - 26,671
   * - 2
     - 5,006
     - 25,375
   * - 3
     - 128
     - 8,938
   * - 4
     - 11
     - 5,757
   * - 5
     - 2
     - 4,672
   * - 10
     - 1
     - 1,837
   * - 11
     - 1
     - 1,404
   * - 12
     - 1
     - 1,067
   * - 13
     - 1
     - 907
   * - 14
     - 1
     - 827
   * - 15
     - 1
     - 787

At iteration 10 the markers were, by kind and layer::

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0     66      0     42      0      1      0      3      0
   EOL                  0     75      0     61      0     37      0      8      0      5      0      1
   Metal Spacing       42     54      0    116      0     20      0      8      0      5      0      1
   Recheck              0      5      0      6      0      1      0      0      0      0      0      0
   Short                0    252     20    124      1     95      4     17      0      8      0      1
   eolKeepOut           0    261      0    204      0    224      0     44      0     21      0      4

Almost all are on M2 to M4, where cells' pins are reached. Global
routing used 31.7% of the resources in all, so the block is not short of
tracks on average; the markers come from places where the global router,
at its 0.10 layer adjustment, packed more wires than the detailed router can
connect. Standard-cell area in 10 um bins of the global-route database,
macros left out, shows where those places can be: 84 bins above 60% and 10
above 70% (48 and 15 on the first pass), the densest at 84% and 83% at
x 30 to 50, y 90 to 100, just north of the macro row over the mouth of
channel C0, and the most signal pins of any bin (1,638 to 1,711) all along
y 90 to 100.

To see where the markers are, the same global-route database was routed
again at 6 threads for two iterations with the marker report written after
each (``runs/trials/route_markers.tcl``). Its initial route ended with the
same 68,430 markers and its first iteration with the same 26,671. The
25,080 marker boxes of that report, by the 10 um bin of their centre:

.. list-table::
   :header-rows: 1

   * - Place (die coordinates, um)
     - Markers
     - Cells there
   * - x 120 to 160, y 120 to 140, in the north-east fence
     - 6,716 in eight bins, 1,728 in the densest
     - in the 20 um square x 120 to 140, y 120 to 140: 170 of the register
       file's flops, and among the gates, whose names synthesis flattened,
       562 OAI22x1, 171 OR4x1 and 258 BUFx2, the shape of its read
       multiplexers
   * - x 70 to 100, y 90 to 120, over the mouth of channel C1
     - 5,427 in nine bins
     - in the 20 um square x 70 to 90, y 90 to 110: 212 of the expand
       converter's registers and about 1,560 gates with flattened names
   * - y 80 to 140, all x
     - 21,233 of 25,080 (85%)
     - the band from the macro row's north edge to the register file

The twenty densest bins hold 55% of the markers. The first place is
likely the register file's read side, whose flops feed every read port;
the second is the expand converter over the channel mouth through which the bank nets run.
The gates' owners were not traced, because their names are flat. Both are places where the global router at a 0.10
adjustment saw room that the detailed router does not find. The first
pass, with the same logic spread at 40% over a larger area, routed clean.

What was not run
----------------

The ECO stage, final stage, GDS, views, the own scripts and
``make signoff``. No routed picture of the second floorplan exists,
because the pass was stopped before its routed database was written.
