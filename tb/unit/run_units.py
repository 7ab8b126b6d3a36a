#!/usr/bin/env python3
# ============================================================================
# run_units.py : build and run the unit testbenches
# ============================================================================

import argparse
import concurrent.futures
import hashlib
import os
import re
import signal
import subprocess
import sys
import threading
import time
from pathlib import Path

REPO = Path(__file__).resolve().parent.parent.parent
UNITS = REPO / "tb" / "unit" / "units.txt"
BUILD = REPO / "build" / "unit"

SIMULATORS = ("verilator", "icarus")
DEFINES = ["LOB_BEHAVIOURAL"]
NAME = re.compile(r"[A-Za-z0-9_.-]+$")
PARAMETER = re.compile(r"-G[A-Za-z_][A-Za-z0-9_]*=[0-9]+$")

# Lines the simulators print after the testbench has finished.
TOOL_CHATTER = (re.compile(r"^- "), re.compile(r"\$finish called"), re.compile(r"^\s*$"))


class SetupError(Exception):
    pass


# ============================================================================
# Unit list
# ============================================================================

class Unit:
    def __init__(self, name, top, simulator, timeout, plusargs, files, parameters=()):
        self.name = name
        self.parameters = list(parameters)
        self.top = top
        self.simulator = simulator
        self.timeout = timeout
        self.plusargs = plusargs
        self.files = files
        self.miss = False


def logical_lines(path):
    pending, first = "", 0
    for number, line in enumerate(path.read_text().splitlines(), 1):
        text = line.split("#", 1)[0].rstrip()
        if not pending:
            first = number
        if text.endswith("\\"):
            pending += text[:-1] + " "
            continue
        text = (pending + text).strip()
        pending = ""
        if text:
            yield first, text
    if pending.strip():
        raise SetupError(f"{path}: continuation at the end of the file")


def read_units(path):
    if not path.is_file():
        raise SetupError(f"unit list {path} not found")
    units, names = [], set()
    for number, text in logical_lines(path):
        fields = text.split()
        if len(fields) < 4:
            raise SetupError(f"{path}:{number}: expected name, top, simulator and files")
        name, top, simulator = fields[:3]
        if not NAME.match(name) or not NAME.match(top):
            raise SetupError(f"{path}:{number}: bad name or top {name!r} {top!r}")
        if name in names:
            raise SetupError(f"{path}:{number}: unit {name} listed twice")
        if simulator not in SIMULATORS:
            raise SetupError(f"{path}:{number}: simulator must be one of {', '.join(SIMULATORS)}")
        timeout, plusargs, files, miss, parameters = 120.0, [], [], False, []
        for field in fields[3:]:
            if field == "miss":
                miss = True
            elif field.startswith("timeout="):
                try:
                    timeout = float(field.split("=", 1)[1])
                except ValueError:
                    raise SetupError(f"{path}:{number}: bad time-out {field!r}")
            elif field.startswith("+"):
                plusargs.append(field)
            elif field.startswith("-G"):
                if not PARAMETER.match(field):
                    raise SetupError(f"{path}:{number}: bad parameter {field!r}")
                parameters.append(field[2:])
            else:
                files.append(field)
        if not files:
            raise SetupError(f"{path}:{number}: no files for {name}")
        names.add(name)
        units.append(Unit(name, top, simulator, timeout, plusargs, files, parameters))
        units[-1].miss = miss
    if not units:
        raise SetupError(f"{path}: no units")
    return units


# RTL paths are read from the RTL root, everything else from this repository.
def locate(entry, rtl_root):
    root = rtl_root if entry.startswith("rtl/") else REPO
    return root / entry


def expand_files(unit, rtl_root):
    sources = []
    for entry in unit.files:
        if entry.startswith("@"):
            listing = locate(entry[1:], rtl_root)
            if not listing.is_file():
                raise SetupError(f"file list {listing} not found")
            for line in listing.read_text().splitlines():
                item = line.split("#", 1)[0].strip()
                if item:
                    sources.append(locate(item, rtl_root))
        else:
            sources.append(locate(entry, rtl_root))
    for source in sources:
        if not source.is_file():
            raise SetupError(f"source {source} not found")
    return sources


# ============================================================================
# Build
# ============================================================================

def tool_version(command):
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=60)
    except (OSError, subprocess.TimeoutExpired) as error:
        raise SetupError(f"{command[0]} cannot run: {error}")
    return (result.stdout + result.stderr).strip()


