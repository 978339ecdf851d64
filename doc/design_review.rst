Design review
=============

The plan was reviewed against the requirements before design work started,
by working concrete cases through it. Each row gives the failing case, its
severity, the fix now in the plan and the specification, and the test or run
that covers it. Rows R11 to R13 come from a second reading of the plan. A
"covered by" entry names a testbench run (``+test=NAME``) or a flow run
record under runs/.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - X to T with single-port banks: 8 beat writes and 4 pair reads make 12
       cycles a tile against 10.
     - high
     - A holding register pairs returning beats, and each pair is written to
       both banks in one cycle (plan, Memories). X to T uses 8 bank cycles of
       its 10.
     - ``workload``: FIGURE texture_cycles_per_tile
   * - R2
     - Re-fit of a one-plane tile with an unsigned distance: every far end at
       column or row 0 negates the gradient, so the tile stays X.
     - high
     - Distances are signed and the quotient takes their sign (plan, Re-fit).
       The tile packs in at most three planes when its c0 is a whole depth
       unit; some fractional c0 values still fail, as the plan states.
     - model unit test; ``fit``
   * - R3
     - Two surfaces A and a lower-right block B: the second seed's far ends
       both lie on A, and a distance-1 gradient can wrap in 32 bits.
     - high
     - Far-end rule prefers uncovered (7, sy) and (sx, 7); a gradient outside
       32-bit two's complement or a c0 outside 32 unsigned bits ends the fit.
     - model unit tests; ``fit``
   * - R4
     - LANES of 3, 5, 6 or 7 with the lane latency after the issue cycles
       gives 10 + ceil(8/LANES), over the bound.
     - medium
     - The test pass issues from cycle 8 and overlaps the lane latency:
       9 + ceil(8/LANES) cycles (plan, Re-fit iteration).
     - assertion in ``gradient_fit``; ``refit``: FIGURE
       refit_iteration_cycles
   * - R5
     - AXI reset alone, or a base write, while an X to T tile is in flight
       splits the tile between two addresses.
     - high
     - Descriptors use a clk-domain copy of the table, loaded only with
       intake closed and the queue drained, and never by an AXI reset.
     - ``reset_axi``, ``surface_change``
   * - R6
     - A failed X to P followed by P to T on the same tile waits for a write
       that never comes, or decodes X words as a record.
     - high
     - A same-tile descriptor is held until the youngest older one forms its
       completion, and takes its source layout from that completion.
     - ``hazard``, ``hazard_sweep`` inside it
   * - R7
     - A register on ``l2_wr_ready`` ahead of the output enables offers a beat
       twice, or halves the write rate.
     - high
     - Output registers load on the incoming ready directly; ready outputs are
       registers with a two-entry skid buffer.
     - ``mixed`` with random ready, ``mixed`` with ready high
   * - R8
     - Two clk events between two axi_clk edges cancel in a toggle; a reset of
       one side alone creates a phantom event.
     - medium
     - The only events that cross are the table-load request and its
       acknowledge, one per request, so a toggle flips at most once every two
       clk cycles. Toggles and receivers are cleared by both resets.
     - ``reset_both``
   * - R9
     - The planned strip widths overrun the pass band and leave the north strip
       at 76% of the cells.
     - high
     - 14 um channels, the swizzle converter in the bank channels, a
       full-height fit column and the pass band at the east edge.
     - the record First placement of the full design (regions near 40% each with 1.8 times the
       planned cells; open); floorplan check in CI
   * - R10
     - ``scan_en`` held by case analysis in both modes leaves its tree untimed.
     - medium
     - Only func holds ``scan_en`` at 0. In shift it is free with a 4.0 ns
       input delay.
     - sign-off timing in shift in the record First full pass to GDS and
       sign-off (``scan_en`` timed, setup +3.55 ns at SS, hold misses open);
       sdc and constrained checks
   * - R11
     - After a failed re-fit of tile 7, a P to T of tile 7 that waited at the
       port while the queue was full is accepted after the completion, is not
       held, and decodes the X words as a record.
     - high
     - The interface now requires the issuer to present a descriptor for a
       re-fitted tile only after taking the re-fit's completion, naming the
       layout it reports. Descriptors accepted earlier are held as in R6.
     - rule in the interface note; ``hazard`` covers the held case
   * - R12
     - Software rewrites a base while tiles convert. The copy loads only when
       idle, so under steady traffic later descriptors keep the old base.
     - high
     - A base write closes intake, drains the queue, loads the copy and only
       then returns its write response.
     - ``surface_change``
   * - R13
     - An AXI reset on an idle block lets the copy load zero bases in the same
       cycle in which a descriptor is accepted.
     - high
     - The copy loads only through the table-load handshake of a base write,
       with intake closed and drained. An AXI reset loads nothing.
     - ``reset_axi``

Two further results need no fix and are stated in the plan:

* A quotient of 256 x difference / d never ends in exactly one half for d from
  1 to 7, so the tie rule is never reached (model unit test).
* Some two-plane tiles, such as a tile split along its diagonal, need more
  than four iterations under the far-end rule and stay in their source layout
  (model unit test, ``fit``).
