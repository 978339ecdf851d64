Integration notes
=================

``depth_convert`` is placed once per L2 slice, 16 times on the chip. These
notes cover what the top level must provide and what it gets back. Port and
register behaviour is in the interface note.

Clocks and resets
-----------------

* ``axi_clk`` must be derived from ``clk`` at the top, at half its frequency
  and phase-aligned, because the block times every crossing between the two
  as synchronous. An asynchronous ``axi_clk`` is not supported.
* ``rst_n`` is shared with the L2 slice and the barrier issuer, and must be
  held low for at least 4 ``clk`` cycles. ``axi_resetn`` must be held low for
  at least 2 ``axi_clk`` cycles. Either may be asserted alone.
* After a core reset, software writes the surface table again before it sets
  ``CONTROL.intake_enable``, because the core reset clears the block's copy of
  the table.

Issuer rules
------------

* Keep ``barrier_desc_valid`` and the descriptor stable until the block takes
  it.
* After a re-fit (destination P), present the next descriptor for that tile
  only after taking the re-fit's completion, and name the layout that the
  completion reports. A failed fit leaves the tile in its source layout.
* Completions return in the order in which descriptors were accepted, with the
  tag of each.

Physical
--------

* The pass-through bus enters on the north edge and leaves on the south edge
  at the same x, in the pass band at the east edge, so stacked instances abut.
  ``pass_out`` is ``pass_in`` one ``clk`` cycle later, with 500 ps of budget
  on each side.
* L2 ports are on the west edge, barrier and AXI4-Lite ports on the east edge,
  and the clock pins near the middle of the north edge.
* Signals use M2 to M7. M8 and M9 carry power only, and the supply pins are
  the M9 straps. The block's own static drop is budgeted at 3% of the supply
  on each rail, and the top's drop adds to it.
* Port budgets count from the block's mean clock arrival. Inputs are driven
  by the equivalent of ``BUFx4_ASAP7_75t_R``, and outputs see 4 fF.

Hand-off views
--------------

``make views`` writes the hand-off set into ``build/flow/views``:

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``depth_convert.gds``
     - final layout, cells from the kit's libraries, SRAMs as empty black boxes
   * - ``depth_convert.lef``
     - abstract with occupied layers bloated, M1 to M9 obstructed apart from
       the pins and the M9 supply straps
   * - ``depth_convert.SS.lib``, ``depth_convert.FF.lib``
     - timing models, each written in a session with that corner alone
   * - ``depth_convert.v``
     - final netlist without taps, fill and decap
   * - ``depth_convert.{SS,TT,FF}.spef``
     - extracted parasitics; the kit's rules have one RC corner, so the three
       files are the same extraction
   * - ``depth_convert_func.sdc``
     - functional constraints as the tools read them after the clock tree

Notes for the top level:

* The timing models are written from the functional SDC without its
  ``set_driving_cell``, because the model would otherwise count the port
  driver into every arc. The top applies its own drivers.
* ``write_timing_model`` leaves the SDC's derates out, so the 5% OCV and the
  SRAMs' extra 10% must be applied at the top.
* The LEF leaves no routing channel over the block. Routes of the top go
  around it.
* The SRAM timing in every view rests on the macros' typical-only Liberty, so
  those figures are estimates.
* Only the functional SDC is handed over. The shift SDC stays in
  ``constraints/`` for the block's own sign-off.
