#!/usr/bin/python3
# ==============================================================================
# scan_chains.py  Scan chain description of the hand-off netlist
# ==============================================================================
#
# Run as: scan_chains.py NETLIST.v OUTPUT.txt

import pathlib
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
from scan_shift import CheckError, is_scan_flop, read_netlist

CHAINS = 8
CLOCK_PORTS = ("clk", "reg_clk")
SCAN_ENABLE = "scan_en"
PASS_THROUGH = ("BUF", "HB", "INV")

FORMAT = """\
# {name}  Written by scripts/scan_chains.py from {netlist}
#
# Scan chains of {design} for ATPG. Instance names are those of {netlist}
# without the Verilog escape. Every scan flop is an SDFH, which loads SI on
# the rising edge of CLK while the scan enable is high and has only QN, so
# each flop inverts the bit that it passes on.
#
#   scan_enable PORT active_high
#   chain NAME clock PORT scan_in PORT scan_out PORT length FLOPS inverting yes|no
#   POSITION INSTANCE IN OUT      one line a flop, from scan-in to scan-out
#   end_chain NAME
#
# IN is 1 where the flop holds the inverse of the bit applied at scan_in, and
# OUT is 1 where scan_out shows the inverse of the flop's state.
"""


def plain(name):
    return name[1:] if name.startswith("\\") else name


# ------------------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------------------

class Netlist:
    def __init__(self, instances):
        self.instances = instances
        self.loads = {}
        self.drivers = {}
        for name, (cell, pins) in instances.items():
            for pin, net in pins.items():
                if pin in ("A", "SI"):
                    self.loads.setdefault(net, []).append((name, pin))
                if (pin == "Y" and cell.startswith(PASS_THROUGH)) or (pin == "GCLK" and cell.startswith("ICG")):
                    self.drivers[net] = name

    def source(self, net):
        """Port behind a net through buffers, inverters and clock gates, and the inversions on the way."""
        inverted = False
        for _ in range(64):
            if net in CLOCK_PORTS + (SCAN_ENABLE,):
                return net, inverted
            name = self.drivers.get(net)
            if name is None:
                return None, inverted
            cell, pins = self.instances[name]
            inverted ^= cell.startswith("INV")
            net = pins.get("CLK" if cell.startswith("ICG") else "A")
        return None, inverted

    def next_links(self, net, inverted):
        """Scan inputs and scan outputs that a net reaches through buffers and inverters."""
        found = []
        pending = [(net, inverted)]
        seen = set()
        while pending:
            net, inverted = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            if net.startswith("scan_out["):
                found.append(("port", net, inverted))
            for name, pin in self.loads.get(net, []):
                cell, pins = self.instances[name]
                if pin == "SI" and is_scan_flop(cell):
                    found.append(("flop", name, inverted))
                elif pin == "A" and cell.startswith(PASS_THROUGH) and "Y" in pins:
                    pending.append((pins["Y"], inverted ^ cell.startswith("INV")))
        return found


# ------------------------------------------------------------------------------
# Chains
# ------------------------------------------------------------------------------

def trace(netlist, index):
    flops = []
    inverted = False
    links = netlist.next_links(f"scan_in[{index}]", False)
    while True:
        if len(links) != 1:
            where = plain(flops[-1][0]) if flops else f"scan_in[{index}]"
            raise CheckError(f"chain {index}: {len(links)} scan loads after {where}")
        kind, name, inverted = links[0]
        if kind == "port":
            if name != f"scan_out[{index}]":
                raise CheckError(f"chain {index} ends on {name}")
            break
        flops.append((name, inverted))
        cell, pins = netlist.instances[name]
        if "QN" not in pins:
            raise CheckError(f"chain {index}: {plain(name)} has no QN net")
        links = netlist.next_links(pins["QN"], not inverted)

    clocks = set()
    for name, _ in flops:
        pins = netlist.instances[name][1]
        clock, _ = netlist.source(pins.get("CLK"))
        if clock not in CLOCK_PORTS:
            raise CheckError(f"chain {index}: the clock of {plain(name)} comes from no clock port")
        clocks.add(clock)
        enable, enable_inverted = netlist.source(pins.get("SE"))
        if enable != SCAN_ENABLE or enable_inverted:
            raise CheckError(f"chain {index}: the scan enable of {plain(name)} is not {SCAN_ENABLE}")
    if len(clocks) != 1:
        raise CheckError(f"chain {index} is clocked by {' and '.join(sorted(clocks)) or 'nothing'}")
    return clocks.pop(), flops, inverted


def describe(netlist_path, output_path):
    instances = read_netlist(netlist_path)
    netlist = Netlist(instances)
    design = netlist_path.stem

    chains = [trace(netlist, index) for index in range(CHAINS)]
    on_chains = {name for _, flops, _ in chains for name, _ in flops}
    scan_flops = {name for name, (cell, _) in instances.items() if is_scan_flop(cell)}
    if not scan_flops:
        raise CheckError("the netlist holds no scan flop")
    if scan_flops - on_chains:
        raise CheckError(f"{len(scan_flops - on_chains)} scan flops are on no chain, "
                         f"for example {plain(min(scan_flops - on_chains))}")

    lines = [FORMAT.format(name=output_path.name, netlist=netlist_path.name, design=design),
             f"design      {design}",
             f"scan_enable {SCAN_ENABLE} active_high",
             f"chains      {CHAINS}"]
    width = max(len(plain(name)) for name in on_chains)
    for index, (clock, flops, inverted) in enumerate(chains):
        name = f"chain_{index}"
        lines += ["", f"chain {name} clock {clock} scan_in scan_in[{index}] scan_out scan_out[{index}] "
                      f"length {len(flops)} inverting {'yes' if inverted else 'no'}"]
        for position, (flop, flop_inverted) in enumerate(flops, 1):
            lines.append(f"{position:6d}  {plain(flop):<{width}}  {int(flop_inverted)}  "
                         f"{int(flop_inverted != inverted)}")
        lines.append(f"end_chain {name}")
    output_path.write_text("\n".join(lines) + "\n")
    return chains


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: scan_chains.py NETLIST.v OUTPUT.txt")
    netlist_path = pathlib.Path(sys.argv[1])
    output_path = pathlib.Path(sys.argv[2])
    try:
        if not netlist_path.is_file():
            raise CheckError(f"no netlist {netlist_path}")
        chains = describe(netlist_path, output_path)
    except CheckError as error:
        output_path.unlink(missing_ok=True)
        print(f"scan_chains: {error}")
        return 1

    for index, (clock, flops, inverted) in enumerate(chains):
        print(f"scan_chains: chain_{index}  {clock:<7}  {len(flops):5d} flops  "
              f"{'inverting' if inverted else 'direct'}")
    print(f"scan_chains: wrote {output_path}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
