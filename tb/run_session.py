#!/usr/bin/env python3
# ============================================================================
# run_session.py : build the testbench, run and check sessions
# ============================================================================

import argparse
import concurrent.futures
import hashlib
import json
import os
import re
import shutil
import signal
import subprocess
import sys
import time
from pathlib import Path

REPO = Path(__file__).resolve().parent.parent
BUILD = REPO / "build" / "tb"
COVERAGE_BUILD = REPO / "build" / "tb_cov"

TB_FILES = [
    "tb/tb_pkg.sv",
    "tb/models/rgmii_source.sv",
    "tb/models/rgmii_sink.sv",
    "tb/models/ft245_host.sv",
    "tb/models/zbt_sram.sv",
    "tb/tb_probes.sv",
    "tb/tb_top.sv",
]

SUMMARY = re.compile(r"^(\d+) passed, (\d+) failed$")
LATENCY = re.compile(r"^latency (main|recovery) +(\d+) messages, max ([\d.]+) ns")
RATE = re.compile(r"^rate segment (\d) +([\d.]+) M/s sustained, ([\d.]+) M/s in a datagram")
RECENTER = re.compile(r"^recenter hold +(\d+) recenters, max ([\d.]+) ns")
PORT_EVENTS = ("pub", "badpub", "rsp", "end")
DEFINE = re.compile(r"^[A-Z][A-Z0-9_]*(=[A-Za-z0-9_.]+)?$")
BOOK_MHZ = {"7": 250.0 / 3.0, "8": 93.75}


class SetupError(Exception):
    pass


# ============================================================================
# Catalogue and file lists
# ============================================================================

class Session:
    def __init__(self, name, seed, plusargs, defines, long_run, purpose, miss=False):
        self.name = name
        self.miss = miss
        self.seed = seed
        self.plusargs = plusargs
        self.defines = defines
        self.long_run = long_run
        self.purpose = purpose
        self.run_name = name
        self.slots = None

    def grade(self):
        grades = [d.split("=", 1)[1] for d in self.defines if d.startswith("LOB_GRADE=")]
        return grades[-1] if grades else "8"

    def set_grade(self, grade):
        self.defines = sorted([d for d in self.defines if not d.startswith("LOB_GRADE=")] +
                              ([f"LOB_GRADE={grade}"] if grade != "8" else []))
        if grade != "8" and not self.name.endswith(f"_g{grade}"):
            self.run_name = f"{self.name}_g{grade}"

    def set_slots(self, slots, default):
        self.slots = slots
        self.defines = sorted([d for d in self.defines if not d.startswith("LOB_SLOTS=")] +
                              [f"LOB_SLOTS={slots}"])
        if slots != default:
            self.run_name = f"{self.run_name}_s{slots}"


def read_catalogue(path):
    if not path.is_file():
        raise SetupError(f"session catalogue {path} not found")
    sessions = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        text = line.split("#", 1)[0].strip()
        if not text:
            continue
        fields = text.split(None, 4)
        if len(fields) < 4:
            raise SetupError(f"{path}:{number}: expected name, seed, options, mark and purpose")
        name, seed, options, mark = fields[:4]
        if not re.fullmatch(r"[A-Za-z0-9_.-]+", name):
            raise SetupError(f"{path}:{number}: bad session name {name!r}")
        if not re.fullmatch(r"\d+", seed):
            raise SetupError(f"{path}:{number}: bad seed {seed!r}")
        if mark not in ("long", "miss", "long-miss", "-"):
            raise SetupError(f"{path}:{number}: mark must be 'long', 'miss', 'long-miss' or '-', "
                             f"not {mark!r}")
        plusargs, defines = [], []
        if options != "-":
            for option in options.split(","):
                if option.startswith("+") and len(option) > 1:
                    plusargs.append(option)
                elif option.startswith("LOB_SLOTS="):
                    raise SetupError(f"{path}:{number}: the slot count is set by --slots, "
                                     f"not by the catalogue")
                elif DEFINE.match(option):
                    defines.append(option)
                else:
                    raise SetupError(f"{path}:{number}: option {option!r} is not +plusarg "
                                     f"or DEFINE[=value]")
        session = Session(name, int(seed), plusargs, sorted(defines), mark.startswith("long"),
                          fields[4] if len(fields) > 4 else "", mark.endswith("miss"))
        if session.grade() not in BOOK_MHZ:
            raise SetupError(f"{path}:{number}: LOB_GRADE must be 7 or 8")
        sessions.append(session)
    names = [s.name for s in sessions]
    for name in names:
        if names.count(name) > 1:
            raise SetupError(f"{path}: session {name} is listed twice")
    return sessions


