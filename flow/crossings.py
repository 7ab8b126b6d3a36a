#!/usr/bin/env python3
# ============================================================================
# crossings.py : clock crossings in the netlist and routed delays
# ============================================================================

import argparse
import collections
import json
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
PLAN = ROOT / "doc" / "clocks.rst"

DOMAINS = ["clk_25m", "rx_clk[0]", "rx_clk[1]", "rx_clk[2]", "rx_clk[3]", "book_clk",
           "sram_clk", "sram_capture_clk", "tx_clk", "tx_clk90", "usb_clk"]
ASYNC = "asynchronous"
RESET_KINDS = ("reset synchronizer", "asynchronous clear")
RAM_KIND = "RAM contents"

# Clock nets of the flattened top level
NETLIST_CLOCKS = {
    "u_clocks.book_clk": "book_clk",
    "u_clocks.sram_clk": "sram_clk",
    "u_clocks.sram_capture_clk": "sram_capture_clk",
    "u_clocks.tx_clk": "tx_clk",
    "u_clocks.tx_clk90": "tx_clk90",
    "usb_clkout": "usb_clk",
    "clk_25m": "clk_25m",
}

# nextpnr names a global clock after one of the nets that carry it
ROUTED_CLOCKS = {
    "book_clk": "book_clk", "target_clk[0]": "book_clk", "target_clk[1]": "book_clk",
    "target_clk[2]": "book_clk", "sram_core_clk": "sram_clk", "target_clk[7]": "sram_clk",
    "sram_capture_clk": "sram_capture_clk", "tx_clk": "tx_clk", "target_clk[8]": "tx_clk",
    "tx_clk90": "tx_clk90", "usb_clkout": "usb_clk", "usb_clk": "usb_clk", "clk_25m": "clk_25m",
}
for line in range(4):
    ROUTED_CLOCKS[f"feed_rxc[{line}]"] = f"rx_clk[{line}]"
    ROUTED_CLOCKS[f"target_clk[{3 + line}]"] = f"rx_clk[{line}]"


# ============================================================================
# Crossing list of the clock and reset plan
# ============================================================================
class Rule:
    def __init__(self, module, patterns, sources, targets, kind):
        self.module = module
        self.patterns = patterns
        self.sources = sources
        self.targets = targets
        self.kind = kind
        self.regexes = [re.compile(self.to_regex(p)) for p in patterns]
        self.hits = collections.Counter()
        self.pattern_hits = collections.Counter()

    @staticmethod
    def to_regex(pattern):
        text = re.escape(pattern)
        text = re.sub(r"\\\[n\\\]", r"\\[(?P<n>\\d+)\\]", text, count=1)
        text = re.sub(r"\\\[n\\\]", r"\\[(?P=n)\\]", text)
        text = re.sub(r"\\\[[a-m]\\\]|\\\[[o-z]\\\]", r"\\[\\d+\\]", text)
        return "^" + text + "$"

    def pairs(self):
        for source in self.sources:
            for target in self.targets:
                if "[n]" in source and "[n]" in target:
                    continue
                for line in range(4) if "[n]" in source + target else [None]:
                    pair = (source.replace("[n]", f"[{line}]"), target.replace("[n]", f"[{line}]"))
                    if pair[0] != pair[1]:
                        yield pair

    def index_fits(self, domain, index):
        if index is None or not domain.startswith("rx_clk["):
            return True
        listed = self.sources + self.targets
        return "rx_clk[n]" not in listed or domain == f"rx_clk[{index}]"

    def matches(self, names, source, target):
        if not (self.domain_listed(source, self.sources) and self.domain_listed(target, self.targets)):
            return None
        for position, regex in enumerate(self.regexes):
            for name in names:
                found = regex.match(name)
                if not found:
                    continue
                index = found.groupdict().get("n")
                if self.index_fits(source, index) and self.index_fits(target, index):
                    return position
        return None

    @staticmethod
    def domain_listed(domain, listed):
        if domain in listed:
            return True
        return domain.startswith("rx_clk[") and "rx_clk[n]" in listed