def input_hash(command, sources, version):
    digest = hashlib.sha256()
    digest.update(version.encode())
    digest.update("\0".join(command).encode())
    for source in sources:
        digest.update(str(source).encode())
        digest.update(source.read_bytes())
    return digest.hexdigest()


def build_command(unit, sources, directory, build_jobs):
    if unit.simulator == "icarus":
        lines = ["+timescale+1ps/1fs"]
        lines += [f"+define+{d}" for d in DEFINES]
        lines += [str(s) for s in sources]
        command = ["iverilog", "-g2012", "-s", unit.top, "-o", str(directory / f"{unit.top}.vvp"),
                   "-c", str(directory / "files.cmd")]
        command += [f"-P{unit.top}.{p}" for p in unit.parameters]
        return command, "\n".join(lines) + "\n"
    # Unit runs take seconds, so the model is compiled without optimization
    # to cut the build to a third.
    command = ["verilator", "--binary", "--timing", "-j", str(build_jobs),
               "--top-module", unit.top, "--timescale", "1ps/1fs", "-Wno-fatal",
               "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0",
               "-Mdir", str(directory / "obj"), "-o", f"V{unit.top}"]
    command += [f"-D{d}" for d in DEFINES]
    command += [f"-G{p}" for p in unit.parameters]
    command += [str(s) for s in sources]
    return command, None


def binary(unit, directory):
    if unit.simulator == "icarus":
        return directory / f"{unit.top}.vvp"
    return directory / "obj" / f"V{unit.top}"


def run_process(command, log, timeout, cwd):
    """Returns the exit code, or None on a time-out."""
    with open(log, "w") as output:
        output.write(" ".join(command) + "\n")
        output.flush()
        process = subprocess.Popen(command, cwd=cwd, stdout=output, stderr=subprocess.STDOUT,
                                   start_new_session=True)
        try:
            return process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            return None


def build(unit, rtl_root, directory, build_jobs, build_timeout):
    sources = expand_files(unit, rtl_root)
    tool = ["iverilog", "-V"] if unit.simulator == "icarus" else ["verilator", "--version"]
    version = tool_version(tool).splitlines()[0]
    command, command_file = build_command(unit, sources, directory, build_jobs)
    hashed, _ = build_command(unit, sources, directory, 0)
    digest = input_hash(hashed + [command_file or ""], sources, version)

    stamp = directory / "inputs.sha256"
    if binary(unit, directory).is_file() and stamp.is_file() and stamp.read_text().strip() == digest:
        return False

    directory.mkdir(parents=True, exist_ok=True)
    stamp.unlink(missing_ok=True)
    if command_file is not None:
        (directory / "files.cmd").write_text(command_file)
    log = directory / "build.log"
    status = run_process(command, log, build_timeout, REPO)
    if status is None:
        raise SetupError(f"build timed out after {build_timeout:.0f} s, see {log}")
    if status != 0 or not binary(unit, directory).is_file():
        raise SetupError(f"build failed with exit {status}, see {log}")
    stamp.write_text(digest + "\n")
    return True


# ============================================================================
# Run
# ============================================================================

def verdict(log):
    lines = log.read_text(errors="replace").splitlines()[1:]
    errors = [line for line in lines if line.startswith(("ERROR", "FAIL", "%Error", "%Fatal"))]
    if errors:
        return f"{len(errors)} error lines, first: {errors[0].strip()[:120]}"
    tail = [line for line in lines if not any(p.search(line) for p in TOOL_CHATTER)]
    if not tail or tail[-1].strip() != "PASS":
        return "no final PASS line"
    return None


# Units that differ only in their run arguments share one build; a
# parameter is part of the build.
BUILD_LOCKS = {}
BUILD_LOCKS_GUARD = threading.Lock()


def build_directory(unit, build_root):
    key = hashlib.sha256(" ".join([unit.top, unit.simulator] + unit.files
                                  + [f"-G{p}" for p in unit.parameters]).encode()).hexdigest()[:8]
    return build_root / "obj" / f"{unit.top}.{unit.simulator}.{key}"


