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
HOLD_COUNT = re.compile(r"^Info: (\d+) Hold/min time violations \(showing 10 worst paths\):")
HOLD_PATH = re.compile(r"^(?:Warning|ERROR): Hold/min time violation for (?:clock|path) ")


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


# nextpnr prints hold paths only when one fails, so the routed timing
# report must be present before silence counts as no violation.
def hold_violations(path):
    with open(path) as handle:
        lines = handle.read().splitlines()
    routed = [index for index, line in enumerate(lines) if line.startswith("Info: Routing complete.")]
    if not routed:
        sys.exit(f"report: no routed timing analysis in {path}")
    tail = lines[routed[-1]:]
    if not any(line.startswith("Info: Critical path report for") for line in tail):
        sys.exit(f"report: no critical path report after routing in {path}")
    counts = [int(match.group(1)) for match in map(HOLD_COUNT.match, tail) if match]
    listed = sum(1 for line in tail if HOLD_PATH.match(line))
    if len(counts) > 1:
        sys.exit(f"report: more than one hold summary after routing in {path}")
    count = counts[0] if counts else 0
    if listed != min(count, 10):
        sys.exit(f"report: {listed} hold paths listed against a count of {count} in {path}")
    return count


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("stage", choices=["pack", "pnr", "hold"])
    parser.add_argument("log")
    parser.add_argument("--json")
    parser.add_argument("--expect", choices=["violation", "none"])
    args = parser.parse_args()

    if args.stage == "hold":
        if not args.expect:
            sys.exit("report: hold needs --expect")
        count = hold_violations(args.log)
        print(f"hold violations {count:7d}  expected {args.expect}")
        sys.exit(0 if (count > 0) == (args.expect == "violation") else 1)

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
        hold = hold_violations(args.log)
        print(f"hold violations {hold:7d}  in the routed timing analysis")
        failed |= hold > 0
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
