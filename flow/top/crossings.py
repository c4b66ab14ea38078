#!/usr/bin/env python3
"""Checks every clock crossing of a routed design against the crossing list of the
specification (doc/spec/crossings.rst)."""
import argparse
import collections
import fnmatch
import io
import json
import pathlib
import re
import sys

import docutils.core
import docutils.nodes

ROOT = pathlib.Path(__file__).resolve().parents[2]
LIST = ROOT / "doc" / "spec" / "crossings.rst"
LIST_TITLE = "Crossing list"
CASES = ROOT / "tests" / "cases" / "crossings"

CLOCK_DOMAINS = [("spi_sck", "spi"), ("core_clk", "core"), ("ctrl_clk", "ctrl"),
                 ("rx_clk", "rx"), ("tx_clk", "tx")]
ASYNC_DOMAINS = ("pin", "lock", "gearing")


class CheckError(Exception):
    pass


# crossing list

def cell_text(entry):
    return " ".join(entry.astext().split())


def read_list(path):
    try:
        text = pathlib.Path(path).read_text()
    except OSError as error:
        raise CheckError(f"cannot read the crossing list: {error}")
    tree = docutils.core.publish_doctree(text, settings_overrides={"report_level": 5})
    tables = [t for t in tree.findall(docutils.nodes.table)
              if t.children and isinstance(t.children[0], docutils.nodes.title)
              and t.children[0].astext().strip() == LIST_TITLE]
    if len(tables) != 1:
        raise CheckError(f"{path}: expected one table titled '{LIST_TITLE}', found {len(tables)}")
    rows = [[cell_text(entry) for entry in row.findall(docutils.nodes.entry)]
            for row in tables[0].findall(docutils.nodes.row)]
    header, body = rows[0], rows[1:]
    wanted = ["Crossing", "From", "To", "First register", "Launched by", "Synchronizer",
              "Stages", "Bound", "Reason"]
    if header != wanted:
        raise CheckError(f"{path}: the crossing list has columns {header}, expected {wanted}")
    crossings = []
    for number, row in enumerate(body, 1):
        name, origin, target, capture, launch, kind, stages, bound, reason = row
        match = re.fullmatch(r"([0-9.]+) ns( skew)?|not timed", bound)
        if not match:
            raise CheckError(f"{path}: row {number} ({name}): bound '{bound}' is not 'N ns', 'N ns skew' "
                             "or 'not timed'")
        sources = [s.strip() for s in origin.split(",")]
        for domain in sources + [target]:
            if domain not in [d for _, d in CLOCK_DOMAINS] + list(ASYNC_DOMAINS):
                raise CheckError(f"{path}: row {number} ({name}): unknown domain '{domain}'")
        if not reason:
            raise CheckError(f"{path}: row {number} ({name}): no reason given")
        crossings.append({
            "name": name, "from": sources, "to": target,
            "capture": [p.strip() for p in capture.split(",")],
            "launch": [p.strip() for p in launch.split(",")],
            "kind": kind, "stages": stages,
            "bound": float(match.group(1)) if match.group(1) else None,
            "skew": bool(match.group(2)), "reason": reason})
    return crossings


def matches(patterns, name, source):
    for pattern in patterns:
        if pattern == "any":
            return True
        if pattern.startswith("src "):
            if source and fnmatch.fnmatchcase(source, pattern[4:]):
                return True
        elif fnmatch.fnmatchcase(name, pattern):
            return True
    return False


# routed netlist

def clock_domain(net_name):
    for key, domain in CLOCK_DOMAINS:
        if key in net_name:
            return domain
    return "clock " + net_name


