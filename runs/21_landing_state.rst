Landing state with the L2 port
==============================

Cause
-----

On the sign-off run of 78f1fc9, 181 of the 236 failing SS setup endpoints
start at the track count of the sequencer's landing state
(``u_sequencer.u_track.count``), the worst at -412.3 ps into
``u_l2_port.beat_credits[3]``. The endpoints were grouped by start and end
unit from the run's final database and SS extraction (all failing paths,
one per endpoint):

.. list-table::
   :header-rows: 1

   * - Start -> end
     - Endpoints
     - Worst (ps)
   * - track queue -> L2 port credits
     - 4
     - -412.3
   * - track queue -> L2 return queue
     - 7
     - -258.1
   * - track queue -> swizzle converter token
     - 29
     - -257.6
   * - track queue -> plane-store wrappers
     - 22
     - -253.1
   * - track queue -> staging wrappers
     - 40
     - -244.1
   * - track queue -> sequencer entry_landed
     - 64
     - -193.9
   * - track queue -> its own registers, hold gate, beat, half, swizzle
     - 15
     - -143.1
   * - L2 read queue -> track queue
     - 18
     - -114.6
   * - all other start and end units
     - 37
     - -86.0

The worst path's cells sit along the row top and hop across the die: the
count at (152, 80) um in the south-east, an AND3 at (101, 89), an AO32 at
(38, 91) in the north-west, an INV at (130, 83) in the south-east, then
back west and east twice more before the credits in the north-west. Its first
three nets are 52, 92 and 92 um long, with 518 ps of slew at the INV.

Change tried (48fcabb)
----------------------

The landing state (the track queue, the beat and half counters) was given
to the north-west fence with the L2 port, whose return queue it pops in the
cycle that the return is valid; the rest of the sequencer stayed in the
south-east. The floorplan moved 371 cells (84 um2) from the south-east
fence to the north-west one (44.5% and 48.1% full at floorplan, from 43.5%
and 49.2%). The same commit stops the route stage's detailed route after
20 iterations (below).

``make signoff NUM_CORES=8`` of 48fcabb from a clean checkout and an empty
build folder, against the run of 0417760 (record Constraints on parasitics
and a second ECO round), whose flow differs only by this commit:

.. list-table::
   :header-rows: 1

   * - Figure (flow's own, on estimates)
     - Run of 0417760
     - Run of 48fcabb
   * - tree stage before repair: SS setup
     - -143.7 ps (969)
     - -168.8 ps (898)
   * - tree stage after repair: SS setup, FF hold
     - -23.8 ps (13), +4.2 ps
     - -86.2 ps (10), -4.1 ps (22)
   * - global route before repair: SS setup, FF setup
     - -334.2 ps (2,108), +144.4 ps
     - -935.0 ps (2,288), -381.8 ps (127)
   * - global-route overflow
     - 0
     - 14
   * - global route after repair: SS setup
     - -60.2 ps (10), TNS -148 ps
     - -142.3 ps (114), TNS -791 ps
   * - track count -> credits after repair
     - -31.4 ps
     - -53.0 ps
   * - slew misses at SS on global-route estimates
     - 2,908
     - 3,208

After repair the worst path of 48fcabb is inside lane 1 (partial round to
result match, -142.3 ps), and 98 endpoints of the sequencer's entry fields
fail by up to 18.4 ps. The chain from the track count is still there,
now from (51, 91) in the north-west: synthesis shares the landing
decision's gates with the plane-store write (plane write, plane address),
and the region walk gives each gate the region of most of its loads, so
two of its gates sit at (130, 82) and (134, 83) beside the plane store,
and the chain still runs to the south-east and back twice. Judged at
global route, the change is reverted (6279d64). Cutting the chain needs
the plane-store write decided apart from the return pop, which is an RTL
change.

The run stopped in the route stage: ``check_placement`` reported
``DPL-0006 Site aligned check failed`` on ``clkbuf_3_7_0_clk_regs`` and the
stage ended with ``DPL-0033``. The BUFx12 drives only pass registers; in
the global-route stage's repair step it joined the pass band's fence, was
clamped to the fence's corner (220.204, 73.24) off the site grid, away
from the clock wires routed before, and was then locked with the other
clock cells, so legalization left it there. The stage now locks the clock
cells before new cells join their fences (da4115c), as the ECO stage
already did.

Route stage stopped after 20 iterations
---------------------------------------

The ECO stage routes every signal net again, so the route stage's wires
serve only the ECO stage's extraction, and its last markers never reach
the final layout. On the run of 0417760 the route stage's detailed route
stood at 40 markers after 20 iterations and at 30 to 45 after each of the
next 40, some of which ran on one thread for up to 32 minutes (more than
3 h 27 min in all). Since 48fcabb it stops after 20 iterations
(``-droute_end_iter 20``); the ECO stage's own route keeps the router's
full run, and the final stage counts its markers.
