#!/usr/bin/env python3
"""Growth of each budget line over a release baseline, from the hierarchical netlist."""
import argparse
import collections
import json
import os
import sys
import tempfile

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
NETLIST = os.path.join(ROOT, "build", "top", "growth", "meagre_top.json")
BASELINE = os.path.join(ROOT, "flow", "top", "growth_baseline_2.tsv")
TOP = "meagre_top"

# budget lines: instances owned with everything below them ("under"), and instances whose
# own cells only are owned ("only", "" being meagre_top itself); the deepest match wins
LINES = [
    ("Input link receiver, deskew, framing",
     {"under": ["link_rx", "rx_phy", "rx_fifo"]}),
    ("Symbol store and batch packer",
     {"under": ["core.control.ingest", "core.control.walk", "core.control.store",
                "core.control.store_planes", "core.control.packer"]}),
    ("Mixed-radix transform engine (2)",
     {"under": ["core.engines"]}),
    ("Soft demapper and scaler (2)",
     {"under": ["core.results"]}),
    ("Transpose banks and arbiter",
     {"under": ["core.transposer"]}),
    ("Completion tracker, per-user buffers",
     {"under": ["core.control.tables", "core.control.descriptors", "core.control.progress",
                "core.control.readout", "core.control.pack", "core.control.reset_levels",
                "core.control.hold_level"],
      "only": ["core.control"]}),
    ("Output link framer",
     {"under": ["link_tx", "tx_phy", "tx_fifo"]}),
    ("Register port, counters, monitors",
     {"under": ["regs"]}),
    ("Clocking, resets and the time counter",
     {"under": ["clocks", "time_cross", "reset_levels", "core_reset_tx"]}),
    ("Top-level glue",
     {"only": [""]}),
]

# LUT sites per cell: a CCU2C fills both LUTs of a slice, and a TRELLIS_DPR16X4 takes four
# LUTs as storage and blocks the two of the slice that holds its write port
LUT_SITES = {"LUT4": 1, "CCU2C": 2, "TRELLIS_DPR16X4": 6}

# synth_ecp5 maps every register to TRELLIS_FF; the others are the instantiable primitives
FLIP_FLOPS = {"TRELLIS_FF"} | {f"FD1{kind}3{name}" for kind in "PS"
                               for name in ("AX", "AY", "BX", "DX", "IX", "JX")} \
    | {f"{side}FS1P3{name}" for side in "IO" for name in ("BX", "DX", "IX", "JX")}

# cells that take no LUT or register; EBR and multipliers are counted for information
OTHER = {"DP16KD", "PDPW16KD", "MULT18X18D", "ALU54B", "EHXPLLL", "CLKDIVF", "ECLKSYNCB",
         "ECLKBRIDGECS", "DCCA", "DCSC", "DELAYF", "DELAYG", "IDDR71B", "ODDR71B", "IDDRX1F",
         "ODDRX1F", "IDDRX2F", "ODDRX2F", "TRELLIS_IO", "$_TBUF_", "VHI", "VLO"}

FIELDS = ["lut", "ff", "ebr", "mult", "lut_limit", "ff_limit"]

# growth allowed per line: a tenth over release 1.0 (release 2.0), a hundredth over release
# 2.0 for the lines that release 3.0 leaves alone, and no limit where the growth is reported
# with what it buys; a baseline without a rule column is a release-1.0 one. The completion
# tracker joined the changed lines with the pass of stale symbols (design review row 51).
RULES = {"tenth": (11, 10), "hundredth": (101, 100), "reported": None}
CHANGED_IN_3 = {"Input link receiver, deskew, framing", "Output link framer",
                "Register port, counters, monitors", "Clocking, resets and the time counter",
                "Top-level glue", "Completion tracker, per-user buffers"}
RULE_SETS = {"2.0": lambda title: "tenth",
             "3.0": lambda title: "reported" if title in CHANGED_IN_3 else "hundredth"}


class GrowthError(Exception):
    pass


def limit(figure, rule="tenth"):
    if RULES[rule] is None:
        return None
    numerator, denominator = RULES[rule]
    return figure * numerator // denominator


def owner(path):
    best, depth = None, -1
    for title, match in LINES:
        for prefix in match.get("under", []):
            if (path == prefix or path.startswith(prefix + ".")) and len(prefix) > depth:
                best, depth = title, len(prefix)
        for exact in match.get("only", []):
            if path == exact and len(exact) > depth:
                best, depth = title, len(exact)
    return best


