Timing after global routing
===========================

The first clock tree (runs, First clock tree) was taken through
``flow/global_route.tcl`` at 4 threads. Global routing ended with no
overflow, but the slow-corner setup slack on routed estimates fell far below
the clock-tree figure:

::

   [INFO GRT-0096] Final congestion report:
   M2              927744        497519           53.63%             0 /  0 /  0
   M3             1293394        741690           57.34%             0 /  0 /  0
   M4              996399        398104           39.95%             0 /  0 /  0
   M5             1031475        388476           37.66%             0 /  0 /  0
   M6              723552        190522           26.33%             0 /  0 /  0
   M7              730937         94495           12.93%             0 /  0 /  0

   SS  setup WNS   -806.7 ps  TNS  -303425.1 ps  failing endpoints 3102   (clock tree: -14.6)
   SS  hold  WNS   -133.2 ps
   FF  hold  WNS   -151.1 ps

Cause
-----

The worst path, read in a session of our own that repeated the same global
route on the same database, starts at a read-data register of staging macro
S0 and ends at the L2 beat buffer:

::

   607.8   clock network delay (propagated)
   199.9   slew at u_staging.g_bank[0].g_half[0].u_sram.read_data[119]/CLK
    79.3 fF, 1040.9 ps slew on its QN net
   -806.7  slack (VIOLATED)

The register sits in channel C0 (x = 35 um). Its QN net feeds the register's
own scan hop, two gates in channel C1 (x = 88 um) and three gates in the fit
column (x = 139 um), so the wire crosses macros S1, S2, S3 and the plane
store. The macros block M1 to M4, and east-west wires over the macro row have
only M6. With the read and write data of four staging halves crossing there,
the router detours, and a net with 117 um of half-perimeter gets 79 fF. The
clock leaf buffer of the same registers (``clkbuf_4_7__f_...read_clk``) is
placed in channel C1 at x = 83 um, 45 um across two macros from its sinks,
which gives the 200 ps clock slew and the 608 ps arrival.

Placement estimates see neither the macro blockage nor the detour, so
placement and clock-tree repair never buffered these nets. With placement
estimates in the same session the worst path was -17 ps on the L2 write
enable.

Fix taken into the first full pass
----------------------------------

``flow/route.tcl`` repairs slew, setup and hold on the routed estimates
(``repair_design``, ``repair_timing``, incremental global routing) before the
fill and detailed routing. A run of it on the first tree, stopped during
``repair_timing`` to free the machine, had taken the slow-corner WNS from
-806.7 ps to -234.1 ps with ``repair_design`` alone.

Open
----

The floorplan puts consumers of staging data on the far side of the macro
row, and the tree builder places leaf buffers across macros. Both need a
change of the floorplan or of the tree, not of repair: either the readers of
the staging data placed north of the channels, or leaf clusters kept within
one channel.

Hold cells of the first tree
----------------------------

The first tree's record left the hold-cell count unexplained. RSZ-0032
reported 169 hold buffers for 7,540 new instances, because the resizer resets
its count whenever it backs out an insertion. The database holds 7,536
``HB4xp67`` cells named ``hold*``:

* 5,173 of them drive scan inputs (SI), so they mend shift-mode hops, and 176
  drive scan enables. 99.6% of the hops are under 10 um, so the stitching
  distance is not the cause. At FF the flop's clock-to-QN is about 30 ps, so
  a hop between registers on two different leaf buffers fails hold on skew and
  OCV alone. Stitching each chain leaf by leaf would remove most of them.
* The ``scan_en`` slew misses come from hold cells inserted into the
  ``scan_en`` tree itself. ``repair_design`` with ``scan_en`` free after the
  hold repair clears them.
* The setup miss on the L2 write-data enable comes from a hold cell (about
  101 ps) on the beat-buffer to ``out_data`` path, which shares its mux with
  the ``l2_wr_ready`` enable path. The ``out_data`` registers are clocked late
  (+50 ps mean, +72.6 ps worst against the clk mean), and that lateness made
  the hold need.

A second version of the tree script, which balanced register groups and
trimmed the SRAM leads with BUFx4 stages, was tried once on the same
placement and is not committed. It met the staging SRAM leads (58.7 to 70.9
ps) and cleared the ``scan_en`` slew misses, but added hold cells (8,944
against 7,540) and lost setup (-15.2 ps, 85 endpoints), so the first full
pass kept the committed tree.
