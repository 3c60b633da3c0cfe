#!/usr/bin/env python3
# ============================================================================
# check_gating.py  Share of flops behind clock gates
# ============================================================================
#
# Run as: check_gating.py NETLIST.v [MINIMUM_PERCENT]

import re
import sys

FLOP = re.compile(r"^(DFFHQNx\d|SDFHx\d)_ASAP7_75t_\w+$")
GATE = re.compile(r"^ICGx\w+_ASAP7_75t_\w+$")
CELL = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()]*?)\s*\)")


def main():
    if len(sys.argv) not in (2, 3):
        sys.exit("usage: check_gating.py NETLIST.v [MINIMUM_PERCENT]")
    minimum = float(sys.argv[2]) if len(sys.argv) == 3 else 90.0
    with open(sys.argv[1]) as stream:
        text = stream.read()
    if text.count("\nmodule ") + text.startswith("module ") != 1:
        sys.exit("FAIL the netlist must be flat, with one module")

    # Gated clock nets and flop clock nets
    gated = set()
    flop_clocks = []
    for master, _name, body in CELL.findall(text):
        if not (FLOP.match(master) or GATE.match(master)):
            continue
        pins = {pin: net.strip() for pin, net in PIN.findall(body)}
        if GATE.match(master):
            gated.add(pins["GCLK"])
        else:
            flop_clocks.append(pins["CLK"])

    if not flop_clocks or not gated:
        sys.exit("FAIL no flops or no clock gates found")
    behind = sum(1 for net in flop_clocks if net in gated)
    share = 100.0 * behind / len(flop_clocks)
    verdict = "PASS" if share >= minimum else "FAIL"
    print(f"{verdict} {behind} of {len(flop_clocks)} flops behind {len(gated)} clock gates, "
          f"{share:.1f}% (minimum {minimum:.0f}%)")
    sys.exit(0 if verdict == "PASS" else 1)


if __name__ == "__main__":
    main()