def read_table(path, title):
    lines = Path(path).read_text().splitlines()
    try:
        start = next(i for i, text in enumerate(lines) if text.strip() == f".. list-table:: {title}")
    except StopIteration:
        sys.exit(f"crossings: no table '{title}' in {path}")
    rows = []
    for text in lines[start + 1:]:
        if text and not text.startswith(" "):
            break
        stripped = text.strip()
        if stripped.startswith("* - "):
            rows.append([stripped[4:]])
        elif stripped.startswith("- ") and rows:
            rows[-1].append(stripped[2:])
        elif stripped and rows and not stripped.startswith(":"):
            rows[-1][-1] += " " + stripped
    return rows


def literals(cell):
    return re.findall(r"``([^`]+)``", cell)


def domains_of(cell):
    found = literals(cell)
    if ASYNC in cell:
        found.append(ASYNC)
    for domain in found:
        if domain not in DOMAINS + [ASYNC, "rx_clk[n]"]:
            sys.exit(f"crossings: unknown clock domain '{domain}' in the crossing table")
    return found


def load_pins(path):
    rows = read_table(path, "Input pins and their clocks")
    clocks = {}
    for row in rows[1:]:
        if len(row) != 2:
            sys.exit(f"crossings: cannot read the input pin table row {row}")
        domains = domains_of(row[1])
        if len(domains) != 1:
            sys.exit(f"crossings: input pin table row {row} needs one clock")
        for pin in literals(row[0]):
            match = re.match(r"^(\w+)(?:\[(?:(n)|(\d+)n\+\d+:\d+n|\d+:\d+)\])?$", pin)
            if not match:
                sys.exit(f"crossings: cannot read the pin '{pin}' of the input pin table")
            stride = 1 if match.group(2) else int(match.group(3) or 0)
            if ("[n]" in domains[0]) != (stride > 0):
                sys.exit(f"crossings: the pin '{pin}' and its clock disagree on the line index")
            clocks[match.group(1)] = (domains[0], stride)
    return clocks


def load_rules(path):
    rows = read_table(path, "Clock crossings")
    header, body = rows[0], rows[1:]
    if [cell.strip() for cell in header] != ["Module", "Receiving registers", "From", "To", "Kind"]:
        sys.exit(f"crossings: unexpected columns {header} in the crossing table")
    rules = []
    for row in body:
        if len(row) != 5:
            sys.exit(f"crossings: cannot read the crossing table row {row}")
        module, registers, sources, targets, kind = row
        module = " ".join(literals(module)) or module.strip()
        patterns = literals(registers)
        if not patterns:
            sys.exit(f"crossings: no register pattern in the crossing table row {row}")
        kind = kind.strip().rstrip(".")
        rules.append(Rule(module, patterns, domains_of(sources), domains_of(targets), kind))
    return rules


# ============================================================================
# Netlist check
# ============================================================================
# The check reads the design after proc and flatten, where every register
# and memory still carries its RTL name. Synthesis renames some registers
# after the logic that feeds them.
FLOPS = {"$dff", "$dffe", "$adff", "$adffe", "$aldff", "$aldffe", "$sdff", "$sdffe",
         "$sdffce", "$dffsr", "$dffsre"}
ASYNC_PORTS = {"ARST", "AD", "ALOAD", "SET", "CLR"}
BITWISE = {"$and", "$or", "$xor", "$xnor", "$not", "$pos", "$buf", "$bwmux", "$mux", "$tribuf"}
COMBINATIONAL = BITWISE | {
    "$pmux", "$bmux", "$demux", "$neg", "$add", "$sub", "$mul", "$div", "$mod", "$divfloor",
    "$modfloor", "$pow", "$shl", "$shr", "$sshl", "$sshr", "$shift", "$shiftx", "$eq", "$ne",
    "$eqx", "$nex", "$lt", "$le", "$gt", "$ge", "$logic_and", "$logic_or", "$logic_not",
    "$reduce_and", "$reduce_or", "$reduce_xor", "$reduce_xnor", "$reduce_bool", "CCU2C", "LUT4",
}


KNOWN = COMBINATIONAL | {"$memrd_v2", "BB", "DELAYG", "EHXPLLL", "$scopeinfo"}


