ECO route in the kept guides
============================

On the sign-off run of 537c2bd the ECO stage repaired the routed block on
its extraction to SS setup -45.3 ps, then removed every signal wire and
routed the block again from a new global route, and the new routes took
SS setup to -288.6 ps (record Sign-off run with the clock wires kept). The
trials below try to keep the routes that the repair was timed on. Each ran
the stage's ``repair``, ``route`` and ``after`` steps (``ECO_STEP``) on
that run's routed database and extraction, in a folder of its own, at 7
threads, beside other runs on the 15 cores. The repair is the stage's own
in each, and gave the run's figures: 2,124 cells added, 543 resized, 116
moved, 5,225 nets changed, SS setup -45.3 ps, SS hold +16.9 ps and FF hold
+5.0 ps on estimates.

Trial E: changed nets routed around the kept wires
--------------------------------------------------

``runs/trials/eco_kept_guides.diff`` (against flow/eco.tcl of 537c2bd;
committed as 3f704df and reverted): the unchanged nets keep the guides
that the detailed router saved for their routed wires. The changed nets
lose their wires (3,101 had one) and guides, a global route with every
other wire in place routes them alone, each unchanged net's guides are
compared with a copy taken before (the global route changed none of them),
and only then is every signal wire removed, so that the detailed route
routes every net in its guides, around the kept clock wires.

- Global route of the 5,225 changed nets: 11 min 5 s, 354,576 um (68 um a
  net), 57 overflowed tracks left (M2 20, M3 1, M4 16, M5 3, M6 17).
- Detailed route: 56,175 markers after the initial route, then 6,488,
  4,019, 303, 34, 11, 10, 10 and 0 (52 min, peak 20.4 GB).
- After the route, extracted: SS setup **-591.1 ps** (3,146 endpoints, TNS
  -262,702 ps), SS hold +13.3 ps, FF setup -424.6 ps (12), FF hold -10.9
  ps (1), 1,835 slew and 71 capacitance violators.

The unchanged nets kept their routes (``runs/trials/wire_layers.py`` on
the trial's and the run's databases): ``_052141_`` 89.0 um against 89.1 um
on the routed block, ``net2992`` 75.3 against 75.4 um. The changed nets on
the worst path took detours:

.. list-table::
   :header-rows: 1

   * - Net (driver)
     - Half-perimeter (um)
     - Routed block (um)
     - Run's ECO stage (um)
     - Trial E (um)
   * - ``net2990`` (``wire2990``, BUFx12 to BUFx16f)
     - 134.4
     - 195.5
     - 193.1
     - 333.0
   * - ``net2991`` (``wire2991``)
     - 149.5
     - 207.0
     - 209.1
     - 366.4
   * - ``_040982_`` (``_102880_``)
     - 100.3
     - 240.5
     - 241.2
     - 373.4
   * - ``net6079`` (``rebuffer6079``)
     - 62.4
     - 71.1
     - 82.2
     - 158.3

Cause: the kept wires are packed as the detailed router packs them, and
the global router, which counts them against its own capacity (M2 to M4
reduced by 0.25, M5 to M7 by 0.10), found the regions around them full
and sent the changed nets round them. The worst setup path, the
sequencer's track counter to the L2 port's credits, went from -288.6 to
-591.1 ps. Not taken.

Trial E2: changed nets routed as if alone
-----------------------------------------

``runs/trials/eco_changed_alone.diff`` (against flow/eco.tcl of 537c2bd;
committed as 6dcba68 and reverted): every signal wire is removed first,
the unchanged nets are marked special, which the global router skips, so
that the changed nets are routed globally around the clock wires alone;
then the unchanged nets are unmarked and keep their saved guides. A check
on the routed block first (236 nets in the role of the changed ones) gave
them their guides back unchanged and the 236 nets 3,004 um.

- Global route of the 5,225 changed nets: 21 s, 187,138 um (36 um a net),
  no overflow.
- Detailed route: 105,460 markers after the initial route (25 min), then
  49,117 and 42,869, and 40,709 at 60% of the third iteration, when the
  trial ended 81 minutes into the route: it shared a process group with
  the ``make signoff`` run of the same change, and stopping that run
  stopped it too.

Cause: the saved guides of the unchanged nets hold each net to the cells
its old wire used, and the changed nets' guides, routed as if alone, cross
them everywhere: the markers were shorts and end-of-line keep-outs on
every layer from M2 to M7 (M2 9,135 and 6,888, M4 4,132 and 3,097 after
the second iteration). The route was not converging at the rate of the
stage's own (51,907, 6,248, 3,684, 453, ...), which is why that run was
stopped; the trial was not run again.
Not taken.

Trial I: critical nets first in the global route
------------------------------------------------

The stage as at 537c2bd, with ``-critical_nets_percentage 10`` on its
global route, so that the router would route the nets of the worst 10% of
slacks first in its congestion iterations and give them the shorter
routes. The global route gave the same total wire length as the run's to
the micron (1,511,246 um, no overflow, 12 min 32 s), so the option changed
nothing here; whether the router took any slack from the session's timing
was not found out. The trial was stopped at the start of its detailed
route, which would have repeated the run's.

Release runs stopped
--------------------

``make signoff`` of 3f704df (trial E's change) and of 6dcba68 (trial E2's)
were started from clean checkouts beside the trials and stopped in their
route stages once each trial had shown its result; neither reached the ECO
stage. Both repeated each other up to the route (global route 1,544,354 um,
49,369 markers after the initial detailed route), but not the earlier
sign-off run of 537c2bd, on this or another host (1,544,359 um,
49,096 markers), though the timing at the tree and global-route stages
was the same to 0.1 ps. The stages up to the route are the same in all
three commits.

The ECO stage stays as at 537c2bd: every signal wire removed and routed
again from a new global route, with the clock wires kept.
