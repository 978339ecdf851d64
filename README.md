# depth_convert

`depth_convert` is the depth-stencil format transition unit of a GPU memory
partition: on a resource barrier it converts 8x8 depth tiles between the
plane-encoded (P), expanded D24S8 Morton (X) and texture-readable (T) layouts,
and re-fits expanded tiles into up to four planes. It is one flat ASAP7 block
on a 1.0 GHz core clock with a 500 MHz AXI4-Lite register port, six SRAM
macros and a 536-bit pass-through register stage for the texture partition's
return bus. The chip has 16 instances, one per L2 slice.

![routed depth_convert](runs/routed_release.png)

The picture is the final layout of release 1.0 (the release run of
fbb9422, runs, Release run): the macro row along the south edge from the
west core edge with its two channels, the L2 pins on the west edge north of
the row, the north-west fence (L2 port and converters) and the north-east
fence (register file, lanes, fit) above the row, the south-east fence
(sequencer, pack converter, plane-store wrappers) beside the plane store,
and the pass registers on the east edge. Fill and decap are left out. The
first floorplan's routed layout is in runs/routed.png.

## Status

**Release 1.0** is commit b23f704. The block is **not signed off**.
Open: setup at SS (-14.6 ps on 7 endpoints), clock-pin slew at TT, slew
and capacitance, and the placed-cell budget, with the figures of the
sign-off run of 2cf6a9c below.

HEAD's flow has not been signed off. Its stage scripts are those of
23e913a, which differs from 2cf6a9c in one change of the floorplan: the
mouth keep-outs are soft blockages (runs, Soft keep-outs and register
drive). As hard blockages touching the macros on both sides of each
channel, they joined the macro row into one blockage for the tree builder,
which set every tree buffer of the channels' gated clocks at the foot of
the row: the leaves of staging bank 1's read clock ran 70 um up channel C1,
and the clk register mean after the tree rose by about 70 ps (417.4 to
488.0 ps at SS). The floorplan check now
fails on a hard keep-out.

The run of 23e913a, HEAD's flow, has reached the ECO stage but no
sign-off verdict (runs, Soft keep-outs and register drive). `make signoff
NUM_CORES=8 SIGNOFF_FLAGS=--record` started in a clean clone with an empty
HOME and an empty build folder at 21:31 UTC; its route stage was killed by
the kernel's out-of-memory killer while two other detailed routes ran
beside it. The same command then ran again from 01:07 UTC in a new clean
clone of 23e913a, over a copy of that build folder up to global route, and
make's content stamps kept synthesis to global route. Its route stage
reached zero markers after 12 iterations. On the routed block's
extraction, before the ECO stage:

- clock-pin slew at TT: 55.9 ps at worst over 19,017 register clock pins,
  none over 60 ps (runs/trials/clock_pin_slew.tcl, an own check; the same
  script reads 112.6 ps on 29 pins on the final layout of 2cf6a9c, as
  sign-off did). No channel leaf is among the longest on M2 and M3;
- SS setup -163.9 ps on 752 endpoints, FF hold -17.5 ps on 97;
- 4,377 slew and 176 capacitance misses at SS, against 4,754 and 209 on
  the routed block of e960847.

Its ECO stage took SS setup to -44.6 ps on 29 endpoints with 2,963 Vt
swaps and to -25.7 ps on 5 on estimates after its first sizing round, and
was stopped in that round's route to land. This layout has therefore no
sign-off figure, and the open items above keep those of 2cf6a9c. Its
routed block is runs/routed_soft_keepouts.png, and report excerpts of the
runs are in runs/soft_keepouts_reports.txt.

A register drive in the tree stage and drive passes in the global-route
and ECO stages (79d3cd5 to a39c577, kept as runs/trials/drive_passes.diff,
which applies to 23e913a) gave the drivers of long nets stronger cells
without adding any. On the sign-off extraction of the 2cf6a9c run, with
its wires, they took the SS misses from 4,568 slew and 202 capacitance to
952 and 116. On a layout, the drive pass on global-route parasitics took
the slew misses against 250 ps from 3,968 to 1,309. But the route stage of
that layout did not converge (4,170 markers after 12 iterations, 5,602 after six, when it was stopped; the run of 23e913a stood at 63 after six and 0 after 12), so the changes
were taken out of the flow again.

