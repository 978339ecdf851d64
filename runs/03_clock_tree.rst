First clock tree
================

``make cts`` (``flow/clock.tcl``, 8 threads) built the clk and axi_clk trees on
placement run B. The SRAM clock pins are taken off the clk net before the
tree is built and hung on their own buffers, tapped from the tree for about
60 ps of lead over the register mean. A chain of BUFx4 at the axi_clk root
brings its mean arrival to that of clk, so the crossing registers of the two
clocks see little skew. The SDC is read again with ``clock_tree_built`` set,
and setup and hold are repaired at SS and FF with SLVT allowed. The figures
come from the run of the script before its comments were reworded; the tool
commands are unchanged.

::

   SS  setup WNS   -119.0 ps  TNS   -44356.8 ps  failing endpoints 1687   (tree built)
   SS  hold  WNS   -110.8 ps
   FF  hold  WNS    -91.0 ps
   SS  setup WNS    -14.6 ps  TNS      -73.9 ps  failing endpoints 32     (after repair)
   SS  hold  WNS      0.5 ps
   FF  hold  WNS     -4.2 ps  TNS      -22.2 ps  failing endpoints 12
   SLVT 2133 of 101314 cells, 2.1%

.. list-table::
   :header-rows: 1

   * - Figure
     - clk
     - axi_clk
   * - mean register arrival at SS
     - 441 ps
     - 453 ps
   * - latency range at SS
     - 173 to 514 ps (SRAM pins to L2 write registers)
     - 234 to 459 ps

SRAM clock lead over the clk register mean, against the planned 60 ps:

::

   u_plane_store.g_half[0].u_sram.u_macro/clk          359.8       81.2
   u_plane_store.g_half[1].u_sram.u_macro/clk          388.3       52.8
   u_staging.g_bank[0].g_half[0].u_sram.u_macro/clk    336.1      104.9
   u_staging.g_bank[1].g_half[1].u_sram.u_macro/clk    332.2      108.8

What this run leaves open:

* setup at SS misses by 14.6 ps; repair reached -2.8 ps and legalisation lost
  the rest, on the L2 write-data enable;
* hold at FF misses by 4.2 ps on 12 endpoints (RSZ-0064);
* the L2 write output registers arrive about 72 ps after the mean, outside
  the 50 ps port-skew window;
* the staging macros lead by about 105 ps instead of 60, which costs setup on
  their input paths;
* ``scan_en`` still breaks the 320 ps slew limit on 61 pins;
* the tool reports 169 hold buffers while the instance count grew by 7,540
  in the hold step, which is not yet explained;
* clock slew at TT, shift-mode timing and global routing after the tree were
  not run. A global route of the placed database before the tree ended with
  no overflow (M2 52.8%, M3 56.1%, M4 38.3%, M5 35.1%, M6 25.1%, M7 10.5%
  usage) in 10 min 46 s.
