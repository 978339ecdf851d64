#!/usr/bin/env python3
import argparse
import glob
import os
import random
import re
import shutil
import subprocess
import sys
import time

TOP = "depth_convert"
CHAIN_CLOCKS = {0: "axi_clk"}  # every other chain is on clk
DEFAULT_CLOCK = "clk"
RESET_PORTS = ("rst_n", "axi_resetn")
SHIFT_PERIOD_PS = 10000
LIBRARY_GROUPS = ("AO", "INVBUF", "OA", "SEQ", "SIMPLE")
FLAVOURS = {"L": "LVT", "SL": "SLVT", "R": "RVT"}
PASS_THROUGH = re.compile(r"^(BUF|HB|CKBUF)")
INVERTER = re.compile(r"^(INV|CKINV)")
SCAN_FLOP = re.compile(r"^SDFH")
CLOCK_GATE = re.compile(r"^ICG")


class Failure(Exception):
    pass


# NETLIST
# Structural Verilog as OpenROAD writes it: one module, scalar or bus ports,
# and one instance a statement with named connections.
IDENTIFIER = r"(?:\\\S+|[A-Za-z_][A-Za-z0-9_$]*)"
STATEMENT = re.compile(r"[^;]*;", re.S)
PORT_DECLARATION = re.compile(r"^\s*(input|output|inout)\s*(\[(\d+):(\d+)\])?\s*(" + IDENTIFIER + r")\s*;$", re.S)
INSTANCE = re.compile(r"^\s*(" + IDENTIFIER + r")\s+(" + IDENTIFIER + r")\s*\((.*)\)\s*;$", re.S)
CONNECTION = re.compile(r"\.(" + IDENTIFIER + r")\s*\(\s*(.*?)\s*\)\s*(?=,\s*\.|$)", re.S)
BIT = re.compile(r"^(" + IDENTIFIER + r")\s*(\[\s*\d+\s*\])?$")


def net_key(text):
    match = BIT.match(text.strip())
    if not match:
        return None
    name, index = match.groups()
    if name.startswith("\\"):
        return name if not index else name + index.replace(" ", "")
    return name + (index.replace(" ", "") if index else "")


class Netlist:
    def __init__(self, path):
        self.path = path
        self.text = open(path).read()
        self.ports = {}
        self.instances = {}
        self.spans = {}
        self.parse()

    def parse(self):
        body = re.search(r"\bmodule\s+" + re.escape(TOP) + r"\b.*?\);(.*?)\bendmodule\b", self.text, re.S)
        if not body:
            raise Failure(f"{self.path}: module {TOP} not found")
        offset = body.start(1)
        for statement in STATEMENT.finditer(body.group(1)):
            text = statement.group(0)
            stripped = text.strip()
            if not stripped or stripped.startswith("wire") or stripped == ";":
                continue
            declaration = PORT_DECLARATION.match(text)
            if declaration:
                direction, _, msb, lsb, name = declaration.groups()
                if msb is None:
                    self.ports[name] = direction
                else:
                    for index in range(min(int(msb), int(lsb)), max(int(msb), int(lsb)) + 1):
                        self.ports[f"{name}[{index}]"] = direction
                continue
            if stripped.startswith("assign"):
                raise Failure(f"{self.path}: assign statements are not handled: {stripped[:80]}")
            instance = INSTANCE.match(text)
            if not instance:
                raise Failure(f"{self.path}: unparsed statement: {stripped[:80]}")
            master, name, connections = instance.groups()
            pins = {}
            for pin, expression in CONNECTION.findall(connections.strip()):
                if re.match(r"^\d*'[bh]", expression):
                    pins[pin] = f"<constant {expression}>"
                elif expression and not expression.startswith("{"):
                    pins[pin] = net_key(expression)
                    if pins[pin] is None:
                        raise Failure(f"{self.path}: unparsed connection .{pin}({expression}) on {name}")
            self.instances[name] = (master, pins)
            self.spans[name] = (offset + statement.start(), offset + statement.end())

    def masters(self):
        return sorted({master for master, _ in self.instances.values()})


