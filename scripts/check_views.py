import argparse
import collections
import math
import os
import re
import subprocess
import sys

DESIGN = "depth_convert"
CORNERS = ("SS", "FF")
SPEF_CORNERS = ("SS", "TT", "FF")
SDC_MODES = {"SS": "func", "FF": "shift"}
CLOCK_PERIODS = {"func": {"clk": 1000.0, "axi_clk": 2000.0}, "shift": {"clk": 10000.0, "axi_clk": 10000.0}}
OBSTRUCTED_LAYERS = [f"M{number}" for number in range(1, 9)]
SUPPLY_LAYER = "M9"

# Setup and hold at every input, and the clock-to-output of every output,
# may differ through the Liberty model from the block's own timing at that
# corner by at most this much. The model's output tables are indexed by load
# alone, which costs a few picoseconds; a port driver counted into the arcs
# would add about 25 ps.
TOLERANCE_PS = 10.0
CLOCK_PORTS = ("clk", "axi_clk")

# Zero port budgets, the functional case analysis and no derates, as the
# models are written. Every port is timed against the clock of its interface.
COMPARE_SDC = """\
create_clock -name clk -period 1000 [get_ports clk]
create_clock -name axi_clk -period 2000 [get_ports axi_clk]
set_case_analysis 0 [get_ports scan_en]
set_load 4 [all_outputs]
set axi_inputs [get_ports -filter "direction == input" {s_axi_* axi_resetn scan_in[0]}]
set axi_outputs [get_ports -filter "direction == output" {s_axi_* scan_out[0]}]
set core_inputs [get_ports -filter "direction == input" {l2_* barrier_* pass_* rst_n scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_outputs [get_ports -filter "direction == output" {l2_* barrier_* pass_* scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay -clock clk 0 $core_inputs
set_output_delay -clock clk 0 $core_outputs
set_input_delay -clock axi_clk 0 $axi_inputs
set_output_delay -clock axi_clk 0 $axi_outputs
"""

SLACK_DUMP = """\
set dump [open {%(out)s} w]
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {$name in {VDD VSS}} continue
  puts $dump "SLACK $name [get_property $port direction] [get_property $port slack_max] [get_property $port slack_min]"
}
close $dump
"""

REFERENCE_TCL = """\
source flow/setup.tcl
read_db {%(database)s}
read_timing_views %(corner)s
set_thread_count %(threads)d

puts "VIEW_CHECK spef begin"
read_spef {%(spef)s}
puts "VIEW_CHECK spef end"

read_sdc {%(compare_sdc)s}
set_propagated_clock [all_clocks]
%(slack_dump)s
%(layout_dump)s
puts "VIEW_CHECK sdc begin"
read_sdc {%(view_sdc)s}
puts "VIEW_CHECK sdc end"
foreach clock [all_clocks] {
  puts "VIEW_CHECK clock [get_name $clock] [get_property $clock period]"
}
"""

LAYOUT_DUMP = """\
set block [ord::get_db_block]
set scale [expr {1.0 / [$block getDbUnitsPerMicron]}]
set dump [open {%(out)s} w]
set die [$block getDieArea]
puts $dump "DIE [expr {[$die xMin] * $scale}] [expr {[$die yMin] * $scale}] [expr {[$die xMax] * $scale}] [expr {[$die yMax] * $scale}]"
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  set sinks [expr {$net eq "NULL" ? 0 : [llength [$net getITerms]]}]
  puts $dump "PORT [$bterm getName] [$bterm getIoType] [$bterm getSigType] $sinks"
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      puts $dump "SHAPE [$bterm getName] [[$box getTechLayer] getName] [expr {[$box xMin] * $scale}] [expr {[$box yMin] * $scale}] [expr {[$box xMax] * $scale}] [expr {[$box yMax] * $scale}]"
    }
  }
}
set counts {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set signal_pins 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      incr signal_pins
    }
  }
  set kind [expr {$signal_pins ? "logic" : "physical"}]
  dict incr counts "$kind [$master getName]"
}
dict for {key count} $counts {
  puts $dump "MASTER $key $count"
}
close $dump
"""

