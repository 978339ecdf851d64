import re
import sys

import odb

UTILIZATION = 0.48
UTILIZATION_TOLERANCE = 0.005
STORE_GAP = 1.08
ASPECT_RATIO = 1.5
ASPECT_TOLERANCE = 0.01
CHANNEL = 20.0
PASS_BAND = 35.0
HALO = 1.0
TOLERANCE = 0.1
CHAINS = 8
SIGNAL_LAYERS = "M2-M7"

# Expected macro row from west to east: master and orientation (N is R0,
# FN is MY). The plane store is one column of two macros.
MACRO_ROW = [
    ("fakeram_256x128", "MY"),
    ("fakeram_256x128", "R0"),
    ("fakeram_256x128", "MY"),
    ("fakeram_256x128", "R0"),
    ("fakeram_256x64", "MY"),
    ("fakeram_256x64", "MY"),
]

failures = []


def check(condition, message):
    if not condition:
        failures.append(message)
    return condition


def load(path):
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    return database.getChip().getBlock()


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def box_microns(block, box):
    return tuple(microns(block, value) for value in (box.xMin(), box.yMin(), box.xMax(), box.yMax()))


def is_tap(master):
    return master.getName().startswith("TAPCELL")


# UTILIZATION AND OUTLINE
def check_outline(block):
    core = box_microns(block, block.getCoreArea())
    width = core[2] - core[0]
    height = core[3] - core[1]
    cells = 0.0
    macros = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        area = microns(block, master.getWidth()) * microns(block, master.getHeight())
        if master.isBlock():
            macros += area
        elif not is_tap(master):
            cells += area
    utilization = (cells + macros) / (width * height)
    check(abs(utilization - UTILIZATION) <= UTILIZATION_TOLERANCE,
          f"utilization at floorplan is {100 * utilization:.2f}%, target {100 * UTILIZATION:.0f}%")
    check(abs(width / height - ASPECT_RATIO) <= ASPECT_TOLERANCE,
          f"core is {width:.2f} x {height:.2f} um, aspect {width / height:.3f}, target {ASPECT_RATIO}")
    check(width > height, "long edges of the core are not north and south")
    print(f"core {width:.3f} x {height:.3f} um, utilization {100 * utilization:.2f}%")
    return core


# MACROS AND HALOS
def check_macros(block, core):
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    placed = sorted(macros, key=lambda inst: (inst.getBBox().xMin(), inst.getBBox().yMin()))
    found = [(inst.getMaster().getName(), inst.getOrient()) for inst in placed]
    check(found == MACRO_ROW, f"macro row west to east is {found}")
    for inst in macros:
        check(inst.getOrient() in ("R0", "MY"), f"macro {inst.getName()} is {inst.getOrient()}")
    if len(placed) != len(MACRO_ROW):
        return None
    boxes = [box_microns(block, inst.getBBox()) for inst in placed]
    south = core[1]
    for box, inst in zip(boxes[:5], placed):
        check(abs(box[1] - south) <= TOLERANCE, f"macro {inst.getName()} is not on the south edge")
    check(abs(boxes[5][1] - boxes[4][3] - STORE_GAP) <= TOLERANCE and abs(boxes[5][0] - boxes[4][0]) <= TOLERANCE,
          "plane store macros are not stacked with their gap")
    check(abs(boxes[0][0] - core[0]) <= TOLERANCE, "S0 is not against the west core edge")
    check(abs(boxes[1][0] - boxes[0][2] - CHANNEL) <= TOLERANCE, f"channel C0 is not {CHANNEL:.0f} um wide")
    check(abs(boxes[2][0] - boxes[1][2]) <= TOLERANCE, "S1 and S2 do not abut")
    check(abs(boxes[3][0] - boxes[2][2] - CHANNEL) <= TOLERANCE, f"channel C1 is not {CHANNEL:.0f} um wide")
    check(abs(boxes[4][0] - boxes[3][2]) <= TOLERANCE, "S3 and the plane store do not abut")

    # Rows keep the halo clear around every macro.
    for row in block.getRows():
        row_box = box_microns(block, row.getBBox())
        for box, inst in zip(boxes, placed):
            overlap_x = min(row_box[2], box[2] + HALO - TOLERANCE) - max(row_box[0], box[0] - HALO + TOLERANCE)
            overlap_y = min(row_box[3], box[3] + HALO - TOLERANCE) - max(row_box[1], box[1] - HALO + TOLERANCE)
            if overlap_x > 0 and overlap_y > 0:
                failures.append(f"row {row.getName()} enters the halo of {inst.getName()}")
                break

    # Signals are blocked on M5 to M7 over every macro, and the channels
    # stay open.
    obstructions = {}
    for obstruction in block.getObstructions():
        box = obstruction.getBBox()
        obstructions.setdefault(box.getTechLayer().getName(), []).append(box_microns(block, box))
    for box, inst in zip(boxes, placed):
        for layer in ("M5", "M6", "M7"):
            covered = any(b[0] <= box[0] + TOLERANCE and b[2] >= box[2] - TOLERANCE
                          and b[1] <= box[1] + TOLERANCE and b[3] >= box[3] - TOLERANCE
                          for b in obstructions.get(layer, []))
            check(covered, f"macro {inst.getName()} has no signal blockage on {layer}")
    for name, left, right in (("C0", boxes[0][2], boxes[1][0]), ("C1", boxes[2][2], boxes[3][0])):
        blocked = [b for layer in obstructions.values() for b in layer
                   if min(b[2], right) - max(b[0], left) > TOLERANCE]
        check(not blocked, f"channel {name} is blocked at {blocked[:1]}")
    return boxes


