#!/usr/bin/env python3
# ============================================================================
# lint_gate.py : fail on Verilator warnings not waived
# ============================================================================

import re
import sys

WAIVERS = "flow/lint_waivers.txt"


def load_waivers():
    waivers = []
    with open(WAIVERS) as handle:
        for number, line in enumerate(handle, 1):
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            fields = line.split(None, 2)
            if len(fields) < 3:
                sys.exit(f"{WAIVERS}:{number}: need category, file pattern and reason")
            waivers.append((fields[0], re.compile(fields[1])))
    return waivers


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: lint_gate.py LOG")
    waivers = load_waivers()
    pattern = re.compile(r"^%(Warning|Error)(?:-([A-Z0-9_]+))?: ([^:]+):")
    kept = []
    waived = 0
    with open(sys.argv[1]) as handle:
        for line in handle:
            match = pattern.match(line)
            if not match:
                continue
            kind, category, path = match.groups()
            if kind == "Error":
                kept.append(line.rstrip())
                continue
            if any(c == category and f.search(path) for c, f in waivers):
                waived += 1
                continue
            kept.append(line.rstrip())
    for line in kept:
        print(line)
    print(f"lint: {len(kept)} findings, {waived} waived")
    sys.exit(1 if kept else 0)


if __name__ == "__main__":
    main()
