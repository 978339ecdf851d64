Soft keep-outs and register drive
=================================

The sign-off run of 2cf6a9c (record Routed block kept in the ECO stage)
missed the clock-pin slew limit at TT on 29 pins, with 112.6 ps against
60 ps, and had 4,567, 1,563 and 862 slew misses and 202, 203 and 209
capacitance misses at SS, TT and FF. The last sign-off run before the
core-reset mend and the mouth keep-outs, that of 0417760 resumed from its
route stage, met the clock-pin slew limit and had 2,181, 868 and 601 slew
and 36, 36 and 37 capacitance misses. This record traces both causes and
gives the layout that mends them.

Cause: clock-pin slew
---------------------

The databases of the run of e960847, which the sign-off run of 2cf6a9c
used from synthesis to route, were read with ``openroad -python``:

- All 16 leaf buffers of ``u_staging.g_bank[1].g_half[0].u_sram.read_clk``
  (BUFx24) and its root buffer stood at y 2.3 to 5.5 um, at the foot of
  channel C1, after the tree stage, while its 128 sinks spread from y 5.8
  to 72.2 um up the channel and its clock gate stood at y 39.0 um. Each
  leaf then ran up the channel on M3: 56 to 70 um of M3 for the leaves of
  the 29 slow pins.
- The tree builder's log showed why. With the mouth keep-outs it reported
  ``1 blockages from hard placement blockages and placed macros``, against
  3 without them (the same RTL, ``make groute``, record Mouth keep-outs and
  the core-reset mend). The builder merges hard blockages that leave no
  room for a buffer between them. Each keep-out spans its channel from
  macro edge to macro edge, so it joined the macros on both sides, and the
  whole row, channels included, became one blockage. The builder moved
  every tree buffer of a tree inside a channel out of that blockage, to
  the row's foot. The average sink wire of the channels' gated-clock trees
  rose from 13.6 to 29.6 um without the keep-outs to 55.7 to 113.7 um with
  them.
- The same moved buffers explain the rise of the clk register mean after
  the tree, from 419.0 ps without the keep-outs to 488.0 ps with them,
  which record Mouth keep-outs and the core-reset mend left unexplained.

Cause: slew and capacitance
---------------------------

The sign-off extraction of the run of 2cf6a9c at SS was read with the
flow's timer (``report_check_types``) and the database:

- 4,568 slew and 202 capacitance misses on 1,234 nets. The drivers were
  674 SDFHx1 scan flops, 192 INVx1, 110 AOI21x1, 79 BUFx12f long-wire
  buffers, 62 BUFx2, 50 AO21x1 and 67 others. The median net had 142 um
  of wire for a half-perimeter of 75 um.
- The routes that leave a channel go through its mouth, and a net with
  pins in both channels and north of the row is routed down into each
  channel: a BUFx12f at x 41.1, y 87.9 um drove a pin in channel C1 at
  y 51.5 um and one east of the row over 453 um of wire, for a
  half-perimeter of 128 um. The slew and capacitance repair ran on
  placement estimates, which draw such a net straight over the row.
- Flop nets missed the limit by how far they run. Measured through the
  mouths (from the lowest pin in a channel up to the mouth, plus the
  half-perimeter of the mouth and the pins outside), 15% of the flop nets
  of 40 to 60 um missed, 22% of 60 to 80 um, 46% of 80 to 100 um and 77%
  to all from 100 um.
- Before the mend, the ECO stage repaired slew and capacitance with
  buffers and routed the block again, which took the misses from 4,667 to
  2,181 at SS. Since 088cd77 the stage keeps the routed wires and adds no
  buffer, so the route stage's misses reached sign-off.

Changes
-------

- 23e913a: the mouth keep-outs are soft blockages. The tree builder skips
  soft blockages, and no cell can stand in a keep-out, since its rows are
  cut. The floorplan check now fails on a hard keep-out; it did so on the
  floorplan of the run of e960847.
- 79d3cd5: register drive in the tree stage, ahead of the tree. A scan
  flop whose output net measures 30 um or more through the mouths takes
  SDFHx2, 50 um or more SDFHx3 (92 fF against 46 fF, one and two sites
  wider, the same clock-pin load). A drive pass in the global-route stage,
  on global-route parasitics before the setup repair: each logic cell that
  drives a net with a slew miss against 250 ps, or a capacitance miss,
  takes the weakest cell of its family and Vt whose drive reaches its own
  times the worst miss ratio over 0.8, in two rounds. Neither adds a cell.
- ae4611c to a39c577: the global-route stage's parasitics are estimated
  on placement and then on global-route parasitics after the drive pass,
  which swaps masters in the database (the setup repair had stopped on
  EST-0104, see Runs). The ECO stage's sizing rounds run the same drive
  pass on the extraction ahead of their setup repair, on the 150 worst
  nets a round (e37d3ce). A trial of the uncapped pass in the first
  sizing round, on the routed block of the run of e960847 at 4 threads,
  resized 437 drivers (568 cells with the setup repair, 264 moved) and
  routed 1,071 nets again; that route went from 24,154 markers after its
  first iteration to 5,805, 4,411, 3,650 and 2,587 after its tenth, 70
  minutes in, and was stopped.

On the sign-off extraction of the run of 2cf6a9c, with the wires as they
were, the register drive took the SS slew misses from 4,568 to 2,335 and
the capacitance misses from 202 to 136, and the drive pass then to 994
and 116 in its first round and 952 and 116 in its second (flow's timer,
SS only, runs/trials/drive_on_extraction.tcl). Giving all 648 failing
flops SDFHx2, SDFHx3 or SDFHx4 instead gave 2,610, 2,357 and 2,329.

