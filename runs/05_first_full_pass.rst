First full pass to GDS and sign-off
===================================

The frozen RTL (read engine fix of 5a46687) went from synthesis to GDS at 8
threads in a fresh build folder, and ``make signoff`` ran the command and the
own scripts on the result. Every stage ran the scripts of commit 7bdab58 by
content: synthesis to the clock tree under ``make cts`` at 07922ac, whose
stage files are the same, and global routing with repair as the first half of
``route.tcl`` at 07922ac, whose commands ``global_route.tcl`` now holds. Fill
stopped there with DPL-0050 (no SLVT fill) and detailed routing with
DRT-0509, so both restarted from the saved global route after the fixes of
8ff3341 and the commit after it.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - synthesis to clock tree
     - 35 min
     - 88,159 cells at synthesis, 101,854 after the tree; SS setup -17.7 ps,
       FF hold -3.4 ps (estimates)
   * - global route and repair
     - 67 min
     - no overflow; SS setup -595.9 ps before repair, -417.3 ps after
   * - fill and detailed route
     - 56 min
     - 1,394,976 um of wire, 1 marker after 64 iterations
   * - extraction, GDS
     - 4 min
     - SS setup -455.7 ps, SS hold -38.0 ps, FF hold -73.7 ps
   * - ``make signoff``
     - 32 min
     - SIGNOFF FAIL, 20 checks passed; scan shift and target checks fail

Stand-in run before routing
---------------------------

While the pass routed, ``signoff run --only
size,structure,crossings,equiv,rtl,gatesim`` ran on a copy of the pass's
clock-tree database given as the final one. size, equiv, crossings and
gatesim passed. structure listed 6 constant outputs and 26 unread inputs,
each of which the interface defines, and they were allowed with their
reasons (dbb9e57). rtl failed as in the full pass below, which led to the
synthesis change of 184c596.

Sign-off
--------

``make signoff NUM_CORES=8 SIGNOFF_FLAGS=--record``, from the pass's
checkout, whose lock check had no locked copy to compare with:

::

   PASS  size placement structure grid design crossings equiv bench coverage
         macros lvs parasitics corners gatesim drc mutants exceptions
         constrained sdc goals
   ERROR power, ir   power.workload is plusargs, or one of the bench's runs
   FAIL  electrical  slew/func/SS: 1441 pins over; capacitance: 3 pins over
   FAIL  slack       setup/func/SS -0.45566 ns, 2706 of 38152 endpoints miss
                     hold/func/FF -0.073732 ns, 548 of 38152 endpoints miss
   FAIL  clocks      port_skew/func/SS/clk 0.096338 ns (at most 0.05)
                     slew/func/TT 386.68 ps (at most 60), 214 of 18645 pins over
   FAIL  routing     rules/Metal_Spacing/M4: 1
   FAIL  rtl         39 of 926 outputs, 12543 of 18134 registers differ
   SIGNOFF FAIL depth_convert (not signed off): 20 passed
   FAIL scan-sim     chain 3 ends on a synchroniser first stage
   PASS xcheck
   FAIL check-targets placed_cells 106495 (55000)
   PASS views

``--only power,ir`` on the same layout with the workload named
``test=workload,seed=10``:

::

   PASS  power   power_mw=64.728 (macros 32.8, clock 5.9, leakage 1.0)
   PASS  ir      ir_drop_pct=1.34 (9.4 mV), VDD and VSS fed over their 12 M9 pins

The target checks passed the SLVT share (2.60%), the starting utilization
(48.00%) and the outline, the pass stage (536 registers in the band, +101.4
ps in and +190.4 ps out), signal layers M2 to M7 alone and no exception on
any register-file path. DRC passed with no marker beyond the stock blocks'
(54,857 stock markers), and LVS traced every pin. ``runs/signoff.csv`` was
written by this run.

Timing
------

The worst setup path is the swizzle converter's token select, which fans out
through a buffer chain to the L2 beat buffers across the macro row:

