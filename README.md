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

**Release 1.0** is commit b23f704. The block is **not signed off**:
setup at SS, hold in shift, slew and capacitance, and the placed-cell
budget stand open. HEAD adds the landing register (2986a33), the ECO
stage's hold rounds (1e0a837) and its sizing round (b92469e) to the flow
of the last sign-off run below; each was judged on trials, and no
sign-off run of HEAD has been made.

HEAD also holds the core-reset mend (9698b5d: after a core reset,
`barrier_desc_ready` stays low until a surface-table load made after the
reset; test `reset_intake`, review rows R21 to R24) and a placement
keep-out over the top of each channel mouth (e960847). The one run of that
content (runs, Mouth keep-outs and the core-reset mend) reached -7.8 ps of
SS setup on 16 endpoints at global route after repair and a route stage
with zero markers, but the ECO stage's new route of every signal net ended
at 47 markers, and after it the flow read -1,406.4 ps, a sign of nets
without a proper route. The run was stopped unfinished, so HEAD has no
sign-off verdict, and the figures below are those of earlier content.
Synthesis of HEAD gives 87,598 cells (87,210 before the mend).

The last sign-off run is the sign-off run of 0417760 resumed from its
route stage. `make signoff NUM_CORES=8 SIGNOFF_FLAGS=--record` of 0417760
from a clean checkout with an empty HOME and an empty build folder died
with the machine's session in its route stage's detailed route, after 60
iterations and 3 h 27 min at 30 to 45 markers (at global route after
repair it had reached -60.2 ps of SS setup on 10 endpoints, against
-63.1 ps on 20 on the run of 6473c0f). Since 48fcabb the route stage stops
its detailed route after 20 iterations, because the ECO stage routes every
signal net again and the route stage's wires serve only its extraction.
`make signoff` was then run again in the run's checkout and build folder
with the route stage of 48fcabb, whose script differs from HEAD's only in
a comment; make redid the route stage and all after it (4 h 18 min). It
is not a run from an empty build folder, and HEAD differs from it in the
global-route stage, which since da4115c locks the clock cells before new
cells join their fences (below), in the ECO stage's hold rounds (1e0a837)
and in the RTL's landing register (2986a33). It gave **SIGNOFF FAIL
depth_convert (not signed off): 24 passed; failed: slack, clocks; open:
electrical** (runs/resumed_signoff.txt):

- slack: SS setup -230.7 ps on 232 endpoints, TNS -11.8 ns (-412.3 ps,
  236, -31.0 ns on the sign-off run of 78f1fc9); hold in shift -21.8,
  -12.0 and -13.4 ps at SS, TT and FF from `scan_en`; setup at TT met, so
  its pending row failed as stale;
- clocks: only the pending row of clock-pin slew at TT failed, as stale:
  the leaf split of 0417760 took the 9 pins at 79.0 ps under 60 ps;
- electrical: 2,181, 868 and 601 slew misses and 36, 36 and 37
  capacitance misses at SS, TT and FF;
- passed: size, structure, placement, grid, design, equivalence,
  crossings, LVS, coverage, parasitics, corners, macros, bench, RTL,
  power, gate simulation, IR, routing, DRC, mutants, exceptions,
  constrained, SDC and goals.

Of the own scripts, scan shift, the reset check, the views and the
macro-crossing count passed, and `check-targets` failed on placed cells
only (96,454 against 95,000). The route stage stopped at 40 markers, and
the ECO stage's new route ended at zero. The worst path is the track
queue's chain to the L2 port's credits, launched at 454.8 ps and captured
at 402.6 ps (runs/resumed_paths.txt; layout runs/routed_resumed.png). The
pending list is renewed with the run's figures (the two stale rows
removed); `signoff run` was not repeated with it. Its figures are in the
table's last column, and runs/signoff.csv is its record.

