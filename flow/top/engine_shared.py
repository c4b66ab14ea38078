#!/usr/bin/env python3
"""Registers of one engine whose fan-out reaches both engines of its stage, from the flattened netlist."""
import argparse
import collections
import json
import os
import re
import sys
import tempfile

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
NETLIST = os.path.join(ROOT, "build", "top", "meagre_top.json")
TOP = "meagre_top"
STAGES = range(1, 7)

# the engines hold 311 to 1,225 registers in each stage, so a count under this means that
# the cell names no longer match the pattern
MINIMUM = 100

ENGINE = re.compile(r"(?:^|\.)stage_(\d+)\.(?:[^.]*\.)*?engine_([ab])\.")
REGISTER = re.compile(r"_TRELLIS_FF_Q(_\d+)?$")

COMBINATIONAL = {"LUT4", "LUT2", "INV", "CCU2C", "PFUMX", "L6MUX21"}

# fan-out stops at these; a multiplier or LUT RAM counts for the engine it is named in
ENDPOINTS = {"TRELLIS_FF", "MULT18X18D", "ALU54B", "DP16KD", "PDPW16KD", "TRELLIS_DPR16X4",
             "TRELLIS_RAM16X2", "DPR16X4C", "EHXPLLL", "CLKDIVF", "ECLKSYNCB", "ECLKBRIDGECS",
             "DCCA", "DCSC", "DELAYF", "DELAYG", "IDDR71B", "ODDR71B", "IDDRX1F", "ODDRX1F",
             "IDDRX2F", "ODDRX2F", "TRELLIS_IO", "$_TBUF_", "VHI", "VLO", "$scopeinfo"} \
    | {f"FD1{kind}3{name}" for kind in "PS" for name in ("AX", "AY", "BX", "DX", "IX", "JX")} \
    | {f"{side}FS1P3{name}" for side in "IO" for name in ("BX", "DX", "IX", "JX")}


class SharedError(Exception):
    pass


def read_netlist(path):
    try:
        with open(path) as f:
            modules = json.load(f)["modules"]
        cells = modules[TOP]["cells"]
    except (OSError, ValueError) as e:
        raise SharedError(f"netlist {path} unreadable: {e}")
    except (KeyError, TypeError):
        raise SharedError(f"netlist {path} has no module {TOP}")
    return modules, cells


def check(modules, cells):
    """Registers per stage and engine, and the registers that reach both engines of their stage."""
    kinds = {}
    unknown = collections.Counter()
    for name, cell in cells.items():
        kind = cell["type"]
        if kind in modules:
            kind = modules[kind].get("attributes", {}).get("hdlname", kind)
        if kind not in COMBINATIONAL | ENDPOINTS:
            unknown[kind] += 1
        kinds[name] = kind
    if unknown:
        raise SharedError("cells of unknown type: "
                          + ", ".join(f"{n} {k}" for k, n in sorted(unknown.items())))

    # drivers and inputs
    driver = {}
    inputs = {}
    for name, cell in cells.items():
        directions = cell.get("port_directions", {})
        inputs[name] = []
        for port, bits in cell["connections"].items():
            if port not in directions:
                raise SharedError(f"cell {name} gives no direction for port {port}")
            bits = [b for b in bits if isinstance(b, int)]
            if directions[port] == "output":
                driver.update((b, name) for b in bits)
            else:
                inputs[name] += bits

    # endpoints and registers of each engine
    ends = collections.defaultdict(list)
    registers = {}
    for name in cells:
        match = ENGINE.search(name)
        if match and kinds[name] not in COMBINATIONAL:
            group = (int(match.group(1)), match.group(2))
            ends[group].append(name)
            if kinds[name] == "TRELLIS_FF":
                registers[name] = group
    counts = collections.Counter(registers.values())

    # back from the endpoints of each engine to the registers of its stage
    reach = collections.defaultdict(dict)
    for (stage, engine), names in ends.items():
        seen = set()
        for end in names:
            pending = list(inputs[end])
            while pending:
                source = driver.get(pending.pop())
                if source is None or source in seen:
                    continue
                seen.add(source)
                if kinds[source] in COMBINATIONAL:
                    pending += inputs[source]
                elif source in registers and registers[source][0] == stage:
                    reach[source].setdefault(engine, end)

    shared = {name: (registers[name], engines) for name, engines in reach.items() if len(engines) == 2}
    return counts, shared


def problems_of(counts, shared):
    problems = []
    for stage in STAGES:
        for engine in "ab":
            if counts[(stage, engine)] < MINIMUM:
                problems.append(f"stage_{stage} engine_{engine} has {counts[(stage, engine)]} registers "
                                f"matching the cell names, fewer than {MINIMUM}")
    grouped = collections.defaultdict(list)
    for name, ((stage, engine), engines) in shared.items():
        other = "b" if engine == "a" else "a"
        grouped[(stage, engine, REGISTER.sub("", name))].append(engines[other])
    for (stage, engine, register), examples in sorted(grouped.items()):
        other = "b" if engine == "a" else "a"
        problems.append(f"{register} ({len(examples)} bit{'s' if len(examples) > 1 else ''}) "
                        f"reaches both engines of stage_{stage}, engine_{other} at {min(examples)}")
    return problems


def table(counts, shared):
    per_stage = collections.Counter(group[0] for group, _ in shared.values())
    rows = [["stage", "engine_a", "engine_b", "shared bits"]]
    for stage in sorted({s for s, _ in counts} | set(STAGES)):
        rows.append([str(stage), f"{counts[(stage, 'a')]:,}", f"{counts[(stage, 'b')]:,}",
                     str(per_stage[stage])])
    widths = [max(len(r[i]) for r in rows) for i in range(4)]
    return "\n".join("  ".join(r[i].rjust(widths[i]) for i in range(4)) for r in rows)


