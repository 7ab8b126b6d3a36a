# ============================================================================
# routed_facts.py : nextpnr hook dumping I/O cells, clocks, hold
# ============================================================================

import collections
import heapq
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from hook_support import entries


def users(net):
    return entries(net.users)


def delay_ps(net, user):
    return int(round(1000 * ctx.getDelayNS(ctx.getNetinfoRouteDelay(net, user))))


cells = {name: cell for name, cell in entries(ctx.cells)}
nets = {name: net for name, net in entries(ctx.nets)}
ports = {name: {key: info for key, info in entries(cell.ports)} for name, cell in cells.items()}
params = {name: {key: str(value).strip() for key, value in entries(cell.params)} for name, cell in cells.items()}


def port_net(cell_name, port):
    info = ports[cell_name].get(port)
    return info.net if info is not None else None


def constant(net):
    if net is None:
        return 0
    driver = net.driver.cell
    if driver is None or driver.type == "GND" or net.name == "$PACKER_GND_NET":
        return 0
    if driver.type == "VCC" or net.name == "$PACKER_VCC_NET":
        return 1
    return None


# ============================================================================
# I/O cells after routing
# ============================================================================
def bel_of(cell):
    if cell.bel:
        return str(cell.bel)
    attrs = {key: value for key, value in entries(cell.attrs)}
    return str(attrs.get("BEL", ""))


pio_at = {bel_of(cell): name for name, cell in cells.items() if cell.type == "TRELLIS_IO"}

io_cells = []
for name, cell in cells.items():
    if cell.type not in ("IOLOGIC", "SIOLOGIC"):
        continue
    bel = bel_of(cell)
    pio = pio_at.get(re.sub(r"S?IOLOGIC(\w)$", r"PIO\1", bel))
    pad_net = port_net(pio, "B") if pio is not None else None
    connected = {}
    for port, info in ports[name].items():
        if info.net is not None:
            connected[port] = {"net": None if constant(info.net) is not None else info.net.name,
                               "constant": constant(info.net)}
    io_cells.append({"cell": name, "bel": bel, "pio": pio,
                     "pad_net": pad_net.name if pad_net is not None else None,
                     "params": params[name], "ports": connected})


# ============================================================================
# Clock networks
# ============================================================================
CLOCK_PORTS = {
    "TRELLIS_FF": ("CLK",),
    "TRELLIS_COMB": ("WCK",),
    "DP16KD": ("CLKA", "CLKB"),
    "MULT18X18D": ("CLK0", "CLK1", "CLK2", "CLK3"),
    "IOLOGIC": ("CLK",),
    "SIOLOGIC": ("CLK",),
}
CLOCK_BUFFERS = {"DCCA": "CLKI", "DCSC": "CLK0", "ECLKSYNCB": "ECLKI", "CLKDIVF": "CLKI",
                 "ECLKBRIDGECS": "CLK0"}

GENERAL = re.compile(r"^[HV]##[NSEWTBLR]####$")

clock_of = {}
for name, cell in cells.items():
    for port in CLOCK_PORTS.get(cell.type, ()):
        net = port_net(name, port)
        if net is not None and constant(net) is None:
            clock_of[(name, port)] = net.name


def kind(wire):
    return re.sub(r"\d", "#", wire.split("/")[-1])


SINK_GROUPS = ("buffer", "pll_reference", "clock_pins")


def wire_kinds(net):
    """Wire kinds on the routes to clock buffers, to PLL reference inputs and
    to register clock pins, kept apart by walking back from each sink pin."""
    uphill = {wire: pip_map.pip for wire, pip_map in entries(net.wires)}
    found = {group: collections.Counter() for group in SINK_GROUPS}
    names = {group: set() for group in SINK_GROUPS}
    for user in users(net):
        group = "clock_pins"
        if user.cell.type == "EHXPLLL":
            group = "pll_reference"
        elif user.cell.type in CLOCK_BUFFERS:
            group = "buffer"
        if not user.cell.bel:
            continue
        wire = str(ctx.getBelPinWire(user.cell.bel, user.port))
        seen = set()
        while wire in uphill and wire not in seen:
            seen.add(wire)
            found[group][kind(wire)] += 1
            names[group].add(wire)
            pip = uphill[wire]
            if pip is None:
                break
            wire = str(ctx.getPipSrcWire(pip))
    return {group: {"kinds": dict(found[group]),
                    "general": sorted(name for name in names[group] if GENERAL.match(kind(name)))[:40]}
            for group in found}


