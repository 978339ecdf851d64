Constraints on parasitics and a second ECO round
================================================

Constraints read on parasitics (0417760)
----------------------------------------

The SDC counts the core clock's port budgets from the register nearest the
mean clock arrival, which it picks when it is read (record Vt swap after
routing). Up to 78f1fc9 the tree, global-route and final stages and
``check-targets`` read the SDC before any parasitics, so the pick rested
on clock arrivals without wire delay. Since 0417760 each of them first
estimates or reads its parasitics, then reads the SDC, then reads or
estimates them again so that the port nets take the SDC's loads
(``read_sdc_on_parasitics`` in flow/setup.tcl, which the ECO stage uses
too). The views already read their extraction first. Each changed stage
was run on databases of earlier sign-off runs:

.. list-table::
   :header-rows: 1

   * - Stage, database
     - SDC read first
     - SDC read on parasitics
   * - final stage, ECO database of the sign-off run of 78f1fc9
     - SS setup -412.3 ps, 241 endpoints, TNS -31,123.5 ps
     - -412.3 ps, **236** endpoints, TNS **-30,995.4** ps, sign-off's
       figures for that run
   * - ``check-targets`` func SS, same database
     - pass input slack 129.1 ps, pass output slack 282.1 ps
     - 171.3 ps and 239.9 ps; every other line equal
   * - ``check-targets`` shift SS, same database
     - every line equal
     - every line equal
   * - tree stage, placed database of 6473c0f (before repair)
     - SS setup -147.7 ps, 967 endpoints; SS hold -66.1 ps
     - -143.7 ps, 969 endpoints; SS hold -62.8 ps (with the leaf split
       below); after repair SS setup -23.8 ps on 13 endpoints and FF hold
       +4.2 ps in both
   * - global-route stage's timing step, global-route database of 6473c0f
     - report as written by that run
     - the same report, line for line

Long leaves split (0417760)
---------------------------

On the sign-off run of 78f1fc9 nine clock pins missed the clock-pin slew
limit at TT (79.0 ps against 60), all on one leaf behind the g_lane[0]
result clock gate: a BUFx8 driving 21 flops spread over 92 by 15 um. The
tree builder's clusters behind a gate are not held to the 30 um of the
main tree. The tree stage now splits every leaf of at least 8 flops whose
box measures more than 60 um (width plus height) at its median flop along
the longer side; the buffer moves to the middle of one half and a copy on
the same input drives the other half from its middle, joining the fence
of its flops. On the placed database of 6473c0f (and in the sign-off run
below) it split three leaves: the g_lane[0] result leaf (20 flops over 92.0
by 14.3 um), and two plane-register leaves (17 flops over 60.4 by 4.6 um,
9 flops over 32.1 by 28.6 um).

Sign-off run of 0417760 from an empty build folder (not finished)
-----------------------------------------------------------------

``make signoff NUM_CORES=8 SIGNOFF_FLAGS=--record`` of 0417760 from a
clean checkout with an empty HOME and an empty build folder. It never
finished: its route stage's detailed route was still running after
3 h 27 min (started 03:59, last line 07:26 UTC), at 34 markers after
60 iterations, when the machine's session ended and the run died with it.
It gives no sign-off figure. Its stages up to there, against the sign-off
run of 6473c0f, whose flow differs before the ECO stage only by 0417760:

