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

**Release 1.0** is commit b23f704. The block is **not signed
off**: its release run gave SIGNOFF FAIL, and timing, clocks, slew and
capacitance stand open. After it, the ECO stage keeps the clock wires when
it routes the block again (537c2bd). An uninterrupted `make signoff
NUM_CORES=8 SIGNOFF_FLAGS=--record` of 537c2bd from a clean checkout with
an empty HOME (3 h 13 min; runs, Sign-off run with the clock wires kept)
gave **SIGNOFF FAIL depth_convert (not signed off): 24 passed; failed:
slack; open: clocks, electrical**, failing only on two pending rows (hold
at SS and TT in func) that no longer had a miss under them. It is not a
release; its figures are in the table's last column, runs/signoff.csv is
its record, and the pending list is renewed to its misses: with it,
`signoff run` on the same build folder gives **SIGNOFF OPEN** (25 passed;
open: slack, clocks, electrical). Every own script passed but
`check-targets` (placed cells).

After that run, trials on its databases. HEAD's flow is 537c2bd's but for
the global-route stage, which now routes the clock nets first (trial H
below, checked as a stage by trial J), and comments in flow/eco.tcl; no
sign-off run has run HEAD's flow yet:

- Three ways for the ECO stage to keep the routes that its repair was
  timed on (runs, ECO route in the kept guides): routing the changed nets
  around the kept wires sent them on detours (SS setup -591.1 ps after the
  route); routing them as if alone in the kept guides of the other nets
  left a detailed route that did not converge (42,869 markers after three
  iterations); critical nets first in the global route changed nothing.
  Two `make signoff` runs of the first two changes were stopped in their
  route stages once the trials had shown this.
- The clock nets routed alone, globally and in detail, before the signal
  nets (runs, Clock routed first, trial H): the feed of leaf 3 routes in
  156.5 um instead of 287.7 um, and at global route after repair SS setup
  is -63.1 ps (against -164.7 ps on the sign-off run) and FF hold -16.2
  ps (against -97.6 ps). The global-route stage now does this. The
  trial's detailed route was stopped at 54 markers after ten iterations,
  unfinished and not timed.

Release 1.0 rests on one uninterrupted `make signoff NUM_CORES=8
SIGNOFF_FLAGS=--record` of fbb9422 from a clean checkout with an empty
HOME (2 h 59 min; runs, Release run). The commits from fbb9422 to the
release commit change records, documents, runs/signoff.csv (written by that
run) and the pending list only; the flow, RTL, constraints and sign-off
configuration of release 1.0 are those of fbb9422. The hand-off views are that run's, built by its `make signoff`
from its final database.

- The run's verdict: **SIGNOFF FAIL depth_convert (not signed off): 24
  passed; failed: slack, record; open: clocks, electrical**. Every own
  script passed but `check-targets` (placed cells 97,158 against the plan's
  96,000). `slack` failed on setup at TT, which had no pending row, and
  `record` on the pending row that the run's own `--record` had made
  stale. With the pending list renewed to this run's misses, `signoff run`
  on the same build folder gives **SIGNOFF OPEN** (26 passed; open:
  slack, clocks, electrical), so every miss is listed with its cause.
- Closed in this run: detailed routing of the block and of its ECO stage
  to zero markers, DRC clean beyond the 64,352 stock markers, LVS clean,
  the netlist proved equal to the RTL, gate-level simulation, scan shift on
  all 8 chains, no net over a macro, IR drop 1.77% (VSS) and 0.81% (VDD),
  power 62.8 mW at TT, coverage 100% and 100%, mutants 96.7% and 90%, the
  views read back.
- The ECO stage now routes the repaired block again from the start and
  finishes (47 minutes of detailed routing to zero markers, where routing
  only the changed nets had 2,396 markers after twelve iterations). But the
  new route undoes most of the repair that was made on the old wires: SS
  setup went from -236.4 ps before the stage to -45.3 ps on estimates and
  -364.1 ps after the new route; hold from -105.0 ps to +5.0 ps and back
  to -144.0 ps at FF; slew misses fell from 4,936 to 2,149 at SS.

