#!/usr/bin/env python3
"""Usage: reset_nets.py NETLIST.json [TOP]

Counts the flip-flops of a synth_ecp5 netlist by the net on their LSR pin, which carries
every set and reset, synchronous or not."""
import json
import sys


def main():
    if len(sys.argv) not in (2, 3):
        print(__doc__)
        return 2
    design = json.load(open(sys.argv[1]))
    modules = design["modules"]
    top = sys.argv[2] if len(sys.argv) == 3 else next(
        name for name, module in modules.items() if module.get("attributes", {}).get("top"))
    module = modules[top]

    names = {}
    for name, net in module["netnames"].items():
        for bit in net["bits"]:
            if isinstance(bit, int) and (bit not in names or names[bit].startswith("$")):
                names[bit] = name if len(net["bits"]) == 1 else "%s[%d]" % (name, net["bits"].index(bit))

    flops = 0
    loads = {}
    for cell in module["cells"].values():
        if cell["type"] != "TRELLIS_FF":
            continue
        flops += 1
        lsr = cell["connections"].get("LSR", ["0"])[0]
        if isinstance(lsr, int):
            loads[lsr] = loads.get(lsr, 0) + 1
    if flops == 0:
        print("reset_nets: no TRELLIS_FF in %s" % top)
        return 1

    on_nets = sum(loads.values())
    print("flip-flops %d, on a set or reset net %d, nets %d" % (flops, on_nets, len(loads)))
    for bit, count in sorted(loads.items(), key=lambda item: -item[1])[:6]:
        print("  %5d  %s" % (count, names.get(bit, "net %d" % bit)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
