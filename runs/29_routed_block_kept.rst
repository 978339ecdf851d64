Routed block kept in the ECO stage
==================================

The run of e960847 (record Mouth keep-outs and the core-reset mend) left a
routed block with zero markers and SS setup -167.8 ps on 854 endpoints on
its extraction. Its ECO stage then repaired, removed every signal wire and
routed the block again, and read -1,406.4 ps after that route. This record
traces that result, changes the ECO stage to keep the routed block's wires,
and gives the two sign-off runs of the change.

Cause
-----

The databases of the run of e960847 were read with
``openroad -python`` (net lengths by layer, pins and boxes):

- The worst path after the new route ran from ``scan_in[2]`` through
  ``wire3268`` (BUFx12), 912 ps on one stage. Its net has a half-perimeter
  of 131 um. The route stage gave it 186 um of wire, mostly M5 and M6. The
  new route gave it 472 um, with 160 um on M3 and 115 um on M4.
- Net ``net2545`` (``wire2545``, 4 pins in a box of 30 x 15 um) had 53 um
  of wire on the routed block and 534 um after the new route. It feeds
  ``_095223_``, whose output then took 1,185 ps.
- The new route's global route ended with 636 overflowed tracks. The
  global-route stage ended with 4. The overflow lay over the SRAM row at
  y 30 to 50 um from x 40 to 120 um, and at the top of S2 and channel C1
  (x 60 to 100, y 70 to 90 um). 495 of the 613 congestion entries had a
  capacity of 0.
- The stage's global route runs in the session that also repairs. Its log
  shows ``Found 2069 clock nets``, where the global-route stage's signal
  step, in a fresh session, shows 0. A global route of the same repaired
  database in a fresh session, 4 threads, skipped the clock nets, but still
  ended with 657 overflowed tracks, against 636. So the session is not the
  cause. The overflow comes from the repaired netlist and placement: 1,029 new cells,
  many in the channels (58 in the bin at x 40 to 60, y 80 to 90 um).

The route stage's wires are not clean in timing either. 4,754 pins miss
the slew limit on its extraction at SS, up to 1.5 ns. The worst nets are long
nets from the channels to the logic north of the row. One is ``net2308``:
a BUFx12f at x 37.5 um drives 3 pins along y 67 um to x 131 um over 513 um
of wire. Others are the read registers of staging bank 1: x1 scan flops in
channel C1 at y 11 to 31 um drive loads at y 118 to 122 um, over 340 to
380 um of wire on M2 to M5.

Change (088cd77)
----------------

The ECO stage now works on the routed block's own wires. It runs the
extraction, the Vt swaps, the sizing round and the hold rounds. The repair
with new buffers and the new route of every signal net (steps ``repair``,
``route``, ``extract``) run only with ``ECO_REROUTE=1``. With the default,
the stage's marker report starts as the route stage's, and each routing
round's report replaces it.

Sign-off run of 088cd77
-----------------------

``make signoff NUM_CORES=8 SIGNOFF_FLAGS=--record`` ran in a clean
clone of 088cd77 with an empty HOME. Its build folder was a copy of the
run of e960847's folder without the ECO, final, view and sign-off folders.
The stages from synthesis to route read the same sources, byte for byte,
in e960847 and 088cd77, so make's content stamps kept them, and it ran
the ECO stage and everything after it. Started 16:48, ended 17:45 UTC
(57 min): ECO stage 30 min, final stage and GDS 3 min, own scripts and
sign-off 23 min.

.. list-table::
   :header-rows: 1

   * - Step
     - SS setup
     - FF hold
     - Slew / capacitance misses (SS)
   * - routed block (extraction)
     - -167.8 ps, 854 endpoints, TNS -26.3 ns
     - -0.7 ps, 3 endpoints
     - 4,754 / 209
   * - after 3,319 Vt swaps
     - -27.1 ps, 25 endpoints, TNS -288.7 ps
     - -0.7 ps, 3 endpoints
     - 4,690 / 209
   * - sizing round (134 cells resized, 15 moved, 92 nets routed again, 0
       markers), on its extraction
     - -14.6 ps, 10 endpoints, TNS -79.0 ps
     - -0.6 ps, 3 endpoints
     - 4,689 / 209
   * - hold round 1: no scan-enable pin under 10 ps
     - (no change)
     - (no change)
     - (no change)