.. list-table::
   :header-rows: 1

   * - Figure (flow's own, on estimates)
     - Sign-off run of 6473c0f
     - Run of 0417760
   * - tree stage, before repair: SS setup, SS hold, FF hold
     - -147.7 ps (967), -66.1 ps, -49.5 ps
     - -143.7 ps (969), -62.8 ps, -46.9 ps
   * - tree stage, after repair: SS setup, FF hold
     - -23.8 ps (12), +4.2 ps
     - -23.8 ps (13), +4.2 ps
   * - hold cells after the tree
     - 2,343
     - 2,335
   * - global route, before repair: SS setup
     - -358.5 ps, 2,125 endpoints, TNS -151,972 ps
     - **-334.2 ps**, 2,108 endpoints, TNS **-110,882 ps**
   * - global route, after repair: SS setup, SS hold, FF hold
     - -63.1 ps (20), -7.1 ps (2), -16.2 ps (155)
     - **-60.2 ps (10)**, -5.8 ps (2), -15.4 ps (158)
   * - route stage, markers after iterations 0 to 11
     - 52,161; 7,361; 4,899; 768; 257; 176; 115; 91; 91; 37; 37; 24
     - 52,891; 7,376; 4,924; 653; 231; 164; 92; 77; 71; 71; 58; 54
   * - route stage, markers at the 52nd iteration
     - 8
     - 34
   * - route stage, markers after 20, 30, 40 and 50 iterations, and at
       the end
     - 12; 10; 9; 8; 8 after 53, the last
     - 40; 32; 32; 36; 34 after 60, when the run died

In the route stage's 53rd iteration, a stubborn-tiles pass, the router
ran on one thread for more than 20 minutes at 90% of that pass, where the
run of 6473c0f took 6 minutes for the whole pass. That iteration took
31 min 33 s in all and the 55th 28 min 14 s. Since the ECO stage routes
every signal net again, the route stage's wires serve only its
extraction; the route stage now stops its detailed route after 20
iterations (record Landing state with the L2 port).

Sign-off run of 0417760 resumed with the route stage of 48fcabb
---------------------------------------------------------------

The run above was resumed in its own checkout and build folder, with
flow/route.tcl of 48fcabb (the detailed route stops after 20 iterations;
the script differs from HEAD's only in a comment), by ``make signoff
NUM_CORES=8 SIGNOFF_FLAGS=--record`` with an empty HOME; make redid the
route stage and everything after it (route stage 1 h 30 min, ECO stage
2 h 10 min, beside trials on the other cores). The route stage repeated
the first attempt's markers iteration for iteration and stopped at 40.
Against the sign-off run of 78f1fc9, whose flow differs before the ECO
stage by 0417760 and 48fcabb and in nothing after it:

.. list-table::
   :header-rows: 1

   * - Figure (flow's own, on extraction)
     - Sign-off run of 78f1fc9
     - Run of 0417760, resumed
   * - routed block before the ECO stage: SS setup, FF hold
     - -184.1 ps (1,058), -45.2 ps (105)
     - -175.8 ps (1,110), -53.3 ps (102)
   * - slew and capacitance misses before the ECO stage
     - 4,613 and 182
     - 4,667 and 186
   * - ECO stage after repair, on estimates: SS setup
     - -52.2 ps (4)
     - -34.0 ps (5)
   * - ECO stage after its new route: SS setup
     - -450.6 ps (980), TNS -74.7 ns
     - -297.4 ps (659), TNS -39.3 ns
   * - ECO route: markers after 1 to 10 iterations, and at the end
     - 51,031; 6,421; 4,070; 439; 132; 82; 70; 25; 24; 24; 0 after 15
     - 51,673; 6,749; 4,189; 571; 168; 100; 87; 77; 76; 15; 0 after 54
   * - final stage: SS setup
     - -412.3 ps (236), TNS -31.0 ns
     - **-230.7 ps (232), TNS -11.8 ns**
   * - final stage: SS hold, FF hold (func)
     - +16.7 ps, +2.6 ps
     - +14.2 ps, +2.6 ps
   * - final stage: slew and capacitance misses at SS
     - 2,209 and 40
     - 2,260 and 37
   * - scan shift, reset check
     - pass, pass
     - pass, pass

The five worst setup paths all start at the track queue
(``u_sequencer.u_track.g_entry[7].data[1]``, launched at 454.8 ps), into
the credits (-230.7 and -188.6 ps), the staging SRAM addresses (-172.1
and -166.8 ps) and the swizzle converter's token (-159.8 ps): the chain
of record Landing state with the L2 port, now from a track entry rather
than the count. The five worst hold paths at FF are +2.6 to +3.6 ps
(runs/resumed_paths.txt; routed layout runs/routed_resumed.png, written
by scripts/layout_picture.py from the run's final DEF). Its ``signoff
run`` ended with:

::

  SIGNOFF FAIL depth_convert (not signed off): 24 passed; failed: slack, clocks; open: electrical; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Slack failed on SS setup (-230.7 ps, 232 of 38,322 endpoints, 11.78 ns in
all), hold in shift (-21.8 ps on 17 endpoints at SS, -12.0 ps on 6 at TT,
-13.4 ps on 12 at FF, from ``scan_en`` to ``u_axi_reset.reset_out_n`` and
``u_pass.out_data[507]``), and on the pending row of setup at TT, under
which nothing failed any more. The clocks check failed only on the pending
row of clock-pin slew at TT, likewise stale: the leaf split of 0417760
took the 9 pins of lane 0's result registers (79.0 ps on the sign-off run
of 78f1fc9) under 60 ps. Electrical stayed open (slew 2,181, 868 and 601
pins and capacitance 36, 36 and 37 at SS, TT and FF), and the other 24
checks passed, among them routing, DRC, LVS, equivalence, bench, coverage,
mutants, IR and gate simulation (runs/resumed_signoff.txt). The own
``check-targets`` failed on placed cells only (96,454 against 95,000);
scan shift, the reset check, the views and the macro-crossing count
passed. The pending list was renewed with this run's figures, and the two
stale rows were removed.

Trial G2e: the kept-wire route in rounds
----------------------------------------

Trial G2 (record Vt swap after routing) kept every unchanged wire of the
route stage, routed the changed nets as if alone, and with six access
points a pin stood at 24 markers from the router's ninth iteration to its
fifty-third. Trial G2e (runs/trials/eco_marker_rounds.tcl, 6 threads)
started from G2's repaired database, ended the detailed route after ten
iterations, removed the wires of the signal nets named in the remaining
markers and routed again.

.. list-table::
   :header-rows: 1

   * - Round
     - Markers after each iteration
   * - 0 (ten iterations)
     - 63,002; 4,341; 2,380; 286; ...; 102; 91; 83; 83; 35; 35
   * - 1 (wires of 20 nets removed)
     - 578; 121; 90; 90 (stopped after four iterations)

Most of the 35 markers lie at the pins of the staging SRAM
u_staging.g_bank[1].g_half[0] and its neighbour: shorts and spacing
against the macro on M4, among them nets 6084 and 6097, whose kept wires
are the route stage's own stubborn markers (the route stage ends with 8
markers, which the stage's full new route clears). Removing a net's wire
leaves its guide, so the router took the same way again. The block of
round 0 was extracted and timed all the same (extract and swap steps of
the trial branch): SS setup -937.9 ps on 961 endpoints, -899.4 ps on 362
after the swaps, FF setup -574.5 ps, set by one net routed anew, the
output of wire6436 (134 fF, 1,391 ps of wire delay into the OA21 before
u_staging.g_bank[1].g_half[0].u_sram.write_data_q[70]); hold +4.0 ps at
SS and +0.8 ps at FF, 1,738 slew misses. The kept-wire route is not
usable as it stands; the stuck markers would need their nets' guides
routed again globally, not only their wires.

Trial E3: a second ECO round on the stage's own route
-----------------------------------------------------

The stage's full new route sets the worst path, so trial E3
(runs/trials/eco_second_round.diff, 6 threads) ran the stage's repair a
second time, on the routed, extracted and swapped ECO database of the
sign-off run of 78f1fc9, which has no marker, and routed only the nets
that it changed around every kept wire.

.. list-table::
   :header-rows: 1

   * - Figure
     - ECO database of 78f1fc9 (its extraction)
     - After the second repair (estimates for the changed nets)
   * - SS setup
     - -412.3 ps, 236 endpoints, TNS -30,995.4 ps
     - **-30.2 ps**, 4 endpoints, TNS -57.8 ps
   * - hold SS / FF (func)
     - +16.7 / +2.6 ps
     - +16.7 / +5.0 ps
   * - slew and capacitance misses, SS
     - 2,209 and 40
     - not timed after the repair
   * - cells
     - none changed
     - 392 added, 181 resized, 67 moved; 1,153 nets changed

The hold repair with scan_en free could not mend
u_axi_reset.reset_out_n/SE (-22.3 ps at SS in shift) within its margins,
as in trial M. The detailed route of the 1,153 changed nets and the
18,803 scan-enable and scan-input nets (routed again in their kept
guides, as in trial G2) began at 65,337 markers and stood at 11,528 after
its first iteration; in its second the router stopped with DRT-1231 on
u_expand.next_stencil[420]$_DFF_P_/D. The retry, with that pin's net
unrouted, began at 65,231 markers and was stopped in its second iteration
to leave the machine's memory to the sign-off run above. Restarted from
the same database once the memory allowed, it ran through its second
iteration without DRT-1231 and stood at 65,231; 11,073; 7,906; 4,481;
3,398; 3,045 and 2,913 markers after iterations 0 to 6, still running
when this record was written; the ECO stage's full new route on the
sign-off run of 78f1fc9 stood at 70 markers after the same seven
iterations (51,031 after iteration 0). E3 has not shown a routed
result; its repair shows how far the ECO stage's own route
falls from what the same repair reaches on the wires it was made on.

Next
----

The second repair's figure on estimates (-30.2 ps from -412.3 ps) says
that the ECO stage's repair works on the wires it is made on, and that
the loss comes from routing the block again. A route of only the changed
nets needs three things that neither trial had: no scan nets routed
again without need (E3 took 18,803 of them along to avoid DRT-1231), a
global route again for the nets of stuck markers, not only their wires,
and a retry on DRT-1231 that does not start the whole detailed route
over. The sign-off run of 0417760 is to be read when it ends.

The worst path itself is a chain across the die in the RTL, not only a
matter of wires: the track FIFO's count in the sequencer (south-east)
gives ``track_valid``, which gives ``land_valid`` and the staging
buffer's ``pair_write`` (channels), which the swizzle converter (north-
west) reads as ``staging_busy`` to decide ``go``, which gives its
``beat_reserve``, which the L2 port's ``beat_credits`` subtract in the
same cycle. Giving the converter's staging read priority and holding the
landing in the return skid buffer instead would cut the chain in two; it
is an RTL change after freeze, which this record's paths call for, and
needs its own tests.
