#!/usr/bin/env python3
# ============================================================================
# mutants.py : planted faults that the checks must catch
# ============================================================================

import argparse
import concurrent.futures
import csv
import random
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
BUILD = ROOT / "build" / "mutants"
FIELDS = ["id", "file", "anchor", "operator", "mutant", "check", "equivalent"]

# ============================================================================
# Fault operators
# ============================================================================
# Each operator takes one source line and returns the faulty line, or None
# when it does not apply to that line.


def invert_condition(line):
    match = re.search(r"\bif \(", line)
    if not match:
        return None
    depth = 0
    for index in range(match.end() - 1, len(line)):
        depth += {"(": 1, ")": -1}.get(line[index], 0)
        if depth == 0:
            condition = line[match.end():index]
            return line[:match.start()] + f"if (!({condition}))" + line[index + 1:]
    return None


def swap_plus_minus(line):
    if " + " not in line or "<=" not in line and "=" not in line:
        return None
    return line.replace(" + ", " - ", 1)


def swap_equality(line):
    if "==" in line:
        return line.replace("==", "!=", 1)
    if "!=" in line:
        return line.replace("!=", "==", 1)
    return None


def off_by_one(line):
    code = line.split("//")[0]
    for match in re.finditer(r"(?<![\w'.\[:])(\d+)(?![\w'.\]:])", code):
        value = int(match.group(1))
        return line[:match.start()] + str(value + 1) + line[match.end():]
    return None


def stuck_zero(line):
    match = re.search(r"<=\s*([^;]+);", line)
    if not match or match.group(1).strip() in ("'0", "1'b0", "'1", "1'b1"):
        return None
    return line[:match.start()] + "<= '0;" + line[match.end():]


def lpf_site(line):
    match = re.search(r'SITE "([A-Z]+)(\d+)"', line)
    if not match:
        return None
    return line[:match.start()] + f'SITE "{match.group(1)}{int(match.group(2)) + 1}"' + line[match.end():]


def lpf_standard(line):
    if "IO_TYPE=LVCMOS33" in line:
        return line.replace("LVCMOS33", "LVCMOS25")
    if "IO_TYPE=LVCMOS25" in line:
        return line.replace("LVCMOS25", "LVCMOS33")
    return None


RTL_OPERATORS = {
    "invert_condition": invert_condition,
    "swap_plus_minus": swap_plus_minus,
    "swap_equality": swap_equality,
    "off_by_one": off_by_one,
    "stuck_zero": stuck_zero,
}
LPF_OPERATORS = {
    "lpf_site": lpf_site,
    "lpf_standard": lpf_standard,
}

# ============================================================================
# Which check watches which files
# ============================================================================
CHECKS = [
    ("rtl/rx/", "python3 tb/unit/run_units.py --rtl-root {root} --only rx_line line_fifo"),
    ("rtl/dec/", "python3 tb/unit/run_units.py --rtl-root {root} --only decoder"),
    ("rtl/eng/", "python3 tb/unit/run_units.py --rtl-root {root} --only ladder_engine"),
    ("rtl/arb/", "python3 tb/unit/run_units.py --rtl-root {root} --only ab_arbiter"),
    ("rtl/sram/", "python3 tb/unit/run_units.py --rtl-root {root} --only sram_ctrl"),
    ("rtl/pub/", "python3 tb/unit/run_units.py --rtl-root {root} --only publisher"),
    ("constraints/", "make -C {root} pins-check BUILD={root}/build"),
]


def check_for(path):
    for prefix, command in CHECKS:
        if path.startswith(prefix):
            return command
    return None


def candidates(path):
    if path.endswith(".lpf"):
        operators = LPF_OPERATORS
    else:
        operators = RTL_OPERATORS
    lines = (ROOT / path).read_text().splitlines()
    found = []
    for line in lines:
        stripped = line.strip()
        if not stripped or stripped.startswith(("//", "#")):
            continue
        if lines.count(line) != 1:
            continue
        for name, operator in operators.items():
            mutant = operator(line)
            if mutant is not None and mutant != line:
                found.append((line, name, mutant))
    return found


# ============================================================================
# Table
# ============================================================================
def read_table(path):
    if not path.exists():
        return []
    with open(path, newline="") as handle:
        rows = list(csv.DictReader(handle))
    for row in rows:
        if set(row) != set(FIELDS):
            sys.exit(f"mutants: bad row in {path}: {row}")
    return rows