The last sign-off run is that of 2cf6a9c (runs, Routed block kept in the
ECO stage). `make signoff NUM_CORES=8 SIGNOFF_FLAGS=--record` ran in a
clean clone of 2cf6a9c with an empty HOME. Its build folder started as a
copy of the run of 088cd77's folder, itself a copy of the run of
e960847's, without the ECO, final, view and sign-off folders. The stages from synthesis to route read the same
sources, byte for byte, in e960847 and 2cf6a9c, so make's content stamps
kept them, and make ran the ECO stage and everything after it. The run is
therefore not one from an empty build folder. Its synthesis, floorplan,
placement, tree and routes are those of the run of e960847 (runs, Mouth
keep-outs and the core-reset mend), which ran from an empty build folder.
HEAD differs from 2cf6a9c in the soft keep-outs (flow/floorplan.tcl) and
the floorplan check's test for them, in comments of flow/route.tcl,
flow/eco.tcl and flow/global_route.tcl, which make would take as a change
of those stages, in the first lines of the ECO stage's change report
(2cf6a9c wrote "added instances 0" there, though its hold round added 17
delay cells, listed further down), and in the README, the plan, runs/ and
the pending list. The RTL is HEAD's: it holds the core-reset mend
(9698b5d) and the landing register (2986a33). The sign-off run's
floorplan holds the mouth keep-outs as hard blockages (e960847).

It gave **SIGNOFF FAIL depth_convert (not signed off): 24 passed; failed:
slack, clocks; open: electrical** (runs/routed_block_kept_signoff.txt,
paths in runs/routed_block_kept_paths.txt, layout
runs/routed_block_kept.png):

- slack: SS setup -14.6 ps on 7 of 38,869 endpoints, TNS -72.2 ps. The
  worst path runs from `g_lane[1].u_lane.g_plane[2].stored[8]` through 20
  gates, a chain of twelve OR gates first, to `partial_sum` of the same
  lane. Hold is met at every corner in
  func and shift (+20.8, +10.1 and +3.1 ps at SS, TT and FF). The three
  pending rows of shift hold failed as stale, because nothing fails under
  them, and are removed;
- clocks: clock-pin slew at TT, 112.6 ps on 29 pins against 60 ps (no
  pending row then; one is added);
- electrical: 4,567, 1,563 and 862 slew misses and 202, 203 and 209
  capacitance misses at SS, TT and FF, under their pending rows;
- passed: size, placement, structure, design, grid, crossings,
  equivalence, LVS, parasitics, corners, RTL, macros, bench, coverage,
  power, gate simulation, IR, routing, DRC, mutants, exceptions,
  constrained, SDC and goals.

Of the own scripts, scan shift, the reset check, the views and the
macro-crossing count passed, and `check-targets` failed on placed cells
only (95,849 against 95,000, listed pending). The pending list is renewed
with the run's figures; `signoff run` was not repeated with it.
runs/signoff.csv is the run's record.

The run of 088cd77 before it, with one sizing round and no hold mend at
endpoints, gave SIGNOFF FAIL (24 passed; failed: slack, clocks; open:
electrical): SS setup -14.6 ps on 10 endpoints, FF hold -0.6 ps on 3, and
the same clock-pin slew and electrical misses. Its figures are in the
table's column for 088cd77.

Since 088cd77 the ECO stage keeps the routed block's wires. It makes Vt
swaps on failing paths, sizing rounds that route again only the nets of
cells that moved or changed outline, and hold rounds with delay cells
ahead of the `scan_en` port's loads and of endpoints under 3 ps of hold.
The repair with new buffers and a new route of every signal net runs only
with `ECO_REROUTE=1` (Known weaknesses).

Closed:

- the specification (doc/), the review table, the reference model and its
  cases, the RTL (frozen at 5a46687, with the landing register and the
  core-reset mend since, each for a named report or test), and the
  self-checking testbench with 100% line and branch coverage, short runs
  at LANES 4 and 8, reset sweeps across the crossing, and an argument for
  each surviving mutant (Known weaknesses)
- the second floorplan: the macro row from the west core edge with two 20 um
  channels, L2 pins north of the row, clock, reset and scan pins on the east
  edge, a signal blockage on M5 to M7 over every macro, six exclusive
  fences, and a soft placement keep-out over the top of each channel mouth; no
  signal net crosses a macro in the final layout
