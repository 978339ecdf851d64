import os
import sys
import time

import odb

# A wire within this distance of a macro edge is pin access, not a crossing.
EDGE = 0.5
WORST = 20
STAGES = {"place": "pins", "cts": "pins", "groute": "guides", "route": "wires", "final": "wires"}

# Per macro M, over the nets of two or more pins:
# - forced: pins west and east of M and every pin below its top edge, so no
#   route can pass north of M. This is the verdict at placement.
# - crossing: a guide or wire segment on any layer overlaps M shrunk by EDGE.
#   This is the verdict once routes exist.
# - flanking: a pin west and a pin east of M, both within its y-span. Their
#   routed length against half-perimeter is reported.
# Clock nets are listed apart and supply nets are skipped.


def plain(name):
    return name.replace("\\", "")


class Macro:
    def __init__(self, inst):
        box = inst.getBBox()
        self.name = plain(inst.getName())
        self.master = inst.getMaster().getName()
        self.x_min, self.y_min, self.x_max, self.y_max = box.xMin(), box.yMin(), box.xMax(), box.yMax()
        self.forced = set()
        self.crossing = set()
        self.clock = set()
        self.flanking = set()

    def overlaps(self, x_min, y_min, x_max, y_max, margin):
        return (x_min < self.x_max - margin and x_max > self.x_min + margin
                and y_min < self.y_max - margin and y_max > self.y_min + margin)


class Fail(Exception):
    pass


