depth_convert plan
==================

``depth_convert`` converts 8x8 depth-stencil tiles between three memory
layouts when the graphics pipe reaches a resource barrier. It sits in the
memory partition beside one L2 slice, and the chip has 16 of them. It is one
flat ASAP7 block on a 1.0 GHz core clock ``clk``, with an AXI4-Lite register
port on the 500 MHz ``axi_clk``, six SRAM macros and a 536-bit pass-through
register stage for the texture partition's return bus. The ports and registers
are given in the interface note. This plan is the specification: where it
gives a number, that number binds the RTL, the model and the testbench.

Layouts
-------

A tile owns a 256-byte depth slot at ``DEPTH_BASE s * 256 + tile * 256`` and
a 64-byte stencil block at ``STENCIL_BASE s * 64 + tile * 64``. A pixel is
``(x, y)`` with x the column and y the row, both 0 to 7, and its raster index
is ``i = 8y + x``. Depth is 24 bits and stencil 8 bits.

.. list-table::
   :header-rows: 1

   * - Layout
     - Code
     - Depth slot
     - Stencil
   * - P, plane-encoded
     - 0
     - 512-bit record in beats 0 and 1; beats 2 to 7 unused
     - stencil block
   * - X, expanded
     - 1
     - 64 D24S8 words in Morton order
     - inside the depth words
   * - T, texture
     - 2
     - 64 words in raster order, depth zero-extended to 32 bits
     - stencil block

Words and beats
~~~~~~~~~~~~~~~

A slot is 64 words of 32 bits. Word ``w`` sits in beat ``w / 8`` at bits
``[32(w mod 8)+31 : 32(w mod 8)]``.

* X: the word of pixel (x, y) is ``m = {y2, x2, y1, x1, y0, x0}``, the Morton
  interleave with y in the odd bits. The word is ``{stencil, depth}``. So beat
  ``(y2, x2, y1)`` holds the 4x2 block of columns ``4 x2`` to ``4 x2 + 3`` and
  rows ``4 y2 + 2 y1`` and ``4 y2 + 2 y1 + 1``.