def read_netlist(path):
    try:
        with open(path) as f:
            design = json.load(f)
        modules = design["modules"]
        modules[TOP]["cells"]
    except OSError as e:
        raise GrowthError(f"netlist {path} unreadable, flow/top/growth_synth.sh writes it: {e}")
    except ValueError as e:
        raise GrowthError(f"netlist {path} unreadable: {e}")
    except (KeyError, TypeError):
        raise GrowthError(f"netlist {path} has no module {TOP}")
    return modules


def count(modules):
    """Figures per budget line; every cell must have a line and a known type."""
    def logic(name):
        module = modules.get(name)
        return module is not None and "blackbox" not in module.get("attributes", {})

    entries = [(kind, prefix) for _, match in LINES for kind in match for prefix in match[kind]]
    if len(entries) != len(set(entries)):
        raise GrowthError("an instance is named by two budget lines")

    figures = collections.defaultdict(collections.Counter)
    unowned = collections.Counter()
    unknown = collections.Counter()
    pending = [("", TOP)]
    while pending:
        path, module = pending.pop()
        for name, cell in modules[module]["cells"].items():
            kind = cell["type"]
            if logic(kind):
                pending.append((f"{path}.{name}" if path else name, kind))
                continue
            if kind in modules:
                kind = modules[kind].get("attributes", {}).get("hdlname", kind)
            title = owner(path)
            if title is None:
                unowned[path or TOP] += 1
                continue
            if kind in LUT_SITES:
                figures[title]["lut"] += LUT_SITES[kind]
            elif kind in FLIP_FLOPS:
                figures[title]["ff"] += 1
            elif kind not in OTHER:
                unknown[f"{kind} in {path or TOP}"] += 1
            figures[title]["ebr"] += kind in ("DP16KD", "PDPW16KD")
            figures[title]["mult"] += kind == "MULT18X18D"
            figures[title]["cells"] += 1
    problems = [f"{n} cells in {p} belong to no budget line" for p, n in sorted(unowned.items())]
    problems += [f"{n} cells of unknown type {k}" for k, n in sorted(unknown.items())]
    if problems:
        raise GrowthError("\n".join(problems))
    return figures


def read_baseline(path):
    try:
        text = open(path).read().splitlines()
    except OSError as e:
        raise GrowthError(f"baseline unreadable: {e}")
    rows = [line for line in text if line and not line.startswith("#")]
    header = rows[0].split("\t") if rows else []
    if header not in (["line"] + FIELDS, ["line"] + FIELDS + ["rule"]):
        raise GrowthError(f"baseline {path} has no header row 'line\t{chr(9).join(FIELDS)}[\trule]'")
    ruled = header[-1] == "rule"
    baseline = {}
    for row in rows[1:]:
        columns = row.split("\t")
        rule = columns.pop() if ruled and len(columns) == len(header) else "tenth"
        if rule not in RULES:
            raise GrowthError(f"baseline row has an unknown rule: {row!r}")
        try:
            values = dict(zip(FIELDS, [int(c) if c != "-" else None for c in columns[1:]],
                              strict=True))
        except ValueError:
            raise GrowthError(f"baseline row not understood: {row!r}")
        if values["lut"] is None or values["ff"] is None or \
                values["lut_limit"] != limit(values["lut"], rule) or \
                values["ff_limit"] != limit(values["ff"], rule):
            raise GrowthError(f"baseline limits of '{columns[0]}' do not follow its rule {rule}")
        values["rule"] = rule
        baseline[columns[0]] = values
    return baseline


def write_baseline(path, figures, commit, rule_set="3.0"):
    empty = [title for title, _ in LINES if not figures[title]["cells"]]
    if empty:
        raise GrowthError(f"no cells for {', '.join(empty)}, so no baseline is written")
    lines = [f"# generated by 'python3 flow/top/growth.py --write-baseline --commit {commit} "
             f"--rule-set {rule_set} NETLIST' from commit {commit}, NETLIST being what "
             f"flow/top/growth_synth.sh writes in a checkout of that commit; not edited by hand",
             "\t".join(["line"] + FIELDS + ["rule"])]
    for title, _ in LINES:
        f = figures[title]
        rule = RULE_SETS[rule_set](title)
        values = [f["lut"], f["ff"], f["ebr"], f["mult"], limit(f["lut"], rule), limit(f["ff"], rule)]
        lines.append("\t".join([title] + ["-" if v is None else str(v) for v in values] + [rule]))
    open(path, "w").write("\n".join(lines) + "\n")