def draw(table, count, seed, only=None):
    rows = read_table(table)
    generator = random.Random(seed)
    files = sorted(str(p.relative_to(ROOT)) for prefix, _ in CHECKS
                   for p in (ROOT / prefix).rglob("*") if p.suffix in (".sv", ".lpf"))
    if only:
        unknown = [path for path in only if path not in files]
        if unknown:
            sys.exit(f"mutants: no check watches {', '.join(unknown)}")
        files = sorted(only)
    if not files:
        sys.exit("mutants: no files to draw from")
    next_id = 1 + max([int(row["id"]) for row in rows] or [0])
    added = 0
    attempts = 0
    while added < count:
        attempts += 1
        if attempts > 100000:
            sys.exit(f"mutants: only {added} of {count} new rows found in {', '.join(files)}")
        path = generator.choice(files)
        found = candidates(path)
        if not found:
            continue
        anchor, operator, mutant = generator.choice(found)
        if any(row["file"] == path and row["anchor"] == anchor and row["operator"] == operator
               for row in rows):
            continue
        rows.append({"id": str(next_id), "file": path, "anchor": anchor, "operator": operator,
                     "mutant": mutant, "check": check_for(path), "equivalent": ""})
        next_id += 1
        added += 1
    with open(table, "w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=FIELDS)
        writer.writeheader()
        writer.writerows(rows)


# ============================================================================
# Run
# ============================================================================
def tracked_files():
    result = subprocess.run(["git", "ls-files"], cwd=ROOT, capture_output=True, text=True)
    if result.returncode != 0:
        return [str(p.relative_to(ROOT)) for p in ROOT.rglob("*")
                if p.is_file() and "build" not in p.parts and ".git" not in p.parts]
    return result.stdout.split()


def run_row(row, files, timeout):
    copy = BUILD / f"m{row['id']}"
    if copy.exists():
        shutil.rmtree(copy)
    for name in files:
        target = copy / name
        target.parent.mkdir(parents=True, exist_ok=True)
        shutil.copy2(ROOT / name, target)

    source = copy / row["file"]
    if not source.exists():
        return row, "error", f"{row['file']} not found"
    lines = source.read_text().splitlines(keepends=True)
    hits = [i for i, line in enumerate(lines) if line.rstrip("\n") == row["anchor"]]
    if len(hits) != 1:
        return row, "error", f"anchor found {len(hits)} times"
    ending = "\n" if lines[hits[0]].endswith("\n") else ""
    lines[hits[0]] = row["mutant"] + ending
    source.write_text("".join(lines))

    command = row["check"].format(root=copy)
    try:
        result = subprocess.run(command, shell=True, cwd=ROOT, capture_output=True, text=True,
                                timeout=timeout)
    except subprocess.TimeoutExpired:
        return row, "error", "check timed out"
    with open(copy / "check.log", "w") as handle:
        handle.write(result.stdout + result.stderr)
    if result.returncode != 0:
        return row, "caught", f"exit {result.returncode}"
    return row, "missed", "check passed with the fault in place"


def run(table, jobs, timeout):
    rows = read_table(table)
    if len(rows) < 3:
        sys.exit(f"mutants: {table} holds {len(rows)} rows, at least 3 are needed")
    if not any(row["file"].startswith("constraints/") for row in rows):
        sys.exit("mutants: no planted fault in the constraints")
    files = tracked_files()
    BUILD.mkdir(parents=True, exist_ok=True)
    failed = 0
    # a fault shown to be equivalent stays listed with its reason and is not run
    for row in rows:
        if row["equivalent"]:
            print(f"mutant {row['id']:>3} {row['operator']:18s} {row['file']:32s} equivalent: "
                  f"{row['equivalent']}")
    live = [row for row in rows if not row["equivalent"]]
    if len(live) < 3:
        sys.exit(f"mutants: {len(live)} live rows, at least 3 are needed")
    with concurrent.futures.ThreadPoolExecutor(max_workers=jobs) as pool:
        for row, verdict, detail in pool.map(lambda r: run_row(r, files, timeout), live):
            print(f"mutant {row['id']:>3} {row['operator']:18s} {row['file']:32s} {verdict}: {detail}")
            failed += verdict != "caught"
    print(f"{len(live) - failed} passed, {failed} failed")
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--table", type=Path, required=True)
    parser.add_argument("--draw", type=int, default=0)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--file", action="append", metavar="PATH",
                        help="draw only from this file (repeatable)")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=900)
    args = parser.parse_args()
    if args.draw:
        draw(args.table, args.draw, args.seed, args.file)
        return 0
    return run(args.table, args.jobs, args.timeout)


if __name__ == "__main__":
    sys.exit(main())
