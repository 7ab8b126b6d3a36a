#!/usr/bin/env python3
# ============================================================================
# coverage.py : merged line coverage of the RTL and its gate
# ============================================================================

import argparse
import concurrent.futures
import subprocess
import sys
import types
from pathlib import Path

REPO = Path(__file__).resolve().parent.parent
RTL = REPO / "rtl"
OUTPUT = REPO / "build" / "coverage"
UNIT_BUILD = REPO / "build" / "unit_cov"

sys.path.insert(0, str(REPO / "tb"))
sys.path.insert(0, str(REPO / "tb" / "unit"))
import run_session  # noqa: E402
import run_units  # noqa: E402

INFO_KEYS = ("TN", "SF", "DA", "BRDA", "BRF", "BRH", "LF", "LH", "FN", "FNDA", "FNF", "FNH")


class CoverageError(Exception):
    pass


# ============================================================================
# Top-level sessions
# ============================================================================

def session_data(catalogue):
    sessions = [s for s in run_session.read_catalogue(catalogue) if not s.long_run]
    root = run_session.COVERAGE_BUILD / "runs" / "coverage"
    return {f"session {s.name}": root / s.name / "coverage.dat" for s in sessions}


def run_sessions(jobs, log):
    command = [sys.executable, str(REPO / "tb" / "run_session.py"), "--coverage", "-j", str(jobs)]
    with open(log, "w") as output:
        result = subprocess.run(command, cwd=REPO, stdout=output, stderr=subprocess.STDOUT)
    lines = log.read_text(errors="replace").splitlines()
    return result.returncode, lines[-1] if lines else "no output"


# ============================================================================
# Unit testbenches
# ============================================================================

def coverage_build_command(unit, sources, directory, build_jobs):
    command, command_file = PLAIN_BUILD_COMMAND(unit, sources, directory, build_jobs)
    return command[:2] + ["--coverage-line"] + command[2:], command_file


# The unit runner's own build and run steps are used with the coverage flag
# added, so its caching, time-outs and verdicts stay the same.
PLAIN_BUILD_COMMAND = run_units.build_command
run_units.build_command = coverage_build_command


def unit_data():
    data, skipped = {}, []
    for unit in run_units.read_units(run_units.UNITS):
        if unit.simulator != "verilator":
            skipped.append((unit.name, "Icarus testbench"))
            continue
        # a listed miss stops on its known failure, before Verilator writes
        # its coverage file
        if unit.miss:
            skipped.append((unit.name, "listed miss"))
            continue
        data[f"unit {unit.name}"] = (unit, UNIT_BUILD / unit.name / "coverage.dat")
    return data, skipped