# PASS BAND
def check_pass_band(block, core, instances_file):
    paths = []
    with open(instances_file) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) == 2 and fields[0] == "pass_stage":
                paths.append(fields[1] + ".")
    check(len(paths) == 1, f"found {len(paths)} pass_stage instances")
    region = block.findRegion("pass_stage")
    if not check(region is not None, "no pass_stage region"):
        return
    boundary = box_microns(block, region.getBoundaries()[0])
    check(abs(boundary[2] - core[2]) <= TOLERANCE and abs(boundary[0] - (core[2] - PASS_BAND)) <= TOLERANCE,
          f"pass region {boundary} does not span the east band")
    middle = (core[1] + core[3]) / 2
    check(boundary[1] < middle < boundary[3], "pass region is not at mid-height")
    members = 0
    for inst in block.getInsts():
        if any(inst.getName().startswith(path) for path in paths):
            members += 1
            group = inst.getGroup()
            if group is None or group.getRegion() is None or group.getRegion().getName() != "pass_stage":
                failures.append(f"{inst.getName()} is outside the pass_stage group")
                break
            if inst.isPlaced():
                x, y = (microns(block, value) for value in inst.getLocation())
                if not (boundary[0] - TOLERANCE <= x <= boundary[2] and boundary[1] - TOLERANCE <= y <= boundary[3]):
                    failures.append(f"{inst.getName()} is placed outside the pass region")
                    break
    check(members >= 536, f"pass_stage has {members} cells, fewer than its 536 flops")


# FENCES
FENCES = ("channel0", "channel1", "northwest", "northeast", "southeast", "pass_stage")


def check_fences(block, boxes):
    for name in FENCES:
        region = block.findRegion(name)
        if not check(region is not None, f"no {name} fence"):
            continue
        check(region.getRegionType() == "EXCLUSIVE", f"fence {name} is not exclusive")
        fence = box_microns(block, region.getBoundaries()[0])
        groups = region.getGroups()
        if not check(len(groups) == 1 and len(groups[0].getInsts()) > 0, f"fence {name} has no members"):
            continue
        outside = 0
        for inst in groups[0].getInsts():
            if not inst.isPlaced():
                continue
            box = box_microns(block, inst.getBBox())
            if not (fence[0] - TOLERANCE <= box[0] and box[2] <= fence[2] + TOLERANCE
                    and fence[1] - TOLERANCE <= box[1] and box[3] <= fence[3] + TOLERANCE):
                outside += 1
        check(outside == 0, f"{outside} members of fence {name} are placed outside it")
        if boxes and name.startswith("channel"):
            index = int(name[-1])
            left, right = boxes[2 * index][2], boxes[2 * index + 1][0]
            check(left - TOLERANCE <= fence[0] and fence[2] <= right + TOLERANCE,
                  f"fence {name} is not inside its channel")


# MOUTH KEEP-OUTS
MOUTH_DEPTH = 4.0


def check_mouths(block, boxes):
    blockages = [box_microns(block, blockage.getBBox()) + (blockage.isSoft(),)
                 for blockage in block.getBlockages()]
    for name, left, right in (("C0", boxes[0][2], boxes[1][0]), ("C1", boxes[2][2], boxes[3][0])):
        top = boxes[0][3]
        keep_out = [b for b in blockages if b[0] <= left + TOLERANCE and b[2] >= right - TOLERANCE
                    and b[1] <= top - MOUTH_DEPTH + TOLERANCE and b[3] > top]
        if not check(keep_out, f"mouth of channel {name} has no placement keep-out"):
            continue
        box = keep_out[0]
        # A hard keep-out joins the macros on both sides of the channel into
        # one blockage for the tree builder, which then sets the channel's
        # tree buffers outside the macro row.
        check(box[4], f"keep-out of channel {name} is a hard blockage, which the tree builder merges with the macros")
        rows = []
        for row in block.getRows():
            row_box = box_microns(block, row.getBBox())
            if (min(box[2], row_box[2]) - max(box[0], row_box[0]) > TOLERANCE
                    and min(box[3], row_box[3]) - max(box[1], row_box[1]) > TOLERANCE):
                rows.append(row.getName())
        check(not rows, f"{len(rows)} rows run under the keep-out of channel {name}, {rows[:1]}")


