#!/usr/bin/env python3
import argparse
import json
import re
import shutil
import subprocess
import sys
from pathlib import Path

BENCH = "tb/reset_xcheck_tb.sv"
BENCH_TOP = "reset_xcheck_tb"
PHASES = (0, 1)
GROUPS = 6
RUN_SECONDS = 60
ICARUS_MAJOR = 13


def fail(message):
    print(f"FAIL reset X check: {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default="build/xcheck")
    parser.add_argument("--plusarg", action="append", default=[],
                        help="extra plusarg for every run, such as +core_reset_edges=3")
    options = parser.parse_args()

    # TOOLS AND SOURCES
    for tool in ("iverilog", "vvp"):
        if shutil.which(tool) is None:
            fail(f"{tool} is not installed")

    # Icarus 12 rejects the always_comb blocks that each drive one element of an unpacked array.
    banner = subprocess.run(["iverilog", "-V"], capture_output=True, text=True).stdout
    version = re.search(r"Icarus Verilog version (\d+)\.", banner)
    if version is None or int(version.group(1)) < ICARUS_MAJOR:
        found = banner.splitlines()[0] if banner else "no version banner"
        fail(f"Icarus Verilog {ICARUS_MAJOR} or later is needed ({found})")

    design = json.loads(Path("design.json").read_text())
    sources = design["files"] + [BENCH]
    missing = [name for name in sources if not Path(name).is_file()]
    if missing:
        fail(f"missing sources: {' '.join(missing)}")

    out = Path(options.out)
    out.mkdir(parents=True, exist_ok=True)

    # ELABORATION
    image = out / "reset_xcheck.vvp"
    compile_log = out / "compile.log"
    image.unlink(missing_ok=True)
    with compile_log.open("w") as log:
        result = subprocess.run(["iverilog", "-g2012", "-s", BENCH_TOP, "-o", str(image)] + sources,
                                stdout=log, stderr=subprocess.STDOUT)
    compile_lines = compile_log.read_text().splitlines()
    if result.returncode != 0 or not image.is_file():
        print("\n".join(compile_lines[-20:]))
        fail(f"iverilog exited with {result.returncode}, see {compile_log}")

    # Icarus makes an always_comb with a constant part-select sensitive to the whole vector.
    # That costs speed only, so those messages are counted and every other one is shown.
    widened = [line for line in compile_lines if "constant selects in always_* processes" in line]
    others = [line for line in compile_lines
              if line not in widened and "cannot be synthesized in an always_ff" not in line]
    for line in others:
        print(f"iverilog: {line}")
    if widened:
        print(f"note: {len(widened)} always_comb sensitivity lists widened by Icarus")

    # RUNS
    failures = []
    for phase in PHASES:
        run_log = out / f"phase{phase}.log"
        command = ["vvp", "-n", str(image), f"+phase={phase}"] + options.plusarg
        try:
            with run_log.open("w") as log:
                result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT,
                                        timeout=RUN_SECONDS)
            returncode = result.returncode
        except subprocess.TimeoutExpired:
            returncode = None
        lines = run_log.read_text().splitlines()

        group_lines = [line for line in lines if line.startswith(("PASS ", "FAIL "))]
        verdicts = [line for line in lines if line.startswith("XCHECK ")]
        errors = [line for line in lines if line.startswith(("ERROR", "FATAL", "UNKNOWN"))]
        print(f"phase {phase}:")
        for line in group_lines:
            print(f"  {line}")
        for line in errors[:10]:
            print(f"  {line}")

        if returncode is None:
            failures.append(f"phase {phase} ran past {RUN_SECONDS} s")
        elif returncode != 0:
            failures.append(f"phase {phase} exited with {returncode}")
        if not verdicts or verdicts[-1] != f"XCHECK PASS phase {phase}":
            failures.append(f"phase {phase} has no final XCHECK PASS line, see {run_log}")
        if len(group_lines) != GROUPS or any(line.startswith("FAIL ") for line in group_lines):
            failures.append(f"phase {phase} reports {len(group_lines)} groups, not {GROUPS} passing")
        if errors:
            failures.append(f"phase {phase} printed {len(errors)} error lines")

    if failures:
        fail("; ".join(failures))
    print("PASS reset X check")


if __name__ == "__main__":
    main()