* T: the word of pixel (x, y) is ``i = 8y + x``, so beat y is row y. The word
  is ``{8'h00, depth}`` when written. Bits ``[31:24]`` are ignored when read.
* Stencil block: byte ``i`` is the stencil of pixel i. Beat 0 holds rows 0 to
  3, beat 1 rows 4 to 7.

Plane record
~~~~~~~~~~~~

The P record is 512 bits, beat 0 being bits ``[255:0]``.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - ``[96p+31 : 96p]``
     - plane p, p = 0 to 3: c0, unsigned 24.8 fixed point
   * - ``[96p+63 : 96p+32]``
     - plane p: gx, two's complement 24.8
   * - ``[96p+95 : 96p+64]``
     - plane p: gy, two's complement 24.8
   * - ``[384+2i+1 : 384+2i]``
     - selector of pixel i: the plane that gives its depth

A plane gives pixel (x, y) the depth

``clamp(floor((c0 + x * gx + y * gy + 0x80) / 256), 0, 0xFFFFFF)``

with the sum taken exactly (it needs 37 bits, signed). Any record decodes:
every selector value names a plane, and every plane value is used as it
stands. Planes that the fit did not use are written as zero.

Operations
----------

A descriptor names a source and a destination layout. The L2 traffic for one
tile, in 32-byte beats, is:

.. list-table::
   :header-rows: 1

   * - Operation
     - Reads, in order
     - Writes, in order
   * - P to X (expand)
     - record (2), stencil (2)
     - depth slot (8)
   * - P to T
     - record (2)
     - depth slot (8)
   * - X to T (texture)
     - depth slot (8)
     - depth slot (8), stencil (2)
   * - T to X
     - depth slot (8), stencil (2)
     - depth slot (8)
   * - X to P (re-fit)
     - depth slot (8)
     - record (2), stencil (2); nothing if the fit fails
   * - T to P
     - depth slot (8)
     - record (2); nothing if the fit fails

Each parenthesised group is one request. A descriptor whose source equals its
destination completes with status 1 and no traffic. One with a layout code of
3 completes with status 3 and no traffic. P to T leaves the stencil block as
it is, because P and T share its format. P to P, X to X and T to T are the
status 1 case.

Re-fit
------

The fit works on the 64 depth values ``d[i]`` and runs up to four
iterations k = 0 to 3, starting with every pixel uncovered:

1. If every pixel is covered, the fit has succeeded with k planes.
2. The seed is the uncovered pixel with the lowest raster index, at
   ``(sx, sy)``.
3. Far end of the row: ``fx = 7`` when pixel (7, sy) is uncovered and is not
   the seed. Otherwise fx is the end of the row farther from the seed:
   7 when ``sx <= 3``, else 0. The column's ``fy`` follows the same rule with
   pixel (sx, 7).
4. Distances ``dx = fx - sx`` and ``dy = fy - sy`` are signed, with magnitude
   1 to 7.
5. ``gx = round((d[far row] - d[seed]) * 256 / dx)`` and likewise gy with the
   column's far end, rounded to nearest with ties away from zero. A quotient
   of this form never ends in exactly one half for a divisor of 1 to 7, so
   the tie rule is never reached.
6. ``c0 = d[seed] * 256 - gx * sx - gy * sy``.
7. If gx or gy lies outside -2^31 to 2^31 - 1, or c0 outside 0 to 2^32 - 1,
   the fit fails. A gradient can overflow only at a distance of 1 (for
   example, seed 0 and far end 0xFFFFFF).
8. Plane k is (c0, gx, gy). Every uncovered pixel whose depth equals the
   plane's value for it becomes covered, with selector k. A pixel keeps the
   first plane that covers it.

The seed always equals its own plane's value, so each iteration covers at
least one pixel. After the fourth iteration the fit succeeds if every pixel is
covered and fails otherwise. A failed fit leaves the tile in its source layout,
writes nothing, and completes with status 2. Some two-plane tiles still fail,
for example a tile split along its diagonal: each seed's row and column far
ends lie on the other surface, so every iteration covers few pixels. A
one-plane tile can also need several planes when its gradients are
fractional, because rounding the derived gradient moves the plane by part of
a depth unit. The one-plane tile with gx = gy = 100 (24.8) packs in at most
three planes when c0 is a whole depth unit, and some fractions of c0 make it
fail.

Throughput
----------

The L2 write bus carries one beat per cycle, and it sets both targets. With
L2 returning a read beat every cycle and every ready high:

* P to X writes 8 beats a tile and reads 4, so a stream of them needs 8
  cycles a tile.
* X to T writes 10 beats a tile and reads 8, so it needs 10 cycles a tile.

Reads for later descriptors are issued while earlier ones write, so read
latency is hidden once the stream runs. The sequencer tracks 16 outstanding
read requests. They cover an L2 read latency of up to 50 cycles, from a read
request's handshake to its first beat, for an expand stream (two requests a
tile), and more for a texture stream (one request a tile). A longer latency
can bring the expand rate below one tile in 8 cycles.

Pipeline
--------

Descriptors enter a 64-entry queue, one entry for each staging slot. Three
engines walk the queue in order:

* The read engine issues the reads of the oldest entry that has none issued
  yet, unless an older entry for the same tile is still in flight. The
  returned beats land in the entry's staging slot (the stencil of T to X in
  the plane store).
* The convert engine takes the oldest entry whose reads have all landed, runs
  its converter, and queues its write request and beats.
* Completion forms, in order, when the last write beat of an entry has
  transferred, or when the entry needs no write. Forming frees the entry,
  passes the reported layout (for a rejected entry, the layout that it took
  while held, if any) to younger entries for the same tile, and releases the
  one that was held.

Re-fit iteration
~~~~~~~~~~~~~~~~

One iteration, from the seed's read to the coverage update, takes
``9 + ceil(8 / LANES)`` cycles, which the requirements bound by
``10 + 8 / LANES``.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Step
   * - 0
     - coverage OR, find-first and encode of the seed
   * - 1
     - three pixel reads: seed, far end of its row, far end of its column
   * - 2
     - the two differences and signed distances
   * - 3 to 5
     - the two divisions, rounded
   * - 6
     - c0 and the range checks
   * - 7
     - plane into the lanes' plane registers
   * - 8 on
     - test pass, LANES rows a cycle for ``ceil(8 / LANES)`` cycles,
       overlapped with the two-cycle lane latency