The sign-off run before it, of 78f1fc9, ran from the ECO stage on in a
copy of the build folder of the sign-off run of 6473c0f (runs, Vt swap
after routing). It gave SIGNOFF FAIL (24 passed; failed: slack; open:
clocks, electrical), with -412.3 ps of SS setup on 236 endpoints and
clock-pin slew at TT of 79.0 ps on 9 pins (runs/read_order_signoff.txt).
Since 0417760 every stage reads the SDC on its parasitics, as sign-off
does, so that the port budgets count from sign-off's reference register
in every stage, and the tree stage splits every leaf of at least 8 flops
whose box measures more than 60 um, the cause of the clock-pin slew
misses (runs, Constraints on parasitics and a second ECO round).

Since 0417760, five changes were tried against the cause of a miss and
judged at global route (runs, Landing state with the L2 port; Nets between
the zones; Repair with margins on placement estimates; Landing register):

- the sequencer's landing state fenced with the L2 port in the north-west
  (48fcabb): the chain from the track count still ran to the south-east and
  back twice, because synthesis shares its gates with the plane-store
  write, and global route after repair read -142.3 ps on 114 endpoints;
  reverted (6279d64). Its run also stopped in the route stage on a clock
  buffer that the global-route stage had clamped into the pass band's
  fence off the site grid; the stage now locks the clock cells first
  (da4115c);
- the nets between the zones below the row top (both channels and the band
  east of the plane store) split by zone with buffers on the row top
  (trials Z and Z2): 3,033 slew misses at global route against 2,908, and
  -86.4 ps against -60.2; not taken;
- slew and capacitance repaired on placement estimates with 30% margins
  (trial M): 1,867 slew and 30 capacitance misses at global route against
  2,908 and 117, but 2,507 more cells and -103.6 ps; not taken yet. Its
  route stage was started again and stopped unfinished to free the
  machine for the landing register's runs;
- the landing register (2986a33, an RTL change after freeze; runs,
  Landing register): the track queue's worst path at global route went
  from -31.4 ps to +41.2 ps, and no endpoint from the sequencer fails
  there; the worst are lane and fit paths (-106.7 ps on 16 endpoints),
  which move by tens of picoseconds between placements. Taken. Routed,
  its block before the ECO stage reads -137.9 ps on 592 endpoints
  (-175.8 ps on 1,110 on the resumed run), and -119.1 ps on 8 after the
  ECO stage's repair on estimates (-34.0 ps on 5). The ECO stage's new
  route then stood at 28 markers from its 29th iteration to its 46th and
  was stopped without a routed database, so this content has no final
  stage and no sign-off verdict. Fencing the track queue with the L2 port on top of it (trial F)
  moved the crossing to the read engine's push (-82.5 ps on 38 endpoints,
  8 of them sequencer to L2 port) and was not taken.

Since the resumed run, the ECO stage ends with hold rounds from
`scan_en` on the routed block (runs, Hold from scan_en after the route):
while a scan-enable pin has less than 10 ps of hold at SS or FF, one delay
cell goes between the `scan_en` port and its buffer, and only the two nets
at the port are routed again. On the resumed run's ECO database (trial H)
one HB4xp67 left no pin under the margin, and the sign-off command's slack
check found shift hold met at SS, TT and FF, with func timing, slew and
route markers unchanged. The pending rows of shift hold stay until a
sign-off run of the flow shows them met. A setup round by the same means
(trial S) stopped in repair_timing and was not taken.

Since b92469e the ECO stage makes a sizing round after its Vt swaps, ahead
of the hold rounds (runs, Sizing round on the routed block): with the
routes loaded and the changed nets estimated from placement, repair_timing
sizes cells up and swaps Vt on the routed block's own extraction, adding
no buffer, and only the nets of cells that moved or took another outline
are routed again among the kept wires. On the resumed run's ECO database
(trial Q) it gave 162 cells a new master and routed 194 nets again to
zero markers, and the sign-off command's slack check then read SS setup
-175.6 ps on 48 endpoints, 2.09 ns in all, against -230.7 ps on 232 and
11.78 ns, with shift hold met after the hold round. Buffering there still
stops on the saved guides (RSZ-0074). A drive pass ahead of it, which
gives the drivers of nets with a slew or capacitance miss a stronger cell
(trial Q2), changed too many nets for the round's route to converge in
the time left, and missed the scan flops through a name lookup; not
taken.

