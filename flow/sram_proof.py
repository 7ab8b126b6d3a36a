#!/usr/bin/env python3
# ============================================================================
# sram_proof.py : command read wait proofs and the swapped order
# ============================================================================

import argparse
import concurrent.futures
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
FORMAL = ROOT / "tests" / "formal"
SBY = FORMAL / "sram_contention.sby"
HARNESS = FORMAL / "sram_contention.sv"
CONTROLLER = ROOT / "rtl" / "sram" / "sram_ctrl.sv"

# The planted fault grants posted writes ahead of command reads. Each pair is
# replaced exactly once in a copy of the controller.
SWAP = [
    ("                     : command_any ? round_robin(command_request, turn)\n"
     "                     : write_any   ? round_robin(write_request, turn)\n",
     "                     : write_any   ? round_robin(write_request, turn)\n"
     "                     : command_any ? round_robin(command_request, turn)\n"),
    ("      read_granted  <= !turnaround && (command_any || (!write_any && (other_any || fill_any)));\n"
     "      write_granted <= !turnaround && !command_any && write_any;\n",
     "      read_granted  <= !turnaround && !write_any && (command_any || other_any || fill_any);\n"
     "      write_granted <= !turnaround && write_any;\n"),
]

# the task that must fail on the swapped copy, at the wait bound in BMC
SWAP_TASK = "wait_g8"
BOUND_TEXT = "assert (count[segment] < 6'(LIMIT))"

DONE = re.compile(r"DONE \((\w+), rc=(\d+)\)")


def tasks_of(sby_text):
    section = re.search(r"^\[tasks\]\n(.*?)^\[", sby_text, re.S | re.M)
    if not section:
        raise RuntimeError(f"{SBY} has no [tasks] section")
    return [line.split()[0] for line in section.group(1).splitlines() if line.strip()]


def run_sby(sby_file, task, folder, limit):
    """Run one task and return (verdict, seconds, log text)."""
    log = folder.parent / f"{folder.name}.log"
    start = time.monotonic()
    try:
        result = subprocess.run(["sby", "-f", "-d", str(folder), str(sby_file), task],
                                cwd=sby_file.parent, capture_output=True, text=True, timeout=limit)
        text = result.stdout + result.stderr
    except subprocess.TimeoutExpired as expired:
        text = (expired.stdout or b"").decode(errors="replace") if isinstance(expired.stdout, bytes) \
            else (expired.stdout or "")
        log.write_text(text + f"\nsram_proof: stopped after {limit} s\n")
        return "TIMEOUT", time.monotonic() - start, text
    seconds = time.monotonic() - start
    log.write_text(text)
    done = DONE.search(text)
    if not done:
        return f"CRASH (sby exit {result.returncode})", seconds, text
    return done.group(1), seconds, text


def swapped_copy(folder):
    """Write the controller with the swapped order and an sby file that reads it."""
    folder.mkdir(parents=True, exist_ok=True)
    source = CONTROLLER.read_text()
    for old, new in SWAP:
        if source.count(old) != 1:
            raise RuntimeError("the grant order of sram_ctrl.sv no longer matches the planted swap")
        source = source.replace(old, new)
    mutant = folder / "sram_ctrl.sv"
    mutant.write_text(source)

    lines = []
    in_files = False
    for line in SBY.read_text().splitlines():
        if line.startswith("["):
            in_files = line.strip() == "[files]"
        elif in_files and line.strip():
            path = (FORMAL / line.strip()).resolve()
            line = str(mutant if path == CONTROLLER.resolve() else path)
        lines.append(line)
    copy = folder / "sram_contention.sby"
    copy.write_text("\n".join(lines) + "\n")
    return copy


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", default="build")
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--limit", type=int, default=3600, help="seconds one task may take")
    parser.add_argument("--only", nargs="*", help="run these tasks only, and no swap check")
    args = parser.parse_args()

    missing = [tool for tool in ("sby", "yosys", "yosys-smtbmc", "yices-smt2") if not shutil.which(tool)]
    if missing:
        print(f"sram proof: fail, missing {' '.join(missing)}")
        return 1

    out = (ROOT / args.build / "formal").resolve()
    out.mkdir(parents=True, exist_ok=True)
    tasks = args.only or tasks_of(SBY.read_text())
    failed = 0

    jobs = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        for task in tasks:
            jobs[pool.submit(run_sby, SBY, task, out / task, args.limit)] = ("proof", task)
        if not args.only:
            try:
                copy = swapped_copy(out / "swap")
                jobs[pool.submit(run_sby, copy, SWAP_TASK, out / "swap" / SWAP_TASK, args.limit)] = \
                    ("swap", SWAP_TASK)
            except RuntimeError as error:
                print(f"swapped order: not run, {error}")
                failed += 1
        results = {jobs[future]: future.result() for future in concurrent.futures.as_completed(jobs)}

    # The swap must fail at the wait bound on a trace from the start, not in
    # the induction step, or the check has not shown a real longer wait.
    bound_line = next((number for number, line in enumerate(HARNESS.read_text().splitlines(), 1)
                       if BOUND_TEXT in line), None)
    for (kind, task), (verdict, seconds, text) in sorted(results.items()):
        if kind == "proof":
            ok = verdict == "PASS"
            print(f"{task:22s} {verdict:8s} {seconds:7.0f} s")
        else:
            caught = bound_line is not None and "[basecase]" in text \
                and re.search(rf"failed assertion .*sram_contention\.sv:{bound_line}\.", text) is not None
            ok = verdict == "FAIL" and caught
            outcome = "caught" if ok else "not caught"
            print(f"{'swapped ' + task:22s} {verdict:8s} {seconds:7.0f} s  {outcome}")
        failed += not ok

    print("sram proof: " + ("fail" if failed else "pass"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
