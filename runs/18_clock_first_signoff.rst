Sign-off run with the clock routed first
========================================

``make signoff NUM_CORES=8 SIGNOFF_FLAGS=--record`` from a clean checkout
of 6473c0f in a build folder of its own, with an empty HOME, started at
14:04 UTC and uninterrupted. 6473c0f differs from 537c2bd in the
global-route stage and in comments of the ECO stage only; the stage
routes the clock nets first, alone, globally and in detail (record Clock
routed first). The trials of the record Estimates fitted to the
extraction ran beside it, at 2 to 6 threads. It is not a release: release 1.0 stays b23f704.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - synthesis to global route
     - 41 min
     - the figures of trial J at the global-route stage: SS setup -358.5
       ps before repair (2,125 endpoints), -63.1 ps after (20, TNS -146
       ps), SS hold -7.1 ps, FF hold -16.2 ps (155), no overflow; 1,054
       repair cells joined to their fences
   * - route stage
     - 125 min
     - 52,161 markers after the initial route, then 7,361, 4,899, 768,
       257, 176, 115, 91, 91, 37 and 37 after ten iterations, and 8 from
       the 40th iteration to the 52nd, the last: shorts of two repair nets
       (``net6084``, ``net6097``) on M4 along the north edge of the
       staging macros of bank 0 half 1 and bank 1 half 0, against the
       macros and the supply straps. The ECO stage routes every signal net
       again, so they do not reach the final layout.
   * - ECO stage
     - 77 min
     - see below
   * - final stage, GDS, own scripts and ``signoff run``
     - 35 min
     - see below

ECO stage
---------

.. list-table::
   :header-rows: 1

   * - Figure
     - Sign-off run of 537c2bd
     - This run
   * - routed block, SS setup (extracted)
     - -236.4 ps, 1,164 endpoints, TNS -58,560 ps
     - **-184.1 ps**, 1,176 endpoints, TNS -55,843 ps
   * - routed block, SS and FF hold
     - -58.7 ps and -105.0 ps (600)
     - -9.4 ps and **-45.2 ps** (105)
   * - routed block, slew and capacitance misses at SS
     - 4,936 and 184
     - 4,613 and 182
   * - repair on the extraction (estimates for changed nets)
     - -45.3 ps; +16.9 and +5.0 ps
     - -52.2 ps (4 endpoints); +10.5 and +5.0 ps
   * - cells added, resized, moved
     - 2,124, 543, 116
     - 1,391 (1,193 buffers, 198 hold buffers), 684, 103
   * - global route of the signal nets again
     - 1,511,246 um, no overflow
     - 1,514,410 um, no overflow
   * - detailed route markers
     - 51,907 to 0 in 12 iterations
     - 50,788, 6,519, 4,191, 503, 148, 75, 70, 62, 62, 0 (48 min, peak
       20.5 GB)
   * - after the route, SS setup (extracted)
     - -288.6 ps, 476 endpoints, TNS -20,486 ps
     - **-356.2 ps**, 1,008 endpoints, TNS -75,261 ps
   * - after the route, SS and FF hold
     - +14.4 ps and -13.9 ps (7)
     - **+14.0 ps and +2.7 ps**
   * - after the route, slew and capacitance misses at SS
     - 2,035 and 41
     - 2,227 and 38

Routing the clock first took 52 ps off the routed block's setup miss and
60 ps off its FF hold miss, as the global-route trials had shown, and the
ECO stage's hold repair now holds through its new route. Setup does not:
the new signal route undid the repair again, and by more than on the
earlier run (-52.2 ps on estimates, -356.2 ps after the route). The best
routed setup of the run is the routed block's, before the ECO stage.

Verdict
-------

::

   SIGNOFF FAIL depth_convert (not signed off): 24 passed; failed: slack,
   clocks; open: electrical; not applicable: lock, frozen, antenna,
   rebuilt, levels, faults, record
   PASS scan-sim  PASS xcheck  FAIL check-targets  PASS views
   PASS macro-crossings

``slack`` and ``clocks`` failed only on two pending rows, hold at FF in
func and the port skew of clk, under which nothing failed any more (the
command asks for their removal); every other miss had its row.
``check-targets`` failed on placed cells alone (96,384 against the 96,000
that the script then held; the plan's table gives 95,000, and the script
now holds that). ``record`` wrote runs/signoff.csv. The pending list was
then renewed to this run's misses, without the two rows, and ``signoff
run`` on the same build folder gave **SIGNOFF OPEN depth_convert (not
signed off): 25 passed; open: slack, clocks, electrical**.
``runs/clock_first_signoff.txt`` holds the verdict lines and failed items,
and ``runs/clock_first_paths.txt`` the five worst setup and hold paths.

.. list-table::
   :header-rows: 1

   * - Figure
     - Sign-off run of 537c2bd
     - This run
   * - setup at SS
     - -288.6 ps, 469 endpoints
     - -356.2 ps, 1,005 endpoints
   * - setup at TT
     - -23.0 ps, 1 endpoint
     - -66.2 ps, 4 endpoints
   * - output setup at SS
     - -49.0 ps, 14 outputs
     - -71.4 ps, 2 outputs (to ``scan_out[3]``)
   * - hold in func at SS, TT, FF
     - met, met, -20.4 ps
     - **+14.0, +11.1, +1.6 ps**
   * - hold in shift at SS, TT, FF
     - -8.3, -4.8, -20.4 ps
     - -22.2, -10.6, -8.7 ps (``scan_en`` to the scan-enable pins of
       ``u_axi_reset.reset_out_n`` and the pass registers)
   * - port skew of clk
     - 173 ps at SS against 50
     - **met at every corner**
   * - clock-pin slew at TT
     - 91.2 ps on 10 pins
     - 81.4 ps on 9 pins (``g_lane[0]`` result registers)
   * - clk skew at SS (``make check-targets``)
     - 282.6 ps
     - 180.8 ps (384.0 to 564.8 ps)
   * - slew and capacitance at SS
     - 2,006 and 39 pins
     - 2,221 and 34 pins
   * - placed cells
     - 97,158
     - 96,384
   * - IR drop
     - 1.46% (VSS), 0.81% (VDD)
     - 1.22% (VSS, 8.5 mV), 0.83% (VDD)
   * - power at TT
     - 62.7 mW
     - 62.6 mW
   * - DRC
     - clean beyond 60,060 stock markers
     - clean beyond 59,775 stock markers (94 of the die's 468 windows)

Detailed routing, DRC, LVS, the netlist against the RTL, gate-level
simulation, coverage (100% and 100%), mutants (96.7% and 90%), IR drop,
power, and the placement, grid and structure checks passed, as in the
earlier runs.

The worst setup paths are those of the earlier runs, from the sequencer's
track counter in the south-east (launched at 460 ps) through 19 gates to
the L2 port's credits (captured at 396 ps) and to the swizzle and the
staging address registers. The hold misses left are in shift alone.
