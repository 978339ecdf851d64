Repair with margins on placement estimates
==========================================

Cause
-----

Slew and capacitance are repaired on placement estimates only, in the
detailed-placement stage and in the global-route stage's first step,
because repair on global-route parasitics did not finish (record Repair
after global routing). The placement estimate uses the platform's values
per micron, 10 to 31% below the extraction's capacitance (record Estimates
fitted to the extraction), and Steiner trees shorter than the routes.
Nets that the estimate puts just under the limits then miss them on
global-route estimates (2,908 slew and 117 capacitance misses at SS on the
run of 0417760) and on the routed block (4,667 and 186 on the route
stage's wires of that run, below). Splitting the nets between the row's
zones did not reduce them (record Nets between the zones).

Trial M
-------

Both placement-estimate repairs ran with 30% margins on slew and
capacitance (``repair_design -slew_margin 30 -cap_margin 30``,
runs/trials/repair_margins.diff against da4115c), on the global placement
of 0417760 through detailed placement, the tree stage and the global-route
stage, 6 threads:

.. list-table::
   :header-rows: 1

   * - Figure (flow's own, on estimates)
     - Run of 0417760
     - Trial M
   * - buffers from the detailed-placement stage's repair_design
     - 1,431 in 515 nets
     - 3,980 in 1,413 nets
   * - buffers from the global-route stage's repair_design
     - 54 in 26 nets
     - 319 in 130 nets
   * - cells after the tree stage
     - 94,685
     - 97,192
   * - tree stage after repair: SS setup, FF hold, hold cells
     - -23.8 ps (13), +4.2 ps, 2,335
     - -22.7 ps (8), +4.8 ps, 2,349
   * - global route before repair: SS setup
     - -334.2 ps (2,108), TNS -110,882 ps
     - -535.5 ps (1,403), TNS -163,322 ps
   * - global-route overflow
     - 0
     - 1
   * - global route after repair: SS setup
     - -60.2 ps (10), TNS -148 ps
     - -103.6 ps (72), TNS -937 ps
   * - global route after repair: SS hold, FF hold
     - -5.8 ps (2), -15.4 ps (158)
     - -0.5 ps (2), -10.7 ps (154)
   * - slew misses at SS on global-route estimates (over 600 ps)
     - 2,908 (293)
     - 1,867 (97)
   * - capacitance misses at SS on global-route estimates
     - 117
     - 30

The counts of misses come from runs/trials/gr_endpoints.tcl on each
stage's global-route database. After repair, 67 of trial M's 72 failing
endpoints lie inside the lanes (partial round to result match, -85.0 ps),
whose cells the routability-driven placement spreads over the north-east
fence from run to run (-60.2 ps on the run of 0417760, -142.3 ps on that
of 48fcabb, -223.9 ps in trial Z); the track count's chain is at
-103.6 ps into the L2 return queue.

Result
------

Not taken yet. The margins cut the slew misses at global route by 36% and
the capacitance misses by three quarters, but add 2,507 cells to a block
already above its budget of placed cells, and setup after repair at
global route is 43 ps worse. Whether the misses that remain at sign-off
(2,173 slew on the sign-off run of 78f1fc9) fall with them needs a routed
run with the ECO stage; that is the next change to route.
