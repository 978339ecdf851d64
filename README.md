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
the east. Fill and decap are left out. The second floorplan after placement,
with the row moved to the west edge and the fences, is in
runs/floorplan_after.png; it has not been routed yet.

## Status

The block is **not signed off**. The first full pass (stage scripts of
7bdab58) went from the frozen RTL to GDS and through `make signoff` and ended
SIGNOFF FAIL: nets that crossed the macro row set 2,706 setup misses at SS.
The floorplan was then rebuilt from the data flow and judged at placement,
the clock tree and global route (runs, Second floorplan). A second full pass
with it was started from a clean checkout and stopped in the repair after
global routing, which legalizes the whole block after every few repair
buffers and had not finished after 110 minutes (runs, Second full pass). No
sign-off run of the second floorplan exists yet. Every miss stands in
signoff/pending with its figure.

Closed:

- the specification (doc/), the review table with the rows of the floorplan
  change, the reference model and its cases, the RTL, frozen at 5a46687, and
  the self-checking testbench with 100% line and branch coverage, short runs
  at LANES 4 and 8 and reset sweeps across the crossing
- the second floorplan: the macro row from the west core edge with two 20 um
  channels, L2 pins north of the row, clock, reset and scan pins on the east
  edge, a signal blockage on M5 to M7 over every macro, and six exclusive
  fences sized from each region's synthesized area; no signal net crosses a
  macro at global route, which converged with no overflow
- the clock tree built per region (leaves split at fence edges, tree cells
  in the fence of their sinks, SRAM taps about 60 ps early), and scan chains
  stitched again leaf by leaf after the tree, which cut the hold cells from
  7,591 to about 2,400
- the flow from synthesis to GDS, the hand-off views with their read-back
  check (a moved pin and scaled arcs are seen to fail it), and the own
  scripts that `make signoff` runs beside the command

Open:

- every sign-off check of the second floorplan after global route: repair
  on global-route parasitics must finish first (see the table and
  signoff/pending);
- the `rtl` check, the routing marker and the chain end, whose fixes are
  committed and wait for a full pass;
- the ECO stage (`make eco`, run by `make signoff`): on the first pass's
  routed database it repaired and routed the changed nets down to 3,991
  markers after the first optimization iteration, but it has not yet been
  seen to finish (runs, ECO stage);
- the cell count, 94,500 after the clock tree against the requirements'
  estimate of about 50,000 and the plan's budget of 96,000.

RTL freeze: the RTL is frozen at commit 5a46687, the read engine fix. At 48%
starting utilization its scan netlist gave a core of 253.044 x 168.750 um
(die 257.364 x 173.070 um, 1.5:1, long edges north and south). The floorplan
holds that outline as fixed, and the sign-off configuration holds it as
goals. Any later RTL change needs a reason from a report, a review or a
failing test, written in its commit.

Figures come from two runs. The first full pass ran the stage scripts of
7bdab58 to GDS and `make signoff` (runs, First full pass to GDS and
sign-off). The second pass runs the second floorplan; it reached global
route with repair in this checkout's commit history (d188c16 to 79841d9)
and did not reach detailed routing, so its column holds figures of the
stage named, on estimates (runs, Second floorplan, and Second full pass).

| Target | Limit | First full pass (7bdab58) | Second floorplan |
|---|---|---|---|
| setup at SS, 5% OCV | 0 ps | -455.7 ps, 2,706 endpoints, extracted | -9.2 ps, 5 endpoints, clock tree (d188c16); -346.4 ps at global route before repair |
| setup at TT and FF | 0 ps | -197.7 ps and -58.9 ps | FF +170.5 ps, clock tree (d188c16) |
| hold at SS and FF | 0 ps | -38.0 ps and -73.7 ps (func and shift) | +12.7 ps and -3.4 ps (10 endpoints), clock tree (d188c16) |
| port skew at port registers | 50 ps | 96 to 97 ps on 2 staging read registers | not measured before routing |
| clock-pin slew at TT | 60 ps | 386.7 ps on 214 pins | not measured before routing |
| slew and capacitance | Liberty | 1,441 slew and 3 capacitance misses at SS | not measured before routing |
| nets over a macro | none | 1,586 at global route, routed 1.58 times their half-perimeter | 0 overflow at global route with signals blocked over the macros (d188c16) |
| hold cells | plan budget 2,000 | 7,591 | 2,410, clock tree (d188c16) |
| expand throughput | 8 cycles a tile | 8.000, bench `workload` | RTL unchanged |
| texture throughput | 10 cycles a tile | 10.000, bench `workload` | RTL unchanged |
| re-fit iteration | 10 + 8/LANES = 14 | 13, bench `refit` | 11 at LANES 4, 10 at LANES 8 (`make lanes`) |
| placed cells | about 50,000; plan budget 96,000 | 106,495 (88,153 at synthesis) | 94,498 after the clock tree (86,825 at synthesis) (d188c16) |
| SLVT share | at most 28% | 2.60% | 2.4% after the clock tree (d188c16) |
| starting utilization | 48% | 48.00% | 48.06% at floorplan (d188c16) |
| outline | 1.5:1, long edges N and S | core 253.044 x 168.750 um, die 257.364 x 173.070 um | the same, fixed |
| pass-through stage | one cycle, registers in the band | 536 of 536 in the band, +101.4 ps in, +190.4 ps out | 563 cells in the pass fence at floorplan (d188c16) |
| exceptions on register-file paths | none | none | none (constraints unchanged) |
| routing layers | signals M2 to M7, M8 and M9 power | signals on M2 to M7 only | M2 to M7 at global route (d188c16) |
| routing | no marker | 1 marker (M4 spacing at the plane store) | not routed |
| DRC and LVS | no class of error beyond a stock block's | DRC clean beyond the 54,857 stock markers, LVS clean | not routed |
| static IR drop | 3% a rail | 1.34% (9.4 mV) at 64.7 mW, power and IR run of fe0ec97 on the first pass layout | not routed |
| RTL line and branch coverage | 90% | 100% and 100% | 100% and 100% (CI run at 79841d9) |
| mutants caught | 85% of 30, 70% of 20 | 96.7%, 90% | 96.7%, 90% (CI run at 79841d9) |
| netlist against RTL (`rtl`) | proved | 12,543 registers differ | synthesis with -keepdc proves it alone; not run on a full pass |
| scan shift, every chain | passes | 7 of 8 chains; chain 3 ends on a first stage | not run before routing |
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
and a half hours at 8 threads) and runs `signoff run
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
pins the thread count, so runs repeat exactly. Results go to build/.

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
