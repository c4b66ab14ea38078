#!/usr/bin/env python3
"""Cells of a routed nextpnr-ecp5 design by budget line of the requirements' unit table."""
import argparse
import collections
import json
import re
import sys

# budget line, LUT estimate, RAM estimate, multiplier estimate, and the cell-name patterns
# that belong to it (first match wins)
LINES = [
    ("Input link receiver, deskew, framing", 2500, 4, 0, [r"^link_rx\.", r"^rx_phy\.", r"^rx_fifo\."]),
    ("Symbol store and batch packer", 5000, 24, 0,
     [r"^core\.(control\.)?(ingest|walk|store|planes|packer)\."]),
    ("Mixed-radix transform engine (2)", 19000, 36, 72, [r"^core\.engines\."]),
    ("Soft demapper and scaler (2)", 5000, 0, 8, [r"^core\.results\."]),
    ("Transpose banks and arbiter", 6000, 40, 0, [r"^core\.transposer\."]),
    ("Completion tracker, per-user buffers", 3000, 4, 0,
     [r"^core\.(control\.)?(tables?|descriptors|progress|readout|pack|tracker|marker)\."]),
    ("Output link framer", 2000, 4, 0, [r"^link_tx\.", r"^tx_phy\.", r"^tx_fifo\."]),
    ("Register port, counters, monitors", 2500, 0, 0, [r"^regs\."]),
    ("Clocking, resets, time counter (no budget line)", 0, 0, 0,
     [r"^clocks\.", r"^time_cross\.", r"reset", r"^spi_", r"^irq_n", r"^led"]),
]


def line_of(name):
    for title, _, _, _, patterns in LINES:
        if any(re.search(p, name) for p in patterns):
            return title
    return "other"


def main():
    ap = argparse.ArgumentParser()
    ap.add_argument("routed")
    ap.add_argument("--out")
    args = ap.parse_args()
    design = json.load(open(args.routed))
    module = next(iter(design["modules"].values()))
    cells = module["cells"]
    # nextpnr renames the carry cells it makes, so those take the unit of the nets they drive
    # or read
    net_of_bit = {}
    for net, info in module.get("netnames", {}).items():
        for bit in info.get("bits", []):
            if isinstance(bit, int) and not net.startswith("$"):
                net_of_bit.setdefault(bit, net)
    count = collections.defaultdict(collections.Counter)
    for name, cell in cells.items():
        unit = line_of(name)
        if unit == "other" and name.startswith("$"):
            for direction in ("output", "input"):
                for port, bits in cell.get("connections", {}).items():
                    if cell.get("port_directions", {}).get(port) != direction:
                        continue
                    for bit in bits:
                        if bit in net_of_bit and line_of(net_of_bit[bit]) != "other":
                            unit = line_of(net_of_bit[bit])
                            break
                    if unit != "other":
                        break
                if unit != "other":
                    break
        count[unit][cell["type"]] += 1
    if not any(count[title] for title, *_ in LINES):
        sys.exit("unit_usage: no cell matched any unit")
    rows = ["| Unit | LUT4 (COMB) | estimate | FF | EBR | estimate | MULT | estimate |",
            "|---|---|---|---|---|---|---|---|"]
    for title, luts, rams, mults, _ in LINES + [("other", 0, 0, 0, [])]:
        c = count[title]
        rows.append(f"| {title} | {c['TRELLIS_COMB']:,} | {luts:,} | {c['TRELLIS_FF']:,} | "
                    f"{c['DP16KD']} | {rams} | {c['MULT18X18D']} | {mults} |")
    total = collections.Counter()
    for c in count.values():
        total.update(c)
    rows.append(f"| Total | {total['TRELLIS_COMB']:,} | 45,000 | {total['TRELLIS_FF']:,} | "
                f"{total['DP16KD']} | 112 | {total['MULT18X18D']} | 80 |")
    text = "\n".join(rows) + "\n"
    if args.out:
        open(args.out, "w").write(text)
    print(text, end="")


if __name__ == "__main__":
    main()
