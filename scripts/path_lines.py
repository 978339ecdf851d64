"""One line a path from a timing report of the flow (report_checks output).

Usage: python3 scripts/path_lines.py REPORT [GROUP [COUNT]]

Prints, for the first COUNT paths of path group GROUP (default clk, 5),
the slack, the launch and capture clock arrivals (the two "clock network
delay" lines, the capture one less the period) and the start and end
points. A path without both clock lines, or a report with no path of the
group, is an error.
"""
import re
import sys


def paths(text):
    for block in re.split(r"\n(?=Startpoint: )", text):
        if block.startswith("Startpoint: "):
            yield block


def main():
    report = sys.argv[1]
    group = sys.argv[2] if len(sys.argv) > 2 else "clk"
    count = int(sys.argv[3]) if len(sys.argv) > 3 else 5
    with open(report) as handle:
        text = handle.read()
    lines = []
    for block in paths(text):
        if not re.search(r"^Path Group: %s$" % re.escape(group), block, re.M):
            continue
        start = re.search(r"^Startpoint: (\S+)", block, re.M).group(1)
        end = re.search(r"^Endpoint: (\S+)", block, re.M).group(1)
        clocks = re.findall(r"^\s+(-?[\d.]+)\s+(-?[\d.]+)\s+clock network delay", block, re.M)
        edges = re.findall(r"^\s+(-?[\d.]+)\s+(-?[\d.]+)\s+clock \S+ \((?:rise|fall) edge\)", block, re.M)
        slack = re.search(r"^\s+(-?[\d.]+)\s+slack \((?:MET|VIOLATED)\)", block, re.M)
        if len(clocks) != 2 or len(edges) != 2 or slack is None:
            sys.exit("path %s -> %s: clock or slack lines not found" % (start, end))
        launch = float(clocks[0][0])
        capture = float(clocks[1][0])
        lines.append("%9.1f %7.1f %7.1f  %s -> %s" % (float(slack.group(1)), launch, capture, start, end))
        if len(lines) == count:
            break
    if not lines:
        sys.exit("no path of group %s in %s" % (group, report))
    print(" slack ps  launch capture  startpoint -> endpoint")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