- detailed routing: zero markers, DRC clean beyond the stock markers and
  LVS clean in sign-off
- the netlist proved equal to the RTL in sign-off (synthesis with -keepdc),
  and scan shift passing on all 8 chains, none ending on a synchronizer's
  first stage
- the clock tree built per region, scan chains stitched again leaf by leaf
  after the tree
- timing: setup at TT and FF, output setup, hold at SS, TT and FF in func
  and shift, and the port skew of both clocks at every corner
- setup at global route after repair within the plan's goal of -50 ps
  (-7.8 ps on the run of e960847)
- the flow from synthesis to GDS in one `make signoff`, with the hand-off
  views and their read-back check (a moved pin and scaled arcs are seen to
  fail it), the integration notes, and release 1.0

Open, with the figures of the sign-off run of 2cf6a9c:

- setup at SS: -14.6 ps on 7 endpoints, TNS -72.2 ps. The launching
  plane register is clocked at 551.1 ps on the plane's gated clock and
  the capturing register at 411.5 ps; all the path's logic cells are
  SLVT, and the sizing rounds left it. Listed pending;
- clock-pin slew at TT: 112.6 ps on 29 pins against 60 ps, on the read
  registers of staging bank 1, half 0. Their leaf nets run about 70 um up
  channel C1 on M3 from leaf buffers that the tree builder set at the foot
  of the row, out of the blockage that the hard keep-outs made of the
  whole row. HEAD's soft keep-outs bring those trees back into the
  channels; that has not yet reached a routed, signed-off layout. Listed
  pending;
- slew and capacitance: 4,567, 1,563 and 862 slew misses and 202, 203
  and 209 capacitance misses at SS, TT and FF (4,754 slew misses at SS on
  the routed block before the ECO stage). The misses sit on long nets
  from the channels to the logic north of the row, driven by x1 scan flops
  and small logic cells and sized on placement estimates, which draw those
  nets straight over the row. The register drive and drive passes of
  runs/trials/drive_passes.diff give their drivers the strength for the
  routed length, but the layout made with them did not route (above).
  Listed pending;
- placed cells: 95,849 (87,592 at synthesis) against the plan's budget of
  95,000; listed pending.
- hold left for the top: the plan keeps 5 ps of hold inside the block for
  flat timing at the top; the hold rounds mend endpoints under 3 ps only,
  and the run of 2cf6a9c ends at +3.1 ps at FF.

RTL freeze: the RTL is frozen at commit 5a46687, the read engine fix. At 48%
starting utilization its scan netlist gave a core of 253.044 x 168.750 um
(die 257.364 x 173.070 um, 1.5:1, long edges north and south). The floorplan
holds that outline as fixed, and the sign-off configuration holds it as
goals. Any later RTL change needs a reason from a report, a review or a
failing test, written in its commit. Two have been made since. The landing
register registers the landing of L2 read returns, so that the converters'
busy inputs are flops, for the setup paths from the track queue to the L2
port's credits (runs, Landing register; review rows R18 to R20). The
core-reset mend keeps intake closed after a core reset until a
surface-table load (review rows R21 to R24). The sign-off runs of 088cd77
and 2cf6a9c hold both.

The table gives the sign-off command's figures, or the named own script's,
for four runs: the release run of fbb9422 from a clean checkout (runs,
Release run), the sign-off run of 0417760 resumed from its route stage
(runs, Constraints on parasitics and a second ECO round), and the runs of
088cd77 and 2cf6a9c from the ECO stage on (runs, Routed block kept in the
ECO stage). Earlier runs' figures are in runs/README.rst and their
records.