MODEL_TCL = """\
puts "VIEW_CHECK liberty begin"
read_liberty {%(liberty)s}
puts "VIEW_CHECK liberty end"
read_verilog {%(wrapper)s}
link_design view_top
read_sdc {%(compare_sdc)s}
# The model's clock tree path arcs count only with propagated clocks. With
# ideal clocks OpenSTA takes the block's registers as ideally clocked too.
set_propagated_clock [all_clocks]
%(slack_dump)s
"""

# GDS READ-BACK
GDS_SCRIPT = """\
import klayout.db as db
import sys
layout = db.Layout()
layout.read(sys.argv[1])
tops = [cell.name for cell in layout.top_cells()]
print("TOPS", " ".join(tops))
top = layout.top_cell()
box = top.dbbox()
print("BOX", box.left, box.bottom, box.right, box.top)
counts = {}
for instance in top.each_inst():
    name = layout.cell(instance.cell_index).name
    counts[name] = counts.get(name, 0) + instance.size()
for name, count in sorted(counts.items()):
    print("CELL", name, count)
"""


class Check:
    def __init__(self):
        self.failures = []

    def fail(self, view, message):
        self.failures.append(f"{view}: {message}")

    def limited(self, view, messages, limit=5):
        for message in messages[:limit]:
            self.fail(view, message)
        if len(messages) > limit:
            self.fail(view, f"and {len(messages) - limit} more")


def run(command, log, cwd=None, timeout=3600):
    with open(log, "w") as output:
        try:
            result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, cwd=cwd, timeout=timeout)
        except subprocess.TimeoutExpired:
            return f"timed out after {timeout} s"
        except OSError as error:
            return str(error)
    if result.returncode:
        with open(log) as output:
            tail = output.read().splitlines()[-5:]
        return f"exit {result.returncode}: " + " | ".join(tail)
    return None


def section(log, name):
    with open(log) as text:
        lines = text.read().splitlines()
    try:
        begin = lines.index(f"VIEW_CHECK {name} begin")
        end = lines.index(f"VIEW_CHECK {name} end")
    except ValueError:
        return None
    return [line for line in lines[begin + 1:end] if re.search(r"\b(WARNING|ERROR|Warning|Error)\b", line)]


def clocks(log):
    found = {}
    with open(log) as text:
        for line in text:
            match = re.match(r"VIEW_CHECK clock (\S+) (\S+)", line)
            if match:
                found[match.group(1)] = float(match.group(2))
    return found


def slack(text):
    try:
        value = float(text)
    except ValueError:
        return None
    return value if math.isfinite(value) and abs(value) < 1e20 else None


def read_slacks(path):
    slacks = {}
    with open(path) as dump:
        for line in dump:
            fields = line.split()
            if len(fields) != 5 or fields[0] != "SLACK":
                raise ValueError(f"{path}: unparsed line: {line.strip()}")
            slacks[fields[1]] = (fields[2], slack(fields[3]), slack(fields[4]))
    return slacks


def read_layout(path):
    layout = {"ports": {}, "sinks": {}, "shapes": collections.defaultdict(list), "masters": {}}
    with open(path) as dump:
        for line in dump:
            fields = line.split()
            if fields[0] == "DIE":
                layout["die"] = [float(value) for value in fields[1:]]
            elif fields[0] == "PORT":
                layout["ports"][fields[1]] = (fields[2], fields[3])
                layout["sinks"][fields[1]] = int(fields[4])
            elif fields[0] == "SHAPE":
                layout["shapes"][fields[1]].append((fields[2], *[float(value) for value in fields[3:]]))
            elif fields[0] == "MASTER":
                layout["masters"][fields[2]] = (fields[1], int(fields[3]))
            else:
                raise ValueError(f"{path}: unparsed line: {line.strip()}")
    return layout


