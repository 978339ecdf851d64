Hold from scan_en after the route
=================================

Cause
-----

Shift hold fails on the scan-enable pins nearest the ``scan_en`` port. On
the sign-off run of 0417760 resumed from its route stage:

::

  fail hold/shift/SS: -0.021807 ns (at least 0), scan_en to u_axi_reset.reset_out_n$_DFF_P_/SE; 17 of 57222 endpoints miss
  fail hold/shift/TT: -0.012039 ns (at least 0), scan_en to u_pass.out_data[507]$_DFF_P_/SE; 6 of 57222 endpoints miss
  fail hold/shift/FF: -0.013423 ns (at least 0), scan_en to u_pass.out_data[507]$_DFF_P_/SE; 12 of 57222 endpoints miss

The port drives one BUFx12 (``scan_en_port_buffer1824``), whose net carries
75 scan-enable pins and the two BUFx24 of the rest of the tree. Every
failing pin hangs on that first net: ``u_axi_reset.reset_out_n`` and the
pass registers on the east edge, next to the port. The ECO stage repairs
hold with ``scan_en`` free before its new route, and the new route moves
these short paths by tens of picoseconds, so the same pins failed on every
sign-off run (-22.2 ps at SS on the run of 6473c0f, -24.7 ps on that of
78f1fc9).

Change
------

The ECO stage now ends with hold rounds on the routed block (steps hold,
hold_route and hold_extract of flow/eco.tcl). Each round times the block
on its latest extraction with ``scan_en`` free and, while a scan-enable pin
has less than 10 ps of hold from ``scan_en`` at SS or FF, puts one delay
cell between the port and its buffer: the smallest HB cell whose Liberty
delay covers the worst pin's deficit at both corners. Only the two nets at
the port lose their wires, and the router keeps every other wire. The next
round times the cell on the new extraction. Shift gives ``scan_en`` 4 ns of
its 10 ns period and func holds it at 0, so the delay costs no timed setup.

When the router, keeping the other wires, finds no access point on a pin
(DRT-1231), the round is made again with the wires of that pin's net
removed too, and that net is connected again so that the global router
routes it anew. This is the cure that ``signoff help closing`` gives for
DRT-1231 on nets that an ECO did not touch.

Trial
-----

The steps ran on the ECO database of the run of 0417760 resumed from its
route stage (after its Vt swaps), 6 threads, with ``ECO_FROM=hold``, and
the final stage after them.

- First attempt, one delay cell in front of each pin under the margin and
  up to four rounds in one session: 41 pins at first, then 67 and 70,
  because each pin moved to a new cell took the port buffer's net out of
  the extraction, so the session timed its other 36 pins with no wire.
  Its route stopped in the first iteration with DRT-1231 on
  ``g_lane[1].u_lane.partial_carry[95]$_DFF_P_/SE``. Not taken.
- One cell at the port: round 1 found the same 41 pins (worst -22.4 ps
  at SS on ``u_axi_reset.reset_out_n/SE``, -13.5 ps at FF on
  ``u_pass.out_data[507]/SE``) and put an HB4xp67 between the port and
  its buffer. The route stopped with DRT-1231 on the same pin, whose cell
  and net the ECO stage had not changed (it is in none of the stage's
  change lists). The round made again with that net's wires removed
  routed from 48 markers after the first iteration to none, in 20 minutes.
  Round 2 found no pin under the margin at SS or FF. The hold steps took
  40 minutes in all.

.. list-table::
   :header-rows: 1

   * - Figure
     - ECO database of the resumed run
     - After the hold rounds (trial)
   * - shift hold at SS, TT and FF (``signoff run --only parasitics,slack``)
     - -21.8, -12.0, -13.4 ps
     - met at all three
   * - scan-enable pins under 10 ps of hold from ``scan_en`` at SS or FF (flow)
     - 41
     - 0
   * - SS setup, final stage
     - -230.7 ps (232), TNS -11.8 ns
     - -230.7 ps (232), TNS -11.8 ns
   * - SS and FF hold in func, final stage
     - +14.2, +2.6 ps
     - +14.2, +2.6 ps
   * - slew and capacitance misses at SS, final stage
     - 2,260 and 37
     - 2,260 and 37
   * - route markers
     - 0
     - 0

The sign-off command's slack check on the trial's final database reported
each of the three shift hold rows as having nothing left under it:

::

  fail pending/hold/shift/SS: nothing fails under the pending row depth_convert:slack:hold/shift/SS: remove the row
  fail pending/hold/shift/TT: nothing fails under the pending row depth_convert:slack:hold/shift/TT: remove the row
  fail pending/hold/shift/FF: nothing fails under the pending row depth_convert:slack:hold/shift/FF: remove the row

Only the slack and parasitics checks were run on the trial. The pending
rows of shift hold stay until a sign-off run of the flow shows them met.

Setup round on the routed block (trial S)
-----------------------------------------

The same mechanism was tried for setup: the ECO stage's setup repair run
again on the new route's extraction, only the changed cells placed, and
only their nets routed again (runs/trials/setup_round_steps.tcl, on the
same database, 5 threads). With the saved guides loaded
(``global_route -start_incremental``), repair_timing estimated the nets it
changed from them and stopped:

::

  [ERROR RSZ-0074] Failed to build tree from global routes for pin '_116004_/Y' and net '_052138_' at grid (96615, 88635): found route to 1 pins, expected 3

Without them, repair_timing ended in a segmentation fault in
``rsz::RepairSetup::repairSetup_Legacy``. Neither attempt reached the
route. Not taken; setup after the new route stays with the Vt swaps.
