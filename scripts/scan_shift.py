#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# scan_shift.py
# Scan shift simulation through every chain of a netlist
# ----------------------------------------------------------------------------
"""Usage: scan_shift.py --files FILE --chains FILE --bench FILE --work DIR [--threads N]

Builds the scan shift bench with Verilator on the file list that
sim_netlist.py wrote, and runs it with each chain's length and inversion
from the stitching report. Each flop stores the complement of its scan
input, so a chain of odd length passes its input inverted. Any wrong bit,
a build or run that fails, or a missing pass line fails the check.
"""

import argparse
import collections
import os
import subprocess
import sys

TOP = "sad_tile_scan_tb"


def chain_lengths(path):
    lengths = collections.Counter()
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if line.startswith("#") or not line.strip():
                continue
            fields = line.split("\t")
            if len(fields) != 3:
                raise ValueError(f"{path}:{number}: not a chain, position and instance")
            lengths[int(fields[0])] += 1
    if not lengths:
        raise ValueError(f"{path}: no chains")
    return [lengths[chain] for chain in range(max(lengths) + 1)]


def run(command, log):
    with open(log, "w") as handle:
        return subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT).returncode


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--files", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--bench", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--threads", type=int, default=8)
    arguments = parser.parse_args()

    try:
        lengths = chain_lengths(arguments.chains)
    except (OSError, ValueError) as error:
        print(f"scan_shift: FAIL, cannot check: {error}")
        return 1

    # Build; the run is short, so the model is compiled without optimization.
    build_dir = os.path.join(arguments.work, "obj")
    build_log = os.path.join(arguments.work, "build.log")
    command = ["verilator", "--binary", "--timing", "-j", str(arguments.threads), "--top-module", TOP,
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "--x-initial", "unique", "--x-assign", "unique",
               "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0",
               "-Mdir", build_dir, "-f", arguments.files, arguments.bench]
    if run(command, build_log) != 0:
        print(f"scan_shift: FAIL, the bench did not build, see {build_log}")
        return 1

    # Run
    plusargs = ["+verilator+rand+reset+2", "+verilator+seed+7"]
    for chain, length in enumerate(lengths):
        plusargs += [f"+length{chain}={length}", f"+inverted{chain}={length % 2}"]
    run_log = os.path.join(arguments.work, "run.log")
    status = run([os.path.join(build_dir, "V" + TOP)] + plusargs, run_log)
    with open(run_log) as handle:
        lines = [line.rstrip() for line in handle if line.strip()]
    for line in lines:
        if line.startswith(("chain ", "SCAN")):
            print(f"scan_shift: {line}")
    passed = status == 0 and "SCAN PASS" in lines and not any(line.startswith("SCAN FAIL") for line in lines)
    print(f"scan_shift: {'PASS' if passed else 'FAIL'}, {len(lengths)} chains, see {run_log}")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