# LEF
def read_lef(path):
    lef = {"pins": {}, "obstructions": collections.defaultdict(list)}
    pin = None
    in_obstruction = False
    layer = None
    with open(path) as source:
        for number, raw in enumerate(source, 1):
            fields = raw.replace(";", " ").split()
            if not fields:
                continue
            word = fields[0]
            if word == "MACRO":
                lef["macro"] = fields[1]
            elif word == "SIZE" and pin is None:
                lef["size"] = (float(fields[1]), float(fields[3]))
            elif word == "PIN":
                pin = {"name": fields[1], "direction": None, "use": None, "shapes": []}
            elif word == "DIRECTION" and pin is not None:
                pin["direction"] = fields[1]
            elif word == "USE" and pin is not None:
                pin["use"] = fields[1]
            elif word == "LAYER":
                layer = fields[1]
            elif word == "RECT":
                values = [float(value) for value in fields[1:5]]
                if in_obstruction:
                    lef["obstructions"][layer].append(tuple(values))
                elif pin is not None:
                    pin["shapes"].append((layer, *values))
                else:
                    raise ValueError(f"{path}:{number}: RECT outside a pin or obstruction")
            elif word == "POLYGON":
                raise ValueError(f"{path}:{number}: polygon shapes are not compared")
            elif word == "OBS":
                in_obstruction = True
            elif word == "END" and len(fields) > 1 and pin is not None and fields[1] == pin["name"]:
                lef["pins"][pin["name"]] = pin
                pin = None
            elif word == "END" and in_obstruction and len(fields) == 1:
                in_obstruction = False
    if "macro" not in lef or "size" not in lef:
        raise ValueError(f"{path}: no MACRO or SIZE")
    return lef


def check_lef(check, path, layout):
    try:
        lef = read_lef(path)
    except (OSError, ValueError) as error:
        check.fail("LEF", str(error))
        return
    x0, y0, x1, y1 = layout["die"]
    if lef["macro"] != DESIGN:
        check.fail("LEF", f"macro {lef['macro']}, expected {DESIGN}")
    width, height = lef["size"]
    if abs(width - (x1 - x0)) > 0.001 or abs(height - (y1 - y0)) > 0.001:
        check.fail("LEF", f"size {width} x {height} against the die {x1 - x0:.3f} x {y1 - y0:.3f}")

    missing = sorted(set(layout["ports"]) - set(lef["pins"]))
    extra = sorted(set(lef["pins"]) - set(layout["ports"]))
    check.limited("LEF", [f"pin {name} is missing" for name in missing])
    check.limited("LEF", [f"pin {name} is not a port of the database" for name in extra])

    moved = []
    directions = {"INPUT": "INPUT", "OUTPUT": "OUTPUT", "INOUT": "INOUT"}
    for name, (io_type, signal_type) in layout["ports"].items():
        pin = lef["pins"].get(name)
        if pin is None:
            continue
        expected = sorted((layer, round(a - x0, 3), round(b - y0, 3), round(c - x0, 3), round(d - y0, 3))
                          for layer, a, b, c, d in layout["shapes"][name])
        found = sorted((layer, round(a, 3), round(b, 3), round(c, 3), round(d, 3))
                       for layer, a, b, c, d in pin["shapes"])
        if expected != found:
            moved.append(f"pin {name}: {found[:2]} in the LEF, {expected[:2]} in the database")
        if pin["direction"] != directions.get(io_type):
            moved.append(f"pin {name}: direction {pin['direction']}, {io_type} in the database")
    check.limited("LEF", moved)

    for name, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        pin = lef["pins"].get(name)
        if pin is None:
            check.fail("LEF", f"no supply pin {name}")
            continue
        layers = {shape[0] for shape in pin["shapes"]}
        if pin["use"] != use or layers != {SUPPLY_LAYER} or len(pin["shapes"]) < 2:
            check.fail("LEF", f"{name}: USE {pin['use']}, {len(pin['shapes'])} shapes on {sorted(layers)}, "
                       f"expected {use} straps on {SUPPLY_LAYER}")

    outline = (0.0, 0.0, round(width, 3), round(height, 3))
    for layer in OBSTRUCTED_LAYERS:
        boxes = [tuple(round(value, 3) for value in box) for box in lef["obstructions"].get(layer, [])]
        if outline not in boxes:
            check.fail("LEF", f"{layer} is not obstructed over the whole outline")
    for layer in sorted(set(lef["obstructions"]) - set(OBSTRUCTED_LAYERS)):
        check.fail("LEF", f"obstruction on {layer}, where only pins belong")
    signal_layers = collections.Counter(shape[0] for name, pin in lef["pins"].items()
                                        if name not in ("VDD", "VSS") for shape in pin["shapes"])
    return {"pins": len(lef["pins"]), "layers": dict(sorted(signal_layers.items())),
            "supply": {name: len(lef["pins"].get(name, {"shapes": []})["shapes"]) for name in ("VDD", "VSS")}}