The landing register's own routed block has no sign-off figure: its ECO
stage's new route stood at 28 markers from its 29th iteration to its
46th and was stopped. Capped at 20 iterations (trial R), that route ends
at 70 markers, all in one 10 um square at the mouth of the channel
between the staging SRAMs of bank 1, on 43 nets of which 19 are bits of
the landing register's return word; new global routes for those nets
took them to 18 after another 20 iterations, all in the same square. The likely cause is the
placement of the return word's 256 registers, whose nets converge on that
mouth; this is the first thing to mend before a sign-off run of HEAD
(runs, Landing register).

The last uninterrupted run from an empty build folder is the sign-off run
of 6473c0f (4 h 38 min; runs, Sign-off run with the clock routed first),
whose flow differs from HEAD's in the ECO stage and by 0417760. It gave
**SIGNOFF FAIL** (24 passed; failed: slack, clocks; open: electrical),
failing only on two pending rows, hold at FF in func and the port skew
of clk, under which nothing failed any more; renewed, the pending list
gave SIGNOFF OPEN (25 passed).

Against the sign-off run of 537c2bd, routing the clock nets first, alone,
globally and in detail (runs, Clock routed first) closed the port skew
(173 ps against 50 before) and hold in func at every corner (-20.4 ps at
FF before), and brought the routed block before the ECO stage from
-236.4 to -184.1 ps of SS setup and from -105.0 to -45.2 ps of FF hold.
The ECO stage's new signal route again undid its setup repair, from
-52.2 ps on estimates to -356.2 ps, worse than on the earlier run
(-288.6 ps).

On the routed block before the ECO stage, the same swaps reach -114.5 ps
on 141 endpoints with hold unchanged (runs, Vt swap after routing). An
ECO stage that keeps those wires and routes only the changed nets around
them converged in the detailed router (62,264 markers, then 4,435 after
one iteration), but each time the router ripped up a kept net it could
stop with DRT-1231 on one of that net's pins; with six access points a
pin it ran through without stopping, but stood at 24 markers from its
ninth iteration on (trial G2 in the same record). The stage still routes
every signal net again.

Trials after the run of 6473c0f (runs, Estimates fitted to the
extraction), none of them taken into the flow:

- Layer values fitted to the routed block's own extraction bring the
  global-route estimate within 44 ps of the extraction in SS setup and
  within 4% in failing endpoints (1,125 against 1,164; 148 with the
  platform's values). On them, the stage of 6473c0f reads -135.4 ps on
  1,134 endpoints at global route, not -63.1 ps on 20.
- Repairing slew, capacitance and hold on that estimate, with the scan
  flops free to be sized up, reaches -84.9 ps on 6 endpoints and clears
  the slew misses at global route. But the resizer's reroutes there
  appear not to see the other nets' tracks: the detailed route began at 115,197
  markers, twice the stage's, and a congestion-aware global route of the
  same netlist read -180.6 ps. A second round of the repair on that route
  lost only 35 ps to the next congestion-aware route (-124.2 ps on 91
  endpoints, 318 slew misses). Repair in rounds is the next change to
  route in detail.

Release 1.0 rests on one uninterrupted `make signoff NUM_CORES=8
SIGNOFF_FLAGS=--record` of fbb9422 from a clean checkout with an empty
HOME (2 h 59 min; runs, Release run), which gave **SIGNOFF FAIL** (24
passed; failed: slack, record; open: clocks, electrical); its
flow, RTL, constraints and sign-off configuration are those of fbb9422,
and its hand-off views are that run's.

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

Closed by the sign-off runs of 6473c0f and 78f1fc9, beyond the list
above: hold in func at SS, TT and FF (+16.7, +11.0 and +2.6 ps on the run
of 78f1fc9), the port skew of clk at every corner, and output setup
(-51.4 ps to `scan_out[3]` on the run of 2ad924b, met once the ECO stage
read the port budgets as sign-off does).

Closed by the resumed sign-off run of 0417760: setup at TT and FF, and
the clock-pin slew at TT (79.0 ps on 9 pins on the run of 78f1fc9, met
since the tree stage splits wide leaves).

Open, with the figures of the sign-off run of 0417760 resumed from its
route stage (best routed figure where it differs):

- setup at SS: -230.7 ps on 232 endpoints, TNS -11.8 ns (-412.3 ps on 236
  on the run of 78f1fc9, -356.5 ps on 364 on that of 2ad924b; best routed
  -184.1 ps on the run of 6473c0f before its ECO stage, -114.5 ps there
  with Vt swaps); the sequencer's track queue in the south-east, launched
  at 454.8 ps, through 19 gates to the L2 port's credits, captured at
  402.6 ps, set by the wires of the ECO stage's new route (-34.0 ps on
  estimates after its repair, -297.4 ps after the new route, -230.7 ps
  after its Vt swaps) and by an RTL chain across the die (track queue
  head, the landing's staging write, the swizzle converter's go, its beat
  reserve, the credits, all in one cycle), which the landing register of
  2986a33 cuts (+41.2 ps from the track queue at global route; -137.9 ps
  on 592 endpoints on its routed block before the ECO stage, against
  -175.8 ps on 1,110); the sizing round of b92469e took the run's ECO
  database to -175.6 ps on 48 endpoints, 2.09 ns in all, in sign-off's
  slack check (trial Q), the same path still the worst;
