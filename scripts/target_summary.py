import re
import sys
from pathlib import Path

CORNERS = ["SS", "TT", "FF"]
SECTIONS = {
    ("func", "SS"): ["cells", "outline", "pass_stage", "layers", "exceptions", "clock_slew", "clocks"],
    ("func", "TT"): ["clock_slew", "clocks"],
    ("func", "FF"): ["clock_slew", "clocks"],
    ("shift", "SS"): ["exceptions", "clock_slew"],
    ("shift", "TT"): ["clock_slew"],
    ("shift", "FF"): ["clock_slew"],
}
CLOCK_ROW = re.compile(r"^(\S+)\s+(SS|TT|FF)\s+(\d+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)$")
SRAM_ROW = re.compile(r"^(\S+/clk)\s+(-?[\d.]+)\s+(-?[\d.]+)$")
SLEW_ROW = re.compile(r"^(\S+): (\d+) tree pins, worst slew (-?[\d.]+) ps at (\S+)$")


def pending_keys():
    keys = set()
    path = Path("signoff/pending")
    if path.exists():
        for line in path.read_text().splitlines():
            fields = line.split()
            if fields and ":" not in fields[0]:
                keys.add(fields[0])
    return keys


def read_report(path, mode, corner, problems):
    if not path.exists():
        problems.append(f"{path} is missing")
        return [], {}, {}, {}
    lines = path.read_text().splitlines()
    sections = {}
    current = None
    for line in lines:
        match = re.match(r"^\[(\w+)\]$", line)
        if match:
            current = match.group(1)
            sections[current] = []
        elif current:
            sections[current].append(line)
    for name in SECTIONS[(mode, corner)]:
        if name not in sections:
            problems.append(f"{path} has no [{name}] section")
    if not lines or not re.match(rf"^(PASS|FAIL) targets {mode} {corner}\b", lines[-1]):
        problems.append(f"{path} does not end with a verdict, so the session stopped early")
    targets = [line for line in lines if re.match(r"^(PASS|FAIL) \S+ \S+ \S+$", line)
               and not line.startswith(("PASS targets", "FAIL targets"))]
    slews = {}
    for line in sections.get("clock_slew", []):
        row = SLEW_ROW.match(line)
        if row:
            slews[row.group(1)] = row.group(3, 4)
    if not slews:
        problems.append(f"{path} has no clock-tree slew rows")
    clocks = {}
    srams = {}
    for line in sections.get("clocks", []):
        row = CLOCK_ROW.match(line)
        if row:
            clocks[row.group(1)] = row.groups()[2:]
            continue
        row = SRAM_ROW.match(line)
        if row:
            srams[row.group(1)] = row.group(2, 3)
    if "clocks" in SECTIONS[(mode, corner)] and not clocks:
        problems.append(f"{path} has no clock rows")
    return targets, clocks, srams, slews


def main():
    folder = Path(sys.argv[1])
    problems = []
    targets = []
    clocks = {}
    srams = {}
    slews = {}
    for (mode, corner) in SECTIONS:
        found, corner_clocks, corner_srams, corner_slews = read_report(folder / f"targets.{mode}.{corner}.rpt",
                                                                       mode, corner, problems)
        targets += found
        slews[(mode, corner)] = corner_slews
        if mode == "func":
            clocks[corner] = corner_clocks
            srams[corner] = corner_srams

    lines = []
    lines.append(f"{'clock':<8} {'corner':<6} {'sinks':>7} {'min ps':>9} {'mean ps':>9} {'max ps':>9} {'skew ps':>9}")
    names = sorted({name for corner in clocks.values() for name in corner})
    for name in names:
        for corner in CORNERS:
            if name in clocks.get(corner, {}):
                sinks, low, mean, high, skew = clocks[corner][name]
                lines.append(f"{name:<8} {corner:<6} {sinks:>7} {low:>9} {mean:>9} {high:>9} {skew:>9}")
            else:
                problems.append(f"no {name} figures at {corner}")
    lines.append("")
    lines.append(f"{'SRAM clock pin lead on the clk mean, ps':<56} " + " ".join(f"{c:>8}" for c in CORNERS))
    pins = sorted({pin for corner in srams.values() for pin in corner})
    for pin in pins:
        leads = [srams.get(corner, {}).get(pin, ("", "-"))[1] for corner in CORNERS]
        lines.append(f"{pin:<56} " + " ".join(f"{lead:>8}" for lead in leads))
    lines.append("")
    lines.append(f"{'clock':<8} {'mode':<6} {'corner':<6} {'worst tree slew ps':>18}  pin")
    for name in names:
        for (mode, corner), found in slews.items():
            if name in found:
                lines.append(f"{name:<8} {mode:<6} {corner:<6} {found[name][0]:>18}  {found[name][1]}")
    lines.append("")

    pending = pending_keys()
    failed = []
    for line in targets:
        verdict, name = line.split()[:2]
        if verdict == "FAIL":
            failed.append(name)
            if name in pending:
                line += "  (listed in signoff/pending)"
        lines.append(line)
    for problem in problems:
        lines.append(f"FAIL {problem}")
    if failed or problems:
        lines.append(f"FAIL targets: {len(failed)} missed, {len(problems)} reports incomplete")
    else:
        lines.append("PASS targets")
    text = "\n".join(lines) + "\n"
    (folder / "summary.rpt").write_text(text)
    print(text, end="")
    sys.exit(1 if failed or problems else 0)


main()
