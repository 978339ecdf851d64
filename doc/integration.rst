Integration notes
=================

``depth_convert`` is placed once per L2 slice, 16 times on the chip. It is a
flat hardened block with a fixed outline: the die is 257.364 x 173.070 um
(core 253.044 x 168.750 um), with the long edges north and south. Six SRAM
macros sit in one row along the south edge. The top sees the block through
the hand-off views below. Port and register behaviour is in the
``depth_convert interface`` note, and the floorplan and clocking are in the
``depth_convert plan`` (Floorplan, Clocks and crossings, Power and timing).

The block is not signed off. Figures marked "release" come from the
release run of release 1.0, one ``make signoff`` of fbb9422 from a clean
checkout (README, figures); figures marked "first full pass" come from the
first floorplan's pass to GDS.

Pins
----

Every signal pin sits on the die edge, 0.2 um deep. West and east pins
alternate between M4 and M6. North and south pins use M5 for four bits of
every seven and M7 for the other three. Coordinates below are core
coordinates, and the exact pin boxes are in the LEF.

.. list-table::
   :header-rows: 1

   * - Edge
     - Place
     - Ports, in order
     - Pins
   * - west
     - from y 86 um, just north of the macro row, to the top of the core
     - L2 read return (``l2_rd_valid``, ``l2_rd_ready``, ``l2_rd_data``)
       nearest the macro row, then the request (``l2_req_*``), then the
       write (``l2_wr_valid``, ``l2_wr_ready``, ``l2_wr_strb``,
       ``l2_wr_data``)
     - 590
   * - east, south part
     - from about 10 um above the core's south edge to the pass registers
     - ``barrier_desc_*`` and ``barrier_done_*``
     - 84
   * - east, middle
     - beside the pass registers, y 71 to 86 um, just below the middle
     - ``clk``, ``axi_clk``, ``rst_n``, ``axi_resetn``, ``scan_en``,
       ``scan_in[7:0]``, ``scan_out[7:0]``
     - 21
   * - east, north part
     - from the pass registers to about 10 um below the core's north edge
     - ``s_axi_*``
     - 106
   * - north
     - pass band, x 218 to 253 um
     - ``pass_in_data[511:0]``, ``pass_in_ctrl[23:0]``
     - 536
   * - south
     - pass band, x 218 to 253 um
     - ``pass_out_data[511:0]``, ``pass_out_ctrl[23:0]``
     - 536

Only the pass pins are on the north and south edges. Each ``pass_out`` bit
leaves the south edge at the x and on the layer where the matching
``pass_in`` bit enters the north edge.

Stacked instances
~~~~~~~~~~~~~~~~~

Instances stacked north to south abut, so that each ``pass_out`` pin of the
upper instance touches the ``pass_in`` pin of the same bit on the lower one,
with no top-level wire between them. The texture partition's return bus
enters the north edge of the first instance of a column and leaves the south
edge of the last one, one ``clk`` cycle later per instance. The instances of
a column share one x position and one orientation, and none may be flipped
north to south, because ``pass_in`` must face north.

The pass-through budget is 500 ps on each side, so the output budget of one
instance and the input budget of the next add up to the whole 1.0 ns cycle.
Clock skew between two neighbours is taken from the slack that the block
keeps beyond its budgets (release: +89.5 ps on ``pass_in`` and +319.9 ps
on ``pass_out`` at SS).

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period in func
     - Period in shift
     - Logic
   * - ``clk``
     - 1.0 ns
     - 10 ns
     - everything except the AXI4-Lite registers
   * - ``axi_clk``
     - 2.0 ns
     - 10 ns
     - AXI4-Lite registers (scan chain 0)

``axi_clk`` must be derived from ``clk`` at the top, at half its frequency
and phase-aligned, so that every rising edge of ``axi_clk`` falls on a rising
edge of ``clk`` at the block's pins. The block times every crossing between
the two as synchronous, so any phase error between the two pins enters those
paths directly. An asynchronous ``axi_clk`` is not supported. In shift both
clocks run at 100 MHz and stay phase-aligned.

Port budgets
~~~~~~~~~~~~

Every budget counts from the mean clock arrival at the block's registers.
The outside share is the input or output delay that the block's constraints
allow the top, and the block keeps the rest of the period, less its own 30 ps
setup uncertainty.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Top's share, in and out
     - Block's share, in and out
   * - ``l2_*``
     - ``clk``
     - 450 ps
     - 550 ps
   * - ``barrier_*``
     - ``clk``
     - 400 ps
     - 600 ps
   * - ``pass_*``
     - ``clk``
     - 500 ps
     - 500 ps
   * - ``rst_n``, ``scan_in[7:1]``, ``scan_out[7:1]``
     - ``clk``
     - 500 ps
     - 500 ps
   * - ``s_axi_*``, ``axi_resetn``
     - ``axi_clk``
     - 1.0 ns
     - 1.0 ns
   * - ``scan_in[0]``, ``scan_out[0]``
     - ``axi_clk``
     - 500 ps
     - 1.5 ns
   * - every port in shift
     - both, 10 ns
     - 4.0 ns
     - 6.0 ns