| Target | Limit | Release run (fbb9422) | Sign-off run (0417760, resumed from the route stage) | Sign-off run (088cd77, from the ECO stage) | Sign-off run (2cf6a9c, from the ECO stage) |
| --- | --- | --- | --- | --- | --- |
| setup at SS, 5% OCV | 0 ps | -364.1 ps, 742 endpoints; -236.4 ps before the ECO stage; -164.7 ps at global route after repair | -230.7 ps, 232 endpoints, TNS -11.8 ns; -175.8 ps before the ECO stage; -60.2 ps at global route after repair | -14.6 ps, 10 endpoints, TNS -79.0 ps; -167.8 ps before the ECO stage; -7.8 ps at global route after repair (run of e960847) | -14.6 ps, 7 endpoints, TNS -72.2 ps; -167.8 ps before the ECO stage; -7.8 ps at global route after repair (run of e960847) |
| setup at TT and FF | 0 ps | -106.8 ps (7 endpoints) and +30.9 ps | met and met | met (+126.3 ps) and met (+170.2 ps) | met (+126.2 ps) and met (+171.3 ps) |
| output setup at SS | 0 ps | -77.1 ps on 32 outputs | met | met (+2.1 ps) | met (+2.0 ps) |
| hold at SS, TT and FF | 0 ps | -132.0, -139.3 and -144.0 ps (func and shift) | func: met at all three (+14.2 and +2.6 ps at SS and FF, final stage); shift: -21.8, -12.0 and -13.4 ps | func and shift: +20.8 and +8.8 ps at SS and TT, -0.6 ps at FF on 3 endpoints | func and shift: met at all three (+20.8, +10.1 and +3.1 ps) |
| port skew at port registers | 50 ps | 204 ps at SS on 43 registers | met at every corner | met at every corner (45.1 ps at SS) | met at every corner (45.0 ps at SS) |
| clock-pin slew at TT | 60 ps | 95.2 ps on 10 pins | met | 112.6 ps on 29 pins (staging bank 1 read registers) | 112.6 ps on 29 pins (staging bank 1 read registers) |
| slew and capacitance | Liberty | 2,149 slew and 33 capacitance misses at SS | 2,181 slew and 36 capacitance misses at SS | 4,570 slew and 202 capacitance misses at SS | 4,567 slew and 202 capacitance misses at SS |
| nets over a macro | none | none at global route and final (`make macro-crossings`) | none at global route and final (`make macro-crossings`) | none at final (`make macro-crossings`) | none at final (`make macro-crossings`) |
| hold cells | plan budget 2,000 | 2,343 after the tree, 902 more in the ECO stage | 2,335 after the tree, 246 more in the ECO stage | 2,359 delay cells in the final netlist, none added in the ECO stage | 2,376 delay cells in the final netlist, 17 of them added in the ECO stage |
| expand throughput | 8 cycles a tile | 8 | 8 | 8 | 8 |
| texture throughput | 10 cycles a tile | 10 | 10 | 10 | 10 |
| re-fit iteration | 10 + 8/LANES = 14 | 13; 11 at LANES 4, 10 at LANES 8 (`make lanes`) | 13 | 13 | 13 |
| placed cells | about 50,000; plan budget 95,000 | 97,158 (86,819 at synthesis), `make check-targets` | 96,454 against the plan's 95,000 (86,819 at synthesis) | 95,832 against the plan's 95,000 (87,592 at synthesis) | 95,849 against the plan's 95,000 (87,592 at synthesis) |
| SLVT share | at most 28% | 4.67%, `make check-targets` | 6.14%, `make check-targets` | 6.50%, `make check-targets` | 6.50%, `make check-targets` |
| starting utilization | 48% | 48.06% | 48.06% | 48.42% | 48.42% |
| outline | 1.5:1, long edges N and S | the same | the same | the same | the same |
| pass-through stage | one cycle, registers in the band | 536 of 536 in the band, +89.5 ps in, +319.9 ps out | 536 of 536 in the band, +163.5 ps in, +242.8 ps out | 536 of 536 in the band, +177.1 ps in, +197.6 ps out | 536 of 536 in the band, +177.2 ps in, +197.5 ps out |
| exceptions on register-file paths | none | none | none | none | none |
| routing layers | signals M2 to M7, M8 and M9 power | signals on M2 to M7 only | signals on M2 to M7 only | signals on M2 to M7 only | signals on M2 to M7 only |
| routing | no marker | 0 markers | 0 markers | 0 markers | 0 markers |
| DRC and LVS | no class of error beyond a stock block's | DRC clean beyond the 64,352 stock markers, LVS clean | DRC clean beyond the 59,945 stock markers of the windows run, LVS clean | DRC clean beyond the 62,199 stock markers of the windows run, LVS clean | DRC clean beyond the 62,203 stock markers of the windows run, LVS clean |
| static IR drop | 3% a rail | 1.77% (12.4 mV, VSS) and 0.81% (VDD) at 62.8 mW | 1.19% (8.3 mV, VSS) and 0.80% (VDD) at 62.8 mW | 1.02% (7.1 mV, VDD) and 0.87% (VSS) at 63.7 mW | 1.02% (7.1 mV, VDD) and 0.87% (VSS) at 63.7 mW |
| RTL line and branch coverage | 90% | 100% and 100% | 100% and 100% | 100% and 100% | 100% and 100% |
| mutants caught | 85% of 30, 70% of 20 | 96.7% (one proved equivalent), 90% | 96.7%, 90% | 96.7%, 95% | 96.7%, 95% |
| netlist against RTL (`rtl`) | proved | proved equal | proved equal | proved equal | proved equal |
| scan shift, every chain | passes | 8 of 8 chains | 8 of 8 chains | 8 of 8 chains | 8 of 8 chains |
| no control output unknown after reset | none | none (`make xcheck`) | none (`make xcheck`) | none (`make xcheck`) | none (`make xcheck`) |