class Netlist:
    def __init__(self, path):
        try:
            design = json.loads(pathlib.Path(path).read_text())
            self.cells = list(design["modules"].values())[0]["cells"]
            netnames = list(design["modules"].values())[0]["netnames"]
        except (OSError, ValueError, KeyError, IndexError) as error:
            raise CheckError(f"cannot read the routed netlist {path}: {error}")
        self.names = {}
        for name, net in netnames.items():
            for bit in net["bits"]:
                if isinstance(bit, int) and (bit not in self.names or name.startswith("$glbnet$")):
                    self.names[bit] = name
        self.driver = {}
        self.arcs = {}
        self.starts = {}
        self.ends = {}
        for name, cell in self.cells.items():
            self.classify(name, cell)
        self.domains = {}

    def bit(self, cell, port):
        bits = cell["connections"].get(port, [])
        return bits[0] if bits and isinstance(bits[0], int) else None

    def clock(self, cell, port):
        bit = self.bit(cell, port)
        return None if bit is None else clock_domain(self.names.get(bit, str(bit)))

    def classify(self, name, cell):
        kind = cell["type"]
        directions = cell["port_directions"]
        connected = [p for p, bits in cell["connections"].items()
                     if bits and isinstance(bits[0], int)]
        inputs = [p for p in connected if directions[p] == "input"]
        outputs = [p for p in connected if directions[p] == "output"]
        for port in outputs:
            self.driver[cell["connections"][port][0]] = (name, port)
        starts = {}
        ends = {}
        arcs = []
        if kind == "TRELLIS_FF":
            domain = self.clock(cell, "CLK")
            starts = {p: domain for p in outputs}
            ends = {p: domain for p in inputs if p != "CLK"}
        elif kind == "TRELLIS_COMB":
            data = [p for p in inputs if p not in ("WCK", "WRE", "WD", "WAD0", "WAD1", "WAD2", "WAD3")]
            arcs = [(i, o) for i in data for o in outputs]
            if cell["parameters"].get("MODE") == "DPRAM":
                domain = self.clock(cell, "WCK")
                starts = {p: domain for p in outputs if p in ("F", "OFX")}
                ends = {p: domain for p in inputs if p in ("WRE", "WD", "WAD0", "WAD1", "WAD2", "WAD3")}
        elif kind == "TRELLIS_RAMW":
            arcs = [(i, o) for i in inputs for o in outputs]
        elif kind == "DP16KD":
            # at 36 bits, port A writes through DIA and DIB and port B reads through DOA and DOB
            write_wide = int(str(cell["parameters"].get("DATA_WIDTH_A", "0")), 2) == 36
            read_wide = int(str(cell["parameters"].get("DATA_WIDTH_B", "0")), 2) == 36
            for side in "AB":
                domain = self.clock(cell, "CLK" + side)
                controls = ("CE" + side, "OCE" + side, "WE" + side, "RST" + side)
                ends.update({p: domain for p in inputs
                             if p in controls or re.fullmatch(rf"(AD|CS){side}\d+", p)})
                write_side = "A" if write_wide else side
                read_side = "B" if read_wide else side
                ends.update({p: self.clock(cell, "CLK" + write_side) for p in inputs
                             if re.fullmatch(rf"DI{side}\d+", p)})
                starts.update({p: self.clock(cell, "CLK" + read_side) for p in outputs
                               if p.startswith("DO" + side)})
        elif kind in ("MULT18X18D", "ALU54B"):
            clocks = [self.clock(cell, p) for p in ("CLK0", "CLK1", "CLK2", "CLK3") if p in inputs]
            if len(set(clocks)) > 1:
                raise CheckError(f"{name}: {kind} on more than one clock")
            domain = clocks[0] if clocks else None
            arcs = [(i, o) for i in inputs if not i.startswith("CLK") for o in outputs]
            if domain:
                starts = {p: domain for p in outputs}
                ends = {p: domain for p in inputs if not p.startswith("CLK")}
        elif kind in ("IOLOGIC", "SIOLOGIC"):
            domain = self.clock(cell, "CLK")
            pad = {"PADDI", "DI", "INDD", "IOLDO", "IOLTO", "IOLDOI", "IOLDOD"}
            starts = {p: domain for p in outputs if p not in pad}
            ends = {p: domain for p in inputs if p not in pad | {"CLK", "ECLK"}}

            # a plain input or output register of the cell ends or starts its pin path
            parameters = cell["parameters"]
            if parameters.get("FF.INREGMODE") == "FF" and "PADDI" in inputs:
                ends["PADDI"] = domain
            if parameters.get("OUTREG.OUTREGMODE") == "FF" and "IOLDO" in outputs:
                starts["IOLDO"] = domain
        elif kind == "TRELLIS_IO":
            pin = name.split("$")[0]
            starts = {p: "pin " + pin for p in outputs}
            ends = {p: "pin " + pin for p in inputs if p in ("I", "T", "IOLDO")}
        elif kind == "EHXPLLL":
            starts = {"LOCK": "lock " + name} if "LOCK" in outputs else {}
            ends = {p: "lock " + name for p in inputs if p not in ("CLKI", "CLKFB")}
        elif kind in ("ECLKSYNCB", "CLKDIVF"):
            ends = {p: "gearing " + name for p in inputs if p not in ("ECLKI", "CLKI")}
        elif kind in ("DCCA", "TRELLIS_ECLKBUF", "DCSC"):
            ends = {p: "gearing " + name for p in inputs if p == "CE"}
        else:
            raise CheckError(f"{name}: cell type {kind} is not known to the crossing check")
        self.arcs[name] = arcs
        self.starts[name] = starts
        self.ends[name] = ends

    def upstream(self, bit):
        cell_name, port = self.driver[bit]
        connections = self.cells[cell_name]["connections"]
        return [connections[into][0] for into, out in self.arcs[cell_name] if out == port]

    def launch(self, bit):
        """Launch domains of a net bit, through combinational cells."""
        if bit in self.domains:
            return self.domains[bit]
        active = set()
        stack = [(bit, False)]
        while stack:
            current, expanded = stack.pop()
            if current in self.domains:
                continue
            if current not in self.driver:
                self.domains[current] = frozenset()
                continue
            if expanded:
                cell_name, port = self.driver[current]
                found = set()
                if port in self.starts[cell_name]:
                    found.add(self.starts[cell_name][port])
                for upstream in self.upstream(current):
                    found |= self.domains[upstream]
                self.domains[current] = frozenset(found)
                active.discard(current)
                continue
            if current in active:
                raise CheckError(f"combinational loop through {self.driver[current][0]}")
            active.add(current)
            stack.append((current, True))
            for upstream in self.upstream(current):
                if upstream in active:
                    raise CheckError(f"combinational loop through {self.driver[upstream][0]}")
                if upstream not in self.domains:
                    stack.append((upstream, False))
        return self.domains[bit]

    def start_cells(self, bit, domain):
        """Cells that launch domain into bit."""
        found = set()
        seen = set()
        stack = [bit]
        while stack:
            current = stack.pop()
            if current in seen or domain not in self.launch(current):
                continue
            seen.add(current)
            cell_name, port = self.driver[current]
            if self.starts[cell_name].get(port) == domain:
                found.add(cell_name)
            stack.extend(self.upstream(current))
        return found

    def source(self, cell_name):
        source = self.cells[cell_name]["attributes"].get("src", "")
        return source.split("|")[0].split(":")[0]

    def display(self, cell_name):
        cell = self.cells[cell_name]
        if cell["type"] == "TRELLIS_IO":
            return cell_name.split("$")[0]
        return cell_name


