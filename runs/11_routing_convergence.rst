Routing convergence: pin density and layer adjustments
======================================================

Detailed routing of the third full pass did not converge (787 markers
after fifteen iterations, runs, Third full pass), while the first
floorplan's routed to 1 marker. This record finds the cause, tries global
routing settings on the third pass's databases, and gives the change that
the fourth full pass (d160d33) carries.

Cause: signal pins per area
---------------------------

``runs/trials/pin_density.tcl`` counts cell area and connected signal pins
in every 10 x 10 um bin of a database (taps, fill and decap left out), and
``runs/trials/pin_density_summary.py`` sums the table up.

.. list-table::
   :header-rows: 1

   * - Database
     - Median pins a bin
     - 90th percentile
     - Bins over 1,300
     - Median cell area
   * - first full pass, global route (7bdab58)
     - 970
     - 1,292
     - 39
     - 40%
   * - third full pass, placement (0be75be)
     - 1,230
     - 1,492
     - 138
     - 50%
   * - third full pass, global route (0be75be)
     - 1,250
     - 1,509
     - 162
     - 51%
   * - fourth full pass, placement (d160d33)
     - 990
     - 1,410
     - 97
     - 39%

Sized at about 55% each, the fences of the second floorplan put a quarter
more pins under each unit of M2 and M3 than the first floorplan had, over
most of the block, and left the east band north of the pass registers
(about 2,700 um2) almost empty: its bins held 9.6% cell area on average.
Global routing at its 0.10 adjustment saw no overflow there, because it
does not count the tracks that pin access takes.

Global-route settings on the third pass's database
--------------------------------------------------

``runs/trials/gr_adjust.tcl`` routes the third pass's global-route
database again with other layer and region adjustments (4 threads, SDC
read so that the clock nets take M4 to M7). Overflow after 10, 20 and 30
congestion iterations; trials that could not reach a usable result were
stopped.

.. list-table::
   :header-rows: 1

   * - Trial
     - Adjustment
     - Overflow after 10 / 20 / 30
   * - Z
     - 0.10 on M2 to M7 (the third pass's setting)
     - 50, then none after 12 (4 min 18 s, 1,367,782 um)
   * - A
     - 0.25 on M2 to M7 (the placer's)
     - 2,002 / 1,057, stopped
   * - B
     - 0.25 on M2 to M4, 0.10 on M5 to M7
     - 440 / 31 / 10
   * - C
     - 0.10, with M2 and M3 at 0.5 and M4 at 0.4 over the two marker
       hot spots (register-file read side, mouth of C1)
     - 2,336, stopped
   * - D
     - 0.5 on M2, 0.4 on M3, 0.15 on M4, 0.10 above
     - 2,082, stopped
   * - E
     - 0.65 on M2, 0.5 on M3, 0.15 above
     - 13,712, stopped
   * - F
     - 0.10, with M2 0.35, M3 0.30 and M4 0.20 inside the fences
     - 1,659, stopped

Overflow in A to F gathered along the north edge of the macro row and over
C1 and S3, where every net from the channels must turn north; a derate
inside the hot spots (C, F) moves the wires into that strip. Only B came
near convergence.

The whole global-route stage of d160d33 (B's adjustments, at most 30
iterations) on the third pass's clock-tree database, at 6 threads, and a
detailed route of its result through the initial route
(``runs/trials/route_markers.tcl``, stopped there to leave the memory to
the fourth pass), compared with the third pass's own stage:

.. list-table::
   :header-rows: 1

   * - Figure
     - Third pass, 0.10 on every layer
     - 0.25 on M2 to M4, 0.10 above
     - 0.25 on M2 and M3, 0.10 above
   * - overflow after 10 iterations, at the end
     - about 50, none
     - 434, none
     - 160, not run to the end
   * - wire
     - 1,370,338 um
     - 1,448,485 um
     - not run
   * - SS setup before repair
     - -345.0 ps (949 endpoints)
     - -531.8 ps (3,004)
     - -507.6 ps (1,718)
   * - SS and FF hold before repair
     - -74.9 ps and -59.8 ps
     - -189.0 ps and -163.0 ps
     - -105.8 ps and -87.5 ps
   * - SS setup after repair
     - -181.2 ps (140)
     - -510.1 ps (715)
     - not run
   * - markers after the initial detailed route
     - 68,430
     - 53,060
     - not run

On the old floorplan the derate of the lower layers cuts the initial
markers by a fifth, but it moves wires, clock wires among them, onto
longer detours: the worst path's launch clock arrives at 478 to 541 ps
against a capture at 314 to 435 ps, and hold gets worse by about 100 ps.
The trial of the third column ran the same stage with
``global_route_layers`` in flow/setup.tcl set to 0.25 on M2 and M3 and 0.10
on M4 to M7, and was stopped in repair once its figures before repair were
read.

Change
------

d160d33 carries two changes:

- Floorplan: the north-east fence runs to the east core edge above the
  pass registers, which now sit just below it, and the north-west fence is
  10 um wider over S3. Both stand near 43% at floorplan (43.5% and 42.6%,
  from 48.3% and 51.2%); the south-east fence keeps its box. At placement
  the median bin holds 990 pins, near the first floorplan's 970 (table
  above). Plan, Regions, gives the sizes.
- Global route: 0.25 on M2 to M4 and 0.10 on M5 to M7, at most 30
  congestion iterations with any remainder handed to detailed routing, no
  congestion iterations in the resizer's own reroutes, and the same
  settings on the incremental routes of the repair and ECO stages.

The fourth full pass (runs, Fourth full pass) is the run of d160d33.
