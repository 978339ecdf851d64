First placement of the full design
==================================

The flow took the LANES = 2 netlist (88,031 cells) through floorplan, power
grid, global placement with scan stitching, repair and legalisation
(``make place``, 8 threads). Timing is at SS with ideal clocks, scan flops,
clock gates, 5% derates and 30 ps of setup uncertainty.

Run A: LVT only
---------------

Repair ran with Vt swaps held back for the clock-tree stage. The placed block
missed the 50 ps bar by 70 ps:

::

   clk      WNS   -120.5 ps  TNS   -76459.8 ps  failing endpoints 2030
   axi_clk  WNS    278.9 ps  TNS        0.0 ps  failing endpoints 0

The worst paths, read from ``paths.detail.rpt``:

* lane second stage, ``partial_sum`` to ``result_match``: the 29-bit adder,
  clamp and eight-way compare take 1043 ps in LVT;
* ``l2_wr_ready`` to the 256 write-data flops of the L2 output register:
  450 ps of input budget, then the load enable fanning out to 257 flops
  (about 530 ps).

The first placement also left ``scan_en`` with one buffer for 18,638 scan
enables (slew reports of 96 ns), because the resizer leaves a net under case
analysis alone. The detail stage now lifts the case while ``repair_design``
builds that tree.

Run B: SLVT allowed
-------------------

Both paths are logic depth that placement cannot shorten, and SLVT is allowed
up to 28% of the cells, so the placement repair now may swap flavours:

::

   flavour L                       90097        98.2%
   flavour SL                       1685         1.8%
   clk      WNS    -12.1 ps  TNS     -436.6 ps  failing endpoints 91

.. list-table::
   :header-rows: 1

   * - Figure
     - Run A
     - Run B
   * - clk WNS (ps)
     - -120.5
     - -12.1
   * - clk TNS (ps)
     - -76,460
     - -437
   * - failing endpoints
     - 2,030
     - 91
   * - SLVT share
     - 0%
     - 1.8%
   * - placed cells
     - 91,463
     - 91,782
   * - utilization (cells, taps, macros)
     - 49.4%
     - 49.7%

Floorplan against the plan
--------------------------

The core is 252.9 x 168.8 um (1.50:1) at 48.00% utilization after the scan
swap. The plan's strip widths were kept (L2 strip 15 um, channels 14 um, pass
band 35 um), so the larger design widened the fit column to about 90 um.
Routability-driven placement spreads every region to about 40%:

::

   region         rows um2  cells um2   taps um2  density
   L2 strip         2445.0     1014.2       27.4    42.0%
   channel C0       1007.0      382.4       18.1    38.7%
   channel C1       1002.5      310.4       18.1    31.5%
   datapath         9366.0     3829.8       23.2    41.0%
   fit column      15318.6     6118.2       36.7    40.0%
   pass band        5906.2     2359.3       36.5    40.2%

The plan expected the north strip near 55% and every other region below 30%.
With 1.8 times the planned cells at the same 48%, the regions cannot keep those
shares, and the placer's even spread is what the outline gives. Global
routing was not run on this placement, so congestion is judged only by the
placer's estimate (6 to 10% of tiles over capacity), which routing must
confirm.

Not run: clock tree, routing, hold, shift-mode timing at placement, IR drop.