Closed:

- the specification (doc/), the review table with the rows of the floorplan
  change, the reference model and its cases, the RTL, frozen at 5a46687, and
  the self-checking testbench with 100% line and branch coverage, short runs
  at LANES 4 and 8, reset sweeps across the crossing, and an argument for
  each surviving mutant (Known weaknesses)
- the second floorplan: the macro row from the west core edge with two 20 um
  channels, L2 pins north of the row, clock, reset and scan pins on the east
  edge, a signal blockage on M5 to M7 over every macro, and six exclusive
  fences, the north-west and north-east ones near 43% at floorplan; no
  signal net crosses a macro at global route or in the final layout
- detailed routing of the second floorplan and of the ECO stage: zero
  markers, DRC clean beyond the stock markers and LVS clean in sign-off
- the netlist proved equal to the RTL in sign-off (synthesis with -keepdc),
  and scan shift passing on all 8 chains, none ending on a synchronizer's
  first stage
- the clock tree built per region, scan chains stitched again leaf by leaf
  after the tree (2,343 hold cells after the tree, from 7,591)
- the flow from synthesis to GDS in one `make signoff`, with the hand-off
  views and their read-back check (a moved pin and scaled arcs are seen to
  fail it), the integration notes, and release 1.0

Open, with the figures of the sign-off run of 537c2bd (best routed figure
where it differs):

- setup at SS: -288.6 ps on 469 endpoints (best routed -236.4 ps, the
  same run before its ECO stage); the sequencer's track counter in the
  south-east, launched at 481 ps, through 19 gates to the L2 port's
  credits, captured at 410 ps; the failing paths hold 7 to 28 cells, the
  deepest from the sequencer to the north-west and the staging registers,
  and the largest groups run from the staging registers to the L2 port
  (97 endpoints) and within lane 1 (109); at TT
  -23.0 ps on 1 endpoint; FF passes;
- output setup at SS: -49.0 ps on 14 outputs, from
  `u_port_reset.reset_out_n` to `l2_req_valid`;