Runs
----

All runs used ``make signoff NUM_CORES=8 SIGNOFF_FLAGS=--record`` in a
clean clone with an empty HOME. Each later run's build folder was a copy
of an earlier run's, with only the stages whose sources are byte-identical
in both commits, so that make's content stamps kept them.

- 23e913a (soft keep-outs alone), from an empty build folder, 21:31 UTC.
  The tree builder reported 3 blockages. The average sink wire of the
  channels' gated-clock trees came back to 14.0 to 33.6 um (55.7 to 113.7
  um on the run of e960847), and the clk register mean after the tree to
  417.4 ps at SS (488.0 ps). At global route after repair, SS setup was
  -1.0 ps on 2 endpoints, FF hold -12.0 ps on 155 and the overflow 0. Its
  route stage was killed by the kernel's out-of-memory killer, while two
  other detailed routes ran beside it, so it has no routed result.
- 79d3cd5 (register drive and drive pass), from the placement of the run
  of 23e913a. The tree stage gave 888 flops SDFHx2 and 1,549 SDFHx3. The
  drive pass on global-route parasitics, against 250 ps, took the slew
  misses from 3,968 to 1,339 (653 cells) and 1,309 (74 more), and the
  capacitance misses from 71 to 63. The setup repair after it stopped on
  EST-0104 (inconsistent parasitics state).
- ae4611c (parasitics estimated again on global-route parasitics after the
  pass) stopped the same way. So did a trial of the global-route repair
  step of 7fc64d0, which ran the pass inside an incremental route, and
  one of f838dd5, which swaps the masters in the database instead of
  through the resizer. The estimator keeps the nets marked invalid through
  an estimate on global-route parasitics; a39c577 estimates on placement
  first, and its trial on the signal database of the run of ae4611c passed
  the setup repair. Those runs were stopped; the run of f838dd5 made the
  tree stage that the next run kept.
- a39c577, from the tree of the run of f838dd5 (tree sources byte-identical
  in both commits), 23:41 UTC. Global route after repair: SS setup -8.5 ps
  on 2 endpoints, FF hold -9.6 ps on 155, overflow 0; the slew repair on
  placement estimates found 6 slew and 1 capacitance miss and inserted 16
  buffers, and the setup repair 78 buffers and 629 resized cells.
  Its route stage's detailed route went from 65,525 markers after the
  first iteration to 16,614, 12,245, 6,856, 6,026, 5,602, 5,458, 5,330,
  5,184, 5,085, 4,626 and 4,170 after the twelfth (about 6 minutes an
  iteration, 8 threads), and was stopped there at 02:24 UTC to land, with no routed database written.
- 23e913a again, from 01:07 UTC: ``make signoff`` in a new clean clone
  over a copy of the first run's build folder up to global route (the
  killed route stage had written nothing), so make kept synthesis to
  global route. Its route went from 54,584 markers to 8,259, 5,520, 722,
  153, 63, 43, 40, 40, 1, 1 and 0 after the twelfth iteration (47
  minutes). On the routed block's extraction (the ECO stage's first
  step):

  .. list-table::
     :header-rows: 1

     * - Figure
       - Routed block of e960847 (hard keep-outs)
       - Routed block of 23e913a (soft keep-outs)
     * - worst register clock-pin slew at TT (runs/trials/clock_pin_slew.tcl)
       - 112.6 ps, 29 pins over 60 ps (final layout of 2cf6a9c, which kept
         these clock wires)
       - 55.9 ps, none over 60 ps, at
         ``u_registers.s_axi_rdata[18]``
     * - SS setup
       - -167.8 ps, 854 endpoints, TNS -26.3 ns
       - -163.9 ps, 752 endpoints, TNS -17.1 ns
     * - FF hold
       - -0.7 ps, 3 endpoints
       - -17.5 ps, 97 endpoints
     * - slew and capacitance misses at SS (flow's count)
       - 4,754 and 209
       - 4,377 and 176

  The leaf nets with the most M2 and M3 wire are now an ``axi_clk`` leaf
  (165 um) and a ``clk_regs`` leaf (96 um); no staging bank leaf is among
  the first six. The ECO stage's 2,963 Vt swaps took SS setup to -44.6 ps
  on 29 endpoints, and its first sizing round to -25.7 ps on 5 on
  estimates (95 cells resized, 9 moved, one DRT-1231 retry). The run was
  stopped in that round's route, after its first iteration (1,035 markers), at 02:24 UTC, to land, so this
  layout has no sign-off verdict.

Result
------

- The clock-pin slew cause is mended at HEAD (soft keep-outs): the
  channels' trees stay in their channels, the insertion-delay rise is
  gone, and on the routed block no register clock pin reaches 60 ps at
  TT. Not yet signed off.
- The slew and capacitance cause is understood, and stronger drivers cut
  the misses on a fixed extraction by four fifths, but the layout that
  carried them did not route. The register drive and drive passes are
  therefore out of the flow again and kept as runs/trials/drive_passes.diff
  (79d3cd5 to a39c577, applies to 23e913a). The route's markers were not
  located.
- Not done: a sign-off run of the soft keep-outs; locating the markers of
  the drive layout's route; a drive change that keeps the route.

Report excerpts of these runs are in ``runs/soft_keepouts_reports.txt``,
and ``runs/routed_soft_keepouts.png`` is the routed block of the second
run of 23e913a after its route stage, before the ECO stage (fill and decap
left out, ``scripts/layout_picture.py`` on a DEF written from the route
stage's database).