def pin_points(net):
    points = []
    for iterm in net.getITerms():
        box = iterm.getBBox()
        points.append(((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2))
    for bterm in net.getBTerms():
        box = bterm.getBBox()
        points.append(((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2))
    return points


def guide_boxes(net):
    boxes = []
    for guide in net.getGuides():
        box = guide.getBox()
        boxes.append((box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    return boxes


def wire_segments(wire):
    segments = []
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    previous = None
    opcode = decoder.next()
    while opcode != odb.dbWireDecoder.END_DECODE:
        if opcode in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT,
                      odb.dbWireDecoder.VWIRE):
            previous = None
        elif opcode in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
            point = decoder.getPoint() if opcode == odb.dbWireDecoder.POINT else decoder.getPoint_ext()[:2]
            x1, y1 = point
            if previous is not None:
                x0, y0 = previous
                segments.append((min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
            previous = (x1, y1)
        opcode = decoder.next()
    return segments


def ratio(routed, hpwl):
    return f"{routed / hpwl:.2f}" if hpwl else "-"


def check(path, stage):
    if stage not in STAGES:
        raise Fail(f"stage {stage} is not one of {', '.join(STAGES)}")
    source = STAGES[stage]
    if not os.path.isfile(path):
        raise Fail(f"database {path} is missing")

    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    block = database.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()

    macros = [Macro(inst) for inst in block.getInsts() if inst.getMaster().isBlock()]
    if not macros:
        raise Fail(f"no macros in {path}")
    macros.sort(key=lambda macro: (macro.x_min, macro.y_min))

    # ROUTES
    routes = {}
    guides = 0
    wires = 0
    for net in block.getNets():
        kind = net.getSigType()
        if kind in ("POWER", "GROUND"):
            continue
        points = pin_points(net)
        if len(points) < 2:
            continue
        shapes = []
        routed = None
        if source == "guides":
            shapes = guide_boxes(net)
            if shapes:
                routed = sum(abs((box[2] - box[0]) - (box[3] - box[1])) for box in shapes)
                guides += 1
        elif source == "wires" and net.getWire():
            shapes = wire_segments(net.getWire())
            routed = net.getWire().getLength()
            wires += 1
        routes[net.getName()] = (kind, points, shapes, routed)
    if not routes:
        raise Fail(f"no nets of two or more pins in {path}")
    if source == "guides" and not guides:
        raise Fail(f"no global-route guides in {path}")
    if source == "wires" and not wires:
        raise Fail(f"no routed wires in {path}")
    unrouted = 0 if source == "pins" else len(routes) - guides - wires

    # Guides are whole gcells, so a gcell cut by the macro edge reaches up to
    # one gcell into the footprint without running over the macro.
    margin = EDGE * dbu
    if source == "guides":
        gcell = min(min(box[2] - box[0], box[3] - box[1]) for route in routes.values() for box in route[2])
        margin = max(margin, gcell)

    # CROSSINGS
    lengths = {}
    for name, (kind, points, shapes, routed) in routes.items():
        xs = [x for x, _ in points]
        ys = [y for _, y in points]
        lengths[name] = (max(xs) - min(xs) + max(ys) - min(ys), routed)
        for macro in macros:
            if source == "pins":
                crosses = min(xs) < macro.x_min and max(xs) > macro.x_max and max(ys) < macro.y_max
            else:
                crosses = any(macro.overlaps(*shape, margin) for shape in shapes)
            if crosses:
                (macro.clock if kind == "CLOCK" else macro.crossing).add(name)
            if kind != "CLOCK" and min(xs) < macro.x_min and max(xs) > macro.x_max:
                if max(ys) < macro.y_max:
                    macro.forced.add(name)
                west = any(x < macro.x_min and macro.y_min <= y <= macro.y_max for x, y in points)
                east = any(x > macro.x_max and macro.y_min <= y <= macro.y_max for x, y in points)
                if west and east:
                    macro.flanking.add(name)

    crossing = set().union(*(macro.crossing for macro in macros))
    clock = set().union(*(macro.clock for macro in macros))
    flanking = set().union(*(macro.flanking for macro in macros))
    return dbu, source, margin, len(routes), unrouted, macros, crossing, clock, flanking, lengths


def summary(names, lengths, dbu):
    routed_names = [name for name in names if lengths[name][1] is not None]
    hpwl = sum(lengths[name][0] for name in routed_names) / dbu
    routed = sum(lengths[name][1] for name in routed_names) / dbu
    all_hpwl = sum(lengths[name][0] for name in names) / dbu
    if not routed_names:
        return f"{len(names)} nets, half-perimeter {all_hpwl:.0f} um, routed length none"
    return (f"{len(names)} nets, {len(routed_names)} routed, half-perimeter {hpwl:.0f} um, "
            f"routed {routed:.0f} um, ratio {ratio(routed, hpwl)}")


def main():
    start = time.time()
    lines = []

    def note(line=""):
        print(line)
        lines.append(line)

    status = 0
    try:
        path = os.environ["CHECK_DB"]
        report = os.environ["REPORT"]
        stage = os.environ["STAGE"]
    except KeyError as error:
        print(f"FAIL macro crossings: environment variable {error} is not set")
        return 1

    try:
        dbu, source, margin, nets, unrouted, macros, crossing, clock, flanking, lengths = check(path, stage)
    except Fail as error:
        note(f"FAIL macro crossings: {error}")
        status = 1
    except Exception as error:
        note(f"FAIL macro crossings: {type(error).__name__}: {error}")
        status = 1
    else:
        note(f"macro crossings at {stage} on {path}")
        note(f"{nets} nets of two or more pins, routes from {source}, edge margin {margin / dbu:.2f} um")
        note()

        # PER MACRO
        note(f"{'macro':48} {'master':16} {'forced':>7} {'crossing':>9} {'clock':>6} {'flanking':>9}")
        for macro in macros:
            note(f"{macro.name:48} {macro.master:16} {len(macro.forced):7} {len(macro.crossing):9} "
                 f"{len(macro.clock):6} {len(macro.flanking):9}")
        note()

        # LENGTHS
        note(f"signal nets crossing a macro: {len(crossing)}")
        note(f"clock nets crossing a macro: {len(clock)}")
        note(f"crossing: {summary(crossing, lengths, dbu)}")
        note(f"flanking: {summary(flanking, lengths, dbu)}")
        note()

        worst = [name for name in crossing | flanking if lengths[name][1] is not None and lengths[name][0]]
        worst.sort(key=lambda name: lengths[name][1] / lengths[name][0], reverse=True)
        if worst:
            note(f"worst {min(WORST, len(worst))} by routed length against half-perimeter")
            note(f"{'net':60} {'hpwl':>8} {'routed':>8} {'ratio':>6}  macros crossed")
            for name in worst[:WORST]:
                hpwl, routed = lengths[name]
                crossed = " ".join(macro.name for macro in macros if name in macro.crossing) or "-"
                note(f"{plain(name):60} {hpwl / dbu:8.1f} {routed / dbu:8.1f} {ratio(routed, hpwl):>6}  {crossed}")
            note()

        elif crossing:
            note(f"first {min(WORST, len(crossing))} crossing nets by half-perimeter")
            for name in sorted(crossing, key=lambda name: lengths[name][0], reverse=True)[:WORST]:
                crossed = " ".join(macro.name for macro in macros if name in macro.crossing)
                note(f"{plain(name):60} {lengths[name][0] / dbu:8.1f}  {crossed}")
            note()

        if clock:
            note("clock nets crossing a macro")
            for name in sorted(clock):
                note(f"  {plain(name)}")
            note()

        # VERDICT
        if unrouted:
            note(f"FAIL macro crossings: {unrouted} nets have no {source} at {stage}")
            status = 1
        if crossing:
            note(f"FAIL macro crossings: {len(crossing)} signal nets cross a macro at {stage}")
            status = 1
        if not status:
            note(f"PASS macro crossings: no signal net crosses a macro at {stage}")

    note(f"run time {time.time() - start:.1f} s")
    with open(report, "w") as file:
        file.write("\n".join(lines) + "\n")
    return status


sys.exit(main())