Sign-off gave **SIGNOFF FAIL depth_convert (not signed off): 24 passed;
failed: slack, clocks; open: electrical**
(``runs/routed_block_kept_signoff.txt``):

- slack: SS setup -14.6 ps on 10 of 38,869 endpoints, TNS -79.0 ps, from
  ``g_lane[1].u_lane.g_plane[2].stored[8]`` to
  ``g_lane[1].u_lane.partial_sum[227]``; FF hold -0.6 ps on 3 endpoints
  in func and shift, from ``u_staging.hold_data[145]`` to
  ``u_staging.g_bank[1].g_half[1].u_sram.write_data_q[17]``. The pending
  rows of shift hold at SS and TT failed as stale, because nothing fails
  under them;
- clocks: clock-pin slew at TT 112.6 ps on 29 pins against 60 ps. The pins
  are the read registers of staging bank 1, half 0, on the leaves of
  ``u_staging.g_bank[1].g_half[0].u_sram.read_clk``. Each leaf net runs
  about 70 um up channel C1 on M3. Clock nets are given M4 to M7, but the
  leaves' own routes lie on M2 and M3;
- electrical: 4,570, 1,563 and 862 slew misses and 202, 203 and 209
  capacitance misses at SS, TT and FF. The worst are ``net2308`` and the
  bank 1 read registers above;
- passed: size, placement, structure, design, grid, crossings,
  equivalence, LVS, parasitics, corners, RTL, macros, bench, coverage,
  power, gate simulation, IR, routing, DRC, mutants, exceptions,
  constrained, SDC, goals.

Of the own scripts, scan shift, the reset check, the views and the
macro-crossing count passed. ``check-targets`` failed on placed cells only
(95,832 against 95,000; listed pending).

Change (2cf6a9c)
----------------

- Up to three sizing rounds, while a round still changes cells.
- The hold rounds also take every func endpoint with less than 3 ps of
  hold at SS or FF. Each gets a delay cell in front of its pin, at the
  pin, if SS setup there keeps 20 ps beyond the cell's delay. Only the
  pin's net and the new cell's net are routed again.

A trial of the hold step on the ECO database of the run of 088cd77, in a
folder of its own at 6 threads, put an HB1xp67 in front of each of the 17
endpoints under 3 ps. Each had at least 104.8 ps of SS setup. The first
trial placed each cell at its endpoint cell's origin, and an SRAM's origin
lies far from its pins, so the cell now goes at the pin. With a 5 ps
margin, 65 endpoints qualified (one failed the setup test), most of them
write-data pins of staging SRAM S0.

Sign-off run of 2cf6a9c
-----------------------

The same kind of run as that of 088cd77, in a clean clone of 2cf6a9c:
``make signoff NUM_CORES=8 SIGNOFF_FLAGS=--record``, its build folder a
copy of the run of 088cd77's without the ECO, final, view and sign-off
folders. Started 18:09, ended 20:02 UTC (1 h 53 min): ECO stage 83 min,
final stage and GDS 3 min, own scripts and sign-off 27 min. The three
sizing rounds and the hold round each ran a detailed route of the whole
block, about 10 to 15 minutes each, whatever the number of nets.

.. list-table::
   :header-rows: 1

   * - Step (each on its own extraction)
     - SS setup
     - FF hold
   * - routed block, then 3,319 Vt swaps
     - -167.8 ps on 854, then -27.1 ps on 25 endpoints
     - -0.7 ps, 3 endpoints
   * - sizing round 1: 134 cells resized, 15 moved, 92 nets routed again
     - -14.6 ps, 10 endpoints, TNS -79.0 ps
     - -0.6 ps, 3 endpoints
   * - sizing round 2: 20 resized, 4 moved, 29 nets
     - -14.6 ps, 7 endpoints, TNS -72.2 ps
     - -0.6 ps, 3 endpoints
   * - sizing round 3: 2 resized, 1 moved, 2 nets
     - -14.6 ps, 7 endpoints, TNS -72.2 ps
     - -0.6 ps, 3 endpoints
   * - hold round 1: no scan-enable pin under 10 ps; an HB1xp67 ahead of
       each of 17 endpoints under 3 ps (0 markers after the route)
     - -14.6 ps, 7 endpoints, TNS -72.2 ps
     - +3.1 ps
   * - hold round 2: no pin under either margin
     - (no change)
     - (no change)

