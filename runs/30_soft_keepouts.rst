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
- ae4611c: parasitics estimated again after the drive pass (the setup
  repair had stopped on EST-0104, see below); the ECO stage's sizing
  rounds run the same drive pass on the extraction ahead of their setup
  repair.

On the sign-off extraction of the run of 2cf6a9c, with the wires as they
were, the register drive took the SS slew misses from 4,568 to 2,335 and
the capacitance misses from 202 to 136, and the drive pass then to 994
and 116 in its first round and 952 and 116 in its second (flow's timer,
SS only, runs/trials/drive_on_extraction.tcl). Giving all 648 failing
flops SDFHx2, SDFHx3 or SDFHx4 instead gave 2,610, 2,357 and 2,329.