::

   fail setup/func/SS: -0.45566 ns, u_swizzle.token[5]$_SDFF_PN0_/QN to
        u_l2_port.u_beats.g_entry[5].data[130]$_DFF_P_/D; 2706 of 38152 endpoints miss
     10   51.5  171.5  305.9 1149.2 v _098229_/Y (BUFx3_ASAP7_75t_L)
      1    2.3   35.6  233.2 1382.4 v _098302_/Y (AO21x1_ASAP7_75t_L)

The cause is the one traced in the record of timing after global routing:
nets between the staging channels, the swizzle converter, the L2 strip and
the fit column cross the macro row, where only M6 runs east-west, and the
router detours. Repair on routed estimates recovered the worst path from
-806.7 ps to -23.0 ps, but the hold repair that followed, with its
legalisation and incremental reroute, lost it again (-417.3 ps).

Hold misses at FF (548 endpoints, -73.7 ps) sit on the staging write-data
registers, fed by ``u_staging.hold_data`` and by their own scan hops. The
clk tree spreads from 384 to 578 ps at SS (193.9 ps of skew), and the leaf
of the staging read registers has 387 ps of clock slew (``check-targets``).

What the pass showed
--------------------

* ``rtl`` fails: synthesis merged the three ``rst_n`` copies and the SRAM
  halves' wrapper registers, tied off constant registers and recoded four
  state machines. Fixed in 184c596 (synthesis with ``-keepdc`` and no FSM
  recoding); ``rtl`` then proves all 18,738 registers on the new netlist.
  The next pass carries it.
* The single routing marker is M4 spacing between P1's obstruction and the
  wire to P0's lowest pin, where the two plane-store macros abut. Fixed in
  0ee348f (a 1.08 um gap).
* The scan shift simulation fails chain 3, which ends on
  ``u_east_reset.reset_out_n``, the first stage behind ``rst_n``. Fixed in
  fe0ec97 (chains end on a flop that is no first stage); the other seven
  chains shift correctly.
* ``power`` and ``ir`` could not run, because the workload must name the
  bench run as ``test=workload,seed=10``. Fixed in fe0ec97; their run on this
  layout passed (above).
* Placed cells are 106,495 against about 50,000 (``check-targets``), with
  about 8,000 hold cells, most of them on scan hops between leaves.
* The slew misses (1,441 pins at SS, up to 819 ps) are register-file data
  inputs and gates on the nets that cross the macro row.

A count on this pass's global-route database, made in a session of our own
whose script is not kept, found 1,675 nets with pins on both sides of a
macro column, 1,121 of them staging read data or its swizzle outputs, routed
1.62 times their half-perimeter. The readers of the staging data (expand and
swizzle) were placed east of the plane store and in the north strip, and 60
clock leaves drive registers across a macro. The next floorplan change is a
fence for each bank's wrapper in its channel, one for the plane-store
wrapper beside it, and one for the staging readers north of the channels.

A trial of those four fences on the second pass's netlist, judged at global
placement and global route with ideal clocks and no repair, is not
committed. It cut the nets that cross a macro column from 1,667 to 609, the
wirelength by 6.4% and the failing endpoints at SS from 7,936 to 3,807, with
no overflow. The worst path got worse (-904.3 ps against -589.6 ps), because
part of the gradient fit moved into the L2 strip, 150 um from its registers.
The fit column needs a fence of its own before the change is worth a full
pass. The write data from the L2 strip into the banks (about 500 nets)
crosses S0 whatever is fenced.

Second pass
-----------

The fixes above (synthesis with ``-keepdc``, the plane-store gap, chain ends)
were taken through the clock tree at fe0ec97 in a fresh build folder. The new
synthesis gives 86,825 cells (88,153 before) and 18,738 registers, whose
starting utilization in the frozen outline is 48.06%. After the tree and its
repair, at SS on estimates:

::

   SS  setup WNS    -23.1 ps  TNS     -158.7 ps  failing endpoints 37
   SS  hold  WNS      0.7 ps
   FF  hold  WNS     -3.5 ps  TNS      -19.4 ps  failing endpoints 12
   setup repair added 129 cells, hold repair 7591
   SLVT 3644 of 100151 cells, 3.6%

Routing and sign-off of this pass were not run.