class Netlist:
    def __init__(self, path, pin_clocks):
        self.pin_clocks = pin_clocks
        with open(path) as handle:
            design = json.load(handle)
        tops = [m for m in design["modules"].values() if m.get("attributes", {}).get("top")]
        if len(tops) != 1:
            sys.exit(f"crossings: {path} has no single top module")
        top = tops[0]
        self.cells = top["cells"]
        self.aliases = collections.defaultdict(list)
        for name, net in top["netnames"].items():
            if name.startswith("$"):
                continue
            for bit in net["bits"]:
                if isinstance(bit, int):
                    self.aliases[bit].append(name)
        self.driver = {}
        for name, cell in self.cells.items():
            for port, bits in cell["connections"].items():
                if cell["port_directions"].get(port) == "output":
                    for index, bit in enumerate(bits):
                        if isinstance(bit, int):
                            self.driver[bit] = (name, port, index)
        self.pins = {}
        for name, port in top["ports"].items():
            if port["direction"] == "output":
                continue
            for index, bit in enumerate(port["bits"]):
                if isinstance(bit, int):
                    self.pins[bit] = (name, index)
        self.writers = collections.defaultdict(set)
        for name, cell in self.cells.items():
            if cell["type"] == "$memwr_v2":
                self.writers[memory_id(cell)].add(self.clock(cell["connections"]["CLK"][0], name))
        self.memo = {}

    def clock(self, bit, cell_name):
        if self.pins.get(bit, ("", 0))[0] == "feed_rxc":
            return f"rx_clk[{self.pins[bit][1]}]"
        for name in self.aliases.get(bit, []):
            if name in NETLIST_CLOCKS:
                return NETLIST_CLOCKS[name]
        sys.exit(f"crossings: the clock of {cell_name} is no known clock net")

    def names(self, bit):
        return self.aliases.get(bit, [])

    def pin_domain(self, name, index):
        if name not in self.pin_clocks:
            sys.exit(f"crossings: input pin {name}[{index}] has no interface clock")
        domain, stride = self.pin_clocks[name]
        return domain.replace("[n]", f"[{index // stride}]") if stride else domain

    # ------------------------------------------------------------------------
    # Sources of a net: (domain, kind, name) with one example each
    # ------------------------------------------------------------------------
    def origin(self, bit):
        if bit in self.pins:
            name, index = self.pins[bit]
            return {(self.pin_domain(name, index), "pin", name): f"{name}[{index}]"}, []
        if bit not in self.driver:
            return {}, []
        name, port, index = self.driver[bit]
        cell = self.cells[name]
        kind = cell["type"]
        pins = cell["connections"]
        if kind in FLOPS or kind == "IDDRX1F":
            clock = pins["CLK"][0] if kind in FLOPS else pins["SCLK"][0]
            return {(self.clock(clock, name), "register", None): register_name(name)}, []
        if kind == "$memrd_v2":
            if int(cell["parameters"]["CLK_ENABLE"], 2):
                sys.exit(f"crossings: clocked memory read {name} is not modelled")
            memory = memory_id(cell)
            found = {(domain, "ram", memory): memory for domain in self.writers[memory]}
            return found, list(pins["ADDR"]) + list(pins["EN"])
        if kind == "BB":
            pad = pins["B"][0]
            if pad not in self.pins:
                sys.exit(f"crossings: pad {name} has no top-level pin")
            pin, pin_index = self.pins[pad]
            return {(self.pin_domain(pin, pin_index), "pin", pin): f"{pin}[{pin_index}]"}, []
        if kind == "DELAYG":
            return {}, list(pins["A"])
        if kind == "EHXPLLL":
            if port != "LOCK":
                sys.exit(f"crossings: clock output {name}.{port} is used as data")
            return {(ASYNC, "lock", None): name}, []
        if kind in COMBINATIONAL:
            return {}, self.fan_in(cell, port, index)
        sys.exit(f"crossings: cell {name} of type {kind} is not modelled")

    @staticmethod
    def fan_in(cell, port, index):
        pins = cell["connections"]
        kind = cell["type"]

        def bit_of(name, position):
            bits = pins.get(name, [])
            if position < len(bits):
                return [bits[position]]
            return bits[-1:] if bits and cell["parameters"].get(name + "_SIGNED", "0").strip("0") else []

        if kind in BITWISE:
            found = bit_of("A", index) + bit_of("B", index)
            if kind in ("$mux", "$tribuf"):
                found += pins.get("S", []) + pins.get("EN", [])
            if kind == "$bwmux":
                found += bit_of("S", index)
            return found
        if kind == "$pmux":
            width = len(pins["A"])
            return ([pins["A"][index]] + pins["B"][index::width] + pins["S"])
        if kind == "$bmux":
            width = len(pins["Y"])
            return pins["A"][index::width] + pins["S"]
        if kind == "$demux":
            width = len(pins["A"])
            return [pins["A"][index % width]] + pins["S"]
        return [bit for name, bits in pins.items()
                if cell["port_directions"][name] == "input" for bit in bits]

    def sources(self, bit):
        if not isinstance(bit, int):
            return {}
        stack = [bit]
        pending = set()
        while stack:
            current = stack[-1]
            if current in self.memo:
                stack.pop()
                continue
            found, inputs = self.origin(current)
            waiting = [b for b in inputs if isinstance(b, int) and b not in self.memo]
            if waiting:
                if current in pending:
                    sys.exit(f"crossings: combinational loop through {self.names(current)}")
                pending.add(current)
                stack.extend(waiting)
                continue
            merged = dict(found)
            for source in inputs:
                if isinstance(source, int):
                    for key, example in self.memo[source].items():
                        merged.setdefault(key, example)
            self.memo[current] = merged
            pending.discard(current)
            stack.pop()
        return self.memo[bit]

    # ------------------------------------------------------------------------
    # Sequential inputs: (label, names, domain, class, bits)
    # ------------------------------------------------------------------------
    def sinks(self):
        for name, cell in self.cells.items():
            kind = cell["type"]
            pins = cell["connections"]
            if kind in FLOPS:
                domain = self.clock(pins["CLK"][0], name)
                shared = [register_name(name)]
                for index, output in enumerate(pins["Q"]):
                    names = self.names(output) + shared
                    for port, bits in pins.items():
                        if port in ("CLK", "Q"):
                            continue
                        pin_class = "reset" if port in ASYNC_PORTS else "data"
                        per_bit = port in ("D", "AD", "SET", "CLR")
                        yield shared[0], names, domain, pin_class, [bits[index]] if per_bit else bits
            elif kind == "$memwr_v2":
                domain = self.clock(pins["CLK"][0], name)
                memory = memory_id(cell)
                yield memory, [memory], domain, "data", pins["ADDR"] + pins["DATA"] + pins["EN"]
            elif kind in ("IDDRX1F", "ODDRX1F"):
                domain = self.clock(pins["SCLK"][0], name)
                data = pins["D"] if kind == "IDDRX1F" else pins["D0"] + pins["D1"]
                yield name, [name], domain, "data", data
                yield name, [name], domain, "reset", pins["RST"]
            elif kind not in KNOWN:
                sys.exit(f"crossings: cell {name} of type {kind} is not modelled")


