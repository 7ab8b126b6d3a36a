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
# reference. A fourth field lists files read from the working tree on both
# sides, such as a wrapper that ties ports as the unit's parent does.
PROOFS = [
    ("rx_mac",   "ce651cb", ["rtl/lob_pkg.sv", "rtl/rx/rx_filter.sv", "rtl/rx/rx_mac.sv"]),
    ("rx_mac",   "31d213b", ["rtl/lob_pkg.sv", "rtl/rx/rx_filter.sv", "rtl/rx/rx_mac.sv"]),
    ("rx_mac",   "9567015", ["rtl/lob_pkg.sv", "rtl/rx/rx_filter.sv", "rtl/rx/rx_mac.sv"]),
    ("rx_mac",   "c342775", ["rtl/lob_pkg.sv", "rtl/rx/rx_filter.sv", "rtl/rx/rx_mac.sv"]),
    ("pub_fifo", "ce651cb", ["rtl/lob_pkg.sv", "rtl/pub/pub_fifo.sv"]),
    ("pub_tx",   "ce651cb", ["rtl/lob_pkg.sv", "rtl/pub/pub_tx.sv"]),
    ("loader_in_engine", "d2345c8", ["rtl/lob_pkg.sv", "rtl/eng/eng_lutram.sv", "rtl/eng/eng_loader.sv"],
     ["tests/formal/loader_in_engine.sv"]),
]

PROVEN = re.compile(r"Of those cells (\d+) are proven and 0 are unproven")


def extract(commit, files, folder):
    folder.mkdir(parents=True, exist_ok=True)
    for file in files:
        text = subprocess.run(["git", "show", f"{commit}:{file}"], cwd=ROOT, capture_output=True)
        if text.returncode:
            raise RuntimeError(f"git show {commit}:{file}: {text.stderr.decode().strip()}")
        (folder / Path(file).name).write_bytes(text.stdout)


def copy(root, files, folder):
    folder.mkdir(parents=True, exist_ok=True)
    for file in files:
        source = root / file
        if not source.is_file():
            raise RuntimeError(f"{source} not found")
        (folder / Path(file).name).write_bytes(source.read_bytes())


# gate_root replaces the commit's files on the gate side with those of
# another tree, which is how a planted fault is shown to fail.
def prove(top, commit, files, local, build, limit, gate_root=None):
    folder = build / "equiv" / (top if gate_root is None else f"{top}.{commit}.planted")
    extract(f"{commit}^", files, folder / "gold")
    if gate_root is None:
        extract(commit, files, folder / "gate")
    else:
        copy(gate_root, files, folder / "gate")
    copy(ROOT, local, folder / "gold")
    copy(ROOT, local, folder / "gate")
    log = folder / "equiv.log"
    log.unlink(missing_ok=True)
    environment = dict(os.environ, TOP=top, FILES=" ".join(files + local),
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
    parser.add_argument("--only", nargs="+", metavar="COMMIT", help="run only the rows of these commits")
    parser.add_argument("--gate-root", type=Path,
                        help="tree whose files replace each row's after side, for a planted fault")
    args = parser.parse_args()

    failed = 0
    rows = [row for row in PROOFS if not args.only or row[1] in args.only]
    if args.only and not rows:
        print(f"no proof of {' '.join(args.only)}")
        return 1
    gate_root = args.gate_root.resolve() if args.gate_root else None
    for top, commit, files, *local in rows:
        local = local[0] if local else []
        try:
            verdict = prove(top, commit, files, local, ROOT / args.build, args.limit, gate_root)
        except RuntimeError as error:
            verdict = f"not run, {error}"
        after = commit if gate_root is None else str(gate_root)
        print(f"{top:10s} {commit}^ -> {after}  {verdict}")
        failed += not verdict.startswith("proven")

    if args.only:
        print("equivalence: " + ("fail" if failed else "pass"))
        return 1 if failed else 0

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
