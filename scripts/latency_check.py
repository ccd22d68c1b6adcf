#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# latency_check.py
# Read-to-record latency of the top's RTL
# ----------------------------------------------------------------------------
"""Usage: latency_check.py --bench FILE --case DIR --work DIR [--bound N] [--threads N] SOURCE..

Builds the latency harness with Verilator on the given sources and runs it
on one case of the top's vectors. The harness measures every CTU and fails
above the bound. A build or run that fails, or a run without its pass line,
fails the check.
"""

import argparse
import os
import subprocess
import sys

TOP = "skip_predictor_latency_tb"


def run(command, log):
    with open(log, "w") as handle:
        return subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT).returncode


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--bench", required=True)
    parser.add_argument("--case", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--bound", type=int, default=16)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("sources", nargs="+")
    arguments = parser.parse_args()

    missing = [path for path in arguments.sources + [arguments.bench] if not os.path.isfile(path)]
    if not os.path.isfile(os.path.join(arguments.case, "header.hex")):
        missing.append(os.path.join(arguments.case, "header.hex"))
    if missing:
        print(f"latency_check: FAIL, cannot check: missing {', '.join(missing)}")
        return 1

    # Build
    os.makedirs(arguments.work, exist_ok=True)
    build_dir = os.path.join(arguments.work, "obj")
    build_log = os.path.join(arguments.work, "build.log")
    command = ["verilator", "--binary", "--timing", "-j", str(arguments.threads), "--top-module", TOP,
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Mdir", build_dir] + arguments.sources + [arguments.bench]
    if run(command, build_log) != 0:
        print(f"latency_check: FAIL, the harness did not build, see {build_log}")
        return 1

    # Run
    run_log = os.path.join(arguments.work, "run.log")
    status = run([os.path.join(build_dir, "V" + TOP), f"+case={arguments.case}", f"+bound={arguments.bound}"],
                 run_log)
    with open(run_log) as handle:
        lines = [line.rstrip() for line in handle if line.strip()]
    for line in lines:
        if line.startswith(("latency:", "LATENCY")):
            print(f"latency_check: {line}")
    passed = status == 0 and "LATENCY PASS" in lines and not any(line.startswith("LATENCY FAIL") for line in lines)
    print(f"latency_check: {'PASS' if passed else 'FAIL'}, bound {arguments.bound} cycles, see {run_log}")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