def read_file_list(path):
    if not path.is_file():
        raise SetupError(f"file list {path} not found")
    files = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        text = line.split("#", 1)[0].strip()
        if not text:
            continue
        source = REPO / text
        if not source.is_file():
            raise SetupError(f"{path}:{number}: {text} not found")
        files.append(source)
    if not files:
        raise SetupError(f"{path} lists no files")
    return files


# ============================================================================
# Builds
# ============================================================================

def tool_version(command):
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=60)
    except (OSError, subprocess.TimeoutExpired) as error:
        raise SetupError(f"{command[0]} cannot run: {error}")
    if result.returncode != 0:
        raise SetupError(f"{' '.join(command)} exited with {result.returncode}")
    return (result.stdout + result.stderr).strip()


def input_hash(command, sources, include_dirs, version):
    digest = hashlib.sha256()
    digest.update(json.dumps([str(c) for c in command]).encode())
    digest.update(version.encode())
    headers = set()
    for directory in include_dirs:
        for pattern in ("*.svh", "*.vh", "*.v", "*.sv"):
            headers.update(Path(directory).glob(pattern))
    for path in sorted(set(sources) | headers):
        digest.update(str(path).encode())
        digest.update(path.read_bytes())
    return digest.hexdigest()


class Build:
    def __init__(self, mode, defines, files, netlist, tag):
        self.mode = mode
        self.defines = defines
        self.key = "_".join(d.replace("=", "-") for d in defines) or "default"
        self.root = COVERAGE_BUILD if mode == "coverage" else BUILD
        self.directory = self.root / mode / (self.key + tag)
        self.files = files
        self.netlist = netlist
        self.error = None
        self.seconds = 0.0
        self.rebuilt = False

    def sources(self):
        tb = [REPO / f for f in TB_FILES]
        if self.mode == "netlist":
            datdir = Path(tool_version(["yosys-config", "--datdir"]))
            # cells_sim.v declares DP16KD as a black box, so its parts are read
            # alone and the cells without a Yosys model come from tb/models.
            libraries = [datdir / "ecp5" / "common_sim.vh", datdir / "ecp5" / "ccu2c_sim.vh"]
            # Tristate ports stay as internal $_TBUF_ cells unless I/O cells were mapped.
            if "\\$_" in self.netlist.read_text(errors="replace"):
                libraries.append(datdir / "simcells.v")
            for library in libraries:
                if not library.is_file():
                    raise SetupError(f"simulation library {library} not found")
            models = [REPO / "tb" / "models" / "ecp5_cells.sv", REPO / "rtl" / "top" / "pll_behavioural.sv"]
            tb = [p for p in tb if p.name != "tb_probes.sv"]
            return [self.netlist] + libraries + models + tb, [datdir / "ecp5", REPO / "tb"]
        include_dirs = sorted({str(f.parent) for f in self.files} | {str(REPO / "tb")})
        return self.files + tb, [Path(d) for d in include_dirs]

    def command(self, sources, include_dirs):
        defines = list(self.defines)
        defines.append("LOB_NETLIST" if self.mode == "netlist" else "LOB_BEHAVIOURAL")
        if self.mode == "icarus":
            return ["iverilog", "-g2012", "-s", "tb_top", "-o", str(self.directory / "tb_top.vvp"),
                    "-c", str(self.directory / "files.cmd")], defines
        command = ["verilator", "--binary", "--timing", "-j", "2", "--top-module", "tb_top",
                   "--timescale", "1ps/1fs", "-Wno-fatal", "-Wno-ZERODLY",
                   "-Mdir", str(self.directory / "obj"), "-o", "Vtb_top"]
        if self.mode == "coverage":
            command.append("--coverage-line")
        # GCC ran for an hour at -Os on the netlist's evaluation code, so the
        # netlist model is compiled without optimization.
        if self.mode == "netlist":
            command += ["-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0"]
        command += [f"-D{d}" for d in defines]
        command += [f"-I{d}" for d in include_dirs]
        command += [str(s) for s in sources]
        return command, defines

    def binary(self):
        if self.mode == "icarus":
            return self.directory / "tb_top.vvp"
        return self.directory / "obj" / "Vtb_top"

    def run(self):
        try:
            sources, include_dirs = self.sources()
            command, defines = self.command(sources, include_dirs)
            if self.mode == "icarus":
                version = tool_version(["iverilog", "-V"]).splitlines()[0]
                lines = ["+timescale+1ps/1fs"]
                lines += [f"+incdir+{d}" for d in include_dirs]
                lines += [f"+define+{d}" for d in defines]
                lines += [str(s) for s in sources]
                command_file = "\n".join(lines) + "\n"
                hashed = command + [command_file]
            else:
                version = tool_version(["verilator", "--version"])
                hashed = command
            digest = input_hash(hashed, sources, include_dirs, version)
        except (SetupError, OSError) as error:
            self.error = str(error)
            return

        stamp = self.directory / "inputs.sha256"
        if self.binary().is_file() and stamp.is_file() and stamp.read_text().strip() == digest:
            return

        self.directory.mkdir(parents=True, exist_ok=True)
        stamp.unlink(missing_ok=True)
        if self.mode == "icarus":
            (self.directory / "files.cmd").write_text(command_file)
        log = self.directory / "build.log"
        start = time.monotonic()
        with open(log, "w") as output:
            output.write(" ".join(command) + "\n")
            output.flush()
            result = subprocess.run(command, cwd=REPO, stdout=output, stderr=subprocess.STDOUT)
        self.seconds = time.monotonic() - start
        self.rebuilt = True
        if result.returncode != 0 or not self.binary().is_file():
            self.error = f"build failed with exit {result.returncode}, see {log.relative_to(REPO)}"
            return
        stamp.write_text(digest + "\n")