.. list-table::
   :header-rows: 1

   * - LANES
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
   * - cycles an iteration
     - 13
     - 12
     - 11
     - 11
     - 11
     - 11
     - 10
   * - bound
     - 14
     - 12.67
     - 12
     - 11.6
     - 11.33
     - 11.14
     - 11

Memories
--------

.. list-table::
   :header-rows: 1

   * - Instance
     - Macros
     - Word
     - Holds
   * - staging bank 0
     - 2 x ``fakeram_256x128``
     - 256 bits
     - slot i at words 4i to 4i + 3
   * - staging bank 1
     - 2 x ``fakeram_256x128``
     - 256 bits
     - slot i at words 4i to 4i + 3
   * - plane store
     - 2 x ``fakeram_256x64``
     - 128 bits
     - slot i at words 4i to 4i + 3: the stencil block of a T to X tile

Each macro sits behind a wrapper that registers its inputs and its read data,
so a read presented in cycle c returns its data in cycle c + 3.

Staging holds one 256-byte slot for each queue entry. Beats arrive one a cycle
and a bank takes one access a cycle, so a holding register pairs consecutive
beats and each pair is written to both banks in one cycle:

* X beat ``(y2, x2, y1)`` goes to bank ``x2 XOR y1`` at slot word
  ``(y2, y1)``. One read of both banks at slot word k then returns rows 2k and
  2k + 1 whole.
* T beat r goes to bank ``r[0]`` at slot word ``r[2:1]``, again rows 2k and
  2k + 1 at slot word k.
* The record goes to slot word 0 and the stencil block of P to X to slot word
  1, beat 0 in bank 0.

X to T then takes 4 pair writes and 4 pair reads, 8 bank cycles of its 10,
and P to X takes 2 pair writes and 2 pair reads of its 8. Pair writes win over
reads. SRAM contents are never reset: valid state lives in flops.

A returned beat leaves the L2 port's return buffer in the cycle that the head
of the track queue accepts it, and it is written one cycle later. The L2 port
registers the buffer's head word in every cycle in which a return is valid.
In each cycle in which the head takes a beat, the sequencer registers the
slot, kind, beat number and plane-store half, and a plane-store beat, which
takes two cycles, is popped with its second half, so its halves are written
in the cycle of its pop and the cycle after. The pair write, the plane-store
write and the entry's landed flag are driven from these registers. So are the
converters' ``staging_busy`` and ``plane_busy``, because the converters sit
across the die from the track queue and no gate may lie between them. A
converter holds its read in any cycle in which its memory is written. The
entry's landed flag is set at the end of the cycle in which its last write
reaches the wrapper, and the first read of the slot reaches the wrapper five
cycles after that write, so a slot is never read before its last beat is
written. The landing register adds one cycle to the latency of a descriptor
with reads, which the read-ahead hides in a stream. The return pop still
follows the track queue's head in the same cycle.

Clocks and crossings
--------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Logic
   * - ``clk``
     - 1.0 ns
     - everything except the AXI registers
   * - ``axi_clk``
     - 2.0 ns
     - ``axi_registers``

The two clocks are related and every crossing is timed as synchronous. The
crossings are:

* intake enable and the eight surface registers, AXI to core: levels, stable
  for at least two ``clk`` cycles, since they change only on ``axi_clk``
  edges;
* the table load request and its acknowledge: each a toggle that flips once
  per request, so at most once every two ``clk`` cycles, cleared by both
  resets on both sides;
* the counters and status bits, core to AXI: read by ``axi_clk`` registers as
  levels.

Resets
------

Both resets are synchronous and active low. Each passes one register of its
own clock, and that register's copies drive the logic. A handshake completes
only while that register is high, which keeps every port quiet from one edge
after the reset is sampled low.

Minimum lengths:

* ``rst_n``: every core register clears at the first edge at which the
  registered reset is low, one cycle after edge A. The load toggles on the
  AXI side are cleared by the core reset too, and they see it only on an
  ``axi_clk`` edge, which comes at most two ``clk`` cycles later. So the reset
  must be sampled low on 1 + 2 = 3 edges, and we require 4 to cover the L2
  slice's own register stage.
* ``axi_resetn``: every AXI register clears one ``axi_clk`` edge after it is
  sampled low, and the core side's load toggle sees the AXI reset at the next
  ``clk`` edge. Two ``axi_clk`` edges cover both.

Modes
-----