The block is flat, so flat timing across a hierarchy does not apply.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog, one module per file; top `depth_convert` |
| tb/ | self-checking top-level testbench, its L2 slice model, the four-state reset check |
| model/ | Python reference model, its unit tests and the case generator |
| tests/cases/ | bench cases written by `model/gen_cases.py` |
| constraints/ | SDC for the `func` and `shift` modes |
| flow/ | Tcl flow: setup, synthesis, scan, floorplan and fences, power grid, placement, clock tree, routing, ECO, final stage, views, checks |
| scripts/ | GDS writer, layout picture, floorplan check, macro-crossing count, bench runs at other lane counts, scan shift simulation, reset check, target and view summaries, path and verdict excerpts for runs/ |
| signoff/ | sign-off configuration, the specification's limits, pending list |
| doc/ | plan (the specification), interface, review table, integration notes |
| runs/ | table of runs and a record of each |

## Tools

The project needs the installed `signoff` command, which is its sign-off:
only SIGNOFF PASS counts as signed off. It also uses Yosys (with read_slang),
OpenROAD, Verilator, Icarus Verilog 13 (the four-state check; Icarus 12 can't
elaborate the fit core), KLayout and Python 3 with pytest, and the ASAP7
platform of OpenROAD-flow-scripts under `$FLOW_HOME/platforms/asap7`.

## Commands

The test command, which CI runs, is:

    bash .ci/run