def register_name(cell_name):
    return cell_name.removeprefix("$driver$")


def memory_id(cell):
    return cell["parameters"]["MEMID"].removeprefix("\\")


def rule_class(kind):
    if kind in RESET_KINDS:
        return "reset"
    if kind == RAM_KIND:
        return "ram"
    return "data"


def check_netlist(args):
    rules = load_rules(args.plan)
    netlist = Netlist(args.json, load_pins(args.plan))
    unlisted = {}
    crossings = 0

    for label, names, domain, pin_class, bits in netlist.sinks():
        for bit in bits:
            for (source, kind, origin), example in netlist.sources(bit).items():
                if source == domain:
                    continue
                crossings += 1
                wanted = "ram" if kind == "ram" else pin_class
                keys = [origin] if kind == "ram" else names
                hit = None
                for rule in rules:
                    if rule_class(rule.kind) != wanted:
                        continue
                    position = rule.matches(keys, source, domain)
                    if position is not None:
                        hit = rule
                        break
                if hit:
                    hit.hits[(source, domain)] += 1
                    hit.pattern_hits[position] += 1
                else:
                    unlisted.setdefault((origin if kind == "ram" else label, pin_class, source, domain),
                                        example)

    failed = False
    print(f"{'module':14s} {'receiving registers':58s} {'from':12s} {'to':12s} {'arcs':>6s}")
    for rule in rules:
        for pair in rule.pairs():
            count = rule.hits.get(pair, 0)
            print(f"{rule.module:14s} {rule.patterns[0]:58s} {pair[0]:12s} {pair[1]:12s} {count:6d}")
            if count == 0:
                print(f"  listed crossing not found in {args.json}: {rule.patterns} "
                      f"from {pair[0]} to {pair[1]}")
                failed = True
        for position, pattern in enumerate(rule.patterns):
            if rule.pattern_hits[position] == 0:
                print(f"  listed register not found in {args.json}: {pattern}")
                failed = True
        extra = set(rule.hits) - set(rule.pairs())
        if extra:
            sys.exit(f"crossings: internal error, {rule.patterns} matched {sorted(extra)}")

    for (label, pin_class, source, domain), example in sorted(unlisted.items()):
        print(f"UNLISTED {pin_class} input of {label} in {domain} from {source} ({example})")
        failed = True

    print(f"{crossings} crossing arcs (register input bit and source domain), "
          f"{len(unlisted)} unlisted")
    return 1 if failed else 0


