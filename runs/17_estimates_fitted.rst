Estimates fitted to the extraction
==================================

On the sign-off run of 537c2bd the global-route stage ended at SS setup
-164.7 ps on 139 endpoints after repair, and the routed block's extraction
read -236.4 ps on 1,164 endpoints, with 4,936 slew and 184 capacitance
misses at SS where the stage had repaired slew and capacitance on
placement estimates alone. The ECO stage then had to repair most of the
block on extracted parasitics, and its new route undid much of that.

Cause
-----

Two faults of the estimates, read on that run's databases.

The global-route estimate with the platform's layer values misses the
extraction by a factor of eight in failing endpoints. The groute-stage
database was timed on its own global-route estimates and on the routed
block's extraction read onto the same netlist (the route stage adds only
fill), in one session each (``runs/trials/rc_correlation.tcl``; the rows
came from earlier forms of that script, and the script as committed gave
the fitted row and the extraction row again to the picosecond):

.. list-table::
   :header-rows: 1

   * - Parasitics on the groute-stage netlist
     - SS setup
     - FF hold
     - Slew and capacitance misses at SS
   * - global-route estimate, platform's layer values
     - -164.0 ps, 148 endpoints, TNS -5,049 ps
     - -97.6 ps (542)
     - 2,862 and 101
   * - global-route estimate, values fitted below
     - -192.3 ps, 1,125 endpoints, TNS -36,451 ps
     - -98.0 ps (544)
     - 4,109 and 165
   * - extraction of the routed block
     - -236.4 ps, 1,164 endpoints, TNS -58,560 ps
     - -105.0 ps (600)
     - 4,936 and 184

The total net capacitance of the global-route estimate came within 4.3% of
the extraction's, but the estimate's values per micron are the platform's,
fitted to other designs. ``runs/trials/rc_calibration.py`` reads every signal net's
routed length on each layer and its via count from the routed database,
and its total capacitance and resistance from the extraction, and fits one
capacitance and resistance per micron for each layer and one resistance
for each via by least squares over the 49,384 nets longer than 2 um:

.. list-table::
   :header-rows: 1

   * - Layer
     - Platform (fF/um, ohm/um)
     - Fitted (fF/um, ohm/um)
   * - M2
     - 0.185, 46.2
     - 0.203, 29.7
   * - M3
     - 0.154, 36.3
     - 0.169, 31.3
   * - M4
     - 0.189, 20.3
     - 0.214, 18.0
   * - M5
     - 0.172, 19.3
     - 0.197, 19.0
   * - M6
     - 0.176, 11.9
     - 0.231, 11.9
   * - M7
     - 0.147, 12.5
     - 0.191, 12.5

The vias came out at 17.5 to 17.7 ohm for V1 to V3, 12.2 for V4 and V5
and 8.6 for V6, within 5% of the platform's. Capacitance per micron is 10
to 31% above the platform's on every layer, most on M6 and M7, where the
long nets over the fences run beside each other.

Second, the long nets were repaired for slew on placement estimates only.
Of the 1,160 nets with a slew miss on the routed block, 517 are driven by
SDFHx1 scan flops (the only scan flop the flow uses, held at x1), mostly
the staging read-data and hold registers in the channels: half-perimeter
60 to 110 um, routed 286 to 320 um round the macro row
(``runs/trials/wire_layers.py``: ``_010648_`` 319.6 um for 110 um, 88
vias), 54 to 57 fF on the global-route estimate and 66 to 72 fF
extracted, against the flop's 46 fF.

Change tried
------------

``runs/trials/rc_calibration.tcl`` holds the fitted values, written by
``runs/trials/rc_calibration.py`` from the routed database and extraction
of the sign-off run of 537c2bd. ``runs/trials/groute_repair_on_routes.diff``
(against flow/setup.tcl and flow/global_route.tcl of 6473c0f) reads them
for every estimate from routes, and has the global-route stage's repair
step repair slew and capacitance (``repair_design``) and hold on the
global-route estimate as well as setup, with the scan flops free to be
sized up. Placement estimates use the platform's wire values, not its
layer values, so the stages up to the tree are unchanged. Both repairs
were left out of that step before because each reroute of the resizer ran
the router's congestion iterations (runs, Repair after global routing);
the stage has since held the router to none during repair.