def chain(net):
    """Every net from the clock source to net, source first."""
    steps = []
    seen = set()
    while net is not None and net.name not in seen:
        seen.add(net.name)
        driver = net.driver.cell
        step = {"net": net.name, "driver": driver.name if driver else None,
                "driver_type": driver.type if driver else None, "driver_port": net.driver.port,
                "wires": wire_kinds(net)}
        steps.insert(0, step)
        if driver is None:
            break
        if driver.type in CLOCK_BUFFERS:
            net = port_net(driver.name, CLOCK_BUFFERS[driver.type])
        elif driver.type == "EHXPLLL":
            net = port_net(driver.name, "CLKI")
        else:
            break
    return steps


# ============================================================================
# PLL sites
# ============================================================================
pll_sites = sorted(str(bel) for bel in entries(ctx.getBels()) if ctx.getBelType(bel) == "EHXPLLL")
plls = {}
for name, cell in cells.items():
    if cell.type == "EHXPLLL":
        reference = port_net(name, "CLKI")
        plls[name] = {"bel": bel_of(cell), "reference": reference.name if reference is not None else None}

clocks = {}
for clock_name in sorted(set(clock_of.values())):
    net = nets[clock_name]
    arrivals = [delay_ps(net, user) for user in users(net)]
    clocks[clock_name] = {"sinks": len(arrivals), "arrival_min_ps": min(arrivals),
                          "arrival_max_ps": max(arrivals), "chain": chain(net)}

# ============================================================================
# Shortest paths within each clock
# ============================================================================
# Minimum cell delays and the largest hold times come from the speed grade's
# timing database, the one nextpnr reads, and each path is taken at its
# smallest figure.
with open(os.environ["TIMING_DB"]) as handle:
    database = json.load(handle)


def figures(prefixes, what):
    found = []
    for key, rows in database.items():
        if key not in prefixes and key.split(":")[0] not in prefixes:
            continue
        for row in rows:
            if what == "clock" and row["type"] == "IOPath" and "CLK" in row["from_pin"]:
                found.append(min(row["rising"][0], row["falling"][0]))
            elif what == "logic" and row["type"] == "IOPath" and "CLK" not in row["from_pin"]:
                found.append(min(row["rising"][0], row["falling"][0]))
            elif what == "hold" and row["type"] == "SetupHold":
                found.append(row["hold"][2])
    return found


CLOCK_TO_OUT = {"TRELLIS_FF": min(figures(("SLOGICB",), "clock")),
                "DP16KD": min(figures(("DP16KD",), "clock")),
                "IOLOGIC": min(figures(("IOLOGIC",), "clock")),
                "SIOLOGIC": min(figures(("IOLOGIC",), "clock")),
                "MULT18X18D": 0}
LOGIC_DELAY = {"TRELLIS_COMB": min(figures(("SLOGICB", "SCCU2C", "SDPRAME"), "logic")),
               "TRELLIS_RAMW": 0, "MULT18X18D": 0}
HOLD = {"TRELLIS_FF": max(figures(("SLOGICB",), "hold")),
        "TRELLIS_COMB": max(figures(("SDPRAME",), "hold")),
        "DP16KD": max(figures(("DP16KD",), "hold")),
        "IOLOGIC": max(figures(("IOLOGIC",), "hold")),
        "SIOLOGIC": max(figures(("IOLOGIC",), "hold")),
        "MULT18X18D": max(figures(("MULT18X18D",), "hold") or [0])}
