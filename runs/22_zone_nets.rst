Nets between the zones
======================

Cause
-----

The sign-off run of 78f1fc9 ended with 2,209 slew misses at SS (320 ps
limit), up to 1,166 ps. Of the 211 nets on its 400 worst slew pins
(final database, SS extraction), 154 join a channel to the band east of
the plane store, and 8 join the two channels. Most are bits of the L2
return data: from a buffer in the north-west, each bit's net goes to the
staging hold register (north-west), to both channels' write muxes and to
the plane-store write mux just east of the plane store. Repair had split
off the lower part as one net from a BUFx2 in channel C0, for example
``net6382`` from ``wire6382`` at (33.9, 73.6) um to OA21s at (35.4, 67.9)
in C0, (83.6, 68.7) in C1 and (132.9, 67.9) east of the plane store, a
120 um half-perimeter. Below the top of the macro row (86.16 um) the two
channels and the east band are zones that only the north joins, because
signals are blocked over every macro: such a net climbs out of one zone
over the row top and down into the next. The resizer's placement estimate
draws its Steiner tree straight across the macros, so it sees the net
short and leaves it a small driver. Global routing sees the detour
(2,908 slew misses at SS on the global-route estimate of the run of
0417760), but the stage repairs only setup on those estimates, since
repair of slew on global-route parasitics did not finish (record Repair
after global routing).

Change
------

Before repair in the detailed-placement stage, every signal net without a
port whose pins lie in two or more zones is split by zone, so that no net
keeps pins in more than one (``split_zone_nets`` in flow/regions.tcl): a
driver in the north keeps the sinks of the largest zone, and the sinks of
each other zone move to a BUFx4 on the row top at that zone's mouth,
above their middle; a driver below the row top keeps its own zone's
sinks and drives a BUFx4 at its zone's mouth, which takes the rest and is
split the same way. The zone buffers join no fence, so that legalization
keeps them on the row top. The stage counts the nets with pins in two
zones before the split and stops if any is left after it: on the global
placement of 0417760 the count finds 538 such nets before the split and
none after it, with 799 buffers added.

Trial Z: buffers pulled into the channels
-----------------------------------------

The first form of the change ran on the global placement of 48fcabb (the
landing state in the north-west), through detailed placement, the tree
stage and the global-route stage, 6 threads. Its zone buffers joined the
channel fences of their sinks, were clamped inside them and ended at
y 78 to 82 um, below the row top, so the nets above still joined two
zones.

.. list-table::
   :header-rows: 1

   * - Figure (flow's own, on estimates)
     - Run of 48fcabb
     - Trial Z
   * - zone split
     - none
     - 537 nets, 795 buffers
   * - tree stage after repair: hold cells
     - 2,312
     - 2,267
   * - global route before repair: SS setup, FF setup
     - -935.0 ps (2,288), -381.8 ps (127)
     - -561.3 ps (2,109), -2.9 ps (1)
   * - global route after repair: SS setup
     - -142.3 ps (114), TNS -791 ps
     - -223.9 ps (11), TNS -322 ps
   * - slew misses at SS on global-route estimates
     - 3,208
     - 3,200

After repair the worst path of both is inside lane 1 (partial round to
result match), whose cells the routability-driven placement spread over
x 130 to 238 um of the north-east fence; the slew misses did not change.
Since then ``join_group_of`` leaves the zone buffers out of every fence.

Trial Z2: buffers on the row top
--------------------------------

The change as described above (runs/trials/zone_split.diff against
da4115c; the trial ran it without the count before and after the split,
which changes nothing else) on the global placement of 0417760, through
detailed placement, the tree stage and the global-route stage of da4115c,
6 threads. 789 of its 799 zone buffers stayed on the row top (y 86.16 to
87.75 um, median 87.21).

.. list-table::
   :header-rows: 1

   * - Figure (flow's own, on estimates)
     - Run of 0417760
     - Trial Z2
   * - legalized half-perimeter after detailed placement
     - 1,012,804 um
     - 1,034,666 um
   * - tree stage after repair: SS setup, FF hold, hold cells
     - -23.8 ps (13), +4.2 ps, 2,335
     - -23.6 ps (16), +4.5 ps, 1,908
   * - cells after the tree stage
     - 94,685
     - 94,918
   * - global route before repair: SS setup, FF setup, FF hold
     - -334.2 ps (2,108), +144.4 ps, -10.5 ps (146)
     - -466.8 ps (1,703), +73.3 ps, -13.4 ps (33)
   * - global-route overflow
     - 0
     - 1
   * - global route after repair: SS setup
     - -60.2 ps (10), TNS -148 ps
     - -86.4 ps (83), TNS -1,495 ps
   * - global route after repair: SS hold, FF hold
     - -5.8 ps (2), -15.4 ps (158)
     - -1.7 ps (5), -13.4 ps (40)
   * - slew misses at SS on global-route estimates
     - 2,908
     - 3,033

After repair 73 of the 83 failing endpoints start at the track count
(record Landing state with the L2 port), the worst -86.4 ps into the
credits. The slew misses stay: the worst nets on the global-route
estimate now run from the staging hold registers in the north-west (one
SDFHx1 each) to one channel's write mux and the other channel's zone
buffer, for example ``_010137_``, 82.8 um of half-perimeter, or from a
return-data buffer to three zones' sinks less one. Split so, these nets
no longer cross the row, and their placement estimate is their route,
but the resizer still leaves them unbuffered: the platform's values per
micron on placement estimates are 10 to 31% below the extraction's
(record Estimates fitted to the extraction), and the nets stay under the
slew limit on that estimate.

Result
------

Not taken. Judged at global route, the split does not reduce the slew
misses and loses 26 ps of setup; the flow of da4115c stays. The misses on
these nets come from the placement estimate's values per micron as much as
from the detours. Repair of slew and capacitance on placement estimates
with margins for that difference is tried next (record Repair with
margins on placement estimates).
