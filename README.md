# depth_convert

`depth_convert` is the depth-stencil format transition unit of a GPU memory
partition: on a resource barrier it converts 8x8 depth tiles between the
plane-encoded (P), expanded D24S8 Morton (X) and texture-readable (T) layouts,
and re-fits expanded tiles into up to four planes. It is one flat ASAP7 block
on a 1.0 GHz core clock with a 500 MHz AXI4-Lite register port, six SRAM
macros and a 536-bit pass-through register stage for the texture partition's
return bus. The chip has 16 instances, one per L2 slice.

![routed depth_convert](runs/routed.png)

The picture is the routed layout of the first full pass (runs, First full
pass to GDS and sign-off): the macro row along the south edge with its two
channels, the L2 pins on the west, the pass band and its register block on
the east. Fill and decap are left out. The second floorplan, with the row
from the west core edge and the fences, is in runs/floorplan_after.png
after placement; no routed picture of it exists yet, because its only pass
that reached detailed routing was stopped before the routed database was
written.

## Status

The block is **not signed off**, and release 1.0 has not been made: no
full pass of the second floorplan has reached `make signoff` yet.

- The first full pass (stage scripts of 7bdab58) went from the frozen RTL
  to GDS and through `make signoff` and ended SIGNOFF FAIL: nets that
  crossed the macro row set 2,706 setup misses at SS.
- The floorplan was rebuilt from the data flow and judged at placement, the
  clock tree and global route (runs, Second floorplan).
- The second full pass stopped in repair after global routing, which
  rerouted the whole grid after every repair buffer (runs, Second full pass;
  cause and fix in runs, Repair after global routing).
- The third full pass (0be75be, from a clean checkout at 8 threads) ran
  synthesis to global route and setup repair in 43 minutes and then
  detailed routing, which converged far more slowly than the first pass's
  and was stopped after 148 minutes with 787 markers (runs, Third full
  pass, stopped in detailed routing). Its ECO stage, extraction, GDS, views and
  `make signoff` did not run.

Every miss of the first pass stands in signoff/pending with its figure;
the third pass's figures at global route are beside them below.

Closed:

- the specification (doc/), the review table with the rows of the floorplan
  change, the reference model and its cases, the RTL, frozen at 5a46687, and
  the self-checking testbench with 100% line and branch coverage, short runs
  at LANES 4 and 8, reset sweeps across the crossing, and an argument for
  each of the three surviving mutants (Known weaknesses)
- the second floorplan: the macro row from the west core edge with two 20 um
  channels, L2 pins north of the row, clock, reset and scan pins on the east
  edge, a signal blockage on M5 to M7 over every macro, and six exclusive
  fences sized from each region's synthesized area; no signal net crosses a
  macro at global route, which converges with no overflow
- the clock tree built per region (leaves split at fence edges, tree cells
  in the fence of their sinks, SRAM taps about 60 ps early), and scan chains
  stitched again leaf by leaf after the tree, which cut the hold cells from
  7,591 to 2,410
- the global-route stage with its repair in 14 minutes: slew and capacitance on
  placement estimates before routing, setup on routed estimates after it
- the flow from synthesis to GDS, the hand-off views with their read-back
  check (a moved pin and scaled arcs are seen to fail it), and the own
  scripts that `make signoff` runs beside the command

Open:

- setup at global route: -181.2 ps at SS after repair against the goal of
  -50 ps, set by clock arrivals that move apart by region on routed
  parasitics (launch in the south-east about 66 to 95 ps after capture in
  the north-west) and by long paths between the sequencer and the L2 port;
- detailed routing of the second floorplan: it converges far more slowly
  than the first pass's (787 markers after fifteen iterations against 1),
  with 85% of the markers in the band from the macro row's north edge to
  the register file, most of them at the register file's read side and
  over the mouth of channel C1;
- hold after global route (SS -74.9 ps, FF -59.8 ps on routed estimates),
  left to the ECO stage, which has not yet run on this floorplan;