HOLD_SOURCES = {"TRELLIS_FF": ("SLOGICB",), "TRELLIS_COMB": ("SDPRAME",), "DP16KD": ("DP16KD",),
                "IOLOGIC": ("IOLOGIC",), "SIOLOGIC": ("IOLOGIC",), "MULT18X18D": ("MULT18X18D",)}


def hold_for(cell_type, port):
    """Largest hold of the pin over the cell's modes, or of the cell when the
    pin is not listed."""
    exact, alike = [], []
    for key, rows in database.items():
        if key.split(":")[0] not in HOLD_SOURCES[cell_type]:
            continue
        for row in rows:
            if row["type"] != "SetupHold":
                continue
            pins = row["pin"] if isinstance(row["pin"], list) else [row["pin"]]
            if port in pins:
                exact.append(row["hold"][2])
            elif any(re.sub(r"\d+$", "", pin) == re.sub(r"\d+$", "", port) for pin in pins):
                alike.append(row["hold"][2])
    return max(exact or alike or [HOLD[cell_type]])


hold_cache = {}

RAM_WRITE_PORTS = re.compile(r"^(WAD\d|WD\d?|WRE)$")
LAUNCH_PORTS = {"TRELLIS_FF": re.compile(r"^Q$"), "DP16KD": re.compile(r"^DO[AB]?\d+$"),
                "IOLOGIC": re.compile(r"^(INFF|RXDATA\d)$"), "SIOLOGIC": re.compile(r"^(INFF|RXDATA\d)$"),
                "MULT18X18D": re.compile(r"^P\d+$")}


def clock_to_out(cell_name):
    """Smallest clock to output of a launching cell in its own mode."""
    cell_params = params[cell_name]
    cell_type = cells[cell_name].type
    if cell_type == "DP16KD":
        key = "DP16KD:REGMODE_A={},REGMODE_B={}".format(cell_params.get("REGMODE_A", "NOREG"),
                                                        cell_params.get("REGMODE_B", "NOREG"))
        return min(figures((key,), "clock"))
    if cell_type in ("IOLOGIC", "SIOLOGIC"):
        mode = "IOLOGIC:MODE=IDDRX1F" if cell_params.get("MODE") == "IDDRX1_ODDRX1" else "IOLOGIC:MODE=IREG"
        return min(figures((mode,), "clock"))
    return CLOCK_TO_OUT[cell_type]


def edge(cell_name):
    inverted = params[cell_name].get("CLKMUX") == "INV"
    return "falling" if inverted else "rising"


def clocked_by(cell_name):
    found = {}
    for port in CLOCK_PORTS.get(cells[cell_name].type, ()):
        if (cell_name, port) in clock_of:
            found[port] = clock_of[(cell_name, port)]
    return found


EBR_PORT_SIDE = re.compile(r"^(AD|DI|DO|CE|OCE|WE|CS|RST)([AB])\d*$")
IO_DATA_PORTS = re.compile(r"^(TXDATA\d|TSDATA\d|CE|LSR)$")


def port_clock(cell_name, port):
    """Clock net that times one data port of a clocked cell, or None."""
    cell_type = cells[cell_name].type
    clocked = clocked_by(cell_name)
    if not clocked or port in clocked:
        return None
    if cell_type == "TRELLIS_COMB":
        return clocked.get("WCK") if RAM_WRITE_PORTS.match(port) else None
    if cell_type == "DP16KD":
        side = EBR_PORT_SIDE.match(port)
        return clocked.get("CLK" + side.group(2)) if side else None
    if cell_type in ("IOLOGIC", "SIOLOGIC"):
        return clocked.get("CLK") if IO_DATA_PORTS.match(port) or LAUNCH_PORTS[cell_type].match(port) else None
    if cell_type in HOLD and len(set(clocked.values())) == 1:
        return next(iter(clocked.values()))
    return None