- hold in shift: -21.8, -12.0 and -13.4 ps at SS, TT and FF, from
  `scan_en` to the scan-enable pins of `u_axi_reset.reset_out_n` and the
  pass registers; the ECO stage repairs them before its new route, which
  moves them again. The hold rounds of 1e0a837 met them on that run's
  database (trial H, sign-off slack check), not yet in a sign-off run;
- slew and capacitance: 2,181 and 36 pins at SS (4,667 and 186 on the
  routed block before the ECO stage); clk skew 180.4 ps at SS and a
  clock-tree slew of 272.8 ps at the input of staging bank 0's read clock
  gate (`make check-targets`; the SDC sets no tree slew limit, so these
  are reported, not judged);
- placed cells: 96,454 against the plan's budget of 95,000;
- setup at global route: -63.1 ps after repair on the platform's layer
  values, -135.4 ps on the values fitted to the extraction, against the
  goal of -50 ps;
- the ECO stage's new route of the landing register's content, which does
  not converge (28 markers; 70 in one square at the mouth of the channel
  between the staging SRAMs of bank 1 when capped at 20 iterations); with
  the mouth keep-outs of e960847 it ended at 47 markers, 14 of them still
  at the top of S2, and setup read -1,406.4 ps after it, so HEAD's RTL has
  no routed sign-off figure;
- the ECO stage's full re-route, which undoes its setup repair: the same
  repair run a second time on that route's own extraction reaches
  -30.2 ps on estimates (trial E3), but neither that trial's route of the
  changed nets among the kept wires nor the kept-wire route of trial G2e
  has given a clean routed block (runs, Constraints on parasitics and a
  second ECO round).

RTL freeze: the RTL is frozen at commit 5a46687, the read engine fix. At 48%
starting utilization its scan netlist gave a core of 253.044 x 168.750 um
(die 257.364 x 173.070 um, 1.5:1, long edges north and south). The floorplan
holds that outline as fixed, and the sign-off configuration holds it as
goals. Any later RTL change needs a reason from a report, a review or a
failing test, written in its commit. One has been made since: the landing
register, which registers the landing of L2 read returns so that the
converters' busy inputs are flops, for the setup paths from the track
queue to the L2 port's credits (runs, Landing register; review rows R18
to R20). At global route the track queue's worst path went from -31.4 ps
to +41.2 ps; the change adds 385 cells. It has not been through a
sign-off run.

