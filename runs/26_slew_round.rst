Slew repair on the routed block
===============================

Cause
-----

The ECO stage repairs slew and capacitance on the routed block before its
new route, and the new route changes the wires again: on the resumed
sign-off run of 0417760, 4,667 slew and 186 capacitance misses before the
stage became 2,260 and 37 after it, and sign-off read 2,181 and 36 at SS.
The misses that are left are set by the new route's wires, which no
repair has seen.

Trial E
-------

Trial E (runs/trials/slew_round.tcl, 6 threads) ran repair_design on the
new route's own extraction, on the ECO database of the resumed run after
the hold rounds of trial H (record Hold from scan_en after the route). The
cells that repair left alone were locked, the new and resized cells were
placed, and only the nets whose pins changed, or that touch a changed
cell, lost their wires and were connected again, so that the incremental
global route routed them anew; the detailed route kept every other wire.

::

  [INFO RSZ-0034] Found 626 slew violations.
  [INFO RSZ-0036] Found 40 capacitance violations.
  [INFO RSZ-0039] Resized 147 instances.
  [INFO RSZ-0038] Inserted 403 buffers in 630 nets.
  changed nets 1039

The first detailed route stopped in its fourth iteration with DRT-1231 on
``u_expand.active_stencil[363]$_DFF_P_/SE`` and
``u_regfile.g_row[1].stored[145]$_DFF_P_/SI`` (776 markers after its
third). Made again with those two nets rewired as well, it ran from
22,171 markers after its first iteration to 789, 371, 113, 72, 72 and 35,
and stood at 16 from its ninth iteration on.
After 64 iterations (1 h 16 min) six markers were left, all shorts
against the staging SRAMs: two nets on M2 over S0, and one
net (``net8103``) run along M4 for 33 um over S1 and S2, as the route
stage's own leftover markers do (Known weaknesses in the README).

.. list-table::
   :header-rows: 1

   * - Figure (flow's own, on extraction)
     - After the hold rounds (trial H)
     - Trial E
   * - SS setup
     - -230.7 ps (232), TNS -11.8 ns
     - -1,111.9 ps (395), TNS -60.9 ns
   * - FF setup
     - +99.0 ps
     - -759.9 ps (43)
   * - SS and FF hold
     - +14.2, +2.6 ps
     - +10.9, +0.1 ps
   * - slew and capacitance misses at SS
     - 2,260 and 37
     - 1,107 and 76
   * - SS setup after repair, estimates for the changed nets
     - not run
     - -177.4 ps (184)
   * - route markers
     - 0
     - 6

The slew misses halved, and setup on estimates came out 53 ps better, but
the new wires of a few nets wrecked setup: the worst path, from
``u_l2_port.u_return.entry_count[0]`` to
``u_staging.g_bank[1].g_half[0].u_sram.write_data_q[32]``, has a repair
buffer (``wire7903``) driving 127.3 fF, and the OA21 behind it takes
1,553 ps. Not taken. The mechanism (repair on the routed block's own
extraction, only the changed nets routed again, DRT-1231 retried) routes
to a handful of markers; what it lacks is a global route for the changed
nets that keeps them off the macros and short, the same gap as in records
Constraints on parasitics and a second ECO round (trial E3) and Vt swap
after routing (trial G2). The failing paths were read with
``report_checks`` on the trial's database and extraction.