# PINS
def pin_shape(block, bterm):
    for bpin in bterm.getBPins():
        for box in bpin.getBoxes():
            return box.getTechLayer().getName(), box_microns(block, box)
    return None, None


def edge_of(block, box):
    die = box_microns(block, block.getDieArea())
    if box[0] <= die[0] + TOLERANCE:
        return "west"
    if box[2] >= die[2] - TOLERANCE:
        return "east"
    if box[1] <= die[1] + TOLERANCE:
        return "south"
    if box[3] >= die[3] - TOLERANCE:
        return "north"
    return "inside"


PIN_RULES = [
    (r"l2_", "west", {"M4", "M6"}),
    (r"barrier_", "east", {"M4", "M6"}),
    (r"s_axi_", "east", {"M4", "M6"}),
    (r"axi_resetn$", "east", {"M4", "M6"}),
    (r"pass_in_", "north", {"M5", "M7"}),
    (r"pass_out_", "south", {"M5", "M7"}),
    (r"(clk|axi_clk|rst_n|scan_en|scan_in|scan_out)", "east", {"M4", "M6"}),
    (r"", None, {"M4", "M5", "M6", "M7"}),
]


def check_pins(block, core):
    die = box_microns(block, block.getDieArea())
    band_west = core[2] - PASS_BAND
    shapes = {}
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = bterm.getName()
        layer, box = pin_shape(block, bterm)
        if not check(box is not None, f"port {name} has no pin"):
            continue
        shapes[name] = (layer, box)
        for prefix, edge, layers in PIN_RULES:
            if re.match(prefix, name):
                if edge is not None:
                    check(edge_of(block, box) == edge, f"port {name} is on the {edge_of(block, box)} edge, not {edge}")
                check(layer in layers, f"port {name} is on {layer}, not {' or '.join(sorted(layers))}")
                break

    for name, (layer, box) in shapes.items():
        if name.startswith("pass_in_"):
            partner = shapes.get(name.replace("pass_in_", "pass_out_"))
            if not check(partner is not None, f"{name} has no pass_out partner"):
                continue
            check(partner[0] == layer and abs((partner[1][0] + partner[1][2]) - (box[0] + box[2])) < 0.002,
                  f"{name} and its pass_out partner differ in x or layer")
            check(box[0] >= band_west - TOLERANCE and box[2] <= core[2] + TOLERANCE,
                  f"{name} lies outside the east band")

    # Only the pass bits use the north and south edges, where stacked
    # instances abut.
    for name, (layer, box) in shapes.items():
        if edge_of(block, box) in ("north", "south"):
            check(name.startswith("pass_"), f"port {name} is on the {edge_of(block, box)} edge")

    # West edge from the macro row up: read return, request, write.
    macro_top = max(box_microns(block, inst.getBBox())[3] for inst in block.getInsts()
                    if inst.getMaster().isBlock())
    spans = {}
    for group, prefix in (("read", r"l2_rd_"), ("request", r"l2_req_"), ("write", r"l2_wr_")):
        ys = [(box[1] + box[3]) / 2 for name, (layer, box) in shapes.items() if re.match(prefix, name)]
        if check(ys, f"no L2 {group} pins"):
            spans[group] = (min(ys), max(ys))
    if len(spans) == 3:
        check(spans["read"][0] >= macro_top, "L2 pins start below the top of the macro row")
        check(spans["read"][1] < spans["request"][0] and spans["request"][1] < spans["write"][0],
              "L2 pins are not read, request, write from south to north")

    # East edge from south to north: barrier, clock and control, AXI4-Lite.
    def east_span(pattern):
        ys = [(box[1] + box[3]) / 2 for name, (layer, box) in shapes.items() if re.match(pattern, name)]
        return (min(ys), max(ys)) if ys else None

    barrier = east_span(r"barrier_")
    control = east_span(r"(clk|axi_clk|rst_n|axi_resetn|scan_)")
    axi = east_span(r"s_axi_")
    if check(barrier and control and axi, "east pin groups missing"):
        check(barrier[1] < control[0] and control[1] < axi[0],
              "clock, reset and scan pins are not between the barrier and AXI4-Lite pins")


# SCAN CHAINS
def driven_flops(block, port):
    flops = set()
    nets = [block.findBTerm(port).getNet()]
    while nets:
        net = nets.pop()
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            master = inst.getMaster().getName()
            if master.startswith("SDFH"):
                flops.add(inst.getName())
            elif master.startswith("ICG"):
                nets.append(inst.findITerm("GCLK").getNet())
            elif re.match(r"(BUF|INV|CKINV|HB)", master):
                nets.append(inst.getFirstOutput().getNet())
    return flops


