import argparse
import re
import sys

OUTPUT_LOAD_FF = 4.0

# Every clock-to-output arc must be clearly faster at FF than at SS. ASAP7
# cells at FF take about two thirds of their SS delay, so an arc above 90%
# of its SS figure means the view carries the slow clock-to-output, as one
# written in a session with several corners loaded does.
FAST_RATIO_LIMIT = 0.9

GROUP_OPEN = re.compile(r'^(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{$')
SIMPLE = re.compile(r'^(\w+)\s*:\s*(.*?)\s*;?$')
COMPLEX = re.compile(r'^(\w+)\s*\((.*)\)\s*;$')


class Group:
    def __init__(self, kind, name):
        self.kind = kind
        self.name = name
        self.attributes = {}
        self.children = []


def parse(path):
    root = Group("file", path)
    stack = [root]
    with open(path) as source:
        for number, raw in enumerate(source, 1):
            line = raw.strip()
            if not line or line.startswith("/*") or line.startswith("//"):
                continue
            match = GROUP_OPEN.match(line)
            if match:
                group = Group(*match.groups())
                stack[-1].children.append(group)
                stack.append(group)
                continue
            if line == "}":
                if len(stack) == 1:
                    raise ValueError(f"{path}:{number}: unmatched closing brace")
                stack.pop()
                continue
            match = COMPLEX.match(line) or SIMPLE.match(line)
            if not match:
                raise ValueError(f"{path}:{number}: unparsed line: {line}")
            stack[-1].attributes[match.group(1)] = match.group(2)
    if len(stack) != 1:
        raise ValueError(f"{path}: {len(stack) - 1} groups left open at the end")
    return root


def numbers(text):
    return [float(value) for value in text.strip('"').replace('"', "").split(",")]


def at_load(table, path, pin):
    if "index_2" in table.attributes:
        raise ValueError(f"{path}: {pin}: two-dimensional table, expected a load axis only")
    if "index_1" not in table.attributes:
        values = numbers(table.attributes["values"])
        if len(values) != 1:
            raise ValueError(f"{path}: {pin}: table without an index")
        return values[0]
    loads = numbers(table.attributes["index_1"])
    values = numbers(table.attributes["values"])
    if len(loads) != len(values) or len(loads) < 2:
        raise ValueError(f"{path}: {pin}: index and values differ in length")
    upper = next((i for i, load in enumerate(loads) if load >= OUTPUT_LOAD_FF), len(loads) - 1)
    upper = max(upper, 1)
    lower = upper - 1
    fraction = (OUTPUT_LOAD_FF - loads[lower]) / (loads[upper] - loads[lower])
    return values[lower] + fraction * (values[upper] - values[lower])


def pins(group):
    for child in group.children:
        if child.kind == "pin":
            yield child
        yield from pins(child)


def arcs(path):
    library = parse(path)
    cells = [child for library_group in library.children for child in library_group.children
             if child.kind == "cell"]
    if len(cells) != 1:
        raise ValueError(f"{path}: expected one cell, found {len(cells)}")
    clock_to_output = {}
    setup = {}
    for pin in pins(cells[0]):
        for timing in (child for child in pin.children if child.kind == "timing"):
            kind = timing.attributes.get("timing_type")
            tables = {child.kind: child for child in timing.children}
            if kind == "rising_edge":
                delays = [at_load(tables[edge], path, pin.name)
                          for edge in ("cell_rise", "cell_fall") if edge in tables]
                if not delays:
                    raise ValueError(f"{path}: {pin.name}: clock-to-output arc without delay tables")
                clock_to_output[pin.name] = max(delays)
            elif kind == "setup_rising":
                constraints = [at_load(tables[edge], path, pin.name)
                               for edge in ("rise_constraint", "fall_constraint") if edge in tables]
                if constraints:
                    setup[pin.name] = max(constraints)
    return cells[0].name, clock_to_output, setup


def main():
    parser = argparse.ArgumentParser(description="Compare the SS and FF Liberty views")
    parser.add_argument("slow", help="Liberty view at SS")
    parser.add_argument("fast", help="Liberty view at FF")
    parser.add_argument("ports", nargs="*", help="ports whose figures are printed")
    arguments = parser.parse_args()

    try:
        slow_cell, slow_outputs, slow_setup = arcs(arguments.slow)
        fast_cell, fast_outputs, fast_setup = arcs(arguments.fast)
    except (OSError, ValueError, KeyError) as error:
        print(f"FAIL views: {error}")
        return 1

    failures = []
    if slow_cell != fast_cell:
        failures.append(f"cell {slow_cell} at SS, {fast_cell} at FF")
    if not slow_outputs:
        failures.append("no clock-to-output arc at SS")
    if set(slow_outputs) != set(fast_outputs):
        failures.append(f"clock-to-output arcs differ: {len(slow_outputs)} at SS, {len(fast_outputs)} at FF")

    print(f"{'port':<24} {'SS clk-to-q ps':>15} {'FF clk-to-q ps':>15} {'SS setup ps':>12} {'FF setup ps':>12}")
    for port in arguments.ports:
        if port not in slow_outputs and port not in slow_setup:
            failures.append(f"{port} has no clock-to-output or setup arc")
            continue
        figures = [table.get(port) for table in (slow_outputs, fast_outputs, slow_setup, fast_setup)]
        print(f"{port:<24} " + " ".join(f"{'-' if value is None else f'{value:.1f}':>{width}}"
                                        for value, width in zip(figures, (15, 15, 12, 12))))

    slower = sorted((fast_outputs[port] / slow_outputs[port], port)
                    for port in slow_outputs if port in fast_outputs
                    and fast_outputs[port] > FAST_RATIO_LIMIT * slow_outputs[port])
    for ratio, port in slower[-5:]:
        failures.append(f"{port}: FF {fast_outputs[port]:.1f} ps against SS {slow_outputs[port]:.1f} ps")
    if slower:
        failures.append(f"{len(slower)} of {len(slow_outputs)} clock-to-output arcs are above "
                        f"{FAST_RATIO_LIMIT:g} of their SS figure at FF")

    common = [port for port in slow_outputs if port in fast_outputs]
    if common:
        ratio = max(fast_outputs[port] / slow_outputs[port] for port in common)
        print(f"{len(common)} clock-to-output arcs, largest FF/SS ratio {ratio:.3f} at {OUTPUT_LOAD_FF:g} fF")

    for failure in failures:
        print(f"FAIL views: {failure}")
    if failures:
        return 1
    print(f"PASS views: every clock-to-output arc at FF is below {FAST_RATIO_LIMIT:g} of its SS figure")
    return 0


if __name__ == "__main__":
    sys.exit(main())