The block was closed with a ``BUFx4_ASAP7_75t_R`` driving each input and
4 fF on each output. A weaker driver or a larger load at the top takes its
extra delay from the top's share. In func ``scan_en`` must be held at 0.

Insertion delay and skew
~~~~~~~~~~~~~~~~~~~~~~~~

The top must clock its own port registers to the block's mean register
arrival, which is the insertion delay below. The register figures are late
arrivals of the active edge at every register clock pin, SRAMs apart. The
Liberty views carry the spread as clock tree path arcs on ``clk`` and
``axi_clk``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Corner
     - ``clk``
     - ``axi_clk``
   * - mean arrival at the registers
     - SS
     - 485.1 ps (release)
     - 436.9 ps (release)
   * -
     - FF
     - 309.4 ps (release)
     - 261.4 ps (release)
   * - earliest and latest register
     - SS
     - 378.4 to 713.1 ps (release)
     - 378.3 to 453.0 ps (release)
   * -
     - FF
     - 234.2 to 504.3 ps (release)
     - 221.9 to 275.1 ps (release)
   * - clock tree path arcs of the Liberty view, shortest to longest
     - SS
     - 311.8 to 711.6 ps (release)
     - 344.7 to 475.1 ps (release)
   * -
     - FF
     - 197.0 to 517.1 ps (release)
     - 204.0 to 269.7 ps (release)
   * - skew at the port registers
     - SS
     - 203.6 ps, on ``u_port_reset.reset_out_n`` (release; limit 50)
     - 47.1 ps (release)
   * -
     - FF
     - 175.3 ps (release)
     - 29.8 ps (release)

Resets
------

Both resets are synchronous and active low, and each must be driven from a
register on its own clock at the top. While a reset is low, no port of its
domain accepts or offers a transfer: every ``valid`` and ``ready`` output of
the domain falls just after the first edge at which the reset is sampled low
(edge A), and stays low until just after the edge that follows the first
edge at which it is sampled high (edge B + 1).

.. list-table::
   :header-rows: 1

   * - Reset
     - Clock
     - Minimum length
     - A reset of this domain alone
   * - ``rst_n``
     - ``clk``
     - low on 4 consecutive ``clk`` edges
     - drops every descriptor in flight without a completion, and clears the
       queue, the counters and the block's copy of the surface table. The L2
       slice shares ``rst_n`` and drops its own outstanding responses. A
       pending surface-table load is abandoned, and its AXI write still gets
       OKAY. CONTROL still reads the value that software wrote, but
       ``barrier_desc_ready`` stays low until a table load requested after
       the reset has taken place.
   * - ``axi_resetn``
     - ``axi_clk``
     - low on 2 consecutive ``axi_clk`` edges
     - returns CONTROL and the eight base registers to zero, so
       ``barrier_desc_ready`` stays low until software sets
       ``CONTROL.intake_enable`` again. Descriptors already accepted finish
       with the block's copy of the surface table, which this reset does not
       touch.

After a core reset alone, software writes the surface table again, and
intake reopens with the first base write's load, which copies all eight
registers as they stand. Software that changes more than one base clears
``CONTROL.intake_enable`` first and sets it after the last base write. A base write taken before the
core reset has ended gets its OKAY response and loads nothing, so at
power-on software writes the table only after both resets have ended. After an AXI reset, alone or
with a core reset as at power-on, it writes the whole surface table again
and then sets ``CONTROL.intake_enable``. ``rst_n`` is shared with the L2
slice and the barrier issuer.

Issuer rules
------------

* Keep ``barrier_desc_valid`` and the descriptor stable until the block takes
  it.
* Take completions without waiting for a descriptor to be accepted. Intake
  stays closed while the queue is full or a table load waits for the queue
  to drain, and either can need completions to be taken first.
* After a re-fit (destination P), present the next descriptor for that tile
  only after taking the re-fit's completion, and name the layout that the
  completion reports. A failed fit leaves the tile in its source layout.
* Completions return in the order in which descriptors were accepted, with the
  tag of each.

Scan
----

Full scan uses 8 chains, each on one clock, so no chain has a lockup latch.
Shift runs at 100 MHz with ``scan_en`` high, and ``scan_en`` is also the test
enable of every clock gate. Chain order is in the final netlist.

.. list-table::
   :header-rows: 1

   * - Chain
     - Input
     - Output
     - Clock
     - Flops
   * - 0
     - ``scan_in[0]``
     - ``scan_out[0]``
     - ``axi_clk``
     - 363 (release)
   * - 1 to 7
     - ``scan_in[7:1]``
     - ``scan_out[7:1]``
     - ``clk``
     - 18,375 in the seven chains, 2,616 to 2,640 each (release)