.. list-table::
   :header-rows: 1

   * - Mode
     - Clocks
     - scan_en
   * - func
     - ``clk`` 1.0 ns, ``axi_clk`` 2.0 ns
     - 0 by case analysis
   * - shift
     - both 10 ns
     - free, 4.0 ns input delay

Full scan uses 8 chains: chain 0 holds the ``axi_clk`` flops and chains 1 to 7
the ``clk`` flops, so no chain needs a lockup latch. Every clock gate is an
ASAP7 ICG behind ``clock_gate``, with its test enable on ``scan_en``. We gate
register-file rows, lane stages, queue entries and converter buffers. The
pass-through stage is not gated.

Units
-----

.. list-table::
   :header-rows: 1

   * - Module
     - Role
     - Planned cells
   * - ``tile_sequencer``
     - 64-entry descriptor queue, read, convert and completion engines,
       same-tile hold, clk-domain copy of the surface table, counters
     - 6,000
   * - ``l2_port``
     - request arbiter, write-beat mux, port registers and skid buffers
     - 1,500
   * - ``staging_buffer``
     - four ``sram_256x128`` in two banks, beat pairing
     - 1,800
   * - ``plane_store``
     - two ``sram_256x64``
     - 500
   * - ``swizzle_converter``
     - Morton and raster reordering, stencil split and merge, register-file
       load
     - 2,500
   * - ``expand_converter``
     - record decode for the lanes, lane results into X or T beats
     - 2,000
   * - ``pack_converter``
     - fit result into record and stencil beats
     - 1,000
   * - ``gradient_fit``
     - seed, far ends, division, c0, range checks, coverage and selectors
     - 3,000
   * - ``pixel_regfile``
     - 8 rows of 192 bits, LANES row read ports, three pixel read ports, one
       row write port
     - 17,000
   * - ``plane_lane``
     - LANES copies, each evaluating one row of eight pixels a cycle
     - 14,000 at 4
   * - ``axi_registers``
     - AXI4-Lite registers on ``axi_clk``
     - 1,500
   * - ``pass_stage``
     - 536 flops, always enabled
     - 1,200

LANES, 2 to 8, moves the size most. It was set once, at the first
synthesis, to bring the placed design nearest 50,000 cells: LANES 4 gave
101,840 cells and LANES 2 gave 88,031, so LANES is 2, its minimum. The
planned cell counts above came from the requirements' estimates, and the
lanes, sequencer, L2 port and converters came out far above them. The
estimates are not met by padding or cutting function. The planned size is
the frozen netlist instead, and placement is held to it with a budget for
the cells that the flow adds.

Size of the frozen netlist
~~~~~~~~~~~~~~~~~~~~~~~~~~

Synthesis of the frozen RTL gave 86,825 cells and 19,014 um2, with 18,738
flops. The landing register, the one change after freeze (runs, Landing
register), adds 256 flops and a clock gate in ``l2_port`` (north-west) and
16 flops in ``tile_sequencer`` (south-east): synthesis now gives 87,210
cells and 19,093 um2, with 19,010 flops. The region table below is of the
netlist before that change. Registers keep their module path, and the floorplan stage gives each
gate the region that holds most of its loads (a channel only the gates that
serve it alone), so the cells of each region below come from the synthesized
netlist after the scan swap.

.. list-table::
   :header-rows: 1

   * - Region
     - Units
     - Cells
     - Area (um2)
   * - channel C0
     - staging bank 0 wrapper
     - 1,407
     - 262.5
   * - channel C1
     - staging bank 1 wrapper
     - 1,406
     - 262.5
   * - north-west
     - ``l2_port``, ``swizzle_converter``, ``expand_converter``, beat pairing
     - 22,180
     - 3,585.4
   * - north-east
     - ``pixel_regfile``, two ``plane_lane``, ``gradient_fit``
     - 35,746
     - 5,235.8
   * - south-east
     - ``tile_sequencer``, ``pack_converter``, ``plane_store`` wrappers
     - 22,531
     - 3,625.8
   * - pass band
     - ``pass_stage``
     - 563
     - 197.7
   * - none
     - ``axi_registers``, reset stages, gates that drive only ports or free
       cells
     - 2,986
     - 330.9

Cell budget
~~~~~~~~~~~

