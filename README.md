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
the east. Fill and decap are left out.

## Status

The block is **not signed off**. One full pass has gone from the frozen RTL
to GDS and through `make signoff` in both modes at SS, TT and FF; the
command's verdict was SIGNOFF FAIL. Every miss stands in signoff/pending with
its figure.

Closed: the specification (doc/), the review table, the reference model and
its cases, the RTL, frozen at 5a46687, the self-checking testbench with 100%
line and branch coverage, constraints for `func` and `shift`, the flow from
synthesis through scan, floorplan, power grid, placement, clock tree, global
and detailed routing, fill, extraction and GDS, the hand-off views, and the
own scripts that `make signoff` runs beside the command (scan shift
simulation, four-state reset check, target checks, view check).

Open: setup and hold at every corner, slew and capacitance, the clock tree's
slew and port skew, one routing marker, the `rtl` check, the scan chain end,
and the cell count. Fixes for the `rtl` check (synthesis that keeps the
RTL's registers), the routing marker (a gap between the plane-store macros)
and the chain end are committed and were not yet taken through a full pass.
Power and IR drop could not run in the full pass, because the workload was
misnamed; after the fix they passed on the same layout in a run of their
own. The timing misses come from nets that cross the macro
row, and need the floorplan change in runs, First full pass to GDS and
sign-off.

RTL freeze: the RTL is frozen at commit 5a46687, the read engine fix. At 48%
starting utilization its scan netlist gave a core of 253.044 x 168.750 um
(die 257.364 x 173.070 um, 1.5:1, long edges north and south). The floorplan
holds that outline as fixed, and the sign-off configuration holds it as
goals. Any later RTL change needs a reason from a report, a review or a
failing test, written in its commit.

Figures below come from the first full pass, run with the stage scripts of
commit 7bdab58 (runs, First full pass to GDS and sign-off), unless the row
names another run.

| Target | Limit | Measured | Run |
|---|---|---|---|
| setup at SS, 5% OCV, extracted | 0 ps | -455.7 ps, 2,706 endpoints (func) | full pass (7bdab58) |
| setup at TT and FF | 0 ps | -197.7 ps and -58.9 ps | full pass (7bdab58) |
| hold at SS and FF | 0 ps | -38.0 ps and -73.7 ps (func and shift) | full pass (7bdab58) |
| port skew at port registers | 50 ps | 96 to 97 ps on 2 staging read registers | full pass (7bdab58) |
| clock-pin slew at TT | 60 ps | 386.7 ps on 214 pins | full pass (7bdab58) |
| slew and capacitance | Liberty | 1,441 slew and 3 capacitance misses at SS | full pass (7bdab58) |
| expand throughput | 8 cycles a tile | 8.000 | full pass (7bdab58), bench `workload` |
| texture throughput | 10 cycles a tile | 10.000 | full pass (7bdab58), bench `workload` |
| re-fit iteration | 10 + 8/LANES = 14 | 13 | full pass (7bdab58), bench `refit` |
| placed cells | about 50,000 | 106,495 (88,153 at synthesis) | full pass (7bdab58) |
| SLVT share | at most 28% | 2.60% | full pass (7bdab58), `check-targets` |
| starting utilization | 48% | 48.00% | full pass (7bdab58) |
| outline | 1.5:1, long edges N and S | core 253.044 x 168.750 um, die 257.364 x 173.070 um | full pass (7bdab58) |
| pass-through stage | one cycle, registers in the band | 536 of 536 in the band, +101.4 ps in, +190.4 ps out | full pass (7bdab58), `check-targets` |
| exceptions on register-file paths | none | none | full pass (7bdab58), `check-targets` |
| routing layers | signals M2 to M7, M8 and M9 power | signals on M2 to M7 only | full pass (7bdab58) |
| routing | no marker | 1 marker (M4 spacing at the plane store) | full pass (7bdab58) |
| DRC and LVS | no class of error beyond a stock block's | DRC clean beyond the 54,857 stock markers, LVS clean | full pass (7bdab58) |
| static IR drop | 3% a rail | 1.34% (9.4 mV) at 64.7 mW | power and IR run with the configuration of fe0ec97 on the full pass layout |
| RTL line and branch coverage | 90% | 100% and 100% | full pass (7bdab58) |
| mutants caught | 85% of 30, 70% of 20 | 96.7%, 90% | full pass (7bdab58) |
| netlist against RTL (`rtl`) | proved | 12,543 registers differ | full pass (7bdab58) |
| scan shift, every chain | passes | 7 of 8 chains; chain 3 ends on a first stage | full pass (7bdab58), `scan-sim` |
| no control output unknown after reset | none | none | full pass (7bdab58), `xcheck` |

The block is flat, so flat timing across a hierarchy does not apply.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog, one module per file; top `depth_convert` |
| tb/ | self-checking top-level testbench, its L2 slice model, the four-state reset check |
| model/ | Python reference model, its unit tests and the case generator |
| tests/cases/ | bench cases written by `model/gen_cases.py` |
| constraints/ | SDC for the `func` and `shift` modes |
| flow/ | Tcl flow: setup, synthesis, scan, floorplan, power grid, placement, clock tree, routing, final stage, views, checks |
| scripts/ | GDS writer, layout picture, floorplan check, scan shift simulation, reset check, target and view summaries |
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
and branches), the flow through global placement with its checks (`make
ci-place`), and `signoff run --early` on the placed database. It takes about
15 minutes.

`make signoff` rebuilds everything from a clean checkout to GDS (about three
and a half hours at 8 threads) and runs `signoff run
signoff/depth_convert.toml` beside the own scripts: `make scan-sim` (every chain shifted in Verilator on the
final netlist), `make xcheck` (no control output unknown after reset, in
Icarus), `make check-targets` (SLVT share, utilization and outline, placed
cells, pass stage, exceptions on register-file paths, routing layers, clock
arrivals, skew, SRAM lead and clock-tree slew, one session per mode and
corner) and `make views`. It fails unless the command says SIGNOFF PASS and
every script passes. `make scan-sim-broken` shows that a cut scan input and
a tied scan enable both fail the simulation.

Stages: `make synth`, `floorplan`, `pdn`, `global`, `place`, `cts`,
`groute`, `route`, `final`, `gds`, `views`, `final-picture`. Each stage
depends on the content of its scripts, not their dates, so a new checkout
over an old build folder redoes only what changed. `NUM_CORES` (default 8)
pins the thread count, so runs repeat exactly. Results go to build/.

## Known weaknesses

- The design is about twice the planned cell count (88,153 cells at
  synthesis in the full pass, 106,495 placed with about 8,000 hold cells);
  lanes, the sequencer and the L2 port exceed their estimates.
- Nets between the staging channels, the swizzle converter, the L2 strip and
  the fit column cross the macro row, where only M6 runs east-west. The
  router detours them, and they set the worst setup paths and slews.
- Most hold cells mend scan hops between registers on different clock
  leaves; stitching leaf by leaf would remove them.
- Three mutants survive (the plane store's enable, a plane-store write on
  every landing beat, the read-tracking FIFO's not-empty flag); for each we
  found that no test at the ports can tell it from the design.
- The SRAM models are typical-only, so every SRAM timing figure is an
  estimate.
- The bench does not check data outputs while valid is low (strobes aside),
  counter wrap, or LANES other than 2.
