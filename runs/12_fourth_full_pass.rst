Fourth full pass
================

``make signoff NUM_CORES=8 SIGNOFF_FLAGS=--record`` from a clean checkout
of d160d33 in a build folder of its own, started at 15:50 UTC, with the
wider fences and the per-layer global-route adjustments of the record
Routing convergence. It was meant as the release run. Detailed routing
converged to zero markers in 48 minutes, but the detailed route of the ECO
stage did not converge within the session and was stopped, so this
``make signoff`` did not finish. To get sign-off figures of the second
floorplan, the routed database was taken through the final stage, GDS and
``make signoff`` with the ECO stage left out (below).

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - synthesis
     - 2 min
     - the same netlist as the third pass's, byte for byte
   * - floorplan to placement
     - 8 min
     - fences: north-west 43.5%, north-east 42.6%, south-east 49.2%;
       median 990 signal pins a 10 um bin (third pass 1,230)
   * - clock tree
     - 12 min
     - SS setup -23.8 ps (12 endpoints), SS hold +21.0 ps, FF hold +4.2 ps,
       2,343 hold cells, 94,689 cells, SLVT 1.9%
   * - global route and setup repair
     - 21 min
     - 97 overflows after 10 iterations, 1 after 20, none at the end
       (13 min); 1,544,354 um, 39.1% of the resources; before repair SS
       setup -345.0 ps (2,364 endpoints, TNS -169,973 ps), SS hold -62.3
       ps, FF hold -97.6 ps (541); after repair SS setup -164.7 ps (139
       endpoints, TNS -5,072 ps), FF setup -72.0 ps (1 endpoint)
   * - detailed route
     - 48 min
     - markers 49,369 after the initial route, then 11,445, 9,640, 586,
       183, 125, 51, 49, 49 and 0; 1,339,889 um; peak 20.6 GB
   * - ECO stage
     - stopped after 95 min
     - see below
   * - final stage, GDS and ``make signoff``, ECO stage left out
     - 34 min (6 threads)
     - SIGNOFF FAIL, 22 checks passed; every own script passed

ECO stage
---------

On extracted parasitics the routed block read SS setup -239.7 ps (1,223
endpoints), SS hold -52.0 ps, FF hold -100.0 ps (599 endpoints), and 4,935
slew and 185 capacitance violators: repair of slew and capacitance at the
global-route stage runs on placement estimates (runs, Repair after global
routing), and the routed wires are longer. Repair then reached SS setup
-52.4 ps (5 endpoints), SS hold +14.3 ps and FF hold +5.0 ps on estimates,
with 2,106 added cells, 503 resized and 111 moved, and 23,730 nets to
reroute. Their detailed route found 98,226 markers after the initial
route, then 12,209, 7,425, 3,778, 3,357, 3,223, 2,986, 2,885, 2,668,
2,586, 2,487, 2,445 and 2,396 after the twelfth iteration, most of them
shorts on M4 (1,663) and M3 (483), at three to ten minutes an iteration.
It was stopped there at 19:05. The M4 and M3 shorts fell by only a few
percent an iteration.

The stage's log has the cause's first sign: the incremental global route
of the changed nets ended with ``[WARNING GRT-0115] Global routing finished
with congestion``, which d160d33 allows there (``-allow_congestion``),
while the global-route stage had ended with no overflow. A rerun of the
stage's detailed route on its repaired database
(``runs/trials/eco_route_markers.tcl``, 8 threads) repeated the stage's
counts (98,226, then 12,209) and wrote the marker report of the first
iteration: of its 12,209 markers, 4,441 are shorts on M3 and M4; 1,925 of
those touch an SRAM macro and 1,301 a supply net, and they gather along
the macro row's north edge (y 70 to 90 um) and over the staging macros.
So the rerouted nets were given guides through the macros' obstruction
and the supply straps, where no detailed route can exist. Keeping the
ECO's global route free of overflow, with fewer changed nets, is open.

Sign-off with the ECO stage left out
------------------------------------

