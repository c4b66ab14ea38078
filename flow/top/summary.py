#!/usr/bin/env python3
"""Report excerpt of a nextpnr-ecp5 run: utilization, Fmax per clock, cross-domain paths."""
import argparse
import json
import re
import sys

ESTIMATE = {"TRELLIS_COMB": 45000, "DP16KD": 112, "MULT18X18D": 80}

# the design's clocks at their specified frequencies, in MHz
CLOCKS = {"core_clk": 90.0, "rx_clk": 80.0, "tx_clk": 80.0, "ctrl_clk": 50.0, "spi_sck": 25.0}

# nextpnr derives a generated clock's target through its dividers, with rounding
# (80.01 MHz for rx_clk and tx_clk)
TOLERANCE_MHZ = 0.1


def main():
    ap = argparse.ArgumentParser()
    ap.add_argument("--log", required=True)
    ap.add_argument("--report", required=True)
    ap.add_argument("--out", required=True)
    args = ap.parse_args()
    try:
        report = json.load(open(args.report))
    except (OSError, ValueError) as e:
        sys.exit(f"summary: no usable report: {e}")
    for key in ("utilization", "fmax"):
        if key not in report:
            sys.exit(f"summary: report has no '{key}' section")
    hold = hold_result(args.log)
    lines = ["| Resource | Used | Available | Estimate |", "|---|---|---|---|"]
    for kind, use in sorted(report["utilization"].items()):
        if use["used"]:
            lines.append(f"| {kind} | {use['used']} | {use['available']} | {ESTIMATE.get(kind, '')} |")
    problems = clock_problems(report["fmax"])
    lines += ["", "| Clock | Achieved MHz | Target MHz | Specified MHz | Met |", "|---|---|---|---|---|"]
    failed = []
    for clock, f in sorted(report["fmax"].items()):
        met = f["achieved"] >= f["constraint"]
        if not met:
            failed.append(f"{clock} at {f['achieved']:.2f} MHz, target {f['constraint']:.2f} MHz")
        specified = CLOCKS.get(base_name(clock), "")
        lines.append(f"| {clock} | {f['achieved']:.1f} | {f['constraint']:.1f} | {specified} | "
                     f"{'yes' if met else 'no'} |")
    lines += ["", "| From | To | Delay ns |", "|---|---|---|"]
    crossings = 0
    for path in report.get("critical_paths", []):
        if path.get("from") != path.get("to"):
            crossings += 1
            delay = sum(step.get("delay", 0.0) for step in path.get("path", []))
            lines.append(f"| {path.get('from')} | {path.get('to')} | {delay:.2f} |")
    if not crossings:
        lines.append("| (none reported) | | |")
    lines += ["", f"Hold: {hold} violations after routing"]
    open(args.out, "w").write("\n".join(lines) + "\n")
    print("\n".join(lines))
    for problem in problems:
        print(f"summary: clock check failed: {problem}")
    for slow in failed:
        print(f"summary: timing failed: {slow}")
    print(f"summary: {len(report['fmax'])} clocks, "
          f"{'as specified' if not problems else f'{len(problems)} differing from the specification'}, "
          f"{len(failed)} below target, {hold} hold violations, {crossings} cross-domain paths")
    if problems or failed or hold:
        sys.exit(1)


def base_name(clock):
    """Net name of a clock without nextpnr's global-buffer and I/O decorations."""
    name = clock[len("$glbnet$"):] if clock.startswith("$glbnet$") else clock
    return name.split("$")[0]


def clock_problems(fmax):
    problems = []
    seen = {}
    for clock, f in sorted(fmax.items()):
        name = base_name(clock)
        if name not in CLOCKS:
            problems.append(f"{clock} is not a clock of the design")
            continue
        if name in seen:
            problems.append(f"{clock} and {seen[name]} are both reported as {name}")
            continue
        seen[name] = clock
        if abs(f["constraint"] - CLOCKS[name]) > TOLERANCE_MHZ:
            problems.append(f"{clock} has a target of {f['constraint']:.2f} MHz, specified "
                            f"{CLOCKS[name]:.2f} MHz within {TOLERANCE_MHZ} MHz")
    for name in sorted(set(CLOCKS) - set(seen)):
        problems.append(f"{name} is missing from the report")
    return problems


def hold_result(path):
    """Hold violations of the report that follows routing.

    nextpnr-ecp5 prints a count of hold and min-time violations only when there are
    some, so a log without one passes only if its timing report after routing is there.
    """
    try:
        text = open(path).read().splitlines()
    except OSError as e:
        sys.exit(f"summary: no log: {e}")
    routed = [i for i, line in enumerate(text) if "Routing complete" in line]
    if not routed:
        sys.exit("summary: the log has no 'Routing complete' line")
    after = text[routed[-1]:]
    if not any("Max frequency for clock" in line for line in after):
        sys.exit("summary: the log has no timing report after routing")
    if not any("Program finished normally" in line or "ERROR: Max frequency" in line for line in after):
        sys.exit("summary: the log ends before its timing report is complete")
    violations = 0
    for line in after:
        m = re.search(r"(\d+) Hold/min time violations", line)
        if m:
            violations += int(m.group(1))
        elif "Hold/min time violation" in line and violations == 0:
            violations = 1
    return violations


if __name__ == "__main__":
    main()