Figures come from five runs. The first full pass ran the stage scripts of
7bdab58 to GDS and `make signoff` (runs, First full pass to GDS and
sign-off). The release run ran fbb9422 from a clean checkout (runs,
Release run), and the sign-off run of 6473c0f did the same (runs,
Sign-off run with the clock routed first). The sign-off run of 78f1fc9,
whose flow is HEAD's but for 0417760, ran from the ECO stage on in a copy of that run's
build folder (runs, Vt swap after routing). The sign-off run of 0417760
from a clean checkout died in its route stage and was resumed from there
in its own checkout and build folder with the route stage of 48fcabb
(runs, Constraints on parasitics and a second ECO round); HEAD differs
from it by the clock-cell lock of da4115c, the hold rounds of 1e0a837,
the landing register of 2986a33 and the sizing round of b92469e. Their
columns hold the
sign-off command's figures, or the named own script's. The
figures of the sign-off run of 537c2bd are in its record (runs, Sign-off
run with the clock wires kept).

| Target | Limit | First full pass (7bdab58) | Release run (fbb9422) | Sign-off run (6473c0f) | Sign-off run (78f1fc9, from the ECO stage) | Sign-off run (0417760, resumed from the route stage) |
|---|---|---|---|---|---|---|
| setup at SS, 5% OCV | 0 ps | -455.7 ps, 2,706 endpoints | -364.1 ps, 742 endpoints; -236.4 ps before the ECO stage; -164.7 ps at global route after repair | -356.2 ps, 1,005 endpoints; -184.1 ps before the ECO stage; -63.1 ps at global route after repair (-135.4 ps on fitted layer values) | -412.3 ps, 236 endpoints, TNS -31.0 ns; -184.1 ps before the ECO stage (-114.5 ps there with Vt swaps, trial) | -230.7 ps, 232 endpoints, TNS -11.8 ns; -175.8 ps before the ECO stage; -60.2 ps at global route after repair |
| setup at TT and FF | 0 ps | -197.7 ps and -58.9 ps | -106.8 ps (7 endpoints) and +30.9 ps | -66.2 ps (4 endpoints) and met | -128.7 ps (8 endpoints) and met | met and met |
| output setup at SS | 0 ps | met | -77.1 ps on 32 outputs | -71.4 ps on 2 outputs | met | met |
| hold at SS, TT and FF | 0 ps | -38.0, -56.8 and -73.7 ps (func and shift) | -132.0, -139.3 and -144.0 ps (func and shift) | func: met at all three (+14.0, +11.1, +1.6 ps); shift: -22.2, -10.6 and -8.7 ps | func: met at all three (+16.7, +11.0, +2.6 ps); shift: -24.7, -14.0 and -10.2 ps | func: met at all three (+14.2 and +2.6 ps at SS and FF, final stage); shift: -21.8, -12.0 and -13.4 ps |
| port skew at port registers | 50 ps | 96 to 97 ps on 2 staging read registers | 204 ps at SS on 43 registers | met at every corner | met at every corner | met at every corner |
| clock-pin slew at TT | 60 ps | 386.7 ps on 214 pins | 95.2 ps on 10 pins | 81.4 ps on 9 pins | 79.0 ps on 9 pins | met |
| slew and capacitance | Liberty | 1,441 slew and 3 capacitance misses at SS | 2,149 slew and 33 capacitance misses at SS | 2,221 slew and 34 capacitance misses at SS | 2,173 slew and 36 capacitance misses at SS | 2,181 slew and 36 capacitance misses at SS |
| nets over a macro | none | 1,586, routed 1.58 times their half-perimeter | none at global route and final (`make macro-crossings`) | none at global route and final (`make macro-crossings`) | none at global route and final (`make macro-crossings`) | none at global route and final (`make macro-crossings`) |
| hold cells | plan budget 2,000 | 7,591 | 2,343 after the tree, 902 more in the ECO stage | 2,343 after the tree, 198 more in the ECO stage | 2,343 after the tree, 201 more in the ECO stage | 2,335 after the tree, 246 more in the ECO stage |
| expand throughput | 8 cycles a tile | 8.000, bench `workload` | 8 | 8 | 8 | 8 |
| texture throughput | 10 cycles a tile | 10.000, bench `workload` | 10 | 10 | 10 | 10 |
| re-fit iteration | 10 + 8/LANES = 14 | 13, bench `refit` | 13; 11 at LANES 4, 10 at LANES 8 (`make lanes`) | 13 | 13 | 13 |
| placed cells | about 50,000; plan budget 95,000 | 106,495 (88,153 at synthesis) | 97,158 (86,819 at synthesis), `make check-targets` | 96,384 (86,819 at synthesis) against the plan's 95,000, `make check-targets` | 96,386 against the plan's 95,000; the swaps add none | 96,454 against the plan's 95,000 (86,819 at synthesis) |
| SLVT share | at most 28% | 2.60% | 4.67%, `make check-targets` | 4.13%, `make check-targets` | 6.89%, `make check-targets` | 6.14%, `make check-targets` |
| starting utilization | 48% | 48.00% | 48.06% | 48.06% | 48.06% | 48.06% |
| outline | 1.5:1, long edges N and S | core 253.044 x 168.750 um, die 257.364 x 173.070 um | the same | the same | the same | the same |
| pass-through stage | one cycle, registers in the band | 536 of 536 in the band, +101.4 ps in, +190.4 ps out | 536 of 536 in the band, +89.5 ps in, +319.9 ps out | 536 of 536 in the band, +127.4 ps in, +282.9 ps out | 536 of 536 in the band, +129.1 ps in, +282.1 ps out | 536 of 536 in the band, +163.5 ps in, +242.8 ps out |
| exceptions on register-file paths | none | none | none | none | none | none |
| routing layers | signals M2 to M7, M8 and M9 power | signals on M2 to M7 only | signals on M2 to M7 only | signals on M2 to M7 only | signals on M2 to M7 only | signals on M2 to M7 only |
| routing | no marker | 1 marker (M4 spacing at the plane store) | 0 markers | 0 markers | 0 markers | 0 markers |
| DRC and LVS | no class of error beyond a stock block's | DRC clean beyond the 54,857 stock markers, LVS clean | DRC clean beyond the 64,352 stock markers, LVS clean | DRC clean beyond the 59,775 stock markers of the windows run, LVS clean | DRC clean beyond the 59,545 stock markers of the windows run, LVS clean | DRC clean beyond the 59,945 stock markers of the windows run, LVS clean |
| static IR drop | 3% a rail | 1.34% (9.4 mV) at 64.7 mW | 1.77% (12.4 mV, VSS) and 0.81% (VDD) at 62.8 mW | 1.22% (8.5 mV, VSS) and 0.83% (VDD) at 62.6 mW | 1.21% (8.4 mV, VSS) and 0.81% (VDD) at 62.9 mW | 1.19% (8.3 mV, VSS) and 0.80% (VDD) at 62.8 mW |
| RTL line and branch coverage | 90% | 100% and 100% | 100% and 100% | 100% and 100% | 100% and 100% | 100% and 100% |
| mutants caught | 85% of 30, 70% of 20 | 96.7%, 90% | 96.7% (one proved equivalent), 90% | 96.7%, 90% | 96.7%, 90% | 96.7%, 90% |
| netlist against RTL (`rtl`) | proved | 12,543 registers differ | proved equal | proved equal | proved equal | proved equal |
| scan shift, every chain | passes | 7 of 8 chains; chain 3 ends on a first stage | 8 of 8 chains | 8 of 8 chains | 8 of 8 chains | 8 of 8 chains |
| no control output unknown after reset | none | none | none (`make xcheck`) | none (`make xcheck`) | none (`make xcheck`) | none (`make xcheck`) |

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
`signoff run signoff/depth_convert.toml` beside the own scripts: 2 h 59 min
at 8 threads on the release run (synthesis to a routed database 81 minutes,
the ECO stage 65 minutes, the final stage, GDS and sign-off 33 minutes),
3 h 13 min on the sign-off run of 537c2bd, 4 h 38 min on that of 6473c0f
(synthesis to global route 41 minutes, the route stage 125 minutes, of
which the detailed router's last 32 iterations held 8 to 10 markers, the
ECO stage 77 minutes, the rest 35 minutes), and 1 h 52 min for the
sign-off run of 2ad924b from the ECO stage on (the ECO stage with its Vt
swaps 78 minutes), 2 h 23 min for that of 78f1fc9, about 21 GB at its peak in detailed routing. The own scripts are `make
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
  kept wires, and the router stops with DRT-1231 on scan-enable pins that
  the round did not touch. Each retry makes the round again from its
  start with those pins' nets routed anew (10 to 15 minutes an attempt);
  after four attempts the stage fails. Each attempt appends its section
  to the stage's change report, so a retried round is listed more than
  once there. The sizing round adds no buffer (RSZ-0074 on the saved
  guides), so a path that needs one keeps its miss.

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
  figure), and with the clock routed first the stage's hold repair now
holds (+2.7 ps at FF on the sign-off run of 6473c0f); setup still falls
because the signal route differs, from -52.2 ps on estimates to -356.2
ps on that run. Keeping the
  unchanged signal wires as well stopped the detailed router in its second
  iteration with DRT-1231, a pin of a kept net without an access point
  (runs, Sign-off run with the clock wires kept, trial D). Keeping the
  unchanged nets' saved guides failed in two other ways: a global route of
  the changed nets around the kept wires sent them on detours, and one
  that routed them as if alone left a detailed route that did not converge
  (runs, ECO route in the kept guides). With the wires of the unchanged
  nets kept and the changed nets routed as if alone, the detailed route
  converged like the full one but stopped with DRT-1231 in each of four
  attempts, on pins of kept nets that it had ripped up, scan pins and
  others, and with six access points a pin it did not stop but stood at
  24 markers (runs, Vt swap after routing, trial G2). What the stage can
  repair without touching a wire, it repairs after its new route: every
  LVT logic cell on a failing path takes its SLVT twin, which took the
  failing SS endpoints from 1,008 to 365 on the sign-off run of 2ad924b
  but leaves the worst path, which its wires set: the new route of the
  run of 78f1fc9 made that path 56 ps slower than the run of 2ad924b's. Most of its
  added cells are slew buffers (1,193 of 1,391 on the sign-off run of
  6473c0f), because slew is repaired on placement estimates before global
  routing, and those underestimate the routed wire of the long nets: on
  the fourth pass 12 slew misses on estimates became 4,936 on extraction,
  mostly nets of 60 to 150 um driven by x1 flops and buffers. Repairing
  them on the global-route estimate instead gave routes that the detailed
  router could not keep (runs, Estimates fitted to the extraction).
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
  slew at TT was met.
- The ECO stage's hold rounds keep every other wire, and the detailed
  router can then find no access point on a pin of a net that the round
  did not touch (DRT-1231, on `g_lane[1].u_lane.partial_carry[95]/SE` in
  trial H). The round is made again with that net's wires removed, up to
  four times, and the stage stops with an error after that. The rounds
  time the delay cell only on the next round's extraction, and TT is not
  timed in the flow; the 10 ps margin at SS and FF covers it on trial H.
- A setup repair on the routed block that keeps the other wires (trial S)
  stopped in repair_timing with RSZ-0074 when the saved guides were
  loaded, and with a segmentation fault when they were not (runs, Hold
  from scan_en after the route). A slew repair there (trial E) halved the
  slew misses (2,260 to 1,107) and routed to six markers, but the new
  wires of a few changed nets, one repair buffer driving 127 fF, took SS
  setup to -1,111.9 ps (runs, Slew repair on the routed block).
- The route stage ends with markers that its own iterations do not clear
  (8 on the run of 6473c0f: two nets, each joining cells at y 82 um in
  channel C0 to cells in channel C1, 4 um below the macro row's top edge,
  were routed straight along M4 over the staging SRAMs S1 and S2 instead
  of around their north edge; 34 after 60 iterations on the run of
  0417760). Since 48fcabb it stops after 20 iterations (40 markers on the
  run of 0417760), so the ECO stage's extraction includes the wires of a
  route with markers; the ECO stage's full new route clears them, which
  is one reason it routes every signal net again.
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
