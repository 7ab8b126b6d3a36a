#!/usr/bin/env python3
# ============================================================================
# equiv.py : rerun the equivalence proofs of timing changes
# ============================================================================

import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

# Each row is a unit rewritten for timing alone, the commit that rewrote it
# and the files that make up the unit. The version before the commit is the
# reference.
PROOFS = [
    ("rx_mac",   "ce651cb", ["rtl/lob_pkg.sv", "rtl/rx/rx_filter.sv", "rtl/rx/rx_mac.sv"]),
    ("rx_mac",   "31d213b", ["rtl/lob_pkg.sv", "rtl/rx/rx_filter.sv", "rtl/rx/rx_mac.sv"]),
    ("rx_mac",   "9567015", ["rtl/lob_pkg.sv", "rtl/rx/rx_filter.sv", "rtl/rx/rx_mac.sv"]),
    ("rx_mac",   "c342775", ["rtl/lob_pkg.sv", "rtl/rx/rx_filter.sv", "rtl/rx/rx_mac.sv"]),
    ("pub_fifo", "ce651cb", ["rtl/lob_pkg.sv", "rtl/pub/pub_fifo.sv"]),
    ("pub_tx",   "ce651cb", ["rtl/lob_pkg.sv", "rtl/pub/pub_tx.sv"]),
]

PROVEN = re.compile(r"Of those cells (\d+) are proven and 0 are unproven")


def extract(commit, files, folder):
    folder.mkdir(parents=True, exist_ok=True)
    for file in files:
        text = subprocess.run(["git", "show", f"{commit}:{file}"], cwd=ROOT, capture_output=True)
        if text.returncode:
            raise RuntimeError(f"git show {commit}:{file}: {text.stderr.decode().strip()}")
        (folder / Path(file).name).write_bytes(text.stdout)


def prove(top, commit, files, build, limit):
    folder = build / "equiv" / top
    extract(f"{commit}^", files, folder / "gold")
    extract(commit, files, folder / "gate")
    log = folder / "equiv.log"
    environment = dict(os.environ, TOP=top, FILES=" ".join(files),
                       GOLD=str(folder / "gold"), GATE=str(folder / "gate"))
    try:
        code = subprocess.run(["yosys", "-q", "-l", str(log), "-c", str(ROOT / "flow/equiv.tcl")],
                              cwd=ROOT, env=environment, stdout=subprocess.DEVNULL,
                              stderr=subprocess.DEVNULL, timeout=limit).returncode
    except subprocess.TimeoutExpired:
        return f"undecided after {limit} s"
    text = log.read_text(errors="replace") if log.is_file() else ""
    proven = PROVEN.search(text)
    if code or not proven or "Equivalence successfully proven!" not in text:
        return f"not proven (yosys exit {code}, see {log})"
    return f"proven, {proven.group(1)} equivalence points"


# The stamp conversion of rx_line is built from LUT4 instances that
# simulation never runs, so it is proven against the plain conversion at
# the width that lob_pkg gives.
def prove_stamp(build, limit):
    folder = build / "equiv" / "rx_stamp"
    folder.mkdir(parents=True, exist_ok=True)
    log = folder / "equiv.log"
    log.unlink(missing_ok=True)
    try:
        code = subprocess.run(["yosys", "-q", "-l", str(log), "-c", str(ROOT / "flow/equiv_stamp.tcl")],
                              cwd=ROOT, stdout=subprocess.DEVNULL, stderr=subprocess.DEVNULL,
                              timeout=limit).returncode
    except subprocess.TimeoutExpired:
        return f"undecided after {limit} s"
    text = log.read_text(errors="replace") if log.is_file() else ""
    proven = PROVEN.search(text)
    if code or not proven or "Equivalence successfully proven!" not in text:
        return f"not proven (yosys exit {code}, see {log})"
    return f"proven, {proven.group(1)} stamp bits"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", default="build")
    parser.add_argument("--limit", type=int, default=1800, help="seconds one proof may take")
    args = parser.parse_args()

    failed = 0
    for top, commit, files in PROOFS:
        try:
            verdict = prove(top, commit, files, ROOT / args.build, args.limit)
        except RuntimeError as error:
            verdict = f"not run, {error}"
        print(f"{top:10s} {commit}^ -> {commit}  {verdict}")
        failed += not verdict.startswith("proven")

    try:
        verdict = prove_stamp(ROOT / args.build, args.limit)
    except OSError as error:
        verdict = f"not run, {error}"
    print(f"{'rx_stamp':10s} LUT4 parity -> gray to binary  {verdict}")
    failed += not verdict.startswith("proven")
    print("equivalence: " + ("fail" if failed else "pass"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
