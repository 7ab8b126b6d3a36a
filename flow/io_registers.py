# ============================================================================
# io_registers.py : nextpnr hook listing pad registers before packing
# ============================================================================

import json
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from hook_support import entries

IO_TYPES = ("$nextpnr_ibuf", "$nextpnr_obuf", "$nextpnr_iobuf", "TRELLIS_IO", "BB", "IB", "OB")
DDR_TYPES = ("IDDRX1F", "ODDRX1F")


def port_net(cell, port):
    for name, info in entries(cell.ports):
        if name == port:
            return info.net
    return None


def pad_name(cell):
    """Top-level port of an I/O buffer cell."""
    if cell.type.startswith("$nextpnr_"):
        return cell.name
    net = port_net(cell, "B")
    return net.name if net else cell.name


def pad_driving(net):
    """The pad behind an input net, through one delay cell."""
    if net is None or net.driver.cell is None:
        return None
    driver = net.driver.cell
    if driver.type in ("DELAYG", "DELAYF"):
        return pad_driving(port_net(driver, "A"))
    if driver.type in IO_TYPES:
        return pad_name(driver)
    return None


def pad_driven(net):
    """The pad and its pin that an output net reaches, through one delay cell."""
    if net is None:
        return None, None
    for user in entries(net.users):
        if user.cell.type in ("DELAYG", "DELAYF"):
            return pad_driven(port_net(user.cell, "Z"))
        if user.cell.type == "$_TBUF_" and user.port == "A":
            return pad_driven(port_net(user.cell, "Y"))
        if user.cell.type in IO_TYPES and user.port in ("I", "T"):
            return pad_name(user.cell), user.port
    return None, None


def constant(net):
    """0 or 1 for a net tied to a constant, None otherwise."""
    if net is None:
        return 0
    driver = net.driver.cell
    if driver is None:
        return 0
    if driver.type == "GND":
        return 0
    if driver.type == "VCC":
        return 1
    return None


def net_record(net):
    value = constant(net)
    return {"net": None if value is not None else net.name, "constant": value}


registers = []
for name, cell in ctx.cells:
    params = {key: value for key, value in entries(cell.params)}
    attrs = {key: value for key, value in entries(cell.attrs)}

    # Flip-flops marked for the I/O cell
    if cell.type == "TRELLIS_FF" and str(attrs.get("syn_useioff", "0")).strip("0 ") != "":
        # nextpnr takes a register as an input register only when the pad
        # drives nothing else, so the same rule is applied here
        data = port_net(cell, "DI")
        pad = pad_driving(data) if attrs.get("ioff_dir") != "output" and len(entries(data.users)) == 1 else None
        direction = "input"
        if pad is None:
            pad, pin = pad_driven(port_net(cell, "Q"))
            direction = "tristate" if pin == "T" else "output"
        registers.append({
            "cell": name,
            "kind": "flip-flop",
            "pad": pad,
            "direction": direction,
            "clock": net_record(port_net(cell, "CLK")),
            "clock_mux": str(params.get("CLKMUX", "CLK")).strip(),
            "enable": net_record(port_net(cell, "CE")),
            "enable_mux": str(params.get("CEMUX", "1")).strip(),
            "reset": net_record(port_net(cell, "LSR")),
            "reset_mux": str(params.get("LSRMUX", "LSR")).strip(),
            "reset_mode": str(params.get("SRMODE", "LSR_OVER_CE")).strip(),
            "reset_value": str(params.get("REGSET", "RESET")).strip(),
            "gsr": str(params.get("GSR", "DISABLED")).strip(),
        })

    # DDR cells share the clock and reset of their I/O cell
    elif cell.type in DDR_TYPES:
        if cell.type.startswith("I"):
            pad, direction = pad_driving(port_net(cell, "D")), "input"
        else:
            pad, direction = pad_driven(port_net(cell, "Q"))[0], "output"
        registers.append({
            "cell": name,
            "kind": cell.type,
            "pad": pad,
            "direction": direction,
            "clock": net_record(port_net(cell, "SCLK")),
            "clock_mux": "CLK",
            "enable": {"net": None, "constant": 1},
            "enable_mux": "1",
            "reset": net_record(port_net(cell, "RST")),
            "reset_mux": "LSR",
            "reset_mode": None,
            "reset_value": None,
            "gsr": str(params.get("GSR", "DISABLED")).strip(),
        })

with open(os.environ.get("IO_REGISTERS_OUT", "io_registers.json"), "w") as handle:
    json.dump({"registers": registers}, handle, indent=1)