# NETLISTS
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
DECLARATION = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\\\S+|[\w$]+)\s*;")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "supply0", "supply1"}


def read_netlist(path):
    cells = collections.Counter()
    ports = set()
    modules = []
    with open(path) as source:
        for line in source:
            if line.startswith("module "):
                modules.append(line.split()[1].rstrip("("))
                continue
            match = DECLARATION.match(line)
            if match:
                kind, msb, lsb, name = match.groups()
                if msb is None:
                    ports.add(name)
                else:
                    low, high = sorted((int(msb), int(lsb)))
                    ports.update(f"{name}[{bit}]" for bit in range(low, high + 1))
                continue
            match = INSTANCE.match(line)
            if match and match.group(1) not in KEYWORDS:
                cells[match.group(1)] += 1
    return modules, ports, cells


def check_netlists(check, plain, physical, layout):
    signal_ports = {name for name, (io_type, signal_type) in layout["ports"].items()
                    if signal_type not in ("POWER", "GROUND")}
    logic = {name: count for name, (kind, count) in layout["masters"].items() if kind == "logic"}
    every = {name: count for name, (kind, count) in layout["masters"].items()}
    figures = {}
    for label, path, expected in (("netlist", plain, logic), ("physical netlist", physical, every)):
        try:
            modules, ports, cells = read_netlist(path)
        except OSError as error:
            check.fail(label, str(error))
            continue
        if modules != [DESIGN]:
            check.fail(label, f"modules {modules}, expected {DESIGN} alone")
        if ports != signal_ports:
            check.fail(label, f"{len(ports ^ signal_ports)} ports differ from the database, "
                       f"such as {sorted(ports ^ signal_ports)[:3]}")
        differ = [f"{name}: {cells.get(name, 0)} instances, {count} in the database"
                  for name, count in sorted(expected.items()) if cells.get(name, 0) != count]
        differ += [f"{name}: {count} instances, none expected" for name, count in sorted(cells.items())
                   if name not in expected]
        check.limited(label, differ)
        figures[label] = sum(cells.values())
    return figures


# GDS
def check_gds(check, path, layout, work):
    script = os.path.join(work, "gds_read.py")
    with open(script, "w") as output:
        output.write(GDS_SCRIPT)
    log = os.path.join(work, "gds_read.log")
    python = os.environ.get("PYTHON_EXE", sys.executable)
    error = run([python, script, path], log, timeout=1200)
    if error:
        check.fail("GDS", f"read-back failed: {error}")
        return None
    tops, box, cells = [], None, {}
    with open(log) as output:
        for line in output:
            fields = line.split()
            if fields and fields[0] == "TOPS":
                tops = fields[1:]
            elif fields and fields[0] == "BOX":
                box = [float(value) for value in fields[1:]]
            elif fields and fields[0] == "CELL":
                cells[fields[1]] = int(fields[2])
    if tops != [DESIGN]:
        check.fail("GDS", f"top cells {tops}, expected {DESIGN} alone")
    if box is None:
        check.fail("GDS", "no bounding box read")
        return None
    x0, y0, x1, y1 = layout["die"]
    if box[0] < x0 - 0.001 or box[1] < y0 - 0.001 or box[2] > x1 + 0.001 or box[3] > y1 + 0.001:
        check.fail("GDS", f"layout {box} reaches outside the die {layout['die']}")
    differ = [f"{name}: {cells.get(name, 0)} placed, {count} in the database"
              for name, (kind, count) in sorted(layout["masters"].items()) if cells.get(name, 0) != count]
    check.limited("GDS", differ)
    fill = sum(count for name, count in cells.items() if name.startswith("FILLER"))
    if not fill:
        check.fail("GDS", "no fill cells")
    placed = sum(cells.get(name, 0) for name in layout["masters"])
    return {"instances": placed, "fill": fill}


# SPEF
def check_spef(check, path):
    design = None
    nets = 0
    try:
        with open(path) as source:
            for line in source:
                if line.startswith("*D_NET"):
                    nets += 1
                elif line.startswith("*DESIGN "):
                    design = line.split()[1].strip('"')
    except OSError as error:
        check.fail("SPEF", str(error))
        return 0
    if design != DESIGN:
        check.fail("SPEF", f"{path}: design {design}, expected {DESIGN}")
    if not nets:
        check.fail("SPEF", f"{path}: no nets")
    return nets


