# depth_convert

`depth_convert` is the depth-stencil format transition unit of a GPU memory
partition: on a resource barrier it converts 8x8 depth tiles between the
plane-encoded (P), expanded D24S8 Morton (X) and texture-readable (T) layouts,
and re-fits expanded tiles into up to four planes. It is one flat ASAP7 block
on a 1.0 GHz core clock with a 500 MHz AXI4-Lite register port, six SRAM
macros and a 536-bit pass-through register stage for the texture partition's
return bus. The chip has 16 instances, one per L2 slice.

![placed depth_convert](runs/placement.png)

The picture is the detailed placement of run B (runs, First placement of the full design):
the macro row along the south edge, the L2 pins on the west, the pass band
and its register block on the east.

## Status

Closed: the specification (the plan and the interface note in doc/), the
design review table, the reference model and its cases, the full RTL at
LANES = 2, the self-checking testbench, constraints for `func` and `shift`,
and the flow through detailed placement with scan chains stitched.

Open: the block is not signed off. A first clock tree exists (runs, First
clock tree), but no routing, GDS or full `signoff run` yet, so extracted
timing, power, IR drop, DRC and LVS are not measured. RTL is not frozen.
signoff/pending lists the misses that have figures.

Figures below come from commit b09708c (placement run B) and commit
35ce584 (function checks, `signoff run --only design,bench,coverage,mutants`).

| Target | Limit | Measured | Run |
|---|---|---|---|
| core clock | 1.0 ns | clk WNS -12.1 ps at SS after placement, ideal clocks (bar: -50 ps) | placement B |
| AXI clock | 2.0 ns | axi_clk WNS +278.9 ps at SS after placement | placement B |
| setup at SS with 5% OCV, after routing | 0 ps | not measured (no routing yet) | - |
| hold at SS and FF | 0 ps | +0.5 ps at SS, -4.2 ps at FF after the first clock tree, estimated parasitics | clock tree (88c459c) |
| expand throughput | 8 cycles a tile | 8.000 | bench `workload` |
| texture throughput | 10 cycles a tile | 10.000 | bench `workload` |
| re-fit iteration | 10 + 8/LANES = 14 | 13 | bench `refit` |
| placed cells | about 50,000 | 91,782 (88,031 at synthesis) | placement B, open |
| SLVT share | at most 28% | 1.8% | placement B |
| starting utilization | 48% | 48.00% at floorplan, 49.7% placed | placement B |
| outline | 1.5:1, long edges N and S | 252.9 x 168.8 um core | placement B |
| routing layers | signals M2 to M7 | set in the flow; not routed | - |
| static IR drop | 3% a rail | not measured | - |
| RTL line coverage | 90% | 100% | function checks |
| RTL branch coverage | 90% | 98.1% | function checks |
| mutants caught | 85% of 30, 70% of 20 | 96.7%, 90% | function checks |

The block is flat, so flat timing across a hierarchy does not apply.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog, one module per file; top `depth_convert` |
| tb/ | self-checking top-level testbench and its L2 slice model |
| model/ | Python reference model, its unit tests and the case generator |
| tests/cases/ | bench cases written by `model/gen_cases.py` |
| constraints/ | SDC for the `func` and `shift` modes |
| flow/ | Tcl flow: setup, synthesis, scan, floorplan, power grid, placement, checks |
| scripts/ | floorplan and scan target check, layout picture |
| signoff/ | sign-off configuration, the specification's limits, pending list |
| doc/ | plan (the specification), interface, review table, integration notes |
| runs/ | table of runs and a record of each |

## Tools

The project needs the installed `signoff` command, which is its sign-off:
only SIGNOFF PASS counts as signed off. It also uses Yosys (with read_slang),
OpenROAD, Verilator, KLayout and Python 3 with pytest, and the ASAP7 platform
of OpenROAD-flow-scripts under `$FLOW_HOME/platforms/asap7`.

## Commands

The test command, which CI runs, is:

    bash .ci/run

It installs pytest and runs `make ci`: the model's unit tests, `signoff run
--only lock,design,bench,coverage,mutants`, the flow through global placement
with its checks (`make ci-place`), and `signoff run --early` on the placed
database.

Other targets: `make synth`, `make floorplan`, `make place` (detailed
placement, reports and picture), `make check-floorplan`. `NUM_CORES` (default
8) pins the thread count, so runs repeat exactly. Results go to build/.

## Known weaknesses

- The design is 1.8 times the planned cell count; lanes, the sequencer and
  the L2 port exceed their estimates (runs, First synthesis and the choice of
  LANES).
- Three mutants survive: the plane store's enable (a power-saving enable that
  no output shows), a plane-store write on every landing beat (we found no effect at the
  ports: the extra writes hit words that are written again before they are
  read, and the stalls they cause fit in the texture stream's slack), and the read-tracking FIFO's not-empty
  flag (redundant with the returned-beat valid). No test at the ports can
  tell them apart from the design.
- The SRAM models are typical-only, so every SRAM timing figure is an
  estimate.
- The bench does not check data outputs while valid is low (strobes aside),
  counter wrap, or LANES other than 2.