- every sign-off check of the second floorplan, and the release;
- the `rtl` check, the routing marker and the chain end, whose fixes are
  committed and wait for a full pass;
- the ECO stage (`make eco`, run by `make signoff`): on the first pass's
  routed database it repaired and routed the changed nets down to 3,991
  markers after the first optimization iteration, but it has not yet been
  seen to finish (runs, ECO stage);
- the cell count, 94,498 after the clock tree against the requirements'
  estimate of about 50,000 and the plan's budget of 96,000.

RTL freeze: the RTL is frozen at commit 5a46687, the read engine fix. At 48%
starting utilization its scan netlist gave a core of 253.044 x 168.750 um
(die 257.364 x 173.070 um, 1.5:1, long edges north and south). The floorplan
holds that outline as fixed, and the sign-off configuration holds it as
goals. Any later RTL change needs a reason from a report, a review or a
failing test, written in its commit.

Figures come from two runs. The first full pass ran the stage scripts of
7bdab58 to GDS and `make signoff` (runs, First full pass to GDS and
sign-off). The third full pass ran 0be75be from a clean checkout and
stopped in detailed routing, so its column holds the figures of the stage
named, on estimates (runs, Third full pass); figures of the clock tree are
the same as the second floorplan's in runs, Second floorplan.

| Target | Limit | First full pass (7bdab58) | Third full pass (0be75be), stage named |
|---|---|---|---|
| setup at SS, 5% OCV | 0 ps | -455.7 ps, 2,706 endpoints, extracted | -9.2 ps (5 endpoints) after the tree; -345.0 ps (949) at global route before repair, -181.2 ps (140) after |
| setup at TT and FF | 0 ps | -197.7 ps and -58.9 ps | FF +120.7 ps at global route |
| hold at SS and FF | 0 ps | -38.0 ps and -73.7 ps (func and shift) | +12.7 ps and -3.4 ps (10 endpoints) after the tree; -74.9 ps and -59.8 ps at global route, not repaired there |
| port skew at port registers | 50 ps | 96 to 97 ps on 2 staging read registers | not run (sign-off check on the routed block) |
| clock-pin slew at TT | 60 ps | 386.7 ps on 214 pins | not run (routed block) |
| slew and capacitance | Liberty | 1,441 slew and 3 capacitance misses at SS | not run (routed block) |
| nets over a macro | none | 1,586 at global route, routed 1.58 times their half-perimeter | 0 at global route of the second floorplan (d188c16, `make macro-crossings`); global route with no overflow |
| hold cells | plan budget 2,000 | 7,591 | 2,410 after the tree |
| expand throughput | 8 cycles a tile | 8.000, bench `workload` | RTL unchanged |
| texture throughput | 10 cycles a tile | 10.000, bench `workload` | RTL unchanged |
| re-fit iteration | 10 + 8/LANES = 14 | 13, bench `refit` | 11 at LANES 4, 10 at LANES 8 (`make lanes`) |
| placed cells | about 50,000; plan budget 96,000 | 106,495 (88,153 at synthesis) | 94,498 after the tree (86,825 at synthesis) |
| SLVT share | at most 28% | 2.60% | 2.4% after the tree |
| starting utilization | 48% | 48.00% | 48.06% at floorplan |
| outline | 1.5:1, long edges N and S | core 253.044 x 168.750 um, die 257.364 x 173.070 um | the same, fixed |
| pass-through stage | one cycle, registers in the band | 536 of 536 in the band, +101.4 ps in, +190.4 ps out | 563 cells in the pass fence at floorplan |
| exceptions on register-file paths | none | none | none (constraints unchanged) |
| routing layers | signals M2 to M7, M8 and M9 power | signals on M2 to M7 only | M2 to M7 at global and detailed route |
| routing | no marker | 1 marker (M4 spacing at the plane store) | 787 markers after 15 iterations, stopped (0be75be) |
| DRC and LVS | no class of error beyond a stock block's | DRC clean beyond the 54,857 stock markers, LVS clean | not run |
| static IR drop | 3% a rail | 1.34% (9.4 mV) at 64.7 mW, power and IR run of fe0ec97 on the first pass layout | not run |
| RTL line and branch coverage | 90% | 100% and 100% | 100% and 100% (CI run at 79841d9; RTL and bench unchanged since) |
| mutants caught | 85% of 30, 70% of 20 | 96.7%, 90% | 96.7%, 90% (CI run at 79841d9; RTL and bench unchanged since) |
| netlist against RTL (`rtl`) | proved | 12,543 registers differ | synthesis with -keepdc proves it alone; not run on a full pass |
| scan shift, every chain | passes | 7 of 8 chains; chain 3 ends on a first stage | not run |
| no control output unknown after reset | none | none | RTL unchanged |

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
| scripts/ | GDS writer, layout picture, floorplan check, macro-crossing count, bench runs at other lane counts, scan shift simulation, reset check, target and view summaries |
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
placed database. It takes about 17 minutes.

