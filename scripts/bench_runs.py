#!/usr/bin/env python3
import argparse
import json
import shutil
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

BENCH_TOP = "depth_convert_tb"
MODELS = "tb/reset_xcheck_tb.sv"       # cell and macro models, shared with the four-state check
PERIOD_NS = 1.0
RUN_SECONDS = 300

# Beside the sign-off runs, the random-traffic tests run again on seeds of their own.
EXTRA_SEEDS = [
    "+test=ops +seed=41",
    "+test=hazard +seed=42",
    "+test=mixed_random +seed=43",
    "+test=mixed_random +seed=44",
    "+test=surface_change +seed=45",
    "+test=refit +seed=46",
]


def fail(message):
    print(f"FAIL bench runs: {message}")
    sys.exit(1)


def run_name(plusargs):
    return ",".join(word.lstrip("+") for word in plusargs.split())


def build(lanes, sources, folder, jobs):
    folder.mkdir(parents=True, exist_ok=True)
    binary = folder / "obj" / "bench"
    binary.unlink(missing_ok=True)
    command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-j", str(jobs),
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MULTITOP",
               "--x-initial", "unique", "--x-assign", "unique",
               "--top-module", BENCH_TOP, f"-GLANES={lanes}", "-DLANES_OVERRIDE",
               "--Mdir", str(folder / "obj"), "-o", "bench"] + sources
    log = folder / "build.log"
    with log.open("w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT)
    if result.returncode != 0 or not binary.is_file():
        print("\n".join(log.read_text().splitlines()[-20:]))
        return None
    return binary


def judge(lanes, binary, plusargs, folder):
    name = run_name(plusargs)
    log = folder / f"run.{name}.log"
    command = [str(binary), "+verilator+quiet"] + plusargs.split() + [f"+period_ns={PERIOD_NS:g}"]
    start = time.monotonic()
    try:
        with log.open("w") as handle:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=RUN_SECONDS)
        returncode = result.returncode
    except subprocess.TimeoutExpired:
        returncode = None
    seconds = time.monotonic() - start
    # Verilator's own report lines start with a dash.
    lines = [line for line in log.read_text(errors="replace").splitlines() if not line.startswith("- ")]

    faults = []
    if returncode is None:
        faults.append(f"ran past {RUN_SECONDS} s")
    elif returncode != 0:
        faults.append(f"exited with {returncode}")
    faults += [line for line in lines if line.startswith("BENCH FAIL")][:5]
    faults += [line for line in lines if line.startswith("%Error") or "Assertion failed" in line][:5]
    if not lines or lines[-1].strip() != "BENCH PASS":
        faults.append("last line is not BENCH PASS")
    figures = [line.removeprefix("FIGURE ") for line in lines if line.startswith("FIGURE ")]
    return lanes, name, seconds, faults, figures, log


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lanes", type=int, nargs="+", default=[4, 8])
    parser.add_argument("--run", action="append", default=[],
                        help="plusargs of one run, such as '+test=ops +seed=1'; "
                             "default: the sign-off runs and the extra seeds")
    parser.add_argument("--build", default="build/bench")
    parser.add_argument("--jobs", type=int, default=4)
    options = parser.parse_args()

    # TOOLS AND SOURCES
    if shutil.which("verilator") is None:
        fail("verilator is not installed")
    bad_lanes = [lanes for lanes in options.lanes if not 2 <= lanes <= 8]
    if bad_lanes:
        fail(f"LANES must be 2 to 8, not {bad_lanes}")
    design = json.loads(Path("design.json").read_text())
    sources = [MODELS] + design["files"] + design["bench"]["files"]
    missing = [name for name in sources if not Path(name).is_file()]
    if missing:
        fail(f"missing sources: {' '.join(missing)}")
    if "tests/cases" not in design["bench"]["data"] or not Path("tests/cases").is_dir():
        fail("tests/cases is missing")
    runs = options.run or design["bench"]["plusargs"] + EXTRA_SEEDS

    # BUILDS
    started = time.monotonic()
    root = Path(options.build)
    binaries = {}
    for lanes in options.lanes:
        binary = build(lanes, sources, root / f"lanes{lanes}", options.jobs)
        if binary is None:
            fail(f"the bench does not build at LANES {lanes}, see {root / f'lanes{lanes}' / 'build.log'}")
        binaries[lanes] = binary

    # RUNS
    jobs = [(lanes, binaries[lanes], plusargs, root / f"lanes{lanes}")
            for lanes in options.lanes for plusargs in runs]
    with ThreadPoolExecutor(max_workers=options.jobs) as pool:
        results = list(pool.map(lambda job: judge(*job), jobs))

    failed = 0
    for lanes, name, seconds, faults, figures, log in results:
        verdict = "FAIL" if faults else "PASS"
        print(f"{verdict} LANES {lanes} {name} ({seconds:.1f} s) {' '.join(figures)}".rstrip())
        for fault in faults:
            print(f"    {fault}")
        if faults:
            print(f"    see {log}")
            failed += 1
    elapsed = time.monotonic() - started
    lane_list = " ".join(str(lanes) for lanes in options.lanes)
    if failed:
        fail(f"{failed} of {len(results)} runs at LANES {lane_list} ({elapsed:.0f} s)")
    print(f"PASS bench runs: {len(results)} runs at LANES {lane_list} ({elapsed:.0f} s)")


if __name__ == "__main__":
    main()
