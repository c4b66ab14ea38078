#!/usr/bin/env python3
"""Steps of user 0's block in a run of the latency traffic, from the log of tb_core."""
import argparse
import json
import pathlib
import sys

import check_core

HEAD, DATA, END = 1, 2, 3


def blocks(log_path):
    """(slot, symbol, user) -> cycles of the DATA entries written to the transmit FIFO."""
    out = {}
    current = None
    for line in log_path.read_text().splitlines():
        parts = line.split()
        if parts[0] != "W":
            continue
        cycle, entry = int(parts[1]), int(parts[2], 16)
        kind = entry >> 80
        if kind == HEAD:
            body = entry >> 16
            current = (body >> 56 & 0xFF, body >> 52 & 0xF, body >> 47 & 0x1F)
            out[current] = []
        elif kind == DATA and current is not None:
            out[current].append(cycle)
        elif kind == END:
            current = None
    return out


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder")
    parser.add_argument("--layer", type=int, default=3)
    args = parser.parse_args()
    folder = pathlib.Path(args.folder)
    try:
        expected = json.loads((folder / "expect.json").read_text())
        log = check_core.Log(folder / "tb.log")
        written = blocks(folder / "tb.log")
    except (OSError, ValueError) as error:
        print(f"FAIL {folder.name}: {error}")
        return 1
    rows = []
    for s in expected["symbols"]:
        good = log.goods.get(s["stamp"])
        if good is None or s["optional"]:
            continue
        steps = {}
        for cycle, what, tag in log.jobs:
            user, layer = tag >> 2 & 0x1F, tag >> 7
            if cycle >= good and user == 0 and layer == args.layer and what not in steps:
                steps[what] = cycle
        data = written.get((s["slot"], s["symbol"], 0), [])
        if len(steps) != 5 or not data:
            print(f"FAIL {folder.name}: the steps of symbol {s['slot']}/{s['symbol']} are incomplete")
            return 1
        rows.append((f"{s['slot']}/{s['symbol']}", steps["offer"] - good, steps["take"] - steps["offer"],
                     steps["out"] - steps["take"], steps["write"] - steps["out"],
                     min(c for c in data if c >= steps["write"]) - steps["write"], data[-1] - good))
    if not rows:
        print(f"FAIL {folder.name}: no symbol measured")
        return 1
    print("symbol  GOOD>offer  offer>take  take>out  out>write  write>FIFO  GOOD>last word in FIFO")
    for row in rows:
        print(f"{row[0]:6s}  {row[1]:10d}  {row[2]:10d}  {row[3]:8d}  {row[4]:9d}  {row[5]:10d}  {row[6]:22d}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
