#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# x_findings.py
# Reference x findings held to those the job accepts
# ----------------------------------------------------------------------------
"""Usage: x_findings.py FINDINGS JOB

Exits 1 when the x findings of the reference differ from the job's lines
'# accepted x: ...', so that a don't-care x covers only the x it names.
"""

import re
import sys

X_KINDS = ("x", "z", "undriven", "full_case", "parallel_case")
X_WARNING = re.compile(r"^warning ([^:]+):[0-9]+: (.*?): simulation gives x")
ACCEPTED = re.compile(r"^#\s*accepted x:\s*(.*?)\s*$")


def found(path):
    lines = set()
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            warning = X_WARNING.match(line)
            if warning:
                lines.add(f"{warning.group(1)}: {warning.group(2)}")
            elif line.split(" ", 1)[0] in X_KINDS:
                lines.add(line)
    return lines


def accepted(path):
    lines = set()
    with open(path) as handle:
        for line in handle:
            match = ACCEPTED.match(line)
            if match:
                lines.add(match.group(1))
    return lines


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    seen, allowed = found(sys.argv[1]), accepted(sys.argv[2])
    for line in sorted(seen - allowed):
        print(f"x_findings: x not accepted by the job: {line}")
    for line in sorted(allowed - seen):
        print(f"x_findings: accepted x no longer found: {line}")
    sys.exit(1 if seen != allowed else 0)


if __name__ == "__main__":
    main()
