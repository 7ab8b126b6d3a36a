#!/usr/bin/env python3
# ============================================================================
# report.py : utilization and clock figures from nextpnr logs
# ============================================================================

import argparse
import json
import os
import re
import sys

UTIL = re.compile(r"^Info:\s+(\w+):\s+(\d+)/\s*(\d+)\s+(\d+)%")
FMAX = re.compile(r"^(?:Info|Warning|ERROR): Max frequency for clock\s+'([^']+)':\s+([\d.]+) MHz \((PASS|FAIL) at ([\d.]+) MHz\)")


def parse(path):
    utilization = {}
    clocks = {}
    in_util = False
    with open(path) as handle:
        for line in handle:
            if "Device utilisation:" in line:
                in_util = True
                utilization = {}
                continue
            if in_util:
                match = UTIL.match(line)
                if match:
                    utilization[match.group(1)] = (int(match.group(2)), int(match.group(3)))
                    continue
                if line.strip() not in ("Info:", ""):
                    in_util = False
            match = FMAX.match(line)
            if match:
                clocks[match.group(1)] = (float(match.group(2)), match.group(3), float(match.group(4)))
    return utilization, clocks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("stage", choices=["pack", "pnr"])
    parser.add_argument("log")
    parser.add_argument("--json")
    args = parser.parse_args()

    utilization, clocks = parse(args.log)
    if not utilization:
        sys.exit(f"report: no utilization section in {args.log}")
    for cell in ("TRELLIS_COMB", "TRELLIS_FF", "DP16KD", "MULT18X18D", "TRELLIS_IO", "EHXPLLL"):
        used, total = utilization.get(cell, (0, 0))
        print(f"{cell:14s} {used:7d} / {total:7d}")

    if args.stage == "pnr":
        if not clocks:
            sys.exit(f"report: no clock figures in {args.log}")
        failed = False
        for name, (fmax, verdict, target) in sorted(clocks.items()):
            print(f"clock {name:40s} {fmax:8.2f} MHz  target {target:8.2f}  {verdict}")
            failed |= verdict != "PASS"
        # the log's last figure of each clock must be the routed one in the report
        if args.json:
            if not os.path.exists(args.json):
                sys.exit(f"report: {args.json} was not written")
            with open(args.json) as handle:
                routed = json.load(handle).get("fmax", {})
            if set(routed) != set(clocks):
                sys.exit(f"report: clocks of {args.json} and {args.log} differ")
            for name, figures in routed.items():
                if abs(figures["achieved"] - clocks[name][0]) > 0.01:
                    sys.exit(f"report: {name} is {figures['achieved']:.2f} MHz in {args.json}"
                             f" and {clocks[name][0]:.2f} MHz in {args.log}")
        sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