# CELL MODELS
# Functions come from the kit's Liberty through Yosys. The clock gate has no
# function there and the SRAMs take no part in shift, so both are written here.
CLOCK_GATE_MODEL = """
module {name} (input CLK, input ENA, input SE, output GCLK);
  reg enable_latch;
  always_latch if (!CLK) enable_latch = ENA | SE;
  assign GCLK = CLK & enable_latch;
endmodule
"""


def liberty_files(platform, masters):
    files = []
    suffixes = {master.rsplit("_", 1)[-1] for master in masters if "_ASAP7_75t_" in master}
    for suffix in sorted(suffixes):
        if suffix not in FLAVOURS:
            raise Failure(f"no Liberty flavour for cell suffix _{suffix}")
        for group in LIBRARY_GROUPS:
            found = glob.glob(f"{platform}/lib/NLDM/asap7sc7p5t_{group}_{FLAVOURS[suffix]}_TT_nldm_*.lib*")
            if len(found) != 1:
                raise Failure(f"expected one {group} {FLAVOURS[suffix]} TT Liberty file, found {len(found)}")
            files.append(found[0])
    for master in masters:
        if master.startswith("fakeram"):
            path = f"{platform}/lib/NLDM/{master}.lib"
            if not os.path.exists(path):
                raise Failure(f"missing Liberty file {path}")
            files.append(path)
    return files


def split_modules(text):
    return {match.group(1): match.group(0)
            for match in re.finditer(r"module\s+(\S+)\s*\(.*?endmodule", text, re.S)}


def build_models(platform, masters, physical, folder, log):
    files = liberty_files(platform, masters)
    cells = [path for path in files if "fakeram" not in path]
    macros = [path for path in files if "fakeram" in path]
    script = [f"read_liberty -ignore_miss_func {path}" for path in cells]
    script += [f"read_liberty -lib {path}" for path in macros]
    raw = os.path.join(folder, "liberty_models.v")
    stubs = os.path.join(folder, "liberty_stubs.v")
    script.append(f"write_verilog -noattr {raw}")
    script.append(f"write_verilog -noattr -blackboxes {stubs}")
    run(["yosys", "-q", "-p", "; ".join(script)], log, "yosys")
    modules = split_modules(open(raw).read() + open(stubs).read())

    used = []
    for master in masters:
        if CLOCK_GATE.match(master):
            used.append(CLOCK_GATE_MODEL.format(name=master))
        elif master not in modules and master in physical:
            modules[master] = f"module {master}();\nendmodule\n"
            used.append(modules[master])
        elif master not in modules:
            raise Failure(f"no model for cell {master}")
        elif master.startswith("fakeram"):
            outputs = re.findall(r"output\s*(?:\[[^\]]*\])?\s*(\w+)\s*;", modules[master])
            stub = modules[master].replace("endmodule", "".join(f"  assign {name} = '0;\n" for name in outputs) + "endmodule")
            used.append(stub)
        else:
            used.append(modules[master])
    path = os.path.join(folder, "cell_models.v")
    with open(path, "w") as handle:
        handle.write("\n".join(used))

    directions = {}
    for master in masters:
        source = CLOCK_GATE_MODEL.format(name=master) if CLOCK_GATE.match(master) else modules[master]
        outputs = set(re.findall(r"output\s*(?:\[[^\]]*\])?\s*(\w+)", source))
        directions[master] = outputs
    return path, directions