`make lanes` builds the testbench at LANES 4 and 8 and runs the sign-off runs
and six more seeds at each, on the RTL alone, in two to three minutes at 4
threads. `make reset-sweep` runs `reset_load_core`, `reset_load_axi`,
`reset_load_both` and `reset_random` on the RTL in about 80 s.

`make signoff` rebuilds everything from a clean checkout to GDS (about three
and a half hours at 8 threads on the first floorplan; on the second,
detailed routing alone ran more than two hours without converging) and runs `signoff run
signoff/depth_convert.toml` beside the own scripts: `make scan-sim` (every chain shifted in Verilator on the
final netlist), `make xcheck` (no control output unknown after reset, in
Icarus), `make check-targets` (SLVT share, utilization and outline, placed
cells, pass stage, exceptions on register-file paths, routing layers, clock
arrivals, skew, SRAM lead and clock-tree slew, one session per mode and
corner), `make views` (every view read back against the final database)
and `make macro-crossings` on the final database. It fails unless the command
says SIGNOFF PASS and every script passes. `make scan-sim-broken` shows that
a cut scan input and a tied scan enable both fail the simulation, and `make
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
  (86,825 at synthesis at LANES 2, the minimum); lanes, the sequencer and the
  L2 port exceed their estimates. The plan corrects the size to the frozen
  netlist and a budget for added cells, and nothing is padded or cut.
- Global routing over the macro row converges only at a 0.10 layer
  adjustment. At the placer's 0.25 the router's Steiner trees put the trunks
  of nets between the channels and the sequencer over the blocked macros,
  and the overflow stalled (runs, Second floorplan).
- Nets between the sequencer and the bank wrappers, and between the two
  channels, must run north through the channel mouths and back down, about
  50 um more than their half-perimeter.
- The ECO stage re-runs the detailed router on the whole block, which takes
  as much memory as the route stage (about 21 GB at 8 threads).
- The clock tree is balanced on placement estimates, and on global-route
  parasitics its arrivals grow by 7 to 159 ps, by region: the trunk
  wanders along the north edge of the macro row, and one leaf in the
  south-east drives the clock gates of staging bank 1 across the row
  (runs, Repair after global routing). Launch in the south-east then comes
  about 95 ps after capture in the north-west, which sets the worst setup
  paths, from the sequencer to the L2 port and the swizzle.
- Hold is not repaired after global routing, because the resizer reroutes
  the whole grid after each hold buffer there; the tree and ECO stages
  repair it.
- Detailed routing of the second floorplan converges slowly: the register
  file's read side in the north-east fence and the expand converter over
  channel C1's mouth pack more wires than the detailed router can connect,
  at the global router's 0.10 layer adjustment (runs, Third full pass).
- Two runs of the same stage scripts at 8 threads gave clock-tree databases
  that differ in two cells by up to 0.54 um, and global routes whose setup
  miss before repair differs by 75 ps. Runs repeat closely, not exactly.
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