A second clean checkout of d160d33 took a copy of the pass's build folder,
with the routed database in place of the ECO stage's database and the
route stage's marker report beside it, and ran ``make signoff
NUM_CORES=6``: the final stage, GDS, the views, the own scripts and the
command. It is a run of the committed stages from the final stage on, not
the uninterrupted ``make signoff`` that a release needs.

::

   SIGNOFF FAIL depth_convert (not signed off): 22 passed; failed: rtl,
   routing, slack, record; open: clocks, electrical; not applicable: lock,
   frozen, antenna, rebuilt, levels, faults
   PASS scan-sim  PASS xcheck  PASS check-targets  PASS views
   PASS macro-crossings

The ``routing`` and ``rtl`` checks failed only because pending rows of
the first pass had no miss left under them (the command asks for their
removal); their own items passed. The ``record`` check failed because
runs/signoff.csv holds the first pass's figures.
``runs/fourth_pass_signoff.txt`` holds every verdict line and failed item.
Against the first full pass:

.. list-table::
   :header-rows: 1

   * - Figure
     - First full pass (7bdab58)
     - Fourth full pass (d160d33), ECO left out
   * - setup at SS, TT, FF
     - -455.7 ps (2,706), -197.7 ps, -58.9 ps
     - -239.7 ps (1,219 of 38,322 endpoints), +19.8 ps, +85.3 ps (worst of
       register and output setup)
   * - output setup at SS
     - met
     - -68.2 ps on 29 of 930 outputs (``l2_wr_data``)
   * - hold at SS, TT, FF
     - -38.0 ps, -56.8 ps, -73.7 ps
     - -52.0 ps (17), -80.7 ps (45), -100.0 ps (600)
   * - port skew of clk (50 ps)
     - 96 to 97 ps
     - 166 ps at SS on 11 of 1,205 port registers
       (``u_port_reset.reset_out_n``)
   * - clock-pin slew at TT (60 ps)
     - 386.7 ps on 214 pins
     - 87.2 ps on 10 of 18,738 pins
   * - slew and capacitance at SS
     - 1,441 and 3 pins
     - 4,882 and 177 pins
   * - routing markers, DRC, LVS
     - 1 marker; DRC and LVS clean
     - 0 markers; DRC clean (0 beyond the 64,899 stock markers), LVS clean
   * - netlist against RTL (``rtl``)
     - 12,543 registers differ
     - proved equal; the check fails only on its stale pending row
   * - scan shift, every chain
     - 7 of 8 chains
     - 8 of 8 chains, 363 to 2,640 flops
   * - nets over a macro
     - 1,586
     - none (548 flanking nets at 2.22 times their half-perimeter)
   * - placed cells (plan budget 96,000)
     - 106,495
     - 95,034
   * - wire, power, static drop
     - 1,394,976 um, 64.7 mW, 1.34%
     - 1,339,890 um, 62.4 mW at TT, 1.44% (VSS) and 0.80% (VDD)

The worst setup paths still run from the sequencer's track FIFO and the
pack converter in the south-east to the L2 port in the north-west, with the
launch clock at 470 to 478 ps and the capture clock at 406 to 432 ps. The
worst hold paths end on ``u_port_reset.reset_out_n`` and the swizzle's
scan inputs: the leaf of the free registers, ``clkbuf_leaf_3_clk_regs_free``,
sees 449 ps of input slew, and its flops are clocked up to 603 ps at SS,
about 190 ps after their scan predecessors, which also sets the port skew
miss. The ECO stage is where hold and slew are repaired on extracted
parasitics; this run left it out, so its hold, slew and capacitance figures
are those of the routed block before repair. ``runs/fourth_pass_paths.txt``
lists the five worst setup and hold paths of the final stage's report.

Pictures
--------

``runs/placement_fourth.png`` shows the placement of this pass and
``runs/routed_fourth.png`` its final layout (fill and decap left out): the
north-east fence runs to the east edge above the pass registers, and part
of the north-west fence along the north edge stays empty.