def follow_buffers(net):
    """Steps through port buffers to the net that feeds the chain."""
    while True:
        loads = [iterm for iterm in net.getITerms() if iterm.isInputSignal()]
        if len(loads) == 1 and re.match(r"(BUF|HB)", loads[0].getInst().getMaster().getName()):
            net = loads[0].getInst().getFirstOutput().getNet()
            continue
        return net


def port_source(block, port):
    """The net whose driver reaches the scan output, through port buffers."""
    net = block.findBTerm(port).getNet()
    while True:
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        if len(drivers) == 1 and re.match(r"(BUF|HB)", drivers[0].getInst().getMaster().getName()):
            net = drivers[0].getInst().getFirstInput().getNet()
            continue
        return net


def check_chains(block):
    scan_flops = {inst.getName() for inst in block.getInsts() if inst.getMaster().getName().startswith("SDFH")}
    plain = [inst.getName() for inst in block.getInsts() if inst.getMaster().getName().startswith("DFF")]
    check(not plain, f"{len(plain)} flops were not swapped for scan flops, for example {plain[:3]}")
    axi = driven_flops(block, "axi_clk")
    core = driven_flops(block, "clk")
    seen = set()
    lengths = []
    for chain in range(CHAINS):
        if block.findBTerm(f"scan_in[{chain}]") is None or block.findBTerm(f"scan_out[{chain}]") is None:
            failures.append(f"scan ports of chain {chain} missing")
            continue
        net = follow_buffers(block.findBTerm(f"scan_in[{chain}]").getNet())
        end = port_source(block, f"scan_out[{chain}]")
        members = []
        while True:
            scan_inputs = [iterm for iterm in net.getITerms()
                           if iterm.isInputSignal() and iterm.getMTerm().getName() == "SI"]
            if net.getName() == end.getName() and not scan_inputs:
                break
            if len(scan_inputs) != 1:
                failures.append(f"chain {chain} breaks at net {net.getName()} after {len(members)} flops")
                break
            flop = scan_inputs[0].getInst()
            if flop.getName() in seen:
                failures.append(f"chain {chain} reaches {flop.getName()} a second time")
                break
            seen.add(flop.getName())
            members.append(flop.getName())
            net = flop.findITerm("QN").getNet()
        lengths.append(len(members))
        domain = axi if chain == 0 else core
        strays = [name for name in members if name not in domain]
        check(not strays, f"chain {chain} holds {len(strays)} flops of the other clock, for example {strays[:2]}")
    check(seen == scan_flops, f"{len(scan_flops - seen)} scan flops are on no chain")
    if len(lengths) == CHAINS:
        core_lengths = lengths[1:]
        check(max(core_lengths) - min(core_lengths) <= 1, f"clk chains are unbalanced: {core_lengths}")
        check(lengths[0] == len(axi), f"chain 0 holds {lengths[0]} of {len(axi)} axi_clk flops")
    print(f"scan chains {lengths}")


# ROUTING LAYERS
def check_layers(block, setup_file):
    with open(setup_file) as handle:
        settings = handle.read()
    signal = re.search(r"^set signal_layers (\S+)", settings, re.MULTILINE)
    check(signal is not None and signal.group(1) == SIGNAL_LAYERS,
          f"flow routes signals on {signal.group(1) if signal else 'unknown layers'}, not {SIGNAL_LAYERS}")
    for net in block.getNets():
        if net.getSigType() not in ("POWER", "GROUND"):
            continue
        layers = {box.getTechLayer().getName() for swire in net.getSWires() for box in swire.getWires()
                  if box.getTechLayer() is not None}
        check({"M8", "M9"} <= layers, f"supply {net.getName()} has no M8 and M9 straps")
        pins = {box.getTechLayer().getName() for bterm in net.getBTerms() for bpin in bterm.getBPins()
                for box in bpin.getBoxes()}
        check(pins == {"M9"}, f"supply {net.getName()} has pins on {sorted(pins)}, not M9")


def main():
    floorplan_db, placed_db, instances_file = sys.argv[1:4]
    floorplan = load(floorplan_db)
    placed = load(placed_db)
    core = check_outline(floorplan)
    boxes = check_macros(placed, core)
    check_fences(placed, boxes)
    if boxes:
        check_mouths(placed, boxes)
    check_pass_band(placed, core, instances_file)
    check_pins(placed, core)
    check_chains(placed)
    check_layers(placed, "flow/setup.tcl")
    for failure in failures[:50]:
        print(f"FAIL {failure}")
    if failures:
        print(f"FAIL {len(failures)} floorplan checks failed")
        sys.exit(1)
    print("PASS floorplan and scan checks")


main()
