depth_convert interface
=======================

This note gives what is seen at the ports and registers of ``depth_convert``,
fully enough to build a testbench from. Formats, operations and the fit are in
the plan, which this note follows. Bit ranges are written ``[msb:lsb]``.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``clk``
     - in
     - Core clock, 1.0 ns. Every port below except ``s_axi_*`` is timed on it.
   * - ``axi_clk``
     - in
     - AXI4-Lite clock, 2.0 ns, derived from ``clk`` at the top and
       phase-aligned (each ``axi_clk`` rising edge falls on a ``clk`` rising edge).
   * - ``rst_n``
     - in
     - Core reset, synchronous to ``clk``, active low. Shared with the L2 slice
       and the barrier issuer.
   * - ``axi_resetn``
     - in
     - AXI reset, synchronous to ``axi_clk``, active low.

Both resets are sampled on the rising edge of their own clock. We call the
first edge at which a reset is sampled low edge A, and the first later edge at
which it is sampled high edge B.

* Every ``valid`` and ``ready`` output of the reset's domain falls just after
  edge A and stays low until just after edge B + 1, so no handshake completes
  from edge A + 1 to edge B + 1. A handshake on edge A is the last one before
  the reset and is dropped with everything else in flight.
* ``rst_n`` must be sampled low on at least 4 consecutive ``clk`` edges.
  ``axi_resetn`` must be sampled low on at least 2 consecutive ``axi_clk``
  edges. The plan derives both lengths.
* A core reset alone drops every descriptor in flight without a completion,
  clears the queue, the counters and the clk-domain copy of the surface table,
  and abandons a surface-table load that was waiting. A tile whose descriptor
  is dropped may be left partly written, so its contents are undefined until
  it is written again. The L2 slice drops its own outstanding responses on the
  same reset.
* A core reset alone leaves CONTROL as software wrote it. After a core
  reset, alone or with an AXI reset (as at power-on), ``barrier_desc_ready``
  stays low until a surface-table load requested after the reset has taken
  place and ``CONTROL.intake_enable`` is 1. It can rise a few cycles ahead of
  that base write's response, as after any table load. A descriptor offered
  meanwhile waits at the port and is then converted with the table that
  software wrote.
* The base write of an abandoned load gets its OKAY response with nothing
  loaded, and so does a base write whose handshake falls on an edge from edge
  A to edge B of a core reset. One taken from edge B + 1 on loads the table.
* An AXI reset alone returns CONTROL and the eight base registers to zero, so
  ``barrier_desc_ready`` stays low until software sets ``intake_enable``
  again. The clk-domain copy of the surface table is kept as it is, loaded or
  not, and descriptors already accepted finish normally with its addresses. A
  base write waiting for its table load gets no response, and the AXI reset
  also ends that transaction. Its load may still take place (Surface-table
  writes).

The bench runs ``reset_load_core``, ``reset_load_axi`` and ``reset_load_both``,
which place edge A of each reset alone, and of both together, on every ``clk`` edge
(every ``axi_clk`` edge for the AXI reset alone) from eight edges before a base
write's handshake to three after its response. The load is either idle or held
behind a descriptor, after an even and after an odd number of earlier loads.
The run ``reset_random`` applies both resets at their minimum lengths, starting
up to three cycles apart, in random traffic from a random initial state. The
run ``reset_intake`` offers a descriptor from the first cycle after a core
reset and holds it at the port until the table is written again.

Handshakes
----------

Every interface except AXI4-Lite uses ``valid`` and ``ready``. A beat
transfers on a rising ``clk`` edge at which both are high. Once ``valid`` is
high, it stays high and the data stays stable until the transfer. A sender
never waits for ``ready`` before raising ``valid``. The block keeps these rules
on its outputs and assumes them on its inputs.

* The block sustains one transfer per cycle on every port with ``ready`` held
  high. The port logic adds no idle cycle, and the rates of work are those in
  the plan (Throughput).
* Every ``valid``, data and strobe output of the block comes from a register.
  Every ``ready`` output of the block comes from a register.

L2 ports
--------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Description
   * - ``l2_req_valid``
     - out
     - 1
     - A request is offered.
   * - ``l2_req_ready``
     - in
     - 1
     - The L2 slice takes the request.
   * - ``l2_req_data``
     - out
     - 40
     - ``[39]`` write, ``[38:36]`` number of beats minus one,
       ``[35:0]`` sector address of the first beat (32-byte sectors).
   * - ``l2_rd_valid``
     - in
     - 1
     - A read beat is returned.
   * - ``l2_rd_ready``
     - out
     - 1
     - The block takes the read beat.
   * - ``l2_rd_data``
     - in
     - 256
     - One 32-byte sector. Byte ``b`` of the sector is ``[8b+7:8b]``.
   * - ``l2_wr_valid``
     - out
     - 1
     - A write beat is offered.
   * - ``l2_wr_ready``
     - in
     - 1
     - The L2 slice takes the write beat.
   * - ``l2_wr_data``
     - out
     - 256
     - One 32-byte sector, bytes as for read data.
   * - ``l2_wr_strb``
     - out
     - 32
     - Byte enables. All ones with every beat, because the block writes only
       whole sectors, and zero while ``l2_wr_valid`` is low.

