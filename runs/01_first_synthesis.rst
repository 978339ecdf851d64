First synthesis and the choice of LANES
=======================================

The whole RTL was synthesized at LANES = 4 with the flow's own Yosys script
(``make synth``, ASAP7 LVT, slow corner) to size the block before the
floorplan was fixed.

::

   101840 2.09E+04 cells
   Chip area for top module '\depth_convert': 20718.487960

At about 9,000 cells a lane, the planned 50,000 cells are out of reach at any
LANES. LANES = 2 is the nearest, and the re-fit iteration is still within its
bound there (13 cycles against 10 + 8/2 = 14). We set LANES = 2 as the top's
default and synthesized again:

::

   88031  1.9E+04 cells

.. list-table::
   :header-rows: 1

   * - LANES
     - Cells
     - Re-fit iteration
     - Bound
   * - 4
     - 101,840
     - 11
     - 12
   * - 2
     - 88,031
     - 13
     - 14

The block is 1.76 times the 50,000 cells that the requirements estimate. The
register file (about 17,000 cells) matches its estimate, but a lane comes out
near 9,000 cells against 3,500, and the sequencer, L2 port and converters
near 50,000 against 18,000. The largest parts are the 64-entry queue with its
same-tile comparators, the eight-beat write buffer and the expand converter's
double buffer. This stays open: the count stands in signoff/pending until the
RTL is trimmed before freeze.