Trials
------

Each trial ran the stage's ``repair`` and ``timing`` steps (``GR_STEP``)
on the signal-routed database of trial J (record Clock routed first),
which is the global route of the sign-off run of 537c2bd's tree with the
clock routed first, at 2 to 6 threads beside other runs. The sign-off
run of 6473c0f gave trial J's stage figures to the picosecond, so the
first row is that stage, timed on the fitted values with
``runs/trials/rc_correlation.tcl``.

- K: fitted values, then ``repair_design`` and the setup repair. K used an
  earlier fit of the same extraction that counted each via one layer too
  high; its layer values are within 1.2 ohm/um and 0.001 fF/um of the
  committed ones, and its vias within 7 ohm. Trial K's checkout took its
  values from an environment variable, as did trial M.
- M (``runs/trials/hold_at_groute.tcl``, on trial K's values): hold
  repair on trial K's result, in a session of its own, with the enable of
  scan freed, a 5 ps hold margin and a 5 ps setup margin: 21 hold
  buffers, 30 s. It could not mend the worst hold check in shift,
  ``scan_en`` to ``u_axi_reset.reset_out_n/SE`` at -47.0 ps, within its
  margins.
- N: the diff without the scan flops' sizing: the fitted values of
  runs/trials/rc_calibration.tcl, ``repair_design``, setup repair, hold
  repair.
- N2: the diff as committed, N with the scan flops free to be sized.

.. list-table::
   :header-rows: 1

   * - Global-route stage, fitted values
     - SS setup
     - FF hold
     - Slew, capacitance misses
     - Cells added by the step
   * - the stage of 6473c0f (trial J)
     - -135.4 ps, 1,134 endpoints, TNS -31,568 ps
     - -11.2 ps (154)
     - 4,043, 170
     - 260 buffers
   * - K
     - -102.6 ps, 26 endpoints, TNS -204 ps
     - -7.8 ps (153)
     - 39, 0
     - 2,544 repeaters, 300 buffers
   * - M (hold on K)
     - -102.6 ps, 26 endpoints
     - +5.1 ps
     - not counted
     - 21 hold buffers
   * - N
     - -101.7 ps, 23 endpoints, TNS -167 ps
     - -5.3 ps (6)
     - 43, 0
     - 2,553 repeaters, 311 buffers, 163 hold buffers
   * - N2
     - **-84.9 ps**, 6 endpoints, TNS -115 ps
     - **-5.3 ps** (6)
     - **39, 0**
     - 1,882 repeaters, 217 buffers, 164 hold buffers; 526 cells resized

``repair_design`` took 5 min 51 s in trial K. In N2 it resized 526 cells
where N resized 261, and inserted 671 fewer repeaters. The worst path
after repair is in lane 1 in every trial (``partial_round[6]`` to
``result_match[6]``, 22 cells, launch 272 ps and capture 252 ps).

Routed, and routed again globally
---------------------------------

The route stage of 537c2bd (fill, then a detailed route of the signal
nets around the kept clock wires) ran on trial K's database at 6 threads,
beside the sign-off run of 6473c0f at 8. It began with 115,197 markers,
twice the 52,161 of that run's route stage on trial J's database, most of
them shorts and end-of-line keep-outs on M2 to M4, and fell to 29,076,
20,045, 12,939 and 11,096 in four iterations (110 minutes), where that
run's route fell to 7,361, 4,899 and 768 in three. It was stopped there,
not converging at the stage's pace, to free the memory that the sign-off
run's ECO route needed; it was not extracted.

The new cells do not crowd the pins: in 10 um bins, trial K's database has
1,448 signal pins at the 90th percentile and 123 bins over 1,300 pins,
against 1,426 and 116 for trial J's (``runs/trials/pin_density.tcl``). The
routes they were timed on may not hold, though. A full global route of
trial N2's netlist with 30 congestion iterations, in a session of its own
(``runs/trials/groute_again.tcl``), ended with 2 overflowed tracks and
1,495,387 um, close to the 1,495,037 um of the guides that the repair step
had left; timed on it, SS setup read **-180.6 ps** on 289 endpoints, with
875 slew and 25 capacitance misses, where the step's own guides had read
-84.9 ps, 6 endpoints and 39 slew misses. The resizer reroutes each net it
changes with no congestion iterations and with congestion allowed, so the
nets of the 2,000 and more repeaters can take tracks that are already
full, which would give the detailed router K's markers and a
congestion-aware route the longer detours. That is the likely cause; it is not
confirmed, because the guides' overflow could not be counted: an
incremental route in a session that read them from the database reported
zero demand on every layer, whether or not the nets of the new cells were
marked for rerouting (``runs/trials/gr_legal.tcl``).

Repair in the signal route's session
------------------------------------

The stage runs the repair in a session of its own because the signal
route's session was thought to leave the clock nets without parasitics.
Trial S (``runs/trials/signal_session.tcl``, the stage of 6473c0f) routed
trial J's clock-routed database's signal nets and timed them in the same
session: SS setup -358.5 ps on 2,119 endpoints and FF hold -6.7 ps on 141,
against -358.5 ps on 2,125 and -6.7 ps on 142 in the fresh session of
trial J, with 8 pins reporting a missing route. The clock nets are timed
in that session after all.

Trial T ran trial N2's repair in that session instead (N2's diff with the
``exit`` after the signal step's ``write_db`` removed, so that the step
goes on into the repair; 4 threads, from trial J's clock-routed
database). Its
``repair_design`` had not finished its first driver pass after 20 minutes
and was stopped. A stack sample showed the same walk as in the record
Repair after global routing::

   grt::FastRouteCore::check2DEdgesUsage
   grt::FastRouteCore::getOverflow2Dmaze
   grt::FastRouteCore::run
   grt::GlobalRouter::findRouting
   grt::GlobalRouter::updateDirtyRoutes
   est::EstimateParasitics::ensureWireParasitic
   rsz::Resizer::resizeToTargetSlew
   rsz::RepairDesign::makeRepeater

