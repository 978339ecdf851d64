Clock routed first
==================

Trial H, ``runs/trials/clock_first.diff`` with
``runs/trials/clock_first_repair.tcl`` (record of the scripts in
runs/trials/README.rst), on the tree-stage database of the sign-off run of
537c2bd, 8 threads.

Cause
-----

On that run the feed of leaf 3 (``clknet_4_0__leaf_clk_regs``) left its
BUFx24 driver at (127.2, 74.8) um, east of the plane store, for loads at
y 84 to 90 um in the west and at x 140 to 157 um in the east. Its global
route, kept by the detailed route, ran north along x 128 to y 125, west at
y 133 to 144 and down again along x 66: 287.7 um for a 98 um span, 469 ps
of slew at SS (record Sign-off run with the clock wires kept). The
congestion report of that global route's tenth iteration lists its
overflowed cells at x 70 to 80, y 80 to 90 um (the mouth of channel C1)
and along x 100 to 110, y 90 to 140 um (the east edge of the
north-west fence); 12 of its 60 overflowed cells have clock nets among
the nets through them, 2 of them the feed of leaf 3.
The clock nets were routed in one global route with the signal nets, whose
congestion iterations moved them as they moved any net; the tree stage had
timed them on straight estimates.

Change
------

After the repair of slew and capacitance on placement estimates, the
signal nets are marked special, which both routers skip; the global router
routes the 2,074 clock nets alone (67,633 um, 34 s) and the detailed
router routes them (4,753 markers after the initial route, then 14, 5 and
0; 6 min 20 s, 51,631 um). The signal nets are unmarked, and the global
route then routes the 94,222 signal nets around the clock wires (1,483,250
um, no overflow, 10 min 28 s). Setup is repaired on global-route
parasitics as before, with the cells on clock nets locked while the
repair's cells are legalized, so that the clock wires still reach their
pins; the route stage's detailed route then routes the signal nets around
the kept clock wires, as the ECO stage does.

Clock wires
-----------

``runs/trials/wire_layers.py`` on the trial's clock-routed database and on
the final database of the sign-off run of 537c2bd:

.. list-table::
   :header-rows: 1

   * - Clock net
     - Sign-off run of 537c2bd (um)
     - Trial H (um)
   * - ``clknet_4_0__leaf_clk_regs`` (feed of leaf 3)
     - 287.7 (M2 to M7, 110 vias)
     - 156.5 (M4 115.4, M5 39.7, 47 vias)
   * - ``clknet_2_0_0_clk``
     - 351.9
     - 226.7
   * - ``clknet_4_3__leaf_clk_regs``
     - 260.5
     - 215.4
   * - ``clknet_leaf_39_clk`` (SRAM clock gates across the row)
     - 260.1
     - 232.8
   * - ``clknet_2_0_0_clk_regs``
     - 36.9
     - 35.6

Timing at global route
----------------------

The stage's timing on global-route parasitics (the trial's figures from
``runs/trials/groute_timing.tcl`` in a fresh session, where the global
router reads every net's guides from the database):

.. list-table::
   :header-rows: 1

   * - Figure
     - Sign-off run of 537c2bd
     - Trial H
   * - SS setup before repair
     - -345.0 ps (2,364 endpoints, TNS -170,157 ps)
     - -358.5 ps (2,125, TNS -151,981 ps)
   * - SS setup after repair
     - -164.7 ps (139, TNS -5,072 ps)
     - **-63.1 ps** (20, TNS -146 ps)
   * - SS hold after repair
     - -62.3 ps (11 endpoints)
     - -7.1 ps (2)
   * - FF hold after repair
     - -97.6 ps (542 endpoints, TNS -2,883 ps)
     - **-16.2 ps** (155, TNS -685 ps)
   * - overflow
     - 0
     - 0

The repair inserted 260 buffers, removed 14, resized 1,135 cells (855 of
them to another threshold voltage), swapped pins on 102 and cloned 4. Hold
at global route, which the tree stage repaired on straight clock
estimates, is within 17 ps where it was within 98 ps: the routed clock now
runs where the tree stage assumed. The goal of the floorplan revision, SS
setup within 50 ps at global route before the ECO stage, is missed by
13.1 ps, against 114.7 ps on the sign-off run.

Two faults of the trial's own scripts are recorded as found: ``write_spef
-nets`` with the 2,074 clock nets crashed in its name parser, so the
``extract`` step writes every net and keeps the clock nets' sections; and
reading that extraction in the ``signal`` step after the global-route
estimates removed the signal nets' estimates (fanout-3 nets at 1.7 fF),
so that step's timing and repair were void. The repair was then run in a
session of its own from the ``signal`` step's database, and the clock
nets' extraction was not used for the figures above. Timed in the same
session after the incremental global route, 1,000 clock pins reported a
missing route (EST-0026) and the summary read -63.1 ps on 17 endpoints; in
the fresh session no clock net reported one.

The stage in the flow
---------------------

flow/global_route.tcl now runs in four sessions (``GR_STEP``): ``clock``
(the repair on placement estimates and the clock route), ``signal`` (the
signal nets' global route), ``repair`` (timing on global-route parasitics
read from the database's guides, and setup repair) and ``timing`` (the
result timed again). The trial's two faults have no place in it: the clock
extraction is not read, and every timing is taken in a session that read
its guides from the database. Trial J ran this stage on the same tree
database at 7 threads (24 minutes): the clock route and the signal nets'
global route came out as in trial H (67,633 um; 4,753, 14, 5 and 0
markers; 1,483,250 um, no overflow), SS setup before repair -358.5 ps
(2,125 endpoints), the same repair (260 buffers inserted, 1,135 cells
resized), and after it SS setup -63.1 ps (20 endpoints, TNS -146 ps), SS
hold -7.1 ps (2) and FF hold -16.2 ps (155), as in trial H. No sign-off
run has run the stage yet.

Routed
------

The route stage (flow/route.tcl of 537c2bd, fill and a detailed route of
the signal nets around the kept clock wires) ran on trial H's repaired
database at 8 threads, beside trial J and a CI run: 52,117 markers after
the initial route, then 7,723, 4,942, 714, 318, 201, 146, 97, 82, 82 and
54 after ten iterations, when it was stopped in the eleventh, 91 minutes
in, for lack of time. The sign-off run of 537c2bd
routed its block from 49,096 markers to 0 in nine iterations (11,900,
9,340, 629, 160, 107, 92, 28, 28, 0). The route was converging, more
slowly at the end; it was neither finished nor extracted, so the trial has
no routed timing. The next sign-off run of HEAD's flow gives both.

The sign-off run of 6473c0f ran this stage from a clean checkout and
routed its result (record Sign-off run with the clock routed first): the
stage gave trial J's figures, and the route stage went from 52,161
markers to 8, which the ECO stage's new route took to 0.
