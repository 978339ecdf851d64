"""Verdict lines and failed items of a sign-off log, for runs/.

Usage: python3 scripts/verdict_excerpt.py SIGNOFF_LOG

Prints, in the order of the log, each check's verdict line and its failed
items, with the reason text of a pending row shortened to "[pending row]".
The lock check's line is left out, since its text names a folder outside
the project. The last line of the log must be the overall verdict;
anything else is an error.
"""
import re
import sys


def main():
    with open(sys.argv[1]) as handle:
        lines = handle.read().splitlines()
    if not lines or not lines[-1].startswith("SIGNOFF "):
        sys.exit("%s: the last line is not a verdict" % sys.argv[1])
    for line in lines:
        if re.match(r"^(PASS|FAIL|OPEN|N/A) +lock ", line):
            continue
        if re.match(r"^(PASS|FAIL|OPEN|N/A) +\S", line) or line.startswith("        fail "):
            print(re.sub(r" \[open: .*\]$", " [pending row]", line))
    print(lines[-1])


if __name__ == "__main__":
    main()
