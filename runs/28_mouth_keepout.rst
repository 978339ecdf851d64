Mouth keep-outs and the core-reset mend
=======================================

``make signoff NUM_CORES=8`` of e960847 from a clean clone with an empty
HOME and an empty build folder, started at 09:12 UTC. Its checkout was moved
to 48646a3 in its route stage, ahead of its sign-off step; that commit
changes only the testbench, the documents, the README and the reset-sweep
list of the Makefile, none of which a stage reads. The run was stopped
unfinished, in the ECO stage's sizing round, to land. Report excerpts are in
``runs/keepout_run.txt``.

Cause
-----

The landing register's ECO route stood at 28 markers, and capped at 20
iterations all 70 of its markers lay in one square at the top of channel C1
(record Landing register). That corner holds S2's address, enable and clock
pins (y 80 to 86 um), and all 791 nets of the mouth turn there. Global
placement had packed the channel's wrapper cells against those pins: 60% of
the 5 um bin at x 70 to 75, y 80 to 85 um, against less than 20% over most
of the channel, whose fence is 17.6% full.

Change
------

- A placement blockage over the top 4 um of each channel and 2 um into the
  north-west fence (C0 18.88 to 38.88 um, C1 72.32 to 92.32 um, both y 82.16
  to 90.24 um). The tap step cuts rows only around macros, and with the
  blockage alone 46 endcaps stood in each keep-out and detailed placement
  stopped (DPL-0004, 310 cells off the rows). The rows under each blockage
  are now cut ahead of the tap step.
- The core-reset mend (a flag that gates intake until a table load after a
  core reset). Synthesis gives 87,598 cells and 19,149.0 um2, against 87,210
  and 19,093.3 um2 for the RTL before it. One flop and one gate input moved
  ABC's mapping by 388 cells. Synthesis of the earlier RTL, run again, gave
  87,210, so the figure is not noise.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Without keep-outs (same RTL, ``make groute``)
     - With keep-outs (this run)
   * - channel C1, bin x 70 to 75, y 80 to 85 um, after detailed placement
     - 82% of the bin, 316 signal pins
     - 26%, 120 pins
   * - clk register mean after the tree, SS
     - 419.0 ps
     - 490.8 ps
   * - SS setup at global route after repair
     - -84.4 ps on 385 endpoints, TNS -17.7 ns
     - -7.8 ps on 16 endpoints, TNS -40.6 ps
   * - FF hold at global route after repair
     - -10.0 ps on 5 endpoints
     - -23.0 ps on 136 endpoints (bank 1 read registers into the expand
       and swizzle converters)
   * - global-route overflow
     - 0
     - 4 (M6 and M7)
   * - route stage's detailed route
     - not run
     - 0 markers after 50 min
   * - ECO stage's new route of every signal net
     - not run
     - 47 markers, repeated over its last iterations

The ECO stage's repair took SS setup from -167.8 ps on 854 endpoints to
-18.7 ps on 4 on estimates (1,029 cells added, 714 resized). Its new route
of every signal net went from 54,816 markers to 55 by its 13th iteration
and ended at 47. Of those, 14 lie at x 60 to 75, y 76 to 90 um, at the top
of S2 beside C1 again, 5 on M4 near y 45 um from x 92 to 109 um, 4 at
x 109, y 53 um, and 24 elsewhere. After that route the flow read SS setup
-1,406.4 ps on 1,080 endpoints and FF setup -1,207.4 ps on 63. The worst
paths start at ``scan_in[2]`` and at ``u_staging.g_bank[0].g_half[1]``
read register 39. A path of over a nanosecond at FF points to a net with
no proper route, most likely among the nets of the remaining markers.
This was not traced.

What was not run
----------------

The sizing round, hold rounds, final stage, GDS and the sign-off command
were not reached. So this content has no sign-off verdict, and the open
figures in the README stay those of the resumed run of 0417760. The rise of
the tree's insertion delay by 72 ps was seen but not explained. The
keep-outs were not tried with the previous RTL alone.
