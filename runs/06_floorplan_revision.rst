Second floorplan: macro row from the west edge, fences and leaf-by-leaf scan
===========================================================================

The first full pass (runs, First full pass to GDS and sign-off) missed setup
by 455.7 ps at SS because nets crossed the macro row, where only M6 runs
east-west and no buffer can be placed. The floorplan was rebuilt from the
data flow (plan, Floorplan) and judged at placement, at the clock tree and
at global route before any detailed routing. Figures are from the stage
scripts of commit 4d280ac, in a build folder of their own.

Macro crossings
---------------

``make macro-crossings`` counts the signal nets that cross a macro. On a
placed database a net crosses when it has pins west and east of a macro and
every pin lies below the macro's top, so no route can pass north of it. On
a globally routed database a net crosses when a guide runs over the macro,
and on a routed one when a wire does. It was run on the first pass first,
where it fails:

::

   signal nets crossing a macro: 1586
   crossing: 1586 nets, half-perimeter 94091 um, routed length 148793 um (1.58)
   FAIL macro crossings: 1586 signal nets cross a macro at groute

.. list-table::
   :header-rows: 1

   * - Database
     - First pass (7bdab58)
     - Second floorplan (4d280ac)
   * - placement, crossing by pins
     - 1,906
     - 55 (62 after the tree)
   * - global route, crossing by guides
     - 1,586, routed 1.58 times their half-perimeter
     - 0 (global route of d188c16, attempt E below)
   * - nets with pins on both sides of a macro
     - 1,607, routed 1.69 times their half-perimeter
     - 553, routed 1.94 times their half-perimeter (detours through the
       mouths)

The nets that still cross by pins at placement run between the sequencer,
which sits beside the plane store, and the bank wrappers in the channels, or
between the two channels (scan hops and the write enables of both banks).
All of their pins lie below the top of the row, so their routes must run
north through a channel mouth and back down. The signal blockage leaves the
router no other way, which the count at global route shows:

::

   signal nets crossing a macro: 0
   clock nets crossing a macro: 0
   flanking: 553 nets, 553 routed, half-perimeter 55698 um, routed 108014 um, ratio 1.94
   PASS macro crossings: no signal net crosses a macro at groute

That global route was repeated at 4 threads from the clock-tree database of
the second full pass (runs, Second full pass), whose own stage did not
write its database.

Placement
---------

.. image:: floorplan_before.png
   :width: 48%
.. image:: floorplan_after.png
   :width: 48%

The first pass on the left, the second floorplan on the right, both after
detailed placement. The first pass spread the staging readers over the fit
column and put the L2 strip west of S0, so every bank net ran along the row.
The second keeps each bank in its channel and every unit in its fence.

.. list-table::
   :header-rows: 1

   * - Fence
     - Density after placement
   * - channel C0, C1
     - 18.4%, 19.1%
   * - north-west
     - 47.5%
   * - north-east
     - 52.2%
   * - south-east
     - 50.2%
   * - pass band registers
     - 47.4%
   * - outside every fence
     - 9.8%

The first attempt at this placement ended at -101.4 ps (ideal clocks) after
legalization, against -17.7 ps before it. Two causes were found in the
paths. The L2 port buffers were free cells, so the north-west fence pushed
them away from their pins (530 ps of slew on ``l2_wr_data[37]``), and cells
that the resizer put inside a fence while they served two regions were
pushed out by up to 60 um. Port buffers now join the fence beside their pin,
and a free cell that the resizer placed inside a fence joins it. The second
attempt ended at -10.9 ps, 30 endpoints.

Clock tree and scan
-------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - First pass (7bdab58)
     - Second floorplan (4d280ac)
   * - SS setup after repair (estimates)
     - -17.7 ps
     - -3.9 ps, 13 endpoints
   * - hold after repair, SS and FF
     - +0.4 and -3.4 ps
     - +20.9 and +6.2 ps
   * - hold cells
     - 7,591
     - 2,117
   * - scan hops between clock leaves
     - 13,525 (second pass tree)
     - 1,403
   * - leaves that spanned two fences
     - not counted
     - 17, split with 19 copies
   * - SRAM clock lead
     - 50 to 62 ps
     - 52 to 62 ps
   * - cells after the tree
     - 101,854
     - 94,433

The chains are stitched again after the tree, leaf by leaf, so a shift hop
stays inside one leaf except at about 1,400 leaf boundaries. Hold repair
then needed 2,117 cells, against 7,591 when the chains followed placement
bands.

Global route
------------

The signal blockage leaves the router no capacity over the macros, and the
first global route of the new floorplan did not converge. Attempts A to D
ran on the clock-tree database of the first attempt (4d280ac), with the
overflow read from the router's congestion reports every five iterations.
The overflow column sums the report's overflow over all gcell edges, and
the figure in brackets the part of it on edges with no capacity, which lie
over the macros. Attempt E is the stage script of d188c16 in the full pass
below.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Iteration 5
     - Iteration 15
     - Iteration 40
     - End
   * - A: stage script of 4d280ac, adjustment 0.25
     - 20,585 (14,359)
     - 15,694 (10,765)
     - not reported
     - GRT-0116 after 50 iterations, 37,915 overflow, 112 min
   * - B: buffers at the mouths of 1,445 nets, 0.25
     - 61,818 (28,503)
     - stopped
     -
     - worse than A
   * - C: adjustment 0.10
     - 7,460 (5,837)
     - 1,029 (251)
     - 1,655 (838)
     - stopped at iteration 44, swinging between 870 and 1,660
   * - D: buffers at the mouths, 0.10
     - 27,328 (16,406)
     - stopped
     -
     - worse than C
   * - E: gates join the region of most of their loads, 0.10 (d188c16)
     -
     -
     -
     - no overflow after 12 iterations, 5 min

The router builds each net's Steiner tree from its pins alone and then
repairs overflow by rerouting. For a net whose pins sit in two channels, or
in a channel and east of the plane store, the trunk first runs under the top
of the row, over the macros, and only a detour through the channel mouths
removes it. At 0.25 the detours found no room north of the row and the
overflow stalled. At 0.10 most of them went through. Buffers at the mouths
(B, D) were meant to lift every such trunk above the row, but they put about
1,000 buffers at each mouth, and the congestion there outgrew what they
removed.

The nets left over the macros in C were read from the report. Most were
driven by free gates and repeaters in the 4 um strips between fences: gates
that served two regions had been left out of every fence, and the placer
packed them into the strip between the plane store and the south-east fence,
below the top of the row, and into the strip between the north-west and
north-east fences, which also held most of the overflow away from the
macros. In E every gate joins the region that holds most of its loads (a
channel takes only the gates that serve it alone, so its mouth keeps 789
nets), which leaves 331 um2 of free gates instead of 631 um2, and global
route converged.

.. list-table::
   :header-rows: 1

   * - Layer
     - Usage at global route (E)
   * - M2
     - 41.5%
   * - M3
     - 45.1%
   * - M4
     - 35.8%
   * - M5
     - 22.1%
   * - M6
     - 21.6%
   * - M7
     - 7.3%