# CONNECTIVITY
class Graph:
    def __init__(self, netlist, outputs):
        self.netlist = netlist
        self.driver = {}
        for name, (master, pins) in netlist.instances.items():
            for pin, net in pins.items():
                if net is None or pin not in outputs[master]:
                    continue
                if net in self.driver:
                    raise Failure(f"net {net} has several drivers")
                self.driver[net] = (name, pin)
        for port, direction in netlist.ports.items():
            if direction == "input":
                self.driver[port] = ("<port>", port)

    def pin(self, instance, pin):
        return self.netlist.instances[instance][1].get(pin)

    def master(self, instance):
        return self.netlist.instances[instance][0]

    def through_buffers(self, net):
        # Walks back over buffers and inverters to the first other driver.
        inversions = 0
        for _ in range(10000):
            if net is None:
                return None, None, inversions
            if net.startswith("<constant"):
                return ("<undriven>", net), net, inversions
            if net not in self.driver:
                return ("<undriven>", net), net, inversions
            instance, pin = self.driver[net]
            if instance == "<port>":
                return (instance, pin), net, inversions
            master = self.master(instance)
            if PASS_THROUGH.match(master) or INVERTER.match(master):
                inversions += 1 if INVERTER.match(master) else 0
                net = self.pin(instance, "A")
                continue
            return (instance, pin), net, inversions
        raise Failure(f"buffer loop behind {net}")

    def clock_of(self, flop):
        # Clock root and edge of a flop, through buffers and clock gates.
        net = self.pin(flop, "CLK")
        inversions = 0
        while True:
            source, net, more = self.through_buffers(net)
            inversions += more
            if source is None:
                return "<open>", 0
            instance, pin = source
            if instance == "<port>":
                return pin, inversions % 2
            if instance == "<undriven>":
                return "<undriven>", 0
            if not CLOCK_GATE.match(self.master(instance)):
                return f"<{self.master(instance)}>", 0
            net = self.pin(instance, "CLK")


def trace_chain(graph, index):
    # From scan_out back to scan_in: each SI net leads to the QN of the
    # flop before it, through buffers and inverters only.
    flops = []
    inversions = 0
    net = f"scan_out[{index}]"
    seen = set()
    while True:
        source, _, more = graph.through_buffers(net)
        inversions += more
        if source is None:
            return flops[::-1], inversions, f"open SI pin after {len(flops)} flops from scan_out"
        instance, pin = source
        if instance == "<port>":
            if pin != f"scan_in[{index}]":
                return flops[::-1], inversions, f"reaches port {pin} instead of scan_in[{index}]"
            return flops[::-1], inversions, None
        if instance == "<undriven>":
            what = "tied to " + pin[10:-1] if pin.startswith("<constant") else f"undriven net {pin}"
            return flops[::-1], inversions, f"{what} after {len(flops)} flops from scan_out"
        master = graph.master(instance)
        if not (SCAN_FLOP.match(master) and pin == "QN"):
            return flops[::-1], inversions, f"driven by {master} {instance}/{pin} after {len(flops)} flops from scan_out"
        if instance in seen:
            return flops[::-1], inversions, f"loop at {instance}"
        seen.add(instance)
        flops.append(instance)
        inversions += 1
        net = graph.pin(instance, "SI")


def first_stage_source(graph, flop, clock, clocks):
    # A flop that takes another clock's flop or a reset port straight into D
    # is a first stage, which must drive its second stage alone.
    source, _, _ = graph.through_buffers(graph.pin(flop, "D"))
    if source is None:
        return None
    instance, pin = source
    if instance == "<port>":
        return f"reset port {pin}" if pin in RESET_PORTS else None
    if instance == "<undriven>" or not SCAN_FLOP.match(graph.master(instance)):
        return None
    if clocks[instance][0] != clock:
        return f"{instance} on {clocks[instance][0]}"
    return None