# ============================================================================
# Sessions
# ============================================================================

def run_process(command, log, timeout, cwd, env=None):
    """Returns the exit code, or None on a time-out."""
    with open(log, "w") as output:
        process = subprocess.Popen(command, cwd=cwd, env=env, stdout=output,
                                   stderr=subprocess.STDOUT, start_new_session=True)
        try:
            return process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            return None


def trace_faults(trace):
    """Returns the trace's faults and whether it is complete enough to check."""
    if not trace.is_file():
        return ["no trace file"], False
    lines = [line.split() for line in trace.read_text(errors="replace").splitlines() if line.strip()]
    # a frame cut by a publish reset is legal, so the checker judges badpub lines
    faults = []
    complete = bool(lines) and lines[-1][0] == "end"
    if not complete:
        faults.append("trace has no end line")
    return faults, complete


def port_lines(trace):
    return [line for line in trace.read_text(errors="replace").splitlines()
            if line.split(" ", 1)[0] in PORT_EVENTS]


def compare_ports(trace, reference):
    """Returns the first difference of the port-level trace lines, or None."""
    if not reference.is_file():
        return f"no RTL trace at {reference.relative_to(REPO)}"
    ours, theirs = port_lines(trace), port_lines(reference)
    for number, (line, expected) in enumerate(zip(ours, theirs), 1):
        if line != expected:
            return f"port line {number} is {line[:60]!r}, the RTL run has {expected[:60]!r}"
    if len(ours) != len(theirs):
        return f"{len(ours)} port lines against {len(theirs)} in the RTL run"
    return None