def run_unit_testbenches(data, jobs, log):
    options = types.SimpleNamespace(rtl_root=REPO, build_timeout=900.0, seed=None, timeout_scale=1.0)
    for unit, dat in data.values():
        dat.unlink(missing_ok=True)
        unit.plusargs = unit.plusargs + [f"+verilator+coverage+file+{dat}"]
    failures = 0
    with open(log, "w") as output, concurrent.futures.ThreadPoolExecutor(max_workers=jobs) as pool:
        futures = {pool.submit(run_units.run_unit, unit, options, UNIT_BUILD, max(1, 2 // jobs)): unit
                   for unit, _ in data.values()}
        for future in concurrent.futures.as_completed(futures):
            ok, detail, _ = future.result()
            output.write(f"{'PASS' if ok else 'FAIL'}  {futures[future].name:<22} {detail}\n")
            output.flush()
            failures += not ok
    return failures


# ============================================================================
# Merge and table
# ============================================================================

def merge(dats, directory):
    merged = directory / "merged.dat"
    info = directory / "merged.info"
    merged.unlink(missing_ok=True)
    info.unlink(missing_ok=True)
    for command in (["verilator_coverage", "--write", str(merged)] + [str(d) for d in dats],
                    ["verilator_coverage", "--write-info", str(info), str(merged)],
                    ["verilator_coverage", "--annotate", str(directory / "annotated"), str(merged)]):
        result = subprocess.run(command, capture_output=True, text=True)
        if result.returncode != 0:
            raise CoverageError(f"{command[0]} {command[1]} exited with {result.returncode}: "
                                f"{(result.stdout + result.stderr).strip()[:300]}")
    if not info.is_file():
        raise CoverageError(f"{info} was not written")
    return info


def read_info(info):
    lines = {}
    current = None
    for number, line in enumerate(info.read_text(errors="replace").splitlines(), 1):
        text = line.strip()
        if not text:
            continue
        if text == "end_of_record":
            current = None
            continue
        key, _, value = text.partition(":")
        if key not in INFO_KEYS:
            raise CoverageError(f"{info}:{number}: cannot parse {text[:80]!r}")
        if key == "SF":
            current = lines.setdefault(Path(value).resolve(), {})
        elif key == "DA":
            fields = value.split(",")
            if current is None or len(fields) < 2 or not fields[0].isdigit() or not fields[1].isdigit():
                raise CoverageError(f"{info}:{number}: cannot parse {text[:80]!r}")
            current[int(fields[0])] = max(current.get(int(fields[0]), 0), int(fields[1]))
    return lines


def rtl_table(lines):
    listed = [REPO / entry for entry in run_session.read_file_list(RTL / "files.f")]
    rows = []
    for path in sorted(set(listed) | {p for p in lines if RTL in p.parents}):
        counts = lines.get(path.resolve(), {})
        hit = sum(1 for count in counts.values() if count > 0)
        rows.append((path.relative_to(REPO).as_posix(), len(counts), hit))
    return rows


def format_table(rows):
    width = max(len(name) for name, _, _ in rows)
    out = [f"{'File':<{width}}  {'Lines':>6}  {'Hit':>6}  {'Percent':>7}"]
    for name, coverable, hit in rows:
        percent = f"{100.0 * hit / coverable:7.1f}" if coverable else f"{'-':>7}"
        note = "" if coverable else "  no line point"
        out.append(f"{name:<{width}}  {coverable:>6}  {hit:>6}  {percent}{note}")
    coverable = sum(row[1] for row in rows)
    hit = sum(row[2] for row in rows)
    total = 100.0 * hit / coverable if coverable else 0.0
    out.append(f"{'Total':<{width}}  {coverable:>6}  {hit:>6}  {total:7.1f}")
    return out, total, coverable


def uncovered_lines(lines, rows):
    out = []
    for name, coverable, hit in rows:
        missed = sorted(n for n, count in lines.get((REPO / name).resolve(), {}).items() if count == 0)
        if missed:
            out.append(f"{name}: {' '.join(str(n) for n in missed)}")
    return out


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description="Line coverage of rtl/ over the short sessions "
                                                 "and the unit testbenches.")
    parser.add_argument("-j", "--jobs", type=int, default=3)
    parser.add_argument("--threshold", type=float, default=90.0, metavar="PERCENT")
    parser.add_argument("--no-units", action="store_true", help="top-level sessions only")
    parser.add_argument("--skip-run", action="store_true",
                        help="merge the coverage data of the last run without running again")
    parser.add_argument("--catalogue", type=Path, default=REPO / "tests" / "cases" / "sessions.txt")
    args = parser.parse_args()

    OUTPUT.mkdir(parents=True, exist_ok=True)
    problems = []
    try:
        expected = session_data(args.catalogue)
        units, skipped = ({}, []) if args.no_units else unit_data()
        expected.update({name: dat for name, (_, dat) in units.items()})

        if not args.skip_run:
            code, summary = run_sessions(args.jobs, OUTPUT / "sessions.log")
            print(f"sessions: {summary} (build/coverage/sessions.log)")
            if code != 0:
                problems.append(f"session runner exit {code}")
            if units:
                failures = run_unit_testbenches(units, max(1, args.jobs), OUTPUT / "units.log")
                print(f"unit testbenches: {len(units) - failures} passed, {failures} failed "
                      f"(build/coverage/units.log)")
                if failures:
                    problems.append(f"{failures} unit testbenches failed")
        for name, reason in skipped:
            print(f"unit {name}: {reason}, not counted")

        missing = [name for name, dat in expected.items() if not dat.is_file()]
        for name in missing:
            problems.append(f"{name}: no coverage data at {expected[name].relative_to(REPO)}")
        present = [dat for dat in expected.values() if dat.is_file()]
        if not present:
            raise CoverageError("no coverage data to merge")

        lines = read_info(merge(present, OUTPUT))
        rows = rtl_table(lines)
    except (CoverageError, run_session.SetupError, run_units.SetupError, OSError) as error:
        print(f"FAIL  line coverage: {error}")
        return 1

    table, total, coverable = format_table(rows)
    (OUTPUT / "coverage.txt").write_text("\n".join(table) + "\n")
    (OUTPUT / "uncovered.txt").write_text("\n".join(uncovered_lines(lines, rows)) + "\n")
    print("\n".join(table))
    print(f"{len(present)} coverage files merged, table in build/coverage/coverage.txt, "
          f"annotated sources in build/coverage/annotated")

    if coverable == 0:
        problems.append("no coverable RTL line")
    elif total < args.threshold:
        problems.append(f"line coverage {total:.1f} % is below {args.threshold:g} %")
    for problem in problems:
        print(f"FAIL  {problem}")
    if problems:
        return 1
    print(f"PASS  line coverage {total:.1f} % against {args.threshold:g} %")
    return 0


if __name__ == "__main__":
    sys.exit(main())