# LIBERTY
def liberty_notes(check, path):
    try:
        with open(path) as source:
            text = source.read()
    except OSError as error:
        check.fail("Liberty", str(error))
        return {}
    comment = re.search(r'^\s*comment\s*:\s*"([^"]*)"', text, re.M)
    if not comment or "Estimate" not in comment.group(1):
        check.fail("Liberty", f"{path}: the header does not mark the view as an estimate")
    latencies = {}
    for match in re.finditer(r'pin\s*\("?(\w+)"?\)\s*\{(.*?)\n    \}', text, re.S):
        for timing in re.finditer(r'timing\s*\(\)\s*\{(.*?)\n      \}', match.group(2), re.S):
            kind = re.search(r"timing_type\s*:\s*(\w+)", timing.group(1))
            if kind and kind.group(1) in ("max_clock_tree_path", "min_clock_tree_path"):
                values = [float(value) for value in re.findall(r"[-\d.]+", " ".join(
                    re.findall(r'values\s*\(\s*"([^"]*)"', timing.group(1))))]
                if values:
                    side = kind.group(1)[:3]
                    latencies[(match.group(1), side)] = max(values) if side == "max" else min(values)
    return latencies


def wrapper(layout, path):
    buses = collections.OrderedDict()
    for name, (io_type, signal_type) in sorted(layout["ports"].items()):
        if signal_type in ("POWER", "GROUND"):
            continue
        match = re.fullmatch(r"(\w+)\[(\d+)\]", name)
        base, bit = (match.group(1), int(match.group(2))) if match else (name, None)
        entry = buses.setdefault(base, {"direction": io_type.lower(), "bits": []})
        if bit is not None:
            entry["bits"].append(bit)
    lines = [f"module view_top ({', '.join(buses)});"]
    for base, entry in buses.items():
        width = f"[{max(entry['bits'])}:{min(entry['bits'])}] " if entry["bits"] else ""
        lines.append(f"  {entry['direction']} {width}{base};")
    connections = ", ".join(f".{base}({base})" for base in buses)
    lines.append(f"  {DESIGN} u_block ({connections});")
    lines.append("endmodule")
    with open(path, "w") as output:
        output.write("\n".join(lines) + "\n")


def compare_timing(check, corner, reference, model, sinks):
    differ = []
    worst = (0.0, None)
    output_hold = (0.0, None)
    compared = 0
    for name, (direction, block_setup, block_hold) in sorted(reference.items()):
        if name in CLOCK_PORTS:
            continue
        if name not in model:
            differ.append(f"{name} is not a port of the model")
            continue
        view_setup, view_hold = model[name][1], model[name][2]
        # OpenROAD gives a slack of 0 at an input that drives nothing.
        if direction == "input" and not sinks.get(name, 1):
            if view_setup is not None or view_hold is not None:
                differ.append(f"{name} drives nothing in the block but has an arc in the model")
            continue
        # The model has one clock-to-output table an output, the latest
        # change, so hold at the outputs is reported and not compared.
        if direction == "output" and block_hold is not None and view_hold is not None:
            if view_hold - block_hold > output_hold[0]:
                output_hold = (view_hold - block_hold, name)
        pairs = [("setup", block_setup, view_setup)]
        if direction == "input":
            pairs.append(("hold", block_hold, view_hold))
        for label, block, view in pairs:
            if block is None and view is None:
                continue
            if block is None or view is None:
                differ.append(f"{name} {label}: {block} ps in the block, {view} ps through the model")
                continue
            compared += 1
            difference = view - block
            if abs(difference) > abs(worst[0]):
                worst = (difference, f"{name} {label}")
            if abs(difference) > TOLERANCE_PS:
                differ.append(f"{name} {label}: {view:.1f} ps through the model, {block:.1f} ps in the block")
    check.limited(f"Liberty {corner}", differ)
    return compared, worst, output_hold, len(differ)