The sizing rounds after the first did not move the worst endpoint. The
seven failing paths run from the lanes' plane registers to ``partial_sum``
and ``partial_carry`` of the same lane, five of them from
``g_lane[1].u_lane.g_plane[2].stored[8]``. The worst passes 20 gates, a
chain of twelve OR gates first, and all its logic cells are SLVT. The launching flop is clocked at 551.1 ps, on the
plane's gated clock, and the capturing flop at 411.5 ps. The 140 ps
between them is the tree's, and neither sizing nor swaps change it
(``runs/routed_block_kept_paths.txt``).

Sign-off gave **SIGNOFF FAIL depth_convert (not signed off): 24 passed;
failed: slack, clocks; open: electrical**
(``runs/routed_block_kept_signoff.txt``; layout
``runs/routed_block_kept.png``):

- slack: SS setup -14.6 ps on 7 of 38,869 endpoints, TNS -72.2 ps (the
  path above). Hold is met at every corner in func and shift: +20.8 ps at
  SS, +10.1 ps at TT, +3.1 ps at FF. The three pending rows of shift hold
  failed as stale, because nothing fails under them. Setup at TT and FF
  (+126.2 ps, +171.3 ps) and output setup at SS (+2.0 ps) are met;
- clocks: clock-pin slew at TT 112.6 ps on 29 pins, as on the run of
  088cd77; the port skew is met at every corner (45.0 ps at SS for clk);
- electrical: 4,567, 1,563 and 862 slew misses and 202, 203 and 209
  capacitance misses at SS, TT and FF;
- passed: as on the run of 088cd77. IR drop 1.02% (VDD) and 0.87% (VSS)
  at 63.7 mW. DRC clean beyond the 62,203 stock markers of the windows
  run. Mutants 96.7% and 95%.

Own scripts: scan shift, the reset check, the views and the macro-crossing
count passed. ``check-targets`` failed on placed cells only (95,849
against 95,000; listed pending).

The pending list was renewed from this run afterwards. The rows of shift
hold were removed, and a row for the clock-pin slew was added. Sign-off
was not run again with it.

Trial: clock leaves on the upper layers
---------------------------------------

The global router keeps a clock net on the clock layers (M4 to M7) only if
the net drives no register, so the leaves take the signal layers. The
leaves of the read clock of staging bank 1, half 0 run about 70 um on M3
from the clock gate's buffers at the bottom of channel C1
(``clknet_4_10__leaf_u_staging.g_bank[1].g_half[0].u_sram.read_clk``: a
BUFx24 at x 90.8, y 2.8 um; 13 loads up to y 72.2 um; 15 um of M2 and 70
um of M3). Their routes were the same in the global-route stage's clock
database, so the clock route itself put them there.
``runs/trials/eco_clock_leaves.diff`` (against flow/eco.tcl of 2cf6a9c)
adds a round at the start of the ECO stage. Each clock net with a register
clock pin over 50 ps of slew at SS loses its wires. It gets an incremental
global route with the signal layers set to M4 to M7, then a detailed route
among the kept wires and a new extraction. On the routed database of the
run of e960847, in a folder of its own at 6 threads, the round took 20
nets with 93 pins, among them the six SRAM clock nets. The guides of the
rerouted leaves stayed on M1 to M3. The detailed route ended at zero
markers after 17 minutes, with the leaves on M2 and M3 again, and the
worst clock-pin slew at SS went from 114.5 to 115.5 ps. Not taken. A new
route of the leaves needs a layer range that the global router applies to
them, or a leaf split with a repeater halfway up the channel, in the
tree stage.

What was not run
----------------

The keep-outs were not judged against a run without them beyond the global
route of record Mouth keep-outs. No stage before the ECO stage was run
again. The clock leaves on M3 and the long nets out of the channels come
from the global-route and route stages, which these runs did not change.