# ============================================================================
# Routed delay check
# ============================================================================
DELAY = re.compile(r"^Info: Max delay (<async>|(?:pos|neg)edge \S+)\s+-> (<async>|(?:pos|neg)edge \S+)\s*"
                   r": ([\d.]+) ns$")
FMAX = re.compile(r"^(?:Info|Warning|ERROR): Max frequency for clock\s+'([^']+)':\s+[\d.]+ MHz "
                  r"\((?:PASS|FAIL) at ([\d.]+) MHz\)$")
PATH = re.compile(r"^Info: Critical path report for cross-domain path '([^']+)' -> '([^']+)':$")
CELL = re.compile(r"^Info:\s+(?:\S+\s+[\d.]+\s+[\d.]+\s+)?(Source|Sink) (\S+)")


def routed_domain(net):
    name = re.sub(r"^(pos|neg)edge ", "", net)
    if name == "<async>":
        return ASYNC
    name = name.removeprefix("$glbnet$").removesuffix("$TRELLIS_IO_IN")
    if name not in ROUTED_CLOCKS:
        return None
    return ROUTED_CLOCKS[name]


def cell_of(pin):
    return re.sub(r"(_TRELLIS_FF_Q\w*|\$\w+)?\.[A-Z0-9]+$", "", pin)


def parse_routed(path):
    if not Path(path).is_file():
        sys.exit(f"crossings: {path} does not exist")
    lines = Path(path).read_text(errors="replace").splitlines()
    ends = [i for i, text in enumerate(lines) if text.strip() == "Info: Routing complete."]
    if not ends:
        sys.exit(f"crossings: {path} has no routed timing report")
    section = lines[ends[-1]:]

    targets = {}
    delays = {}
    worst = {}
    seen = set()
    current = None
    problems = []
    for text in section:
        if "Max delay" in text:
            match = DELAY.match(text)
            if not match:
                problems.append(f"cannot parse '{text}'")
                continue
            source, target = routed_domain(match.group(1)), routed_domain(match.group(2))
            if source is None or target is None:
                problems.append(f"unmapped clock net in '{text}'")
                continue
            if match.group(1, 2) in seen:
                problems.append(f"pair {source} -> {target} given twice")
            seen.add(match.group(1, 2))
            delays[(source, target)] = max(float(match.group(3)), delays.get((source, target), 0.0))
            continue
        if "Max frequency for clock" in text:
            match = FMAX.match(text)
            if not match:
                problems.append(f"cannot parse '{text}'")
                continue
            domain = routed_domain(match.group(1))
            if domain is None:
                problems.append(f"unmapped clock net in '{text}'")
                continue
            targets[domain] = float(match.group(2))
            continue
        match = PATH.match(text)
        if match:
            current = (routed_domain(match.group(1)), routed_domain(match.group(2)))
            worst[current] = ["", ""]
            continue
        if current and text.startswith("Info: ") and " ns logic, " in text:
            current = None
            continue
        if current:
            match = CELL.match(text)
            if match and match.group(1) == "Source" and not worst[current][0]:
                worst[current][0] = cell_of(match.group(2))
            elif match and match.group(1) == "Sink":
                worst[current][1] = cell_of(match.group(2))
    return targets, delays, worst, problems