def compare(figures, baseline):
    """Table rows and the list of failures."""
    present = {title for title, f in figures.items() if f["cells"]}
    problems = [f"'{t}' is in the baseline but has no cells now" for t in baseline if t not in present]
    problems += [f"'{t}' has cells now but no baseline row" for t, _ in LINES
                 if t in present and t not in baseline]
    rows = []
    for title in [t for t, _ in LINES if t in baseline and t in present]:
        base, now = baseline[title], figures[title]
        rule = base["rule"]
        over = [kind for kind in ("lut", "ff")
                if base[kind + "_limit"] is not None and now[kind] > base[kind + "_limit"]]
        problems += [f"'{title}' {kind.upper()} {now[kind]} over its limit {base[kind + '_limit']}"
                     for kind in over]
        growth = f"{100.0 * (now['lut'] - base['lut']) / base['lut']:+.1f} % / " \
                 f"{100.0 * (now['ff'] - base['ff']) / max(base['ff'], 1):+.1f} %"
        verdict = "over " + " and ".join(k.upper() for k in over) if over else \
            ("reported" if rule == "reported" else "ok")
        rows.append([title, base["lut"], now["lut"], base["lut_limit"], base["ff"], now["ff"],
                     base["ff_limit"], now["ebr"], now["mult"], growth, verdict])
    return rows, problems


def table(rows):
    head = ["line", "base LUT", "now LUT", "limit", "base FF", "now FF", "limit", "EBR", "MULT",
            "LUT / FF growth", "verdict"]
    total = ["Total"] + [sum(r[i] for r in rows) if i not in (3, 6) else None
                         for i in range(1, 9)] + ["", ""]
    cells = [head] + [[f"{v:,}" if isinstance(v, int) else ("-" if v is None else v) for v in r]
                      for r in rows + [total]]
    widths = [max(len(c[i]) for c in cells) for i in range(len(head))]
    return "\n".join("  ".join(c[i].ljust(widths[i]) if i in (0, 10) else c[i].rjust(widths[i])
                               for i in range(len(head))).rstrip() for c in cells)


def check(netlist, baseline_path):
    figures = count(read_netlist(netlist))
    rows, problems = compare(figures, read_baseline(baseline_path))
    return table(rows), problems