def run_unit(unit, args, build_root, build_jobs):
    directory = build_directory(unit, build_root)
    with BUILD_LOCKS_GUARD:
        lock = BUILD_LOCKS.setdefault(directory, threading.Lock())
    try:
        with lock:
            start = time.monotonic()
            rebuilt = build(unit, args.rtl_root, directory, build_jobs, args.build_timeout)
    except (SetupError, OSError) as error:
        return False, f"not run: {error}", 0.0

    built = time.monotonic()
    program = binary(unit, directory)
    run_directory = build_root / unit.name
    run_directory.mkdir(parents=True, exist_ok=True)
    if unit.simulator == "icarus":
        command = ["vvp", "-n", str(program)]
    else:
        command = [str(program)]
    command += [arg.replace("{repo}", str(REPO)) for arg in unit.plusargs]
    if args.seed is not None:
        command.append(f"+seed={args.seed}")
    log = run_directory / "run.log"
    timeout = unit.timeout * args.timeout_scale
    status = run_process(command, log, timeout, run_directory)
    finished = time.monotonic()
    timing = f"build {built - start:.0f} s{'' if rebuilt else ' (cached)'}, run {finished - built:.1f} s"
    if status is None:
        return False, f"timed out after {timeout:.0f} s ({timing}), see {log}", finished - start
    if status != 0:
        return False, f"exit {status} ({timing}), see {log}", finished - start
    problem = verdict(log)
    if problem:
        return False, f"{problem} ({timing}), see {log}", finished - start
    return True, timing, finished - start


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description="Build and run the unit testbenches listed in tb/unit/units.txt.")
    parser.add_argument("-j", "--jobs", type=int, default=1, help="testbenches built and run at once")
    parser.add_argument("--only", nargs="+", metavar="NAME", help="run only these units")
    parser.add_argument("--rtl-root", type=Path, default=REPO,
                        help="repository copy whose rtl/ is used instead of this one")
    parser.add_argument("--seed", type=int, help="pass +seed=N to every testbench")
    parser.add_argument("--timeout-scale", type=float, default=1.0, help="multiply every run time-out")
    parser.add_argument("--build-timeout", type=float, default=900.0, help="seconds allowed for one build")
    parser.add_argument("--units", type=Path, default=UNITS, help="unit list to read instead of tb/unit/units.txt")
    parser.add_argument("--list", action="store_true", help="print the unit names and stop")
    args = parser.parse_args()

    failures = []
    try:
        units = read_units(args.units)
    except SetupError as error:
        print(f"FAIL  {'units.txt':<22} {error}")
        print("0 passed, 1 failed")
        return 1
    if args.list:
        for unit in units:
            print(f"{unit.name:<22} {unit.top:<20} {unit.simulator}")
        return 0

    if args.only:
        known = {unit.name for unit in units}
        failures += [(name, "no such unit in units.txt") for name in args.only if name not in known]
        units = [unit for unit in units if unit.name in args.only]

    args.rtl_root = args.rtl_root.resolve()
    if not (args.rtl_root / "rtl").is_dir():
        print(f"FAIL  {'rtl-root':<22} {args.rtl_root / 'rtl'} is not a directory")
        print(f"0 passed, {len(units) + len(failures)} failed")
        return 1
    if args.rtl_root == REPO:
        build_root = BUILD
    else:
        build_root = BUILD / ("root-" + hashlib.sha256(str(args.rtl_root).encode()).hexdigest()[:10])

    jobs = max(1, args.jobs)
    build_jobs = max(1, 2 // jobs)
    passed = misses = 0
    for name, reason in failures:
        print(f"FAIL  {name:<22} {reason}", flush=True)
    with concurrent.futures.ThreadPoolExecutor(max_workers=jobs) as pool:
        futures = {pool.submit(run_unit, unit, args, build_root, build_jobs): unit for unit in units}
        for future in concurrent.futures.as_completed(futures):
            unit = futures[future]
            try:
                ok, detail, _ = future.result()
            except Exception as error:
                ok, detail = False, f"runner error: {error!r}"
            # a listed miss is a known failure kept in the suite; it is reported, not counted
            if not ok and unit.miss and args.rtl_root == REPO:
                misses += 1
                print(f"MISS  {unit.name:<22} {detail} (listed miss)", flush=True)
                continue
            print(f"{'PASS' if ok else 'FAIL'}  {unit.name:<22} {detail}", flush=True)
            if ok:
                passed += 1
            else:
                failures.append((unit.name, detail))

    print(f"{misses} listed misses")
    print(f"{passed} passed, {len(failures)} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