def run_session(session, build, args):
    run_dir = build.root / "runs" / build.mode / session.run_name
    if run_dir.exists():
        shutil.rmtree(run_dir)
    run_dir.mkdir(parents=True)
    session_file = build.root / "sessions" / f"{session.run_name}.ses"
    trace = run_dir / "trace.txt"
    env = dict(os.environ, PYTHONPATH=str(args.ref))

    if build.error:
        return False, f"not run: {build.error}"

    session_file.unlink(missing_ok=True)
    generator = [sys.executable, "-m", "lobref", "gen", session.name, "--seed", str(session.seed),
                 "--slots", str(session.slots), "-o", str(session_file)]
    code = run_process(generator, run_dir / "gen.log", 600, REPO, env)
    if code != 0 or not session_file.is_file():
        outcome = "timed out" if code is None else f"exit {code}"
        return False, f"generator {outcome}, see {(run_dir / 'gen.log').relative_to(REPO)}"

    plusargs = [f"+session={session_file}", f"+trace={trace}"] + session.plusargs
    if build.mode == "icarus":
        simulator = ["vvp", "-n", str(build.binary())] + plusargs + ["+check_x"]
    elif build.mode == "coverage":
        simulator = [str(build.binary())] + plusargs + [f"+verilator+coverage+file+{run_dir / 'coverage.dat'}"]
    else:
        simulator = [str(build.binary())] + plusargs
    sim_start = time.monotonic()
    code = run_process(simulator, run_dir / "sim.log", args.timeout, run_dir)
    sim_seconds = time.monotonic() - sim_start
    if code is None:
        return False, f"time-out after {args.timeout} s"

    faults = []
    errors = [line for line in (run_dir / "sim.log").read_text(errors="replace").splitlines()
              if line.startswith("ERROR")]
    if code != 0 or errors:
        faults.append(f"simulator exit {code}: {errors[0] if errors else 'no ERROR line'}")
    trace_problems, complete = trace_faults(trace)
    faults += trace_problems
    if not complete:
        return False, "; ".join(faults)

    # The netlist has no probes, so its ports are held to the RTL run instead
    # of the checker.
    if build.mode == "netlist":
        difference = compare_ports(trace, BUILD / "runs" / "verilator" / session.run_name / "trace.txt")
        if difference:
            faults.append(difference)
        if faults:
            return False, "; ".join(faults)
        counts = {event: 0 for event in PORT_EVENTS}
        for line in port_lines(trace):
            counts[line.split(" ", 1)[0]] += 1
        return True, (f"sim {sim_seconds:.1f} s, {counts['pub']} pub, {counts['badpub']} badpub and "
                      f"{counts['rsp']} rsp lines equal to the RTL run")

    # The checker also runs after a testbench error, for its report.
    checker = [sys.executable, "-m", "lobref", "check", str(session_file), str(trace),
               "--report", str(run_dir / "report.txt"), "--slots", str(session.slots),
               "--book-mhz", str(BOOK_MHZ[session.grade()])]
    code = run_process(checker, run_dir / "check.log", args.timeout, REPO, env)
    lines = [line.strip() for line in (run_dir / "check.log").read_text(errors="replace").splitlines()
             if line.strip()]
    summary = SUMMARY.match(lines[-1]) if lines else None
    figures = [LATENCY.match(line) for line in lines]
    figures = {match.group(1): match for match in figures if match}
    if code is None:
        faults.append("checker time-out")
    elif summary is None:
        faults.append(f"checker exit {code} without a summary line")
    elif code != 0 or int(summary.group(2)) != 0:
        faults.append(f"checker exit {code}: {lines[-1]}")
    elif set(figures) != {"main", "recovery"}:
        faults.append("checker gave no latency figures")
    elif not all(any(line.startswith(head) for line in lines)
                 for head in ("rate segment 1", "recenter hold", "fifo high water")):
        faults.append("checker gave no rate, recenter or FIFO figures")
    latency = ""
    if set(figures) == {"main", "recovery"}:
        main, recovery = figures["main"], figures["recovery"]
        latency = (f", main max {main.group(3)} ns, recovery {recovery.group(2)} "
                   f"max {recovery.group(3)} ns")
    service = service_figure(lines)
    latency = f", {service}{latency}" if service else latency
    latency += line_figures(lines)
    if faults:
        return False, "; ".join(faults) + latency
    return True, f"sim {sim_seconds:.1f} s, checker {lines[-1]}{latency}"