# BREAKS FOR THE NEGATIVE RUNS
def broken_copy(netlist, chain, flops, pin, folder):
    victim = flops[len(flops) // 2]
    start, end = netlist.spans[victim]
    statement = netlist.text[start:end]
    edited, count = re.subn(r"\." + pin + r"\s*\([^)]*\)", f".{pin}(1'b0)", statement)
    if count != 1:
        raise Failure(f"cannot find pin {pin} on {victim}")
    path = os.path.join(folder, f"{TOP}.break_{pin}_{chain}.v")
    with open(path, "w") as handle:
        handle.write(netlist.text[:start] + edited + netlist.text[end:])
    return path, victim


# STIMULUS
PATTERN_BITS = 160


def chain_stream(chain, length, seed):
    generator = random.Random(seed * 131 + chain)
    alternating = [bit % 2 for bit in range(32)]
    marker_high = [0] * 16 + [1] + [0] * 15
    marker_low = [1] * 16 + [0] + [1] * 15
    word = [generator.getrandbits(1) for _ in range(64)]
    stream = alternating + marker_high + marker_low + word
    while len(stream) < length:
        stream.append(generator.getrandbits(1))
    return stream[:length]


TESTBENCH = """`timescale 1ps/1ps
module scan_shift_tb;
  localparam int CHAINS = {chains};
  localparam int CYCLES = {cycles};
{declarations}
  logic [CHAINS-1:0] stimulus [CYCLES];
  integer response;

  {top} dut (
{connections}
  );

  initial clk = 1'b0;
  always #{half} clk = ~clk;
{clock_copies}
  initial begin
    $readmemb("{stimulus}", stimulus);
    response = $fopen("{response}", "w");
    scan_en = 1'b1;
{held}
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clk);
      $fdisplay(response, "%b", scan_out);
      scan_in = stimulus[cycle];
    end
    $fclose(response);
    $finish;
  end
endmodule
"""


def write_testbench(netlist, chains, cycles, clock_ports, folder):
    buses = {}
    for port, direction in netlist.ports.items():
        name, _, index = port.partition("[")
        width = int(index[:-1]) + 1 if index else 0
        previous = buses.get(name, (direction, 0))
        buses[name] = (direction, max(previous[1], width))
    declarations = []
    connections = []
    held = []
    for name, (direction, width) in sorted(buses.items()):
        vector = f"[{width - 1}:0] " if width else ""
        declarations.append(f"  logic {vector}{name};")
        connections.append(f"    .{name}({name})")
        if direction == "input" and name not in ("scan_en", "scan_in") and name not in clock_ports:
            # Resets are synchronous and every flop shifts through its scan
            # mux, so resets and data inputs are simply held inactive.
            value = "'1" if name in RESET_PORTS else "'0"
            held.append(f"    {name} = {value};")
    copies = "".join(f"  assign {port} = clk;\n" for port in clock_ports if port != "clk")
    text = TESTBENCH.format(
        chains=chains, cycles=cycles, top=TOP, half=SHIFT_PERIOD_PS // 2,
        declarations="\n".join(declarations), connections=",\n".join(connections),
        clock_copies=copies, held="\n".join(held),
        stimulus=os.path.abspath(os.path.join(folder, "stimulus.mem")),
        response=os.path.abspath(os.path.join(folder, "response.txt")))
    path = os.path.join(folder, "scan_shift_tb.sv")
    with open(path, "w") as handle:
        handle.write(text)
    return path


def run(command, log, label):
    with open(log, "a") as handle:
        handle.write(f"$ {' '.join(command)}\n")
        handle.flush()
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        raise Failure(f"{label} failed with exit code {result.returncode}, see {log}")


def simulate(netlist_path, models, testbench, folder, threads, seed, log):
    if not shutil.which("verilator"):
        raise Failure("verilator not found")
    objects = os.path.join(folder, "obj")
    shutil.rmtree(objects, ignore_errors=True)
    # The run itself takes about a second, so the C++ is built without
    # optimisation to save most of the compile time.
    run(["verilator", "--binary", "--timing", "--timescale", "1ps/1ps", "--top-module", "scan_shift_tb",
         "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN", "-Wno-UNOPTFLAT",
         "--x-assign", "unique", "--x-initial", "unique",
         "-j", str(threads), "--build-jobs", str(threads), "-Mdir", objects,
         "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0",
         "-o", "scan_shift_sim", models, netlist_path, testbench], log, "verilator")
    run([os.path.join(objects, "scan_shift_sim"), "+verilator+rand+reset+2", f"+verilator+seed+{seed}"],
        log, "simulation")


def matching_delay(stream, samples, start):
    for delay in range(1, len(stream) - 64):
        for parity in (0, 1):
            if all(samples[cycle] == stream[cycle - delay] ^ parity for cycle in range(max(delay, start), len(stream))):
                return delay, parity
    return None


def main():
    parser = argparse.ArgumentParser(description="Scan shift simulation of a gate-level netlist")
    parser.add_argument("netlist", nargs="?", default=os.path.join(os.environ.get("FLOW_DIR", "build/flow"), "final", f"{TOP}.v"))
    parser.add_argument("--build", default="build/scan_sim")
    parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7"))
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--break", dest="break_chain", type=int, metavar="N",
                        help="tie the SI pin of one flop in chain N low in a copy of the netlist")
    parser.add_argument("--break-enable", type=int, metavar="N",
                        help="tie the SE pin of one flop in chain N low in a copy of the netlist")
    arguments = parser.parse_args()

    started = time.time()
    folder = arguments.build
    os.makedirs(folder, exist_ok=True)
    log = os.path.join(folder, "scan_shift.log")
    open(log, "w").close()

    netlist = Netlist(arguments.netlist)
    masters = netlist.masters()
    # Taps, fill and decap have no pins in the netlist and no Liberty model.
    connected = {master for master, pins in netlist.instances.values() if pins}
    physical = {master for master in masters if master not in connected and not master.startswith("fakeram")}
    models, outputs = build_models(arguments.platform, masters, physical, folder, log)

    chains = sum(1 for port in netlist.ports if port.startswith("scan_in["))
    if chains == 0 or chains != sum(1 for port in netlist.ports if port.startswith("scan_out[")):
        raise Failure("scan_in and scan_out ports are missing or differ in width")

    # Negative runs trace and simulate an edited copy.
    simulated = arguments.netlist
    for chain, pin in ((arguments.break_chain, "SI"), (arguments.break_enable, "SE")):
        if chain is None:
            continue
        if not 0 <= chain < chains:
            raise Failure(f"no chain {chain}")
        graph = Graph(netlist, outputs)
        flops, _, problem = trace_chain(graph, chain)
        if problem or not flops:
            raise Failure(f"chain {chain} is already broken: {problem}")
        simulated, victim = broken_copy(netlist, chain, flops, pin, folder)
        print(f"Tied {victim}/{pin} low in {simulated}")
        netlist = Netlist(simulated)

    # CHAIN TRACE
    graph = Graph(netlist, outputs)
    scan_flops = [name for name, (master, _) in netlist.instances.items() if SCAN_FLOP.match(master)]
    other_sequential = [name for name, (master, _) in netlist.instances.items()
                        if re.match(r"^(DFF|DHL|DLL|ASYNC|SDF(?!H))", master)]
    clocks = {flop: graph.clock_of(flop) for flop in scan_flops}
    traces = [trace_chain(graph, chain) for chain in range(chains)]

    failures = []
    results = []
    chained = set()
    for chain, (flops, inversions, problem) in enumerate(traces):
        chained.update(flops)
        expected = CHAIN_CLOCKS.get(chain, DEFAULT_CLOCK)
        roots = sorted({clocks[flop] for flop in flops})
        reasons = []
        if problem:
            reasons.append(problem)
        if len(roots) > 1:
            reasons.append("mixes clocks " + ", ".join(f"{root}{' falling' if edge else ''}" for root, edge in roots))
        elif roots and roots[0] != (expected, 0):
            reasons.append(f"on {roots[0][0]}{' falling' if roots[0][1] else ''}, planned {expected}")
        if flops and not problem:
            stage = first_stage_source(graph, flops[-1], clocks[flops[-1]][0], clocks)
            if stage:
                reasons.append(f"ends on a synchroniser first stage {flops[-1]} (D from {stage})")
        clock = "/".join(root for root, _ in roots) or "-"
        results.append({"chain": chain, "flops": flops, "inversions": inversions, "clock": clock, "reasons": reasons})

    unchained = [flop for flop in scan_flops if flop not in chained]
    if unchained:
        failures.append(f"{len(unchained)} scan flops on no chain, first {unchained[0]}")
    if other_sequential:
        failures.append(f"{len(other_sequential)} sequential cells without scan, first {other_sequential[0]}")

    # SHIFT SIMULATION
    # Every chain is traced back from its port, so a chain that is cut still
    # gets a length for the stimulus, and the simulation shows what arrives.
    longest = max(len(result["flops"]) for result in results)
    cycles = longest + PATTERN_BITS + 16
    streams = [chain_stream(chain, cycles, arguments.seed) for chain in range(chains)]
    with open(os.path.join(folder, "stimulus.mem"), "w") as handle:
        for cycle in range(cycles):
            handle.write("".join(str(streams[chain][cycle]) for chain in reversed(range(chains))) + "\n")
    clock_ports = sorted({root for root, _ in clocks.values() if root in netlist.ports})
    for port in ("clk", "axi_clk"):
        if port in netlist.ports and port not in clock_ports:
            clock_ports.append(port)
    testbench = write_testbench(netlist, chains, cycles, clock_ports, folder)
    response = os.path.join(folder, "response.txt")
    if os.path.exists(response):
        os.remove(response)
    simulate(simulated, models, testbench, folder, arguments.threads, arguments.seed, log)
    lines = open(response).read().split()
    if len(lines) != cycles or any(len(line) != chains or set(line) - {"0", "1"} for line in lines):
        raise Failure(f"{response}: expected {cycles} lines of {chains} known bits, read {len(lines)}")

    for result in results:
        chain = result["chain"]
        samples = [int(line[chains - 1 - chain]) for line in lines]
        length = len(result["flops"])
        parity = result["inversions"] % 2
        stream = streams[chain]
        compared = range(length, cycles)
        mismatches = [cycle for cycle in compared if samples[cycle] != stream[cycle - length] ^ parity]
        if not length or mismatches:
            found = matching_delay(stream, samples, length)
            seen = f"output matches a delay of {found[0]} with parity {found[1]}" if found else "output matches no delay"
            first = f", first mismatch at cycle {mismatches[0]}" if mismatches else ""
            result["reasons"].append(f"simulation: {len(mismatches)} of {len(compared)} bits wrong{first}, {seen}")

    elapsed = time.time() - started
    for result in results:
        verdict = "FAIL" if result["reasons"] else "PASS"
        print(f"chain {result['chain']}  length {len(result['flops']):5d}  inversions {result['inversions']:5d}"
              f"  parity {'inverting' if result['inversions'] % 2 else 'true':9s}  clock {result['clock']:8s}  {verdict}")
        for reason in result["reasons"]:
            print(f"    {reason}")
    lengths = [len(result["flops"]) for result in results]
    print(f"scan flops {len(scan_flops)}, chained {len(chained)}, chain lengths {min(lengths)} to {max(lengths)}")
    for failure in failures:
        print(f"    {failure}")
    print(f"{cycles} shift cycles in {elapsed:.0f} s")
    passed = not failures and not any(result["reasons"] for result in results)
    print("PASS" if passed else "FAIL")
    return 0 if passed else 1


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Failure as error:
        print(f"error: {error}")
        print("FAIL")
        sys.exit(1)