def clock_port(cell_name, clock_name, port):
    """The clock pin of a cell that carries clock_name for one data port."""
    if cells[cell_name].type == "DP16KD":
        return "CLK" + EBR_PORT_SIDE.match(port).group(2)
    return [pin for pin, net in clocked_by(cell_name).items() if net == clock_name][0]


route_cache = {}


def fanout(net):
    if net.name not in route_cache:
        route_cache[net.name] = [(user.cell.name, user.port, delay_ps(net, user)) for user in users(net)]
    return route_cache[net.name]


def output_nets(cell_name, pattern=None):
    found = []
    for port, info in ports[cell_name].items():
        net = info.net
        if net is None or net.driver.cell is None:
            continue
        if net.driver.cell.name != cell_name or net.driver.port != port:
            continue
        if pattern is None or pattern.match(port):
            found.append(net)
    return found


def shortest(clock_name, with_clock):
    """Smallest arrival at each endpoint of one clock, from its launching cells."""
    clock_net = nets[clock_name]
    arrival_at = {(user.cell.name, user.port): delay_ps(clock_net, user) for user in users(clock_net)}
    heap = []
    for name, cell in cells.items():
        pattern = LAUNCH_PORTS.get(cell.type)
        if pattern is None or clock_name not in clocked_by(name).values():
            continue
        for net in output_nets(name, pattern):
            port = net.driver.port
            if port_clock(name, port) != clock_name:
                continue
            start = clock_to_out(name)
            if with_clock:
                start += arrival_at[(name, clock_port(name, clock_name, port))]
            heapq.heappush(heap, (start, net.name, name, edge(name), 0))
    results = {}
    expanded = set()
    while heap:
        time, net_name, launch, launch_edge, depth = heapq.heappop(heap)
        if (net_name, launch_edge) in expanded:
            continue
        expanded.add((net_name, launch_edge))
        for sink, port, route in fanout(nets[net_name]):
            reach = time + route
            sink_type = cells[sink].type
            capture_clock = port_clock(sink, port)
            if capture_clock == clock_name and edge(sink) == launch_edge:
                capture = arrival_at[(sink, clock_port(sink, clock_name, port))] if with_clock else 0
                if (sink_type, port) not in hold_cache:
                    hold_cache[(sink_type, port)] = hold_for(sink_type, port)
                hold = hold_cache[(sink_type, port)]
                slack = reach - capture - hold
                key = (sink, port)
                if key not in results or slack < results[key]["slack_ps"]:
                    results[key] = {"launch": launch, "end": sink, "port": port, "arrival_ps": reach,
                                    "capture_ps": capture, "hold_ps": hold, "slack_ps": slack,
                                    "logic_cells": depth}
            if sink_type in LOGIC_DELAY and not (sink_type == "TRELLIS_COMB" and RAM_WRITE_PORTS.match(port)):
                for net in output_nets(sink):
                    if (net.name, launch_edge) not in expanded:
                        heapq.heappush(heap, (reach + LOGIC_DELAY[sink_type], net.name, launch,
                                              launch_edge, depth + 1))
    ordered = sorted(results.values(), key=lambda row: row["slack_ps"])
    below = {str(limit): sum(1 for row in ordered if row["slack_ps"] < limit) for limit in range(0, 1001, 50)}
    return {"endpoints": len(ordered), "worst": ordered[:10], "slack_below_ps": below}


for clock_name in clocks:
    clocks[clock_name]["with_clock_arrival"] = shortest(clock_name, True)
    clocks[clock_name]["data_only"] = shortest(clock_name, False)

with open(os.environ.get("ROUTED_FACTS_OUT", "routed_facts.json"), "w") as handle:
    json.dump({"io_cells": io_cells, "clocks": clocks, "pll_sites": pll_sites, "plls": plls,
               "figures_ps": {"clock_to_out": CLOCK_TO_OUT, "logic": LOGIC_DELAY, "hold": HOLD}},
              handle, indent=1)