Placement is held to the frozen netlist plus the cells that the flow adds.
Taps are about 5,500 at the 25 um tap distance. Port buffers are one for
each of the 1,873 port bits. The clock tree takes one leaf buffer for every
20 sinks (about 950) and a few hundred cells above them. Repair of slew and
setup took about 3,000 cells on the first pass. Hold cells are budgeted at
2,000, because the SRAM clock lead covers the macro inputs and the chains are
stitched after the tree, so a shift hop stays inside one leaf.

.. list-table::
   :header-rows: 1

   * - Share
     - Cells
   * - netlist with the landing register
     - 87,210
   * - port buffers
     - 1,900
   * - clock tree
     - 1,300
   * - slew and setup repair
     - 2,615
   * - hold repair
     - 2,000
   * - total placed, without taps and fill
     - 95,000

The placed-cell check counts every placed cell except taps, fill and decap
against this total. The landing register's 385 cells come out of the share
for slew and setup repair, so that the total stays at 95,000.

Floorplan
---------

The outline was fixed at RTL freeze at 48% utilization of the frozen
netlist in a 1.5:1 outline: core 253.044 x 168.750 um, die 257.364 x
173.070 um, with 2.16 um from die edge to core.

Every macro sits in one row along the south edge, from the west core edge.
The first full pass started the row 15 um east of the core edge, with the L2
strip to its west, and 1,906 nets (by pins, 1,586 by global-route guides)
ran over the row, where only M6 runs east-west. They were routed 1.58 times
their half-perimeter and set most of the setup and slew misses. The row is
now S0 (MY, pins east) against the west core edge, channel C0, S1 (R0), S2
(MY), channel C1, S3 (R0), then P1 with P0 above it (MY, pins east, 1.08 um
apart). Each bank's two macros face each other across their channel, and the
plane-store pins face the sequencer. Macros are never rotated, because their
pins are 24 nm squares on one M4 edge inside the M4 obstruction.

Signals are blocked on M5 to M7 over every macro, with the channels open.
Nothing else can run over a macro, since M1 to M4 are its own obstruction
and M8 and M9 carry power, so every wire stays where a buffer can be placed
and repair on global-route parasitics sees the detour.

Regions
~~~~~~~

Each region is an exclusive fence. Its members are the registers of its
units and every gate that drives mostly into it. Cells that the flow adds
join the fence of their loads before each legalization, so a channel keeps
its leaf buffers, SRAM clock taps and repair buffers. The fences hold
through placement and the clock tree. The global-route stage removes all
but the pass band, because the resizer legalizes its own buffers there with
a fixed search distance, which a buffer inside an exclusive fence cannot
always meet. By then a cell moves only a few microns.

.. list-table::
   :header-rows: 1

   * - Fence
     - Core coordinates (um)
     - Fill at floorplan
   * - channel C0, C1
     - x 17.7 to 35.7 and 71.2 to 89.2, y 0 to 84
     - 17.6%
   * - north-west
     - x 0 to 100, y 86.1 to 168.75
     - 43.5%
   * - north-east
     - x 104 to 253, y 86.1 to 168.75
     - 42.6%
   * - south-east
     - x 128 to 218, y 0 to 82
     - 49.2%
   * - pass band
     - x 218 to 253, y 71.1 to 86.1
     - 37.9%

A fence's size follows from its synthesized area, the 10% that placement
repair added on the first pass, and a local density of about 55%. The
north-east needs 5,236 x 1.1 / 0.55 = 10,470 um2 and gets 10,260 um2 of rows
(56% once placed). The north-west needs 7,170 um2 and gets 7,450 um2. The
south-east needs 7,250 um2 and gets 7,380 um2. The strips between the fences
(4 um wide) and the pass band outside its registers take the 331 um2 of free
gates. A first assignment left every gate that served two regions free
(631 um2), and the placer packed them into the 4 um strip between the
north-west and north-east fences, where global routing overflowed. The
channels are set by their mouths, not by area.

Sized so, the fences routed globally without overflow, but detailed routing
of the third full pass did not converge (787 markers after fifteen
iterations, against 1 on the first floorplan). Placed at about 55%, the
fences held a median of 1,250 signal pins in a 10 x 10 um bin, against 970
on the first floorplan, and the east band north of the pass registers
(about 2,700 um2) held almost no cells. The north-east fence therefore runs
to the east core edge above the pass registers, which now sit just below
it (still across the middle of the core), and the north-west fence is
10 um wider over S3. Both stand near 43% at floorplan and about 47% once
placed; the south-east fence, where few markers gathered, keeps its box.
The pass-through wires run over the north-east fence on M5 and M7 only.