def run(path):
    counts, shared = check(*read_netlist(path))
    return table(counts, shared), problems_of(counts, shared), counts, shared


def self_test():
    """Small written netlists that the check must reject, and one that it must pass."""
    def flop(d, q):
        return {"type": "TRELLIS_FF", "port_directions": {"CLK": "input", "DI": "input", "Q": "output"},
                "connections": {"CLK": [2], "DI": [d], "Q": [q]}}

    def lut(a, b, z):
        return {"type": "LUT4", "port_directions": {p: "input" for p in "ABCD"} | {"Z": "output"},
                "connections": {"A": [a], "B": [b], "C": ["0"], "D": ["0"], "Z": [z]}}

    def design(sizes=None, rename=None):
        cells = {}
        bit = iter(range(10, 10 ** 6))
        for stage in STAGES:
            scope = f"core.engines.stage_{stage}"
            decode = next(bit)
            cells[f"{scope}.decode_TRELLIS_FF_Q"] = flop(3, decode)
            for engine in "ab":
                path = f"{scope}.genblk5.radix4.engine_{engine}"
                last = next(bit)
                cells[f"{path}.lane_TRELLIS_FF_Q"] = flop(4, last)
                for i in range((sizes or {}).get((stage, engine), MINIMUM + 10) - 1):
                    mixed, q = next(bit), next(bit)
                    cells[f"{path}.pipe_LUT4_Z_{i}"] = lut(last, decode, mixed)
                    cells[f"{path}.pipe_TRELLIS_FF_Q_{i}"] = flop(mixed, q)
                    last = q
                cells[f"{path}.multiply.multiplier"] = {
                    "type": "MULT18X18D", "port_directions": {"A0": "input", "P0": "output"},
                    "connections": {"A0": [last], "P0": [next(bit)]}}
        if rename:
            cells = {name.replace(*rename): cell for name, cell in cells.items()}
        return {"modules": {TOP: {"cells": cells}}}

    def merged():
        netlist = design()
        cells = netlist["modules"][TOP]["cells"]
        path = "core.engines.stage_3.genblk5.radix4"
        cells[f"{path}.engine_a.c_im_1_TRELLIS_FF_Q_2"] = flop(5, 900001)
        cells[f"{path}.engine_a.sum_LUT4_Z"] = lut(900001, 6, 900002)
        cells[f"{path}.engine_a.sum_TRELLIS_FF_Q"] = flop(900002, 900003)
        cells[f"{path}.engine_b.b1_im_CCU2C_S1"] = {
            "type": "CCU2C", "port_directions": {"A0": "input", "CIN": "input", "S0": "output", "COUT": "output"},
            "connections": {"A0": [900001], "CIN": ["0"], "S0": [900004], "COUT": [900005]}}
        cells[f"{path}.engine_b.multiply_re.multiplier"] = {
            "type": "MULT18X18D", "port_directions": {"B10": "input", "P0": "output"},
            "connections": {"B10": [900004], "P0": [900006]}}
        return netlist

    def odd():
        netlist = design()
        netlist["modules"][TOP]["cells"]["core.engines.stage_1.genblk5.radix4.engine_a.pipe_LUT4_Z_0"]["type"] = "LUT5"
        return netlist

    cases = [
        ("clean, stage decode into both engines", design(), None),
        ("register of engine_a into a multiplier of engine_b", merged(), "reaches both engines of stage_3"),
        ("too few registers in one engine", design(sizes={(6, "b"): MINIMUM - 1}), f"fewer than {MINIMUM}"),
        ("engine instances renamed", design(rename=("engine_", "engine")), f"fewer than {MINIMUM}"),
        ("cell of unknown type", odd(), "unknown type"),
        ("no top module", {"modules": {"engine_pair": {"cells": {}}}}, "no module"),
        ("netlist unreadable", "{\"modules\": ", "unreadable"),
    ]
    failures = 0
    with tempfile.TemporaryDirectory() as directory:
        for number, (name, content, want) in enumerate(cases):
            path = os.path.join(directory, f"case{number}.json")
            with open(path, "w") as f:
                f.write(content if isinstance(content, str) else json.dumps(content))
            try:
                _, problems, _, _ = run(path)
            except SharedError as e:
                problems = [str(e)]
            good = not problems if want is None else bool(problems) and want in problems[0]
            failures += not good
            print(f"{'ok  ' if good else 'FAIL'} {name}: {'rejected' if problems else 'passed'}"
                  + (f" ({problems[0]})" if problems else ""))
    print(f"{len(cases) - failures} passed, {failures} failed")
    return 1 if failures else 0


def main():
    ap = argparse.ArgumentParser()
    ap.add_argument("netlist", nargs="?", default=NETLIST)
    ap.add_argument("--self-test", action="store_true")
    args = ap.parse_args()
    if args.self_test:
        return self_test()
    try:
        text, problems, counts, shared = run(args.netlist)
    except SharedError as e:
        print(f"engine_shared: FAIL: {e}")
        return 1
    print(text)
    for problem in problems:
        print(f"engine_shared: FAIL: {problem}")
    if problems:
        print(f"engine_shared: FAIL, {len(shared)} shared register bits, {len(problems)} problems")
        return 1
    print(f"engine_shared: pass, {sum(counts.values()):,} engine registers checked, "
          f"none reaches both engines of its stage")
    return 0


if __name__ == "__main__":
    sys.exit(main())