It installs pytest and runs `make ci`: the model's unit tests, `signoff run
--only lock,design,bench,coverage,mutants` (coverage must reach 90% of lines
and branches), `make lanes` and `make reset-sweep`, the flow through global
placement with its checks (`make ci-place`), and `signoff run --early` on the
placed database. It takes about 15 minutes (948 s at a1f8df9).

`make lanes` builds the testbench at LANES 4 and 8 and runs the sign-off runs
and six more seeds at each, on the RTL alone, in two to three minutes at 4
threads. `make reset-sweep` runs `reset_load_core`, `reset_load_axi`,
`reset_load_both`, `reset_random` and `reset_intake` on the RTL in about
100 s.

`make signoff` rebuilds everything from a clean checkout to GDS and runs
`signoff run signoff/depth_convert.toml` beside the own scripts. From an
empty build folder it took 2 h 59 min at 8 threads on the release run; the
run of e960847 reached the end of its route stage in 1 h 48 min (synthesis
to global route 54 minutes, the route stage 54 minutes). From the ECO stage
on, the run of 088cd77 took 57 minutes: the ECO stage 30, the final stage
and GDS 3, the own scripts and sign-off 23. Detailed routing peaks at about
21 GB. The own scripts are `make
scan-sim` (every chain shifted in Verilator on the final netlist), `make
xcheck` (no control output unknown after reset, in Icarus), `make
check-targets` (SLVT share, utilization and outline, placed cells, pass
stage, exceptions on register-file paths, routing layers, clock arrivals,
skew, SRAM lead and clock-tree slew, one session per mode and corner), `make
views` (every view read back against the final database) and `make
macro-crossings` on the final database. It fails unless the command says
SIGNOFF PASS and every script passes. `make scan-sim-broken` shows that a
cut scan input and a tied scan enable both fail the simulation, and `make
check-views-broken` that a moved LEF pin and scaled Liberty arcs fail the
view check. `make macro-crossings CROSSINGS_DB=...` counts the nets over the
macros on any placed, globally routed or routed database.

Stages: `make synth`, `floorplan`, `pdn`, `global`, `place`, `cts`,
`groute`, `route`, `eco`, `final`, `gds`, `views`, `final-picture`. Each stage
depends on the content of its scripts, not their dates, so a new checkout
over an old build folder redoes only what changed. `NUM_CORES` (default 8)
pins the thread count; two runs at 8 threads came out close but not equal (see Known weaknesses). Results go to build/.

## Known weaknesses

- The ECO stage's sizing and hold rounds route the changed nets among the
  kept wires. The router can stop with DRT-1231 on a pin that the round
  did not touch, on a scan-enable pin for example. Each retry makes the
  round again from its start with those pins' nets routed anew (10 to 15
  minutes an attempt);
  after four attempts the stage fails. Each attempt appends its section
  to the stage's change report, so a retried round is listed more than
  once there. The sizing rounds add no buffer (RSZ-0074 on the saved
  guides), so a path that needs one keeps its miss. The hold rounds time a
  delay cell only on the next round's extraction, and TT is not timed in
  the flow: the scan-enable margin of 10 ps covered TT on trial H (runs,
  Hold from scan_en after the route), and the endpoint margin is 3 ps.

- The design is about twice the requirements' estimate of 50,000 cells
  (86,819 cells at synthesis at LANES 2, the minimum, by the sign-off count); lanes, the sequencer and the
  L2 port exceed their estimates. The plan corrects the size to the frozen
  netlist and a budget for added cells, and nothing is padded or cut.
- Global routing over the macro row does not converge at the placer's
  0.25 adjustment on every layer: the router's Steiner trees put the trunks
  of nets between the channels and the sequencer over the blocked macros
  (runs, Second floorplan). It routes at 0.25 on M2 to M4 and 0.10 on M5 to
  M7, stops after 30 congestion iterations and hands any remainder to
  detailed routing; on the fourth pass none was left after about 20. On
  the third pass's tree the same setting moved clock wires onto longer
  detours and made hold about 100 ps worse than at 0.10 (runs, Routing
  convergence).
- Nets between the sequencer and the bank wrappers, and between the two
  channels, must run north through the channel mouths and back down, about
  50 um more than their half-perimeter. Splitting such nets by zone with
  buffers on the row top did not reduce the slew misses at global route
  (runs, Nets between the zones).
- The ECO stage keeps the routed block's wires and repairs only by Vt
  swaps, sizing and delay cells for hold, so
  a slew or capacitance miss that needs a repeater stays. On the run of 088cd77, 4,570 pins missed
  the slew limit at SS, up to 1.5 ns. They sit on long nets from the
  channels to the logic north of the macro row: repair buffers driving
  500 um of wire, and x1 scan flops of staging bank 1 in channel C1 driving
  loads about 90 um north over 340 to 380 um of wire (runs, Routed block
  kept in the ECO stage). Slew is repaired on placement estimates before
  global routing, and those underestimate the routed wire of these nets. Repair with
  buffers and a new route of every signal net (`ECO_REROUTE=1`) undid its
  own repair on every run that used it, because the new wires differ from
  those the repair was timed on. On the run of e960847 that global route
  overflowed on 636 tracks, against 4 at the global-route stage. The
  detailed route ended at 47 markers, and SS setup was -1,406.4 ps. Routing
  only the changed nets among the kept wires either stopped with DRT-1231
  or sent the changed nets on detours (runs, Sign-off run with the clock
  wires kept, trial D; ECO route in the kept guides; Vt swap after routing,
  trial G2).
- Stronger drivers for long nets do not route yet. The register drive
  and drive passes of runs/trials/drive_passes.diff (2,437 flops to
  SDFHx2 or SDFHx3 and 727 logic cells to stronger members of their
  families, no cell added) left the placed density and the global route
  as they were (no overflow), but the route stage's detailed route fell
  only slowly (4,170 markers after 12 iterations, 5,602 after six, when it was stopped; the run of 23e913a stood at 63 after six and 0 after 12); the same floorplan and tree
  without them routed to zero markers after 12 iterations. Where the
  markers lie was not read. An uncapped drive pass in the ECO stage's
  sizing round left 1,071 nets whose route stood at 2,587 markers after
  ten iterations (runs, Soft keep-outs and register drive).
- The global router keeps a clock net on the clock layers (M4 to M7) only
  if the net drives no register, so leaf nets take the signal layers, and
  a leaf is short only if its buffer stands among its sinks. On the run of
  e960847 the hard mouth keep-outs made the tree builder set the channels'
  tree buffers at the foot of the row, and the leaves of staging bank 1's
  read clock ran about 70 um up channel C1 on M3 (112.6 ps of clock-pin
  slew at TT on the sign-off run of 2cf6a9c). HEAD's keep-outs are soft,
  and the floorplan check fails on a hard one. A trial that rerouted those
  leaves on the routed block with the signal layers set to M4 to M7
  (`runs/trials/eco_clock_leaves.diff`, on 2cf6a9c) left them on M2 and M3
  at 115.5 ps at SS (runs, Routed block kept in the ECO stage); the new
  layout no longer needs it.
- Up to 78f1fc9, the tree, global-route and final stages and
  `check-targets` read the SDC before their parasitics, so the port
  budgets of the core clock counted from a register that sign-off would
  not pick (38 ps later at SS in the ECO stage of 2ad924b). The ECO stage
  reads its extraction first since 78f1fc9, and every stage reads the SDC
  on its parasitics since 0417760: on the final database of the sign-off
  run of 78f1fc9 the final stage's report then gives sign-off's 236
  failing SS endpoints, where it gave 241. The sign-off runs of 78f1fc9
  and earlier were made with the old order in every stage before the ECO
  stage.
- The tree stage's split of long leaves (at least 8 flops over more than
  60 um) takes its limits from the one leaf that missed the clock-pin
  slew limit on the sign-off run of 78f1fc9, not from a derivation of
  slew against span; on the resumed sign-off run of 0417760 the clock-pin
  slew at TT was met. On the sign-off runs of 088cd77 and
  2cf6a9c it failed again, on the leaves of staging bank 1's read clock
  (above).
- A setup repair on the routed block that keeps the other wires (trial S)
  stopped in repair_timing with RSZ-0074 when the saved guides were
  loaded, and with a segmentation fault when they were not (runs, Hold
  from scan_en after the route). A slew repair there (trial E) halved the
  slew misses (2,260 to 1,107) and routed to six markers, but the new
  wires of a few changed nets, one repair buffer driving 127 fF, took SS
  setup to -1,111.9 ps (runs, Slew repair on the routed block).
- The route stage can end with markers that its own iterations do not
  clear (8 on the run of 6473c0f, on two nets routed straight along M4
  over the staging SRAMs S1 and S2; 34 after 60 iterations on the run of
  0417760). It stops after 20 iterations, and the ECO stage keeps its
  wires, so a marker left there reaches the final layout and fails
  sign-off's routing check. On the run of e960847 it ended at zero markers
  after 12 iterations.
- The lanes' longest paths (a partial round to the result match) move
  from run to run with placement, which is driven by routability alone: at
  global route after repair they stood at -60.2 ps on the run of 0417760,
  -142.3 ps on that of 48fcabb and -85.0 to -223.9 ps in the trials, with
  their cells spread over 100 um of the north-east fence. Comparisons at
  global route between runs with different placements carry that noise.
- The chain from the sequencer's track count to the L2 port's credits,
  through the staging write and the swizzle converter's start, is one
  cycle of logic across the die, and synthesis shares its gates with the
  plane-store write beside the plane store. Moving the landing state's
  registers did not cut it (runs, Landing state with the L2 port); an RTL
  change that decides the plane-store write apart from the return pop, or
  holds the landing in the return skid buffer while the converter reads
  the staging buffer, would, and needs the report that calls for it.
- The platform's layer values make the global-route estimate optimistic
  for this block: on the sign-off run of 537c2bd it saw 148 failing setup
  endpoints where the extraction of the routed block saw 1,164. The flow's
  own stage reports at global route are read on those values; the record
  Estimates fitted to the extraction gives the same figures on fitted
  ones.
- In a session that reads the guides from the database, the resizer's
  reroutes appear to route each net without the other nets' usage: a
  repair there took 6 minutes, where in the signal route's session it had
  not finished after 20, and its routes could take full tracks. The
  global-route stage repairs setup in such a session; with the 2,000 and
  more repeaters of the trials the detailed route started at twice the
  markers (runs, Estimates fitted to the extraction).
- The clock tree is balanced on placement estimates, and on global-route
  parasitics its arrivals grow by 7 to 159 ps, by region: the trunk
  wanders along the north edge of the macro row, and one leaf in the
  south-east drives the clock gates of staging bank 1 across the row
  (runs, Repair after global routing). Launch in the south-east then comes
  about 95 ps after capture in the north-west, which sets the worst setup
  paths, from the sequencer to the L2 port and the swizzle. On the fourth
  pass's final layout the gap was 40 to 70 ps on the worst paths, on the
  release run's about 80 ps.
- Hold is not repaired after global routing, because the resizer reroutes
  the whole grid after each hold buffer there; the tree and ECO stages
  repair it.
- The leaf split copies a leaf buffer whose sinks lie in two regions and
  feeds each copy from the leaf's input net. Two copies of leaf 3 lie 78 and
  96 um from the driver of that net (`clknet_4_0__leaf_clk_regs`), which so
  reaches across the block: 449 ps of slew at the copies' input on the
  fourth pass, 549 ps on the release run, 469 ps with the clock wires kept
  (routed 288 um for 98 um of distance). The free registers' copy clocks
  `u_port_reset.reset_out_n` 180 ps after the mean at SS, which sets the
  port skew miss, output setup and the worst hold at FF. The tree stage's
  placement estimate gives that net 60 ps. A trial that joined such groups
  to a near leaf or put their copy beside the driver gave a worse global
  route (runs, Release run, trial L); one that put a repeater halfway to
  every group of clock loads more than 55 um from its driver brought the
  net to 90 ps and the register to 73 ps after the mean, but made setup
  worse from global route on, since each repeater delays its branch
  against its siblings (runs, Sign-off run with the clock wires kept,
  trial F); repeating every load of such a net (trial G) was no better at
  global route. None was taken. The long route itself comes from the
  global route of the clock with the signal nets, whose congestion moved
  it; routed alone and first, as HEAD's global-route stage now does, the
  net takes 156.5 um (runs, Clock routed first, trial H).
- The north-west fence (43.5% at floorplan) keeps the highest pin density,
  and part of it along the north edge stays empty after placement.
- Two runs of the same stage scripts at 8 threads gave clock-tree databases
  that differ in two cells by up to 0.54 um, and global routes whose setup
  miss before repair differs by 75 ps. The release run repeated the fourth
  pass's tree and global-route figures exactly, and its detailed route came
  out close but not equal (49,096 markers after the initial route against
  49,369). Runs repeat closely, not exactly.
- Three mutants survive the bench on the sign-off runs up to the resumed
  run of 0417760; with the landing register, mutant 98 is no longer drawn
  and the track FIFO's flag is mutant 101 (runs, Landing register). Their
  arguments, from the RTL:
  - Mutant 19, the plane store's enable stuck at 1 in one half: the half
    then reads its read address in every cycle without a write. A read has
    no side effect, and the swizzle converter uses the read data only in
    the third cycle after its own read, in which both designs hold the data
    of that read; a write in the same cycle wins in both. It is equivalent
    at the ports.
  - Mutant 102 (101 with the landing register), the track FIFO's
    not-empty flag stuck at 1: the flag only
    gates the landing of a return beat, and the L2 returns only the beats of
    requests that the block made, each of which pushed a track first
    (interface, L2 rules). It differs only for a return beat that no request
    asked for, which the interface leaves undefined.
  - Mutant 98, a plane-store write on every landing beat: the extra writes
    go to the landing slot's own four plane-store words, which the slot's
    plane landing, always after its depth landing, writes again before the
    swizzle reads them; the swizzle does not read in a cycle with a write,
    so no data changes. What changes is timing: a T to X conversion also
    waits on other slots' depth landings. The bench's throughput cases do
    not see that; a bound on T to X throughput under concurrent landings
    would, and the specification gives none, so the mutant stands as a
    listed survivor.
- The landing register leaves the return pop decided from the track
  queue's head in the south-east and driving the return buffer in the
  north-west in the same cycle (review row R18; -258.1 ps on the sign-off
  run of 78f1fc9). With the landing decision now apart from the
  plane-store write, the track queue can join the north-west fence; that
  has not been run.
- The SRAM models are typical-only, so every SRAM timing figure and the
  Liberty views are estimates.
- The bench does not check counter wrap, which needs 2^32 completions, or
  data outputs while valid is low, which the interface leaves free (strobes
  aside).
