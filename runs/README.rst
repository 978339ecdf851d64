Runs
====

Each row is one run that decided something. Figures come from the run's own
reports; the record beside it gives the cause and the fix.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS clk (ps)
     - TNS clk (ps)
     - Hold
     - Overflow
     - DRC
     - Cells
     - Record
   * - synthesis, LANES 4
     - 9e89f60
     - synthesis
     - not timed
     - not timed
     - not run
     - not run
     - not run
     - 101,840
     - First synthesis and the choice of LANES
   * - synthesis, LANES 2
     - 35ce584
     - synthesis
     - not timed
     - not timed
     - not run
     - not run
     - not run
     - 88,031
     - First synthesis and the choice of LANES
   * - placement A, LVT
     - 35ce584
     - detailed placement
     - -120.5
     - -76,460
     - not run
     - not run
     - not run
     - 91,463
     - First placement of the full design
   * - placement B, SLVT allowed
     - b09708c
     - detailed placement
     - -12.1
     - -437
     - not run
     - not run
     - not run
     - 91,782
     - First placement of the full design
   * - clock tree
     - (this commit's flow/clock.tcl)
     - clock tree, setup and hold repair
     - -14.6
     - -73.9
     - SS +0.5, FF -4.2
     - not run
     - not run
     - 101,314
     - First clock tree