At the top, 16 instances give 128 chains, and the chip's shift time follows
the longest chain that the top forms from them.

Power
-----

The supply pins are the M9 straps: 12 for ``VDD`` and 12 for ``VSS``, each
1.6 um wide, running the full height at a pitch of 21.6 um. M8 carries the
block's own straps under them, so the top reaches the block on M9 only.

At the bench's sustained workload the block takes 62.8 mW at TT, of which
32.9 mW is in the macros (release), so 16 instances take about
1.0 W. The specification gives the block 3% of 0.7 V, 21 mV, of static
drop on each rail, measured from its own M9 pins. The release run
measured 12.4 mV (1.77%) on VSS and 5.7 mV (0.81%) on VDD, fed over its 12
M9 pins of each rail (first full pass: 9.4 mV, 1.34%). The drops of
the levels add, so the top's grid from the bumps to these pins must stay
within what the chip's limit leaves after the block's 21 mV.

Hand-off views
--------------

``make views`` writes the views into ``build/flow/views`` from the final
database and then reads every one back with ``make check-views``. Set
``FLOW_DIR`` to build from another flow folder.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
     - Rests on
   * - ``depth_convert.gds``
     - final layout with fill, copied from the final GDS
     - the kit's cell GDS. The SRAMs are empty cells, since the macros have
       no layout.
   * - ``depth_convert.lef``
     - outline, every pin with its layer and box, M1 to M8 obstructed over
       the whole outline, ``VDD`` and ``VSS`` as the M9 straps
     - the final database
   * - ``depth_convert.SS.lib``, ``depth_convert.FF.lib``
     - timing models, each written in a session with that corner alone,
       without port drivers
     - the corner's extracted parasitics and cell libraries, and the SRAMs'
       typical-only model at both corners, so the figures are estimates
   * - ``depth_convert.v``
     - final netlist without taps, fill and decap
     - the final database
   * - ``depth_convert.physical.v``
     - final netlist with every cell
     - the final database
   * - ``depth_convert.SS.spef``, ``.TT.spef``, ``.FF.spef``
     - extracted parasitics
     - the kit's single RC corner, so the three files are one extraction
   * - ``depth_convert_func.sdc``, ``depth_convert_shift.sdc``
     - constraints of each mode, written after the clock tree with the port
       budgets resolved against the SS tree
     - ``constraints/``

The view check compares each view with the final database:

* every LEF pin's layer and box with the layout, the outline, the
  obstructions and the M9 supply pins;
* the cell counts of both netlists and of the GDS, and the GDS top cell and
  extent;
* each Liberty view, loaded in OpenSTA, against the block's own timing at its
  corner (final database with that corner's SPEF, propagated clocks, no
  derates, zero port budgets): setup and hold at every input and the
  clock-to-output of every output must agree within 10 ps, and an input that
  drives nothing must have no arc;
* the SPEF and SDC files read back without a warning, and the clocks of each
  mode.

``make check-views-broken`` runs the check on a LEF with one pin moved by
1 um and an SS Liberty with the arcs of one input scaled by 1.25, and passes
only when the check fails on exactly those two ports.

Using the timing models
~~~~~~~~~~~~~~~~~~~~~~~

* Time the models with propagated clocks. With an ideal clock OpenSTA takes
  the block's registers as ideally clocked too and removes the block's
  insertion delay from every arc.
* The models leave out the 5% OCV derate and the SRAMs' extra 10%, which the
  top must apply.
* The models are written without ``set_driving_cell``, because the writer
  would count the clock port's driver into every arc. The top times its own
  drivers.
* Each output has one clock-to-output table, its latest change, so hold on
  paths from the block's outputs is optimistic through the model (by up to
  380.0 ps at SS on ``barrier_done_valid`` and 247.2 ps at FF on
  ``l2_req_valid`` in the release). The top checks
  those paths in flat timing with the block's netlist and SPEF.

Known limits
------------

* The block is not signed off. Setup at SS and TT, output setup, hold,
  slew and capacitance, the clock-pin slew and the port skew of ``clk``
  missed in the release run, as the README lists.
* The SRAMs have a typical-only model, so every SRAM timing figure and both
  Liberty views are estimates, and the GDS holds no SRAM layout.
* The LEF leaves no routing over the block on M1 to M8. Top-level signals
  route around the instances, and supply reaches them on M9.
* The port budgets of abutted instances leave no room for clock skew between
  neighbours beyond the block's own slack on the pass stage.
* The three SPEF files are one extraction, so the FF view does not see a
  faster interconnect corner.
* The SDC views name internal register clock pins as the reference of the
  port budgets, so they serve the block's netlist, not its model.
* Hold at the block's outputs is not in the timing models (see Using the
  timing models).