def main():
    parser = argparse.ArgumentParser(description="Read every hand-off view back and compare it with the final database")
    parser.add_argument("--flow", required=True, help="flow folder with final/ and views/")
    parser.add_argument("--views", help="views folder, by default FLOW/views")
    parser.add_argument("--work", help="folder for the read-back sessions, by default FLOW/view_check")
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--break-lef", metavar="PIN", help="check a copy of the LEF with PIN moved by 1 um")
    parser.add_argument("--break-liberty", metavar="PIN", help="check a copy of the SS Liberty with the arcs of PIN scaled by 1.25")
    arguments = parser.parse_args()

    views = arguments.views or os.path.join(arguments.flow, "views")
    work = arguments.work or os.path.join(arguments.flow, "view_check")
    os.makedirs(work, exist_ok=True)
    database = os.path.join(arguments.flow, "final", f"{DESIGN}.odb")
    files = {
        "gds": f"{DESIGN}.gds", "lef": f"{DESIGN}.lef", "netlist": f"{DESIGN}.v",
        "physical": f"{DESIGN}.physical.v", "func": f"{DESIGN}_func.sdc", "shift": f"{DESIGN}_shift.sdc",
        **{f"lib {corner}": f"{DESIGN}.{corner}.lib" for corner in CORNERS},
        **{f"spef {corner}": f"{DESIGN}.{corner}.spef" for corner in SPEF_CORNERS},
    }
    paths = {key: os.path.join(views, name) for key, name in files.items()}
    check = Check()
    for key, path in sorted(paths.items()):
        if not os.path.isfile(path):
            check.fail("views", f"{path} is missing")
    if not os.path.isfile(database):
        check.fail("views", f"{database} is missing")
    if check.failures:
        for failure in check.failures:
            print(f"FAIL views: {failure}")
        return 1

    # Doctored copies for the negative runs
    if arguments.break_lef:
        paths["lef"] = doctor_lef(paths["lef"], arguments.break_lef, work)
    if arguments.break_liberty:
        paths["lib SS"] = doctor_liberty(paths["lib SS"], arguments.break_liberty, work)

    compare_sdc = os.path.join(work, "compare.sdc")
    with open(compare_sdc, "w") as output:
        output.write(COMPARE_SDC)

    # Block timing at each corner, pins and cells of the database
    layout_dump = os.path.join(work, "layout.txt")
    reference = {}
    for corner in CORNERS:
        slack_file = os.path.join(work, f"block.{corner}.txt")
        script = os.path.join(work, f"block.{corner}.tcl")
        with open(script, "w") as output:
            output.write(REFERENCE_TCL % {
                "database": database, "corner": corner, "threads": arguments.threads,
                "spef": paths[f"spef {corner}"], "compare_sdc": compare_sdc,
                "slack_dump": SLACK_DUMP % {"out": slack_file},
                "layout_dump": LAYOUT_DUMP % {"out": layout_dump} if corner == "SS" else "",
                "view_sdc": paths[SDC_MODES[corner]]})
        log = os.path.join(work, f"block.{corner}.log")
        error = run(["openroad", "-no_init", "-exit", "-threads", str(arguments.threads), script], log)
        if error:
            check.fail(f"block {corner}", f"session failed ({log}): {error}")
            continue
        for name, view in (("spef", f"SPEF {corner}"), ("sdc", f"SDC {SDC_MODES[corner]}")):
            messages = section(log, name)
            if messages is None:
                check.fail(view, f"read-back did not finish ({log})")
            else:
                check.limited(view, [f"read-back: {message}" for message in messages])
        found = clocks(log)
        if found != CLOCK_PERIODS[SDC_MODES[corner]]:
            check.fail(f"SDC {SDC_MODES[corner]}", f"clocks {found}, expected {CLOCK_PERIODS[SDC_MODES[corner]]}")
        try:
            reference[corner] = read_slacks(slack_file)
        except (OSError, ValueError) as error:
            check.fail(f"block {corner}", str(error))
    try:
        layout = read_layout(layout_dump)
    except (OSError, ValueError, IndexError) as error:
        check.fail("database", f"no pin and cell dump: {error}")
        layout = None

    # Liberty through OpenSTA
    model = {}
    if layout:
        wrapper_file = os.path.join(work, "view_top.v")
        wrapper(layout, wrapper_file)
        for corner in CORNERS:
            slack_file = os.path.join(work, f"model.{corner}.txt")
            script = os.path.join(work, f"model.{corner}.tcl")
            with open(script, "w") as output:
                output.write(MODEL_TCL % {
                    "liberty": paths[f"lib {corner}"], "wrapper": wrapper_file, "compare_sdc": compare_sdc,
                    "slack_dump": SLACK_DUMP % {"out": slack_file}})
            log = os.path.join(work, f"model.{corner}.log")
            error = run(["sta", "-no_init", "-no_splash", "-exit", script], log)
            if error:
                check.fail(f"Liberty {corner}", f"session failed ({log}): {error}")
                continue
            messages = section(log, "liberty")
            if messages is None:
                check.fail(f"Liberty {corner}", f"read-back did not finish ({log})")
            else:
                check.limited(f"Liberty {corner}", [f"read-back: {message}" for message in messages])
            try:
                model[corner] = read_slacks(slack_file)
            except (OSError, ValueError) as error:
                check.fail(f"Liberty {corner}", str(error))

    # Figures
    print(f"{'view':<20} {'result'}")
    if layout:
        lef = check_lef(check, paths["lef"], layout)
        if lef:
            print(f"{'LEF':<20} {lef['pins']} pins, signal pins on {lef['layers']}, "
                  f"supply straps on {SUPPLY_LAYER}: {lef['supply']}")
        netlists = check_netlists(check, paths["netlist"], paths["physical"], layout)
        for label, count in netlists.items():
            print(f"{label:<20} {count} instances")
        gds = check_gds(check, paths["gds"], layout, work)
        if gds:
            print(f"{'GDS':<20} {gds['instances']} cell instances, {gds['fill']} of them fill")
    for corner in SPEF_CORNERS:
        print(f"{'SPEF ' + corner:<20} {check_spef(check, paths[f'spef {corner}'])} nets")
    for corner in CORNERS:
        latencies = liberty_notes(check, paths[f"lib {corner}"])
        figures = ", ".join(f"{pin} {latencies.get((pin, 'min'), math.nan):.1f} to "
                            f"{latencies.get((pin, 'max'), math.nan):.1f} ps" for pin in CLOCK_PORTS)
        print(f"{'insertion ' + corner:<20} {figures or 'none in the model'}")
        if not latencies:
            check.fail(f"Liberty {corner}", "no clock tree path arcs")
        if corner in reference and corner in model:
            compared, (difference, where), (hold, port), failed = compare_timing(
                check, corner, reference[corner], model[corner], layout["sinks"] if layout else {})
            print(f"{'Liberty ' + corner:<20} {compared} port checks, largest difference {difference:+.1f} ps "
                  f"({where}), {failed} outside {TOLERANCE_PS:g} ps")
            print(f"{'':<20} output hold is {hold:.1f} ps more optimistic through the model at {port}, "
                  f"since the model holds the latest clock-to-output only")

    for failure in check.failures:
        print(f"FAIL views: {failure}")
    if check.failures:
        return 1
    print("PASS views: every view read back and matches the final database")
    return 0


