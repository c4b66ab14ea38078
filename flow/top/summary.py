#!/usr/bin/env python3
"""Report excerpt of a nextpnr-ecp5 run: utilization, Fmax per clock, cross-domain paths."""
import argparse
import json
import re
import sys

ESTIMATE = {"TRELLIS_COMB": 45000, "DP16KD": 112, "MULT18X18D": 80}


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
    lines += ["", "| Clock | Achieved MHz | Target MHz | Met |", "|---|---|---|---|"]
    failed = 0
    for clock, f in sorted(report["fmax"].items()):
        met = f["achieved"] >= f["constraint"]
        failed += not met
        lines.append(f"| {clock} | {f['achieved']:.1f} | {f['constraint']:.1f} | {'yes' if met else 'no'} |")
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
    print(f"summary: {len(report['fmax'])} clocks, {failed} below target, {hold} hold violations, "
          f"{crossings} cross-domain paths")
    if failed or hold:
        sys.exit(1)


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
