#!/usr/bin/env python3
"""Line coverage of the RTL from a Verilator lcov file: per file, total, uncovered ranges."""
import argparse
import collections
import pathlib
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
TARGET = 90.0


def read_info(path):
    counts = collections.defaultdict(dict)
    current = None
    try:
        lines = pathlib.Path(path).read_text().splitlines()
    except OSError as error:
        sys.exit(f"FAIL coverage report: {error}")
    for line in lines:
        if line.startswith("SF:"):
            current = line[3:]
        elif line.startswith("DA:"):
            if current is None:
                sys.exit(f"FAIL coverage report: DA line outside a file record in {path}")
            number, count = line[3:].split(",")[:2]
            counts[current][int(number)] = max(counts[current].get(int(number), 0), int(count))
        elif line == "end_of_record":
            current = None
    return counts


def relative(name):
    path = pathlib.Path(name)
    if path.is_absolute():
        try:
            return str(path.relative_to(ROOT))
        except ValueError:
            return name
    return name


def ranges(numbers):
    numbers = sorted(numbers)
    start = previous = numbers[0]
    for number in numbers[1:]:
        if number != previous + 1:
            yield start, previous
            start = number
        previous = number
    yield start, previous


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("info", help="lcov file written by verilator_coverage --write-info")
    parser.add_argument("--out", help="file that receives the full report")
    parser.add_argument("--summary-only", action="store_true")
    args = parser.parse_args()

    counts = {relative(name): lines for name, lines in read_info(args.info).items()}
    files = sorted(name for name in counts if name.startswith("rtl/"))
    if not files:
        sys.exit("FAIL coverage report: no RTL file in the coverage data")
    rtl = sorted(str(p.relative_to(ROOT)) for p in (ROOT / "rtl").rglob("*.v"))
    missing = [name for name in rtl if name not in counts]

    report = ["file                                      lines  covered  percent"]
    covered_total = lines_total = 0
    for name in files:
        lines = counts[name]
        covered = sum(1 for count in lines.values() if count > 0)
        covered_total += covered
        lines_total += len(lines)
        report.append(f"{name:<40} {len(lines):>6} {covered:>8} {100.0 * covered / len(lines):>7.1f}")
    percent = 100.0 * covered_total / lines_total
    summary = f"RTL line coverage {percent:.1f} % ({covered_total} of {lines_total} lines) against {TARGET:.0f} %"
    report.append(f"{'total':<40} {lines_total:>6} {covered_total:>8} {percent:>7.1f}")
    for name in missing:
        report.append(f"{name}: no line coverage points")

    report.append("")
    report.append("uncovered lines")
    for name in files:
        uncovered = [number for number, count in counts[name].items() if count == 0]
        if not uncovered:
            continue
        source = (ROOT / name).read_text().splitlines() if (ROOT / name).exists() else []
        for first, last in ranges(uncovered):
            text = source[first - 1].strip() if first <= len(source) else ""
            points = sum(1 for n in uncovered if first <= n <= last)
            span = f"{first}" if first == last else f"{first}-{last}"
            report.append(f"{name}:{span} ({points} lines) {text}")

    if args.out:
        pathlib.Path(args.out).write_text("\n".join(report) + "\n")
    if not args.summary_only:
        print("\n".join(report[:len(files) + 2 + len(missing)]))
    print(summary)
    return 0 if percent >= TARGET else 1


if __name__ == "__main__":
    sys.exit(main())