Channel width
~~~~~~~~~~~~~

Every signal between a bank and the rest of the block leaves through the
top of its channel, on the vertical layers M3, M5 and M7. The floorplan
stage counts the nets with a member of the channel and a cell outside it:
789 for each bank (256 bits of write data, 256 of read data, addresses and
enables for two macros, and scan and reset). A 20 um mouth has 555 M3
tracks, 416 M5 tracks less 7% of straps and 312 M7 tracks less 10%, or 1,224
tracks, which is 1.55 for each net. We keep at least 1.5, because the
register pins inside the channel also need M3, and the floorplan stage
stops below that ratio.

Pins
~~~~

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins, south to north or west to east
     - Layers
   * - west
     - from the top of the macro row: L2 read return, request, write
     - M4, M6
   * - east
     - barrier ports, then ``clk``, ``axi_clk``, ``rst_n``, ``axi_resetn``,
       ``scan_en``, ``scan_in``, ``scan_out`` beside the pass registers, then
       AXI4-Lite
     - M4, M6
   * - north
     - ``pass_in_*``
     - M5, M7
   * - south
     - ``pass_out_*``
     - M5, M7

The 590 L2 pins share 82 um, a pin every 0.28 um on each layer. Each pass
bit leaves the south edge at the x where it enters the north edge, so stacked
instances abut, and no other pin is on those edges, where the neighbour's
facing edge holds only the pass pins.

Clock tree
~~~~~~~~~~

Both trees start at their pins on the east edge, beside the pass registers.
The tree builder clusters at most 20 sinks within 30 um into a leaf, with
clock wires estimated on M5. Each leaf is then split by region: a leaf
buffer whose sinks lie in two fences is copied, and each copy drives the
sinks of one fence from the same input, so no leaf spans a macro or a fence
edge. The copies and every other tree cell join the fence of their sinks,
which keeps a channel's leaf buffers inside the channel, within 10 um of any
sink there. That short leaf is what holds the clock-pin slew under the kit's
60 ps at TT, and the leaves are sized to meet it at SS as well. The tree
builder keeps its buffers out of hard blockages, and merges those that leave
no room for a buffer between them; the mouth keep-outs are therefore soft
blockages, since a hard one touching both macros of a channel joins the
whole row into one blockage and sends every tree buffer of the channels to
the row's foot (runs, Soft keep-outs and register drive). The
builder's clusters behind a clock gate can still spread wider: on the
sign-off run of 78f1fc9 the leaf of the g_lane[0] result registers drove 21
flops across 92 by 15 um from one BUFx8 and gave 79.0 ps at TT. A leaf of
at least 8 flops whose box measures more than 60 um (width plus height) is
therefore split at its median flop along the longer side, the buffer moving
to the middle of one half and a copy on the same input driving the other
half from its middle; on the placed database of 6473c0f that splits three
leaves.

Skew limits come from the hold margin. The shortest register-to-register
path is a direct scan hop, QN to SI. At FF the flop's clock-to-output is
about 34 ps at a 20 to 40 ps clock slew and its SI hold is about -3 ps, so
with the 5% early derate, 8 ps of hold uncertainty and 8 ps of margin left
for the top (which times the block flat with its neighbours), two flops on
one hop may differ by 16 ps before the hop needs a hold cell. At SS the same
hop allows 49 ps. The tree is therefore held to:

* skew inside a leaf under 16 ps at FF, which a leaf of 20 sinks within
  30 um gives;
* skew at the port registers inside the 50 ps window of the port budgets;
* the mean arrival of ``axi_clk`` at its registers equal to that of ``clk``,
  within one delay stage, so that the crossings see no skew of their own.
  A chain of buffers at the ``axi_clk`` root adds the difference;
* each SRAM clock pin about 60 ps ahead of the mean register arrival, which
  covers the macros' 50 ps input hold. Each macro gets its own tap buffer,
  hung on the branch of the register tree whose arrival lands it there.

