Second full pass, stopped in repair after global routing
=======================================================

The second floorplan (runs, Second floorplan) was started as a full ``make
signoff`` at 8 threads from a clean checkout of d188c16 in a build folder of
its own. It reached global routing in 25 minutes. Its repair stage stopped
with DPL-0036, and the pass was taken up again at 79841d9, whose stage
scripts up to the clock tree are the same by content, so ``make`` redid only
the global-route stage onward. That stage had not finished when the session
ended, and nothing after it ran.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - synthesis to placement
     - 9 min
     - 86,825 cells at synthesis; fences at 17.6% (channels) to 51.2%
       (north-east); 2,986 cells left free
   * - clock tree
     - 14 min
     - SS setup -9.2 ps (5 endpoints), SS hold +12.7 ps, FF hold -3.4 ps
       (10 endpoints), 2,410 hold cells, 94,498 cells, SLVT 2.4%
   * - global route
     - 5 min
     - no overflow after 12 iterations, 1,352,670 um; before repair SS
       setup -346.4 ps (1,230 endpoints), SS hold -56.4 ps, FF hold -61.6 ps
   * - repair, first attempt (d188c16)
     - 10 min
     - DPL-0036 on 54 repair buffers
   * - repair, second attempt (79841d9)
     - more than 110 min
     - not finished

First attempt
-------------

::

   [INFO DPL-0034] Detailed placement failed on the following 54 instances:
   [INFO DPL-0035]  wire6025
   [ERROR DPL-0036] Detailed placement failed.

``repair_design`` on global-route parasitics legalizes the buffers it adds,
with a fixed search of 500 sites and 100 rows. Its long-wire buffers
(``wire*``) were placed on the Steiner points of their nets, some inside an
exclusive fence they do not belong to and some over a macro beside a
channel, which is itself fenced. Neither can reach a legal site within the
search. Placement is finished by this stage, so the global-route stage now
removes every fence except the pass band before repair (79841d9).

Second attempt
--------------

The second attempt legalized cleanly, but ``repair_design`` legalizes the
whole block (93,000 cells) after each group of repairs, adding 2 to 350
cells each time, and after 110 minutes it had done so fourteen times
without reaching the end of its first pass.
The first full pass repaired once and legalized once in this stage. A
trial at 4 threads from the same clock-tree database ran ``repair_design``
on global-route parasitics without incremental routing, and it legalized the
whole block three times in its first 15 minutes as well, so incremental
routing is not the cause. The difference from the first pass has not been
traced further. The next step is to repair slew, capacitance and long wires
on placement parasitics at the end of the clock-tree stage, which
legalizes once, and to leave setup and hold repair to the global-route
parasitics.

What was not run
----------------

Detailed routing, the ECO stage, extraction, GDS and ``make signoff`` of the
second floorplan. Global route was repeated on its own at 4 threads from the
pass's clock-tree database to count the nets over the macros (below).
