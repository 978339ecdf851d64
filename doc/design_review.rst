Design review
=============

The plan was reviewed against the requirements before design work started,
by working concrete cases through it. Each row gives the failing case, its
severity, the fix now in the plan and the specification, and the test or run
that covers it. Rows R11 to R13 come from a second reading of the plan, and
rows R18 to R20 from the review of the landing register, the one change to
the architecture after RTL freeze. Rows R21 to R24 come from the review of
the rule for intake after a core reset. A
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

Review of the floorplan change
------------------------------

The floorplan was revised after the first full pass, and the revision was
reviewed the same way, by working cases through it with the frozen outline,
the macro and layer facts and the first pass's figures. The channel mouths,
the west pin pitch and the pass pins were recomputed and hold.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R14
     - A datapath strip over the macro row (x 45 to 123.6, y 86 to 168.75)
       is 6,504 um2. The register file, two lanes and the converters need
       about 9,400 um2 at 55%, so the strip would sit at 79% to 110% while
       the fit column held 45% of the free area. The L2 block would also
       cover the mouth of C0.
     - high
     - Register file, lanes and fit in a north-east fence, the sequencer,
       pack converter and plane-store wrapper in a south-east fence beside the
       plane store, and the L2 port with the converters in a north-west fence
       over the channel mouths. Each fence is sized from its synthesized
       area at about 55% once placed. At 55% detailed routing did not
       converge (pins per area a quarter above the first floorplan's), so
       the north-east fence now takes the east band above the pass
       registers and the north-west fence is 10 um wider, both near 43% at
       floorplan.
     - region densities at placement (runs, second floorplan), the layout
       picture and ``make check-floorplan``; pins per bin and markers per
       iteration (runs, Routing convergence; Fourth full pass)
   * - R15
     - Stacked instances abut through the pass pins, so a clock pin on the
       north edge faces the neighbour's south edge, where nothing can reach
       it, because M8 and M9 carry power alone.
     - high
     - Only the pass pins are on the north and south edges. Clock, reset and
       scan pins are on the east edge between the barrier and AXI4-Lite
       groups.
     - ``make check-floorplan`` (pin sides and east order) and the LEF view
       check
   * - R16
     - Channel fences that hold only the wrapper registers push the leaf
       buffers and repair buffers out of the channel, so a sink at y 20 is
       more than 45 um from its leaf buffer, as on the first pass (387 ps of
       clock slew).
     - medium
     - Tree, tap and repair cells join the fence of their loads before each
       legalization, and leaves that reach two fences are split. The split
       leaves whole a leaf whose loads include a tree buffer: one such leaf
       in the south-east drives the three clock gates of staging bank 1, 40
       to 50 um away in channel 1, and their trees arrive 150 ps late on
       global-route parasitics (runs, Repair after global routing). A trial
       fix is recorded there and not adopted; the row stays open.
     - clock-tree slew at every register from ``make check-targets`` at each
       corner and mode, and the sign-off clocks check. On the fourth full
       pass (ECO stage left out) the clocks check found 10 of 18,738 clock
       pins over 60 ps at TT, worst 87.2 ps on lane 0's result registers,
       and ``make check-targets`` a tree-buffer input slew of 449 ps at the
       free registers' leaf (runs, Fourth full pass). On the release run
       the clocks check found 10 pins over, worst 95.2 ps, and ``make
       check-targets`` 548.9 ps at leaf 3's input (runs, Release run). On
       the sign-off run of 537c2bd, with the clock wires kept through the
       ECO stage, 10 pins were over, worst 91.2 ps, and leaf 3's feed had
       469.3 ps; a trial with repeaters for far clock loads brought that
       feed to 90 ps but made setup worse (runs, Sign-off run with the
       clock wires kept, trial F); the row stays open
   * - R17
     - The plane-store pins face east while the T to X stencil comes from the
       L2 block, so an L-shaped route from (40, 104) to (125, 21) runs
       83.6 um over S1 to P1 on M6, where no buffer can be placed.
     - medium
     - Signals are blocked on M5 to M7 over every macro, so every wire stays
       north of the row or in a channel, and repair runs on global-route
       parasitics.
     - ``make macro-crossings`` at global route and on the final database
       (no net over a macro); none on the final layouts of the fourth full
       pass, the release run and the sign-off run of 537c2bd
   * - R18
     - After the landing register, the return pop is still decided from the
       track queue's head in the south-east and drives the return buffer's
       pop, count and entry clock-gate enables in the north-west in the same
       cycle: -258.1 ps into ``u_return.g_entry[0].u_entry_gate`` on the
       sign-off run of 78f1fc9.
     - high
     - Open. With the landing decision apart from the plane-store write,
       the track queue and the beat and half counters were fenced beside the
       return buffer (trial F); the read engine's push then crossed the die
       instead, and the fence was not taken. At global route, with the
       landing register alone, no endpoint from the sequencer fails; the
       routed figure is still to come.
     - endpoint grouping at global route and in the final stage
       (runs/trials/gr_endpoints.tcl, final_endpoints.tcl): no failing
       endpoint from the track queue into the return buffer. At global
       route the track queue's worst path is +41.2 ps with the landing
       register (runs, Landing register)
   * - R19
     - A plane-store beat takes the head for two cycles and is popped with
       its second half, so its first half is written from the word
       register in a cycle without a pop; a word register loaded only on a
       pop would write the previous pop's word.
     - low
     - The word register follows the head in every cycle with a valid
       return, and the plan states the write cycles of both halves and that
       only descriptors with reads take the extra cycle.
     - bench runs with T to X conversions, whose written tiles are
       compared with the reference model (``workload``, ``hazard``), and
       the plane-store read and write assertion
   * - R20
     - The landing register adds 385 cells (272 flops) to a design whose
       placed cells already stood at 96,454 against the plan's 95,000.
     - low
     - The plan's size section gives the new netlist, and the budget keeps
       its total by a smaller share for slew and setup repair.
     - ``make check-targets`` (placed cells); still over on the last
       sign-off run

Review of the core-reset rule
-----------------------------

The rule that intake stays closed after a core reset until the table is
loaded again was reviewed by working reset cases through the RTL and the
interface and integration notes: each reset alone and both together at
their minimum lengths, base writes on every edge around a core reset, an
AXI reset during a pending load, the load toggles across the crossing at
both phases, and the deadlock cases of a full queue and a pending load.
The reset lengths of the plan hold. Its count of 3 edges for ``rst_n`` is
one more than the AXI-side toggles need, so the required 4 keeps a margin.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R21
     - All eight bases written and CONTROL = 1, then ``rst_n`` alone low on
       4 edges. The core reset clears the copy, but CONTROL.intake_enable
       stays set, so intake reopens at once. A descriptor for surface 0,
       tile 0x100001, P to X offered from edge B + 2 is taken at edge B + 3
       and reads and writes at the zero bases (sector 0x0_0080_0008), so
       every descriptor sent before software reacts overwrites the bottom
       of memory.
     - high
     - A clk-domain flag that the core reset clears and a table load sets
       gates intake. ``barrier_desc_ready`` stays low after a core reset
       until a load requested after it has taken place, and CONTROL keeps
       its value.
     - ``reset_intake`` (in the ``reset_core`` run and in ``make
       reset-sweep``), the testbench's port check in every run, and the
       core-reset probes of ``reset_core``, ``reset_both`` and
       ``reset_load_core``
   * - R22
     - ``axi_resetn`` released 100 cycles before ``rst_n`` at power-on, and
       the table written in between. Each base write gets OKAY and loads
       nothing, because the core side is still in reset, so intake stays
       closed after both resets with CONTROL reading 1, and no register
       shows why.
     - high
     - The interface note states that a base write taken before edge B + 1
       of a core reset loads nothing, and the integration notes tell
       software to write the table only after both resets have ended. No
       status bit is added, so a driver that breaks the rule sees only a
       port that stays closed.
     - ``reset_load_core`` and ``reset_load_both`` (base writes on every
       edge around the reset); the long gap between the two releases is
       not run
   * - R23
     - After an AXI reset alone, a CONTROL = 1 write reopens intake on the
       kept copy, whose bases the registers no longer show.
     - low
     - None in the RTL, because the copy is kept so that descriptors in
       flight finish at their addresses. The integration notes tell
       software to write the whole table before it sets intake_enable
       again, since a single base write would load zeros into the other
       seven bases.
     - ``reset_axi`` (tiles in flight land at their old addresses)
   * - R24
     - Two statements of the interface note were wrong: a CONTROL write
       after a core reset does not raise ``barrier_desc_ready`` until the
       table is loaded, and a base write waiting for its load at an AXI
       reset can still load the table. After a core reset the first base
       write's load also reopens intake with the other seven registers as
       they stand.
     - low
     - The note now qualifies the CONTROL timing by the other conditions of
       the port table and says the load may still take place. The
       integration notes tell software that changes more than one base to
       clear intake_enable first.
     - ``reset_axi``, ``reset_load_axi``

Two further results need no fix and are stated in the plan:

* A quotient of 256 x difference / d never ends in exactly one half for d from
  1 to 7, so the tie rule is never reached (model unit test).
* Some two-plane tiles, such as a tile split along its diagonal, need more
  than four iterations under the far-end rule and stay in their source layout
  (model unit test, ``fit``).