def check_routed(args):
    rules = load_rules(args.plan)
    expected = set()
    for rule in rules:
        if rule.kind == RAM_KIND:
            continue
        expected.update(pair for pair in rule.pairs() if ASYNC not in pair)

    failed = False
    summary = collections.defaultdict(list)
    for log in args.logs:
        targets, delays, worst, problems = parse_routed(log)
        print(f"{log}")
        print(f"  {'from':12s} {'to':12s} {'delay':>7s} {'bound':>7s} {'slack':>7s}  worst path")
        for problem in problems:
            print(f"  FAIL {problem}")
            failed = True
        for pair in sorted(delays, key=lambda p: (p[0] == ASYNC, p)):
            delay = delays[pair]
            start, end = worst.get(pair, ["?", "?"])
            if ASYNC in pair or pair[0] == pair[1]:
                label = "I/O" if ASYNC in pair else "edges"
                print(f"  {pair[0]:12s} {pair[1]:12s} {delay:7.2f} {label:>7s} {'':7s}  "
                      f"{start} -> {end}")
                continue
            if pair not in expected:
                print(f"  FAIL {pair[0]} -> {pair[1]} is no listed crossing ({start} -> {end})")
                failed = True
                continue
            if pair[0] not in targets or pair[1] not in targets:
                print(f"  FAIL {pair[0]} -> {pair[1]} has a clock without a target frequency")
                failed = True
                continue
            bound = 1000.0 / max(targets[pair[0]], targets[pair[1]])
            slack = bound - delay
            verdict = "" if slack >= 0 else "  FAIL"
            failed |= slack < 0
            summary[pair].append((delay, bound))
            print(f"  {pair[0]:12s} {pair[1]:12s} {delay:7.2f} {bound:7.2f} {slack:7.2f}  "
                  f"{start} -> {end}{verdict}")
        for pair in sorted(expected - set(delays)):
            print(f"  FAIL {pair[0]} -> {pair[1]} is missing from the log")
            failed = True

        # SRAM round trip
        # A message read crosses to sram_clk and its response back within
        # the room that the SRAM timing budget leaves, one book period.
        there, back = ("book_clk", "sram_clk"), ("sram_clk", "book_clk")
        if there in delays and back in delays and "book_clk" in targets:
            total = delays[there] + delays[back]
            bound = 1000.0 / targets["book_clk"]
            verdict = "" if total <= bound else "  FAIL"
            failed |= total > bound
            print(f"  {'book_clk':12s} {'round trip':12s} {total:7.2f} {bound:7.2f} "
                  f"{bound - total:7.2f}  both SRAM crossings{verdict}")
        else:
            print("  FAIL the SRAM crossings or the book_clk target are missing from the log")
            failed = True

    if len(args.logs) > 1 and summary:
        print("worst over all logs")
        for pair in sorted(summary):
            delay, bound = max(summary[pair])
            print(f"  {pair[0]:12s} {pair[1]:12s} {delay:7.2f} {bound:7.2f} {bound - delay:7.2f}")
    print("crossing bounds " + ("violated or unchecked" if failed else "met"))
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--plan", default=str(PLAN))
    commands = parser.add_subparsers(dest="command", required=True)
    netlist = commands.add_parser("netlist")
    netlist.add_argument("json")
    routed = commands.add_parser("routed")
    routed.add_argument("logs", nargs="+")
    args = parser.parse_args()
    if args.command == "netlist":
        return check_netlist(args)
    return check_routed(args)


if __name__ == "__main__":
    sys.exit(main())