def doctor_lef(path, pin, work):
    copy = os.path.join(work, os.path.basename(path))
    moved = False
    inside = False
    with open(path) as source, open(copy, "w") as output:
        for line in source:
            fields = line.split()
            if fields[:2] == ["PIN", pin]:
                inside = True
            elif inside and fields[:1] == ["RECT"] and not moved:
                a, b, c, d = (float(value) for value in fields[1:5])
                line = f"        RECT  {a:g} {b + 1:g} {c:g} {d + 1:g} ;\n"
                moved = True
            output.write(line)
    if not moved:
        raise SystemExit(f"no pin {pin} to move in {path}")
    print(f"doctored LEF {copy}: pin {pin} moved 1 um")
    return copy


def doctor_liberty(path, pin, work):
    copy = os.path.join(work, os.path.basename(path))
    with open(path) as source:
        text = source.read()
    match = re.search(r'pin\s*\("?%s"?\)\s*\{.*?\n    \}' % re.escape(pin), text, re.S)
    if not match:
        raise SystemExit(f"no pin {pin} in {path}")

    def scale(values):
        numbers = re.sub(r"-?\d+\.?\d*(?:e-?\d+)?", lambda number: f"{float(number.group()) * 1.25:.5f}", values.group(2))
        return values.group(1) + numbers

    block = re.sub(r'(values\s*\()([^)]*)', scale, match.group(0))
    with open(copy, "w") as output:
        output.write(text[:match.start()] + block + text[match.end():])
    print(f"doctored Liberty {copy}: arcs of {pin} scaled by 1.25")
    return copy


if __name__ == "__main__":
    sys.exit(main())
