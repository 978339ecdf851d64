Trial scripts
=============

The scripts of the trials in the record Repair after global routing. Each
runs from the project's root in a session of its own, for example::

   PLATFORM_DIR=$FLOW_HOME/platforms/asap7 FLOW_DIR=build/trial NUM_CORES=6 \
   CTS_IN=build/flow/cts/depth_convert.odb OUT=build/trial \
   openroad -no_init -exit -threads 6 runs/trials/expB.tcl

``pro.tcl`` reads the clock-tree database named by ``CTS_IN`` and releases
the fences as the global-route stage does. ``expA`` to ``expC`` are trials
A to C, and ``expT`` is trial E, run with ``CTS_IN`` naming the database
that ``expC`` writes. ``lat2.tcl`` writes the clk arrival of every clock pin on
placement estimates and on global-route parasitics of ``GR_DB``.
``leaf_split.diff`` is the trial change to the leaf split, against
flow/regions.tcl of 0be75be; apply it with ``git apply`` to repeat the trial.

``route_markers.tcl`` routes a global-route database (``GR_DB``) for
``ITERATIONS`` iterations of the detailed router and writes the marker
report after each into ``OUT``.

``gr_adjust.tcl`` routes a global-route database (``GR_DB``) again with the
layer adjustments in ``ADJ`` (pairs of layer range and adjustment) and the
region adjustments in ``REGIONS`` (lists of ``lx ly ux uy layer
adjustment`` in um), and writes its congestion reports every 10 iterations
into ``OUT`` (record Routing convergence). ``pin_density.tcl`` writes the
cell area and connected signal pins of every 10 x 10 um bin of ``DB`` into
``OUT``, and ``pin_density_summary.py`` sums such a table up.

``eco_route_markers.tcl`` routes the ECO stage's repaired database
(``REPAIRED_DB``, the wires of the changed nets removed) for
``ITERATIONS`` iterations and writes the marker report after each into
``OUT`` (record Fourth full pass).

``leaf_far_copies.diff`` is the trial change to the leaf split in the record
Release run (trial L), against flow/regions.tcl of fbb9422: a group of
sinks more than 30 um from the driver of the net that feeds its leaf joins
a leaf of its own region and tree within 15 um of its centre, or else its
copy goes beside that driver. Apply it with ``git apply`` and run the
clock-tree and global-route stages on a placed database to repeat it.

``endpoint_groups.tcl`` reads a routed database (``DB``) with its
extraction (``SPEF``), groups the failing SS setup endpoints by the
top-level units of their start and end points, prints each group's count,
worst slack and largest cell count on a path, and writes one line per
endpoint into ``OUT`` (record Sign-off run with the clock wires kept).
``clock_net_slew.tcl`` writes, for every clock net of such a database, the
worst slew at its loads at SS, the distance from its driver to its farthest
load and its load count. ``wire_layers.py`` prints the routed length of
named nets (``NETS``) by layer and their via count; run it with
``openroad -python``.

``eco_keep_unchanged.diff`` is trial D of that record, against
flow/eco.tcl of 537c2bd: with ``ECO_KEEP_UNCHANGED`` set, the ECO stage
removes the wires of the changed nets only and keeps those of every other
signal net. Apply it with ``git apply`` and run the stage's ``repair`` and
``route`` steps (``ECO_STEP``) on a routed database with its extraction.

``clock_far_loads.diff`` is trial F of that record, against flow/clock.tcl
of 537c2bd: with ``CTS_FAR_REACH`` set to a distance in um, the tree stage
groups the loads of every clock net that lie farther than that from the
net's driver and puts a BUFx12 repeater halfway between the driver and
each group's centre, once after the leaf split and once after the SRAM
taps. The trial ran with 55 um. With ``CTS_FAR_BALANCED`` set as well
(trial G), every load of such a net is grouped and repeated, the near ones
too, so that all its branches take one more stage.

``eco_kept_guides.diff`` and ``eco_changed_alone.diff`` are trials E and
E2 of the record ECO route in the kept guides, against flow/eco.tcl of
537c2bd. In both, the unchanged signal nets keep the guides that the
detailed router saved for their wires, and a copy of those guides is
checked after the global route of the changed nets. In E that global route
runs with the unchanged wires still in place; in E2 every signal wire is
removed first and the unchanged nets are marked special, so that the
changed nets are routed as if alone. Apply one with ``git apply`` and run
the stage's ``repair``, ``route`` and ``after`` steps (``ECO_STEP``) on a
routed database with its extraction (``eco/depth_convert.before.spef``
and the ``before`` reports in the flow folder).