def self_test():
    """Small written netlists that the check must reject, and two that it must pass."""
    cells = {"link_rx": (100, 50), "core.control.store": (80, 40), "core.engines.stage_1": (300, 200),
             "core.results": (60, 30), "core.transposer": (90, 60), "core.control": (20, 10),
             "link_tx": (70, 40), "regs": (50, 30), "clocks": (10, 8), "": (2, 0)}

    def netlist(directory, name, content):
        modules = {"LUT4": {"attributes": {"blackbox": "1"}, "cells": {}}}
        for path, (luts, ffs) in content.items():
            module = f"m_{path}" if path else TOP
            modules.setdefault(module, {"cells": {}})["cells"].update(
                {f"lut{i}": {"type": "LUT4"} for i in range(luts)})
            modules[module]["cells"].update({f"ff{i}": {"type": "TRELLIS_FF"} for i in range(ffs)})
            parts = path.split(".") if path else []
            for depth in range(len(parts)):
                parent = "m_" + ".".join(parts[:depth]) if depth else TOP
                child = ".".join(parts[:depth + 1])
                modules.setdefault(parent, {"cells": {}})["cells"][parts[depth]] = {"type": f"m_{child}"}
                modules.setdefault(f"m_{child}", {"cells": {}})
        path = os.path.join(directory, name + ".json")
        json.dump({"modules": modules}, open(path, "w"))
        return path

    failures = 0
    with tempfile.TemporaryDirectory() as directory:
        baseline = os.path.join(directory, "baseline.tsv")
        write_baseline(baseline, count(read_netlist(netlist(directory, "base", cells))), "test", "2.0")
        baseline3 = os.path.join(directory, "baseline3.tsv")
        write_baseline(baseline3, count(read_netlist(netlist(directory, "base3", cells))), "test", "3.0")
        ruleless = os.path.join(directory, "ruleless.tsv")
        open(ruleless, "w").write("".join(
            line.rsplit("\t", 1)[0] + "\n" if not line.startswith("#") else line
            for line in open(baseline)))
        odd_rule = os.path.join(directory, "odd_rule.tsv")
        open(odd_rule, "w").write(open(baseline3).read().replace("\thundredth", "\thalf", 1))
        short = os.path.join(directory, "short.tsv")
        open(short, "w").write("".join(line for line in open(baseline) if not line.startswith("Top-level")))
        grown = dict(cells, regs=(56, 30))
        grown_ff = dict(cells, **{"core.control": (20, 12)})
        stray = dict(cells, **{"core.spare": (1, 0)})
        missing = {k: v for k, v in cells.items() if k != "core.transposer"}
        odd = netlist(directory, "odd", cells)
        design = json.load(open(odd))
        design["modules"][TOP]["cells"]["mux"] = {"type": "PFUMX"}
        json.dump(design, open(odd, "w"))
        bad = os.path.join(directory, "bad.json")
        open(bad, "w").write("{\"modules\": ")
        cases = [
            ("clean", netlist(directory, "clean", cells), baseline, True),
            ("a tenth more", netlist(directory, "tenth", dict(cells, regs=(55, 33))), baseline, True),
            ("grown LUTs", netlist(directory, "grown", grown), baseline, False),
            ("grown FFs", netlist(directory, "grown_ff", grown_ff), baseline, False),
            ("cell in no unit", netlist(directory, "stray", stray), baseline, False),
            ("cell of unknown type", odd, baseline, False),
            ("line missing from the count", netlist(directory, "missing", missing), baseline, False),
            ("line missing from the baseline", netlist(directory, "clean2", cells), short, False),
            ("netlist unreadable", bad, baseline, False),
            ("baseline without rules", netlist(directory, "tenth2", dict(cells, regs=(55, 33))),
             ruleless, True),
            ("unknown rule", netlist(directory, "clean3", cells), odd_rule, False),
            ("3.0: unchanged line a hundredth more",
             netlist(directory, "hundredth", dict(cells, **{"core.engines.stage_1": (303, 202)})),
             baseline3, True),
            ("3.0: unchanged line 2 % more",
             netlist(directory, "two", dict(cells, **{"core.engines.stage_1": (306, 200)})),
             baseline3, False),
            ("3.0: changed line grown by half", netlist(directory, "half", dict(cells, regs=(75, 45))),
             baseline3, True),
            ("netlist missing", os.path.join(directory, "none.json"), baseline, False),
        ]
        for name, path, base, want in cases:
            try:
                _, problems = check(path, base)
            except GrowthError as e:
                problems = [str(e)]
            passed = not problems
            failures += passed != want
            result = "ok  " if passed == want else "FAIL"
            print(f"{result} {name}: {'passed' if passed else 'rejected'}"
                  + (f" ({problems[0].splitlines()[0]})" if problems else ""))
    print(f"{len(cases) - failures} passed, {failures} failed")
    return 1 if failures else 0


def main():
    ap = argparse.ArgumentParser()
    ap.add_argument("netlist", nargs="?", default=NETLIST)
    ap.add_argument("--baseline", default=BASELINE)
    ap.add_argument("--write-baseline", action="store_true")
    ap.add_argument("--commit", help="commit the netlist was synthesized from, for the baseline")
    ap.add_argument("--rule-set", choices=sorted(RULE_SETS), default="3.0",
                    help="growth rule of each line in a written baseline")
    ap.add_argument("--self-test", action="store_true")
    args = ap.parse_args()
    if args.self_test:
        return self_test()
    try:
        if args.write_baseline:
            if not args.commit:
                ap.error("--write-baseline needs --commit")
            write_baseline(args.baseline, count(read_netlist(args.netlist)), args.commit,
                           args.rule_set)
            print(f"growth: baseline written to {args.baseline}")
        text, problems = check(args.netlist, args.baseline)
    except GrowthError as e:
        print(f"growth: FAIL: {e}".replace("\n", "\ngrowth: FAIL: "))
        return 1
    print(text)
    for problem in problems:
        print(f"growth: FAIL: {problem}")
    if problems:
        print(f"growth: FAIL, {len(problems)} problem{'s' if len(problems) > 1 else ''}")
        return 1
    print(f"growth: pass against {os.path.relpath(args.baseline, ROOT)}, every line within its "
          f"rule in LUTs and in registers")
    return 0


if __name__ == "__main__":
    sys.exit(main())
