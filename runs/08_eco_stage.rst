ECO stage on the first pass's routed database
=============================================

``flow/eco.tcl`` was tried on a copy of the first full pass's routed
database (stage scripts of 7bdab58, SS setup -455.7 ps), at 4 threads and
then at 2, before any routed database of the second floorplan existed. The
stage runs four sessions: timing before, repair, detailed route of the
changed nets, and timing after.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (extracted)
     - After repair (estimates)
   * - SS setup WNS, TNS, endpoints
     - -455.7 ps, -220,137 ps, 2,702
     - -167.5 ps, -12,910 ps, 284
   * - SS hold
     - -38.0 ps
     - +8.2 ps
   * - FF hold, endpoints
     - -73.7 ps, 552
     - -0.6 ps, 1
   * - slew and capacitance violators
     - 1,473 and 3
     - not counted

Repair added 1,839 cells (1,488 of them hold cells), resized 949 and moved
152 by at most 6.9 um. The figures after repair are optimistic, because the
nets that repair created or changed carry no wire load until they are routed
and extracted again.

First route attempt
-------------------

The first attempt rerouted only the 5,870 nets whose pins had changed or
moved. It needed 19 GB at 4 threads and stopped in the first pass:

::

   [ERROR DRT-1231] Pin g_lane\[1\].u_lane.issue_depth\[113\]$_DFF_P_/SE does not have access point

The scan-enable pin of an untouched flop had lost every access point to the
wires of a neighbour, next to a new hold cell. The stage now also reroutes
the nets of every cell that abuts a changed cell, and starts the route again
on a DRT-1231, with that pin's net rerouted, at most three times.

Second route attempt
--------------------

With the abutting cells, 33,884 nets were rerouted. The initial route
finished without DRT-1231, at 18 GB and 2 threads, and the optimization
iterations work the markers down:

::

   Completing 100% with 49307 violations.
   [INFO DRT-0199]   Number of violations = 3991.
   [INFO DRT-0195] Start 2nd optimization iteration.

The second optimization iteration was still running when the session
ended, so the stage has not yet been seen to end with a marker count or
timing after the ECO.