def base(domain):
    return domain.split(" ")[0] if domain.split(" ")[0] in ASYNC_DOMAINS else domain


# routed report

def event_domain(event):
    if event == "<async>":
        return "async"
    return clock_domain(event.split(" ", 1)[1])


def read_report(path):
    try:
        report = json.loads(pathlib.Path(path).read_text())
    except (OSError, ValueError) as error:
        raise CheckError(f"cannot read the report {path}: {error}")
    if not report.get("detailed_net_timings"):
        raise CheckError(f"{path} has no detailed_net_timings; nextpnr needs --detailed-timing-report")
    arrivals = collections.defaultdict(list)
    for net in report["detailed_net_timings"]:
        for end in net["endpoints"]:
            arrivals[(end["cell"], end["port"])].append((end["delay"], event_domain(end["event"])))
    worst = []
    for path_report in report.get("critical_paths", []):
        start, end = event_domain(path_report["from"]), event_domain(path_report["to"])
        if start == end and start != "async":
            continue
        last = path_report["path"][-1]["to"] if path_report["path"] else None
        worst.append((start, end, last))
    return arrivals, worst


# check

def check_folder(folder, crossings, out, show_unused=True):
    folder = pathlib.Path(folder)
    netlist = Netlist(folder / "routed.json")
    arrivals, worst = read_report(folder / "report.json")

    # every endpoint reached from another domain, with the cells that launch it
    paths = []
    for cell_name, ends in netlist.ends.items():
        cell = netlist.cells[cell_name]
        for port, capture in ends.items():
            bit = netlist.bit(cell, port)
            if bit is None or capture is None:
                continue
            foreign = [d for d in netlist.launch(bit) if d is not None and d != capture]
            if not foreign:
                continue
            timing = arrivals.get((cell_name, port), [])
            report_capture = {d for _, d in timing}
            expected = "async" if base(capture) in ASYNC_DOMAINS else capture
            if timing and report_capture != {expected}:
                raise CheckError(f"{folder}: {cell_name}.{port} is captured by {capture} here and by "
                                 f"{sorted(report_capture)} in the report")
            latest = max(delay[1] for delay, _ in timing) if timing else None
            earliest = min(delay[0] for delay, _ in timing) if timing else None
            for domain in foreign:
                for start in sorted(netlist.start_cells(bit, domain)):
                    paths.append({"start": start, "from": domain, "end": cell_name, "port": port,
                                  "to": capture, "latest": latest, "earliest": earliest,
                                  "shared": len(timing) > 1})

    # nextpnr's own worst path of each pair must be among them
    pairs = {(base(p["from"]) if base(p["from"]) in ASYNC_DOMAINS else p["from"],
              p["end"], p["port"]) for p in paths}
    for start, end, last in worst:
        if last is None:
            continue
        known = any(k[1] == last["cell"] and k[2] == last["port"] for k in pairs)
        if not known:
            raise CheckError(f"{folder}: nextpnr reports a {start} to {end} path ending at "
                             f"{last['cell']}.{last['port']} that the check did not find")

    # name every path, then apply the bounds
    failures = []
    used = collections.defaultdict(list)
    for path in paths:
        start_name = netlist.display(path["start"])
        end_name = netlist.display(path["end"])
        rows = [c for c in crossings
                if base(path["from"]) in c["from"] and base(path["to"]) == c["to"]
                and matches(c["capture"], end_name, netlist.source(path["end"]))
                and matches(c["launch"], start_name, netlist.source(path["start"]))]
        figure = "not timed" if path["latest"] is None else f"{path['latest']:.2f} ns"
        if not rows:
            failures.append(f"unlisted crossing {path['from']} -> {path['to']}: {start_name} -> "
                            f"{end_name}.{path['port']} ({figure})")
            continue
        for row in rows:
            if path["latest"] is None and row["bound"] is not None:
                failures.append(f"{row['name']}: no routed arrival for {start_name} -> {end_name}.{path['port']}")
            used[row["name"]].append(path)

    print(f"{folder}:", file=out)
    print(f"  {'crossing':<44} {'paths':>5} {'worst ns':>8} {'bound ns':>8}  result", file=out)
    for row in crossings:
        found = used.get(row["name"], [])
        bound = "-" if row["bound"] is None else f"{row['bound']:.1f}"
        if not found:
            if show_unused:
                print(f"  {row['name']:<44} {0:>5} {'-':>8} {bound:>8}  not in this design", file=out)
            continue
        ends = {(p["end"], p["port"]) for p in found}
        timed = [p for p in found if p["latest"] is not None]
        if row["bound"] is None or not timed:
            print(f"  {row['name']:<44} {len(ends):>5} {'-':>8} {bound:>8}  not timed", file=out)
            continue
        found = timed
        if row["skew"]:
            figure = max(p["latest"] for p in found) - min(p["earliest"] for p in found)
        else:
            figure = max(p["latest"] for p in found)
        result = "ok" if figure <= row["bound"] else "FAIL"
        label = "skew" if row["skew"] else ""
        print(f"  {row['name']:<44} {len(ends):>5} {figure:>8.2f} {row['bound']:>8.1f}  {result} {label}".rstrip(),
              file=out)
        if result == "FAIL":
            worst_path = max(found, key=lambda p: p["latest"])
            failures.append(f"{row['name']}: {figure:.2f} ns{' skew' if row['skew'] else ''} above {row['bound']:.1f} ns "
                            f"({netlist.display(worst_path['start'])} -> {worst_path['end']}.{worst_path['port']})")
    shared = sum(1 for p in paths if p["shared"])
    print(f"  {len(paths)} launch-capture pairs, {len(failures)} failures; {shared} pairs share an "
          f"endpoint with another launch clock and take its worst arrival", file=out)
    for failure in failures:
        print(f"  FAIL {failure}", file=out)
    return failures