The tree is timed on straight clock wires, so the clock nets are routed
first, alone, globally and in detail, before the signal nets' global route.
Routed together with the signal nets, the congestion at the mouth of
channel C1 and at the north-west fence's east edge sent the feed of one
leaf 288 um round for a 98 um span; routed first, it takes 157 um, and hold
at global route stays within 17 ps where it was within 98 ps (runs, Clock
routed first). The route and ECO stages keep these clock wires.

Hops between leaves are where hold cells go, so the chains are stitched
again after the tree, leaf by leaf: leaves behind a clock gate stay with the
leaf of the gate, leaves follow a serpentine over their centres, and flops
follow a serpentine inside their leaf. Chain cuts move to a leaf boundary
where that keeps the chains within 1% of each other. A hop then changes leaf
about 1,400 times in 18,738 flops, against 13,500 times when the chains
followed placement bands.

Repair order
~~~~~~~~~~~~

Each stage repairs on the best parasitics it has, and hold repair always
keeps a setup margin, so that a hold cell does not undo setup:

* placement: slew, capacitance and setup on placement estimates, with SLVT
  allowed;
* clock tree: setup, then hold with an 8 ps hold margin and a 20 ps setup
  margin, on placement estimates with propagated clocks;
* global route: slew, capacitance and long wires on placement estimates
  before routing, then the clock nets routed alone, then setup on
  global-route parasitics after the signal nets' global route. Hold is
  not repaired here, because the resizer reroutes the whole grid after each
  hold buffer on those parasitics;
* ECO on the routed block, on its own wires and extraction: first setup
  by Vt swaps alone. Every LVT logic cell on a failing SS path takes its
  SLVT twin, which has the same outline and pins, so no wire moves; a flop
  at either end takes its twin only where hold keeps 15 ps;
* then up to three sizing rounds (setup, 5 ps margin, sizing and Vt swaps
  only, no buffer), each routing again only the nets of cells that moved
  or changed outline, among the kept wires, and timed on a new
  extraction;
* then hold in rounds on each new extraction: while a scan-enable pin has
  less than 10 ps of hold at SS or FF with ``scan_en`` free, one delay
  cell goes between the ``scan_en`` port and its loads, sized for the
  worst pin; a delay at the port moves the whole scan-enable tree while
  only the two nets at the port are routed again. Shift gives ``scan_en``
  4 ns of its 10 ns period, and func holds it at 0. Each func endpoint
  with less than 3 ps of hold at SS or FF gets a delay cell in front of
  its pin, where SS setup keeps 20 ps beyond the cell's delay.

The stage adds no buffer for slew, capacitance or setup. A repair with
buffers, followed by a new route of every signal net, runs only with
``ECO_REROUTE=1``; on every run that used it the new route undid the
repair.

Hold inside the block should leave 5 ps for the top, which times the
block flat with its neighbours and can read hold a few picoseconds worse
than the block alone. The hold rounds mend endpoints under 3 ps only, so
the block leaves 3 ps (+3.1 ps at FF on the sign-off run of 2cf6a9c).

Power and timing
----------------

Signals route on M2 to M7. The grid has M1 rails and straps on M5 to M9, with
the supply pins on the M9 straps. At TT we expect 15.6 mW in the macros
(3.0 mW for each 256x128 and 1.8 mW for each 256x64) and about 30 mW of logic,
so the static drop must stay below 3% of 0.7 V, which is 21 mV, on each rail.

Setup is closed at SS (0.63 V, 100 C) and hold at SS and FF, with 5% OCV,
30 ps of setup and 8 ps of hold uncertainty. The SRAMs have only a typical
view and take a 10% derate. Their 218 ps clock-to-output is caught by the
wrapper register, and their 50 ps hold is met by clocking the macros about
60 ps ahead of the register sinks. LVT is the base flavour for the flops and
clock buffers, and SLVT is used where slack needs it, at most 28% of the
cells.

Port budgets count from the mean clock arrival at the registers:

.. list-table::
   :header-rows: 1

   * - Ports
     - Input and output delay
   * - ``l2_*``
     - 450 ps
   * - ``barrier_*``
     - 400 ps
   * - ``s_axi_*``, ``axi_resetn``
     - 1.0 ns on ``axi_clk``
   * - ``pass_*``
     - 500 ps
   * - ``rst_n``
     - 500 ps
   * - every port in shift
     - 4.0 ns

Each port is driven by a ``BUFx4_ASAP7_75t_R`` and each output loads 4 fF.
No register-file read or write has a multicycle or false path.