A request covers ``beats`` consecutive sectors from its address, in increasing
order. L2 rules that the block relies on:

* Read beats return in request order, each request's beats in address order,
  and only for requests that the block made.
* The beats of a write follow on ``l2_wr_*`` in the order of the write
  requests. The block offers a write beat only after its request has
  transferred, so a beat never precedes its request.
* A write is visible to every later request once its last beat has transferred.

The block issues at most one request per cycle. Its request sizes are 2 and 8
beats.

Barrier descriptors and completions
-----------------------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Description
   * - ``barrier_desc_valid``
     - in
     - 1
     - A descriptor is offered.
   * - ``barrier_desc_ready``
     - out
     - 1
     - The block takes the descriptor. Low while ``CONTROL.intake_enable`` is
       0, while no surface-table load has taken place since the last core reset,
       while a load is pending, while the queue is full, and in reset. It is
       high again by the third ``clk`` edge after the completion handshake or
       write response that ends the condition.
   * - ``barrier_desc_data``
     - in
     - 64
     - Descriptor, below.
   * - ``barrier_done_valid``
     - out
     - 1
     - A completion is offered.
   * - ``barrier_done_ready``
     - in
     - 1
     - The issuer takes the completion.
   * - ``barrier_done_data``
     - out
     - 16
     - Completion, below.

Descriptor format:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - ``[1:0]``
     - source
     - Layout the tile is in: 0 P, 1 X, 2 T. Code 3 is reserved.
   * - ``[3:2]``
     - destination
     - Layout wanted, coded as source.
   * - ``[5:4]``
     - surface
     - Entry of the surface table that gives the base addresses.
   * - ``[7:6]``
     - reserved
     - Written as zero, ignored.
   * - ``[31:8]``
     - tile
     - Tile index within the surface.
   * - ``[43:32]``
     - tag
     - Returned in the completion.
   * - ``[63:44]``
     - reserved
     - Written as zero, ignored.

Completion format:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - ``[11:0]``
     - tag
     - The descriptor's tag.
   * - ``[13:12]``
     - layout
     - Layout the tile is in now, coded as in the descriptor.
   * - ``[15:14]``
     - status
     - 0 converted; 1 no traffic, because the source was already the
       destination; 2 fit failed, the tile stays in its source layout and
       nothing was written; 3 rejected, because a layout code was 3.

Completions leave in the order in which descriptors were accepted. The queue
holds 64 descriptors. An entry is freed when its completion forms. Up to
three formed completions wait outside the queue, so up to 67 descriptors are
taken while completions are not.

Same tile
~~~~~~~~~

Two descriptors are for the same tile when their surface and tile fields are
equal.

* A descriptor whose tile has an older descriptor still in flight is held.
  Its reads are issued only after the youngest such older descriptor has formed
  its completion. Forming falls after that descriptor's last L2 beat (after
  its acceptance, if it has no traffic) and before ``barrier_done_valid``
  offers its completion. A descriptor accepted in between may be held or not.
  Results are as if the descriptors ran one at a time.
* A held descriptor takes its source layout from the completion of the
  youngest older descriptor for its tile (the reported layout), not from its
  own source field. If that layout equals its destination, it completes with
  status 1 and no L2 traffic. A rejected completion (status 3) passes on only
  a layout that it took while it was held.
* After a re-fit (destination P) of a tile, whose outcome the issuer cannot
  know in advance, the issuer presents the next descriptor for that tile only
  after it has taken the re-fit's completion, and names in it the layout that
  the completion reports. Where an issuer breaks this rule and the block
  accepts the descriptor while the re-fit is still in flight, the two rules
  above apply. A descriptor that waits at the port until after the re-fit's
  completion has formed is converted from its stated source, unless it is held
  behind a rejected descriptor that took the re-fit's layout.
* A rejected descriptor (a source or destination code of 3, both included)
  reports its own source field as the layout. If it took a layout while it
  was held, it passes that layout on, also to descriptors accepted after the
  one ahead of it formed. Otherwise descriptors held behind it use their own
  source field.
* Descriptors for different tiles may overlap in any order inside the block.
  Their L2 requests for one tile never interleave with a write of the same tile
  in flight. Descriptors in flight together for different tiles must not touch
  overlapping memory, because the block orders only descriptors with equal
  surface and tile fields.

Pass-through stage
------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Description
   * - ``pass_in_data``
     - in
     - 512
     - Texture partition's L2 return data, from the north edge.
   * - ``pass_in_ctrl``
     - in
     - 24
     - Its control bits.
   * - ``pass_out_data``
     - out
     - 512
     - ``pass_in_data`` delayed by exactly one ``clk`` cycle, to the south edge.
   * - ``pass_out_ctrl``
     - out
     - 24
     - ``pass_in_ctrl`` delayed by exactly one cycle. Zero from edge A + 1 of
       a core reset until edge B + 1.