- hold: met in func at SS and TT; -20.4 ps at FF (9 endpoints: `rst_n` to
  `u_port_reset.reset_out_n`, and the swizzle's token hops at -13.9 ps);
  in shift -8.3, -4.8 and -20.4 ps at SS, TT and FF (`scan_en` to the pass
  registers);
- port skew of clk: 173 ps at SS against 50, on `u_port_reset.reset_out_n`;
  clock-pin slew at TT: 91.2 ps against 60 on 10 pins; clk skew 282.6 ps at
  SS: the net that feeds leaf 3 and its copies (`clknet_4_0__leaf_clk_regs`)
  runs 288 um and has 469 ps of slew; every clock net with more than 80 ps
  of slew has loads 68 to 110 um from its driver. Repeaters for such loads
  (trial F) cut that net to 90 ps and the port register's lateness from 180
  to 73 ps, but made setup worse and were not taken;
- slew and capacitance: 2,006 and 39 pins at SS;
- placed cells: 97,158 against the plan's budget of 96,000;
- setup at global route: -164.7 ps after repair against the goal of
  -50 ps (-63.1 ps with the clock routed first, trials H and J, which
  HEAD's global-route stage does; not yet through a sign-off run).
- HEAD's flow has not been through `make signoff`; the next sign-off run
  (about 3 h 15 min at 8 threads) gives its figures.

RTL freeze: the RTL is frozen at commit 5a46687, the read engine fix. At 48%
starting utilization its scan netlist gave a core of 253.044 x 168.750 um
(die 257.364 x 173.070 um, 1.5:1, long edges north and south). The floorplan
holds that outline as fixed, and the sign-off configuration holds it as
goals. Any later RTL change needs a reason from a report, a review or a
failing test, written in its commit.

Figures come from three runs. The first full pass ran the stage scripts of
7bdab58 to GDS and `make signoff` (runs, First full pass to GDS and
sign-off). The release run ran fbb9422 from a clean checkout (runs,
Release run), and the sign-off run of 537c2bd, whose flow is HEAD's but
for the global-route stage's clock route and comments, did the same
(runs, Sign-off run with the clock wires kept); their columns hold the
sign-off command's figures, or the named own script's.

| Target | Limit | First full pass (7bdab58) | Release run (fbb9422) | Sign-off run (537c2bd) |
|---|---|---|---|---|
| setup at SS, 5% OCV | 0 ps | -455.7 ps, 2,706 endpoints | -364.1 ps, 742 endpoints; -236.4 ps before the ECO stage; -164.7 ps at global route after repair | -288.6 ps, 469 endpoints; -236.4 ps before the ECO stage; -164.7 ps at global route after repair |
| setup at TT and FF | 0 ps | -197.7 ps and -58.9 ps | -106.8 ps (7 endpoints) and +30.9 ps | -23.0 ps (1 endpoint) and met |
| output setup at SS | 0 ps | met | -77.1 ps on 32 outputs | -49.0 ps on 14 outputs |
| hold at SS, TT and FF | 0 ps | -38.0, -56.8 and -73.7 ps (func and shift) | -132.0, -139.3 and -144.0 ps (func and shift) | func: met, met and -20.4 ps; shift: -8.3, -4.8 and -20.4 ps |
| port skew at port registers | 50 ps | 96 to 97 ps on 2 staging read registers | 204 ps at SS on 43 registers | 173 ps at SS on 8 registers |
| clock-pin slew at TT | 60 ps | 386.7 ps on 214 pins | 95.2 ps on 10 pins | 91.2 ps on 10 pins |
| slew and capacitance | Liberty | 1,441 slew and 3 capacitance misses at SS | 2,149 slew and 33 capacitance misses at SS | 2,006 slew and 39 capacitance misses at SS |
| nets over a macro | none | 1,586, routed 1.58 times their half-perimeter | none at global route and final (`make macro-crossings`) | none at global route and final (`make macro-crossings`) |
| hold cells | plan budget 2,000 | 7,591 | 2,343 after the tree, 902 more in the ECO stage | 2,343 after the tree, 902 more in the ECO stage |
| expand throughput | 8 cycles a tile | 8.000, bench `workload` | 8 | 8 |
| texture throughput | 10 cycles a tile | 10.000, bench `workload` | 10 | 10 |
| re-fit iteration | 10 + 8/LANES = 14 | 13, bench `refit` | 13; 11 at LANES 4, 10 at LANES 8 (`make lanes`) | 13 |
| placed cells | about 50,000; plan budget 96,000 | 106,495 (88,153 at synthesis) | 97,158 (86,819 at synthesis), `make check-targets` | 97,158 (86,819 at synthesis), `make check-targets` |
| SLVT share | at most 28% | 2.60% | 4.67%, `make check-targets` | 4.67%, `make check-targets` |
| starting utilization | 48% | 48.00% | 48.06% | 48.06% |
| outline | 1.5:1, long edges N and S | core 253.044 x 168.750 um, die 257.364 x 173.070 um | the same | the same |
| pass-through stage | one cycle, registers in the band | 536 of 536 in the band, +101.4 ps in, +190.4 ps out | 536 of 536 in the band, +89.5 ps in, +319.9 ps out | 536 of 536 in the band, +112.2 ps in, +290.5 ps out |
| exceptions on register-file paths | none | none | none | none |
| routing layers | signals M2 to M7, M8 and M9 power | signals on M2 to M7 only | signals on M2 to M7 only | signals on M2 to M7 only |
| routing | no marker | 1 marker (M4 spacing at the plane store) | 0 markers | 0 markers |
| DRC and LVS | no class of error beyond a stock block's | DRC clean beyond the 54,857 stock markers, LVS clean | DRC clean beyond the 64,352 stock markers, LVS clean | DRC clean beyond the 60,060 stock markers of the windows run, LVS clean |
| static IR drop | 3% a rail | 1.34% (9.4 mV) at 64.7 mW | 1.77% (12.4 mV, VSS) and 0.81% (VDD) at 62.8 mW | 1.46% (10.2 mV, VSS) and 0.81% (VDD) at 62.7 mW |
| RTL line and branch coverage | 90% | 100% and 100% | 100% and 100% | 100% and 100% |
| mutants caught | 85% of 30, 70% of 20 | 96.7%, 90% | 96.7% (one proved equivalent), 90% | 96.7%, 90% |
| netlist against RTL (`rtl`) | proved | 12,543 registers differ | proved equal | proved equal |
| scan shift, every chain | passes | 7 of 8 chains; chain 3 ends on a first stage | 8 of 8 chains | 8 of 8 chains |
| no control output unknown after reset | none | none | none (`make xcheck`) | none (`make xcheck`) |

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
placed database. It takes about 14 minutes (856 s at d7fe139).

`make lanes` builds the testbench at LANES 4 and 8 and runs the sign-off runs
and six more seeds at each, on the RTL alone, in two to three minutes at 4
threads. `make reset-sweep` runs `reset_load_core`, `reset_load_axi`,
`reset_load_both` and `reset_random` on the RTL in about 80 s.

`make signoff` rebuilds everything from a clean checkout to GDS and runs
`signoff run signoff/depth_convert.toml` beside the own scripts: 2 h 59 min
at 8 threads on the release run (synthesis to a routed database 81 minutes,
the ECO stage 65 minutes, the final stage, GDS and sign-off 33 minutes),
3 h 13 min on the sign-off run of 537c2bd, about 21 GB at its peak in
detailed routing. The own scripts are `make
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
  50 um more than their half-perimeter.
- The ECO stage repairs on the routed block's extraction and then routes
  the whole block again from the start, about 65 minutes and 21 GB at 8
  threads. Routing only the changed nets among the kept wires did not
  converge on the fourth pass (runs, Fourth full pass). In the release run
  the clock nets were routed again too, and the new route runs differently
  from the one the repair was made on: setup fell from -45.3 ps on
  estimates to -364.1 ps and hold from +5.0 ps to -144.0 ps after it, while
  slew misses halved (runs, Release run). With the clock wires kept, as the
  stage now does, the same repair came out at -288.6 ps of setup and
  -13.9 ps of hold (trial C, and the sign-off run of 537c2bd figure for
  figure); setup still falls because the signal route differs. Keeping the
  unchanged signal wires as well stopped the detailed router in its second
  iteration with DRT-1231, a pin of a kept net without an access point
  (runs, Sign-off run with the clock wires kept, trial D). Keeping the
  unchanged nets' saved guides failed in two other ways: a global route of
  the changed nets around the kept wires sent them on detours, and one
  that routed them as if alone left a detailed route that did not converge
  (runs, ECO route in the kept guides). Most of its
  added cells are
  slew buffers (1,220 of 2,124), because slew is repaired on placement
  estimates before global routing, and those underestimate the routed wire
  of the long nets: on the fourth pass 12 slew misses on estimates became
  4,936 on extraction, mostly nets of 60 to 150 um driven by x1 flops and
  buffers.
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
- Three mutants survive the bench. Their arguments, from the RTL:
  - Mutant 19, the plane store's enable stuck at 1 in one half: the half
    then reads its read address in every cycle without a write. A read has
    no side effect, and the swizzle converter uses the read data only in
    the third cycle after its own read, in which both designs hold the data
    of that read; a write in the same cycle wins in both. It is equivalent
    at the ports.
  - Mutant 102, the track FIFO's not-empty flag stuck at 1: the flag only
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
- The SRAM models are typical-only, so every SRAM timing figure and the
  Liberty views are estimates.
- The bench does not check counter wrap, which needs 2^32 completions, or
  data outputs while valid is low, which the interface leaves free (strobes
  aside).