``clock_first.diff`` is trial H of the record Clock routed first, against
flow/global_route.tcl of 537c2bd. The stage runs in three sessions
(``GR_STEP``; ``GR_FROM`` starts at a later one): ``clock`` repairs slew
and capacitance on placement estimates as before, then marks the signal
nets special, routes the clock nets alone, globally and in detail, and
writes ``groute/depth_convert.clock.odb``; ``extract`` writes the clock
nets' extraction; ``signal`` routes the signal nets globally around the
clock wires. In the trial the ``signal`` step's own timing and repair were
void, because reading the clock extraction there removed the signal nets'
estimates; the repair ran instead in a session of its own with
``clock_first_repair.tcl`` on the ``signal`` step's database, and
``groute_timing.tcl`` timed its result again in a fresh session.

``rc_calibration.py`` fits each routing layer's capacitance and resistance
per micron, and each via's resistance, to a routed database (``DB``) and
its extraction (``SPEF``), and writes them as ``set_layer_rc`` commands;
``rc_calibration.tcl`` is its output for the sign-off run of 537c2bd.
``rc_correlation.tcl`` times a database (``DB``) on its global-route
estimate, with the values of ``LAYER_RC`` if given, and then on an
extraction (``SPEF``, optional) read onto the same netlist.
``groute_repair_on_routes.diff`` is the change of trials K, N and N2 of
the record Estimates fitted to the extraction, against flow/setup.tcl and
flow/global_route.tcl of 6473c0f: it reads ``rc_calibration.tcl`` for
every estimate from routes and repairs slew, capacitance and hold on the
global-route estimate. ``groute_again.tcl`` routes a database's nets
globally again from the start and times the result; ``gr_legal.tcl``
reroutes the nets of the cells that a reference database lacks;
``signal_session.tcl`` routes the signal nets of a clock-routed database
and times them in the same session (trial S), and ``hold_at_groute.tcl``
repairs hold on a database's global-route estimate (trial M).

``rsz_vt_swap.tcl``, ``rsz_vt_swap_only.tcl`` and ``vt_swap_rounds.tcl``
are the trials of the record Vt swap after routing: the resizer's setup
repair limited to the moves in ``SEQ``, the same with every other move
turned off, and rounds in which every LVT logic cell on a failing SS path
takes its SLVT twin, each on a routed database (``DB``) and its extraction
(``SPEF``). ``eco_kept_wires.diff`` is trial G2 of that record, against
flow/eco.tcl of 2ad924b, in the form of its last attempt: Vt swaps on the
routed block, the stage's repair, the changed nets routed globally as if
alone, every other net's wire kept but for the scan-enable and scan-input
nets, a detailed route that runs again after DRT-1231 with the named
pins' nets unrouted, and the router's ``-min_access_points`` from
``MIN_AP``.
``flop_swap.tcl`` is the flop trial of that record.

``eco_marker_rounds.tcl`` is trial G2e of the record Constraints on
parasitics and a second ECO round: on the repaired database of trial G2
(``FLOW_DIR``/eco), the detailed route of the changed nets with six
access points a pin, ended after ``ITER`` iterations; the signal nets
named in the remaining markers then lose their wires and are routed
again, up to three rounds. It runs with flow/setup.tcl of the trial
branch of G2 (the ECO stage of 78f1fc9 with ``eco_kept_wires.diff``);
the extraction and timing that follow are that stage's extract and swap
steps.
``eco_second_round.diff`` is trial E3 of the same record, against
flow/eco.tcl of b54966f: the ECO stage's repair run a second time, on the
stage's own routed, extracted and swapped database (``E3_DB``,
``E3_SPEF``), with the changed nets routed globally as if alone around
every kept wire, the scan-enable and scan-input nets routed again in
their kept guides, and the detailed route ended after ten iterations,
the nets of the remaining markers unrouted and routed again, up to three
rounds.