def line_figures(lines):
    text = ""
    for line in lines:
        rate = RATE.match(line)
        recenter = RECENTER.match(line)
        if rate:
            text += f", segment {rate.group(1)} {rate.group(2)}/{rate.group(3)} M/s"
        elif recenter:
            text += f", recenters {recenter.group(1)} max {recenter.group(2)} ns"
        elif line.startswith("fifo high water"):
            text += ", fifo " + "/".join(line.split()[3:7]).rstrip(",")
    return text


def service_figure(lines):
    text = None
    for line in lines:
        if line.startswith("max hold+service"):
            text = "hold+service " + "/".join(line.split()[2:])
        elif line.startswith("backlog hold") and text:
            text += ", backlog hold/bound@ladders " + " ".join(line.split()[5:])
    return text


def run_against_rtl(session, reference, build, args):
    ok, detail = run_session(session, reference, args)
    if not ok:
        return False, f"RTL run failed: {detail}"
    return run_session(session, build, args)


# The RTL elaborates without lint findings from 18 to 31 slots. At 32 the
# five-bit slot number meets SLOTS truncated to zero, so no slot is in range,
# and below 24 the generator's sessions address slots that do not exist. The
# range and the default are read from the reference model.
def reference_slots(ref):
    formats = ref / "lobref" / "formats.py"
    if not formats.is_file():
        raise SetupError(f"{formats} not found")
    counts = []
    for name in ("SLOTS_DEFAULT", "SLOTS_MIN", "SLOTS_MAX"):
        match = re.search(rf"^{name} = (\d+)$", formats.read_text(), re.M)
        if not match:
            raise SetupError(f"{formats} has no {name} line")
        counts.append(int(match.group(1)))
    return counts


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description="Run testbench sessions against the reference model.",
                                     allow_abbrev=False)
    parser.add_argument("--only", nargs="+", metavar="NAME", help="run these sessions")
    parser.add_argument("--long", action="store_true", help="run the sessions marked long")
    parser.add_argument("-j", type=int, default=2, metavar="N", help="sessions run in parallel")
    parser.add_argument("--icarus", action="store_true", help="four-state run of one short session")
    parser.add_argument("--grade", choices=sorted(BOOK_MHZ),
                        help="run every selected session with this grade's clocks")
    parser.add_argument("--slots", type=int, metavar="N",
                        help="instruments per segment (range and default: the reference model's)")
    parser.add_argument("--listed-miss", action="store_true",
                        help="report failures of the selected sessions as listed misses")
    parser.add_argument("--netlist", type=Path, metavar="FILE",
                        help="smoke run against a synthesized netlist")
    parser.add_argument("--coverage", action="store_true",
                        help="line-coverage build in build/tb_cov, one coverage.dat a session")
    parser.add_argument("--timeout", type=int, default=None, metavar="S",
                        help="wall-clock limit per run in seconds")
    parser.add_argument("--catalogue", type=Path, default=REPO / "tests" / "cases" / "sessions.txt")
    parser.add_argument("--files", type=Path, default=REPO / "rtl" / "files.f")
    parser.add_argument("--ref", type=Path, default=REPO / "ref", help="directory holding lobref")
    args = parser.parse_args()
    if args.icarus + bool(args.netlist) + args.coverage > 1:
        parser.error("--icarus, --netlist and --coverage exclude each other")
    if args.timeout is None:
        args.timeout = 14400 if args.long else 3600 if args.netlist else 1200
    args.ref = args.ref.resolve()

    try:
        catalogue = read_catalogue(args.catalogue)
        if args.only:
            known = {s.name: s for s in catalogue}
            missing = [name for name in args.only if name not in known]
            if missing:
                raise SetupError(f"not in the catalogue: {' '.join(missing)}")
            selected = [known[name] for name in args.only]
        else:
            selected = [s for s in catalogue if s.long_run == args.long]
            if args.icarus or args.netlist:
                selected = selected[:1]
        if not selected:
            raise SetupError("no session selected")
        if args.grade:
            for session in selected:
                session.set_grade(args.grade)
        default_slots, slots_min, slots_max = reference_slots(args.ref)
        slots = default_slots if args.slots is None else args.slots
        if not slots_min <= slots <= slots_max:
            raise SetupError(f"--slots {slots}: the testbench runs {slots_min} to {slots_max} "
                             f"instruments per segment, the counts that both the RTL and every "
                             f"generator session support")
        for session in selected:
            session.set_slots(slots, default_slots)
        files = read_file_list(args.files)
        if args.netlist and not args.netlist.is_file():
            raise SetupError(f"netlist {args.netlist} not found")
    except SetupError as error:
        print(f"ERROR: {error}")
        print("0 passed, 1 failed")
        return 2

    # A file list other than the default builds in its own directories.
    mode = "icarus" if args.icarus else "netlist" if args.netlist else "verilator"
    if args.coverage:
        mode = "coverage"
    files_tag = ""
    if args.files.resolve() != (REPO / "rtl" / "files.f"):
        files_tag = "-" + hashlib.sha256(str(args.files.resolve()).encode()).hexdigest()[:8]
    tag = "" if args.netlist else files_tag
    netlist = args.netlist.resolve() if args.netlist else None
    builds = {}
    for session in selected:
        key = tuple(session.defines)
        if key not in builds:
            builds[key] = Build(mode, list(key), files, netlist, tag)
    references = {}
    if args.netlist:
        references = {key: Build("verilator", list(key), files, None, files_tag) for key in builds}
    for build in list(references.values()) + list(builds.values()):
        build.run()
        if build.error:
            print(f"build {build.directory.relative_to(build.root)}: {build.error}")
        elif build.rebuilt:
            print(f"build {build.directory.relative_to(build.root)}: {build.seconds:.0f} s")
        else:
            print(f"build {build.directory.relative_to(build.root)}: up to date")
    for root in {build.root for build in builds.values()}:
        (root / "sessions").mkdir(parents=True, exist_ok=True)

    # a listed miss is a known failure kept in the suite; it is reported, not counted
    passed = failed = misses = 0
    with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, args.j)) as pool:
        futures = {}
        for s in selected:
            key = tuple(s.defines)
            if args.netlist:
                futures[pool.submit(run_against_rtl, s, references[key], builds[key], args)] = s
            else:
                futures[pool.submit(run_session, s, builds[key], args)] = s
        for future in concurrent.futures.as_completed(futures):
            session = futures[future]
            try:
                ok, detail = future.result()
            except Exception as error:
                ok, detail = False, f"runner error: {error}"
            if not ok and (session.miss or args.listed_miss):
                misses += 1
                print(f"MISS  {session.run_name:<24} {detail} (listed miss)", flush=True)
                continue
            passed += ok
            failed += not ok
            note = " (listed miss now passes)" if ok and session.miss else ""
            print(f"{'PASS' if ok else 'FAIL'}  {session.run_name:<24} {detail}{note}", flush=True)

    print(f"{misses} listed misses")
    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