The stage is always enabled and is not clock gated.

AXI4-Lite
---------

The AXI4-Lite port is a subordinate with 12-bit addresses and 32-bit data on
``axi_clk``: ``s_axi_awvalid``, ``s_axi_awready``, ``s_axi_awaddr[11:0]``,
``s_axi_wvalid``, ``s_axi_wready``, ``s_axi_wdata[31:0]``,
``s_axi_wstrb[3:0]``, ``s_axi_bvalid``, ``s_axi_bready``,
``s_axi_bresp[1:0]``, ``s_axi_arvalid``, ``s_axi_arready``,
``s_axi_araddr[11:0]``, ``s_axi_rvalid``, ``s_axi_rready``,
``s_axi_rdata[31:0]`` and ``s_axi_rresp[1:0]``.

* The port handles one write and one read at a time. A write takes its address
  and data together: ``s_axi_awready`` and ``s_axi_wready`` rise in the same
  cycle, once both valids are high.
* ``s_axi_bresp`` and ``s_axi_rresp`` are always 0 (OKAY). Unmapped addresses
  read as zero and ignore writes. Address bits ``[1:0]`` are ignored.
* Byte strobes apply to every writable register.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Description
   * - 0x000
     - CONTROL
     - RW
     - ``[0]`` intake_enable. While 0, ``barrier_desc_ready`` is low.
   * - 0x004
     - STATUS
     - RO
     - ``[0]`` busy: a descriptor is accepted and has not formed its
       completion. ``[1]`` load_pending: a surface-table load waits.
   * - 0x008
     - TILES_DONE
     - RO
     - Completions formed since the core reset, modulo 2^32.
   * - 0x00C
     - FITS_FAILED
     - RO
     - Completions with status 2 since the core reset, modulo 2^32.
   * - 0x010 + 8s
     - DEPTH_BASE s
     - RW
     - Surface s, s = 0 to 3: depth base address in 256-byte units.
   * - 0x014 + 8s
     - STENCIL_BASE s
     - RW
     - Surface s: stencil base address in 64-byte units.

Unused register bits read as zero and ignore writes. The base registers are
writable on all 32 bits.

Timing seen at the registers:

* ``barrier_desc_ready`` follows a write of ``CONTROL.intake_enable``, or an
  AXI reset, by the sixth ``clk`` edge after the write's handshake or after
  edge A, where no other condition in its row of the port table holds it
  low.
* A completion is counted in TILES_DONE (and FITS_FAILED) within 7 ``clk``
  cycles of its handshake on ``barrier_done``, measured to the address
  handshake of the read.
* STATUS shows a change within 7 ``clk`` cycles of the handshake that goes
  with it, measured to the address handshake of the read, as for the
  counters. That handshake is the descriptor's when busy rises, the last
  completion's when busy falls, and the base write's when load_pending
  rises. The load_pending bit is clear when the write response is offered.

Surface-table writes
~~~~~~~~~~~~~~~~~~~~

The descriptors use a clk-domain copy of the eight base registers. A write to
any DEPTH_BASE or STENCIL_BASE register updates the register and then loads
the copy as follows, before its write response:

1. ``barrier_desc_ready`` falls by the sixth ``clk`` edge after the write's
   handshake, and descriptors already accepted run to their completions with
   the old copy.
2. When no descriptor is in flight, the whole copy is loaded from the eight
   registers at once.
3. Intake reopens (if ``intake_enable`` is 1) once the copy is loaded, and
   ``s_axi_bvalid`` rises a few cycles later.

A descriptor accepted before the write's address and data handshake uses the
old bases, and one accepted after the write response uses the new ones. One
accepted in between uses either, and all eight of its bases come from one
table. An AXI reset during a pending load leaves either the old or the new
table in the copy, never a mix.

Addresses
~~~~~~~~~

For a descriptor with surface ``s`` and tile ``t``:

* depth slot: 256 bytes, sector address
  ``(((DEPTH_BASE s + t) mod 2^33) * 8 + beat)`` for beats 0 to 7;
* stencil block: 64 bytes, sector address
  ``(((STENCIL_BASE s + t) mod 2^35) * 2 + beat) mod 2^36`` for beats 0 and 1.

Scan
----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Description
   * - ``scan_en``
     - in
     - 1
     - Shift enable, 0 in functional mode. Also the test enable of every clock
       gate.
   * - ``scan_in``
     - in
     - 8
     - Chain inputs; chain 0 holds the ``axi_clk`` flops, chains 1 to 7 the
       ``clk`` flops.
   * - ``scan_out``
     - out
     - 8
     - Chain outputs. Tied low in the RTL and connected by scan insertion.