def run_case(name, crossings):
    out = io.StringIO()
    failures = check_folder(CASES / name, crossings, out, False)
    sys.stdout.write(out.getvalue())
    paths = {}
    for row in ("SPI data in", "SPI data out"):
        match = re.search(rf"^  {re.escape(row)} +(\d+) ", out.getvalue(), re.MULTILINE)
        paths[row] = int(match.group(1)) if match else 0
    return failures, paths


def self_test(crossings):
    good, _ = run_case("good", crossings)
    unlisted, _ = run_case("unlisted", crossings)
    over, _ = run_case("over_bound", crossings)
    registered, registered_paths = run_case("io_registers", crossings)
    bypassed, bypassed_paths = run_case("io_bypassed", crossings)
    problems = []
    if good:
        problems.append("the clean input fails")
    if not any(f.startswith("unlisted crossing") for f in unlisted):
        problems.append("the unlisted crossing is not found")
    if not any("skew above" in f for f in over):
        problems.append("the Gray skew above its bound is not found")
    if not any("ns above" in f for f in over):
        problems.append("the delay above its bound is not found")

    # SPI pins registered in their I/O cells, and the same cells with the registers unused
    if registered:
        problems.append("the input with SPI pins registered in their I/O cells fails")
    for row, count in registered_paths.items():
        if count != 1:
            problems.append(f"'{row}' holds {count} paths of the registered I/O cells, expected 1")
    if not any(f.startswith("unlisted crossing pin spi_mosi -> spi") for f in bypassed):
        problems.append("spi_mosi into a fabric register is not found")
    if not any(f.startswith("unlisted crossing spi -> pin spi_miso") for f in bypassed):
        problems.append("spi_miso from a fabric register is not found")
    for row, count in bypassed_paths.items():
        if count:
            problems.append(f"'{row}' takes {count} paths of I/O cells whose registers are unused")
    for problem in problems:
        print(f"FAIL self-test: {problem}")
    print(f"self-test: {'passed' if not problems else 'failed'}")
    return 1 if problems else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folders", nargs="*", help="place-and-route folders with routed.json and report.json")
    parser.add_argument("--list", default=str(LIST), help="crossing list (reStructuredText)")
    parser.add_argument("--self-test", action="store_true", help="run on the inputs in tests/cases/crossings")
    args = parser.parse_args()
    try:
        crossings = read_list(args.list)
        if args.self_test:
            return self_test(crossings)
        if not args.folders:
            parser.error("no place-and-route folder given")
        failed = 0
        for folder in args.folders:
            failed += bool(check_folder(folder, crossings, sys.stdout))
    except CheckError as error:
        print(f"FAIL crossings: {error}")
        return 1
    print(f"crossings: {len(args.folders) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