After the global route the router's grid holds every net's usage, and
each repeater's reroute checks the usage of the whole grid. In a session
that reads the guides from the database, the same repair took 6 minutes,
which fits a grid without the other nets' usage, where each repeater's
nets are routed as if alone. That is the cause proposed above for K's
markers and for N2's loss under a congestion-aware route, seen from the
other side; neither observation measures the usage directly.

Repair in rounds
----------------

Trial U took trial N2's netlist routed again globally with congestion
iterations (the database of ``runs/trials/groute_again.tcl`` above),
repaired it with the stage's repair step of the diff, and routed the result
globally again in the same way, each in a session of its own at 4
threads (47 minutes in all):

.. list-table::
   :header-rows: 1

   * - Round, fitted estimates
     - Before
     - After the quick repair
     - After a congestion-aware global route
   * - 1 (trial N2)
     - -490.8 ps, 3,436 endpoints (trial J's signal route)
     - -84.9 ps, 6 endpoints, TNS -115 ps
     - -180.6 ps, 289 endpoints, TNS -9,993 ps; 875 slew misses
   * - 2 (trial U)
     - -180.6 ps, 291 endpoints
     - -89.0 ps, 5 endpoints, TNS -244 ps; 415 repeaters, 14 buffers, 162
       cells resized, 4 hold buffers
     - **-124.2 ps**, 91 endpoints, TNS -1,070 ps; 318 slew and 14
       capacitance misses; SS and FF hold met

The second round added a fifth of the cells that the first did, and the
congestion-aware route took back 35 ps of it where it took 96 ps of the
first. Against the stage of 6473c0f on the same estimate (-135.4 ps on
1,134 endpoints, 4,043 slew misses), the two rounds end 11 ps better in
setup, with a twelfth of the failing endpoints and a thirteenth of the
slew misses, on a route that the router made with every net's usage. None of
this was routed in detail.

Result
------

Not taken. The fitted values make the global-route estimate a fair
stand-in for the extraction, and the repairs on it clear the slew and
capacitance misses and most of setup at global route, but on guides that
the detailed route did not keep and that a congestion-aware global route
lengthens by as much as the whole repair gains. The flow of 6473c0f stays.
A repair whose reroutes see the other nets' tracks is too slow in the
signal route's session. Rounds of the quick repair, each followed by a
congestion-aware global route (trial U), lose less each round; the next
step is a third round and a detailed route of the result.