``zone_split.diff`` is the zone split of the record Nets between the zones
(trial Z2), against flow/regions.tcl and flow/detail_place.tcl of da4115c;
trial Z2 ran it without the count of crossing nets before and after the
split. ``repair_margins.diff`` is trial M of the record Repair with margins
on placement estimates, against flow/detail_place.tcl and
flow/global_route.tcl of da4115c. Both trials ran the detailed-placement,
tree and global-route stages on the global placement of the sign-off run
of 0417760, each stage script in a session of its own at 6 threads.

``gr_endpoints.tcl`` lists the failing SS setup endpoints and counts the
slew and capacitance misses of a globally routed database (``DB``) on
global-route estimates into ``OUT``; ``final_endpoints.tcl`` lists the
failing SS setup endpoints of a routed database (``DB``) on its extraction
(``SPEF``); ``group_endpoints.sh`` groups either list by start and end
unit. Both list the endpoints with ``endpoint_lines.tcl``. ``slew_nets.tcl`` writes the net, fanout, half-perimeter, pin box
and driver of each pin named in ``PINS`` from ``DB`` into ``OUT``.

``size_round_attempts.diff`` is trial Q's first attempts of the record
Sizing round on the routed block, against ``slew_round.tcl``, with the
repair command and the parasitics source in ``REPAIR`` and ``SRC``; its
header names each attempt's values. ``slew_drivers.tcl`` counts, by cell
family, the drivers of the nets that miss the slew or capacitance limit
at SS on a routed database (``DB``) and its extraction (``SPEF``).
``eco_marker_reroute.tcl`` (trial R) runs the ECO stage's full new route
on its repaired database (``DB``) capped at ``ITER`` iterations, then gives
the signal nets of the remaining markers new global routes and routes
them again among the kept wires, up to three rounds.
With ``RESUME`` set it reads its capped route from ``OUT`` instead of
routing again, and ``EXTRA_PINS`` names pins where an earlier attempt's
router found no access point (DRT-1231), whose nets are routed anew too.
``drive_round.diff`` is trial Q2 of the record Sizing round on the routed
block, against flow/eco.tcl of b92469e; its header says how its name
lookup missed the scan flops.

``eco_clock_leaves.diff`` is the clock-leaf trial of the record Routed
block kept in the ECO stage, against flow/eco.tcl of 2cf6a9c. It adds a
``leaves`` round at the start of the ECO stage. Each clock net with a
register clock pin over 50 ps of slew at SS loses its wires. It gets an
incremental global route with the signal layers set to M4 to M7, then a
detailed route among the kept wires and a new extraction. The trial ran
its ``leaves``, ``leaves_route`` and ``leaves_extract`` steps
(``ECO_STEP``) on the routed database of the run of e960847, with that
run's extraction, at 6 threads. It took 20 nets with 93 pins. The guides
stayed on M1 to M3, the detailed route ended at zero markers with the
leaves again on M2 and M3, and the worst clock-pin slew at SS went from
114.5 to 115.5 ps. Not taken.

Record Soft keep-outs and register drive:

- ``electrical_violators.tcl`` writes the flow timer's slew and
  capacitance violators of a final database and its SS extraction;
  ``slew_nets_by_driver.py`` groups them by net, driver master and zone,
  and ``flop_length_bins.py`` gives the share of scan-flop nets that miss,
  by their length through the channel mouths.
- ``flop_twins_on_extraction.tcl`` gives the failing scan flops SDFHx2,
  x3 and x4 in turn on an extraction, wires as they are.
- ``ss_extraction_session.tcl`` is the session that these SS scripts
  share (database, SS views, extraction, then the func SDC).
- ``drive_passes.diff`` is the register drive (tree stage), the drive pass
  (global-route stage) and the capped drive pass of the ECO sizing rounds,
  as at a39c577 with the ECO comment of a39c577; it applies to 23e913a
  with ``git apply``. ``drive_on_extraction.tcl`` runs its procedures on
  an extraction and needs the diff's flow/drive.tcl in place.
- ``clock_pin_slew.tcl`` gives the worst slew over all register clock pins
  at one corner and counts those over 60 ps. On the final layout of
  2cf6a9c at TT it reads 112.6 ps and 29 pins over, as sign-off did; on
  the routed block of the run of 23e913a, 55.9 ps and none.
