#!/usr/bin/env python3
"""Doctored copies of a tb_core log, each with one fault that check_core.py must report."""
import argparse
import pathlib
import shutil
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

import check_core  # noqa: E402


def entry_of(line):
    return int(line.split()[-1], 16)


def with_entry(line, entry):
    parts = line.split()
    parts[-1] = f"{entry:021x}"
    return " ".join(parts)


def is_count(line, tag):
    if line.split()[0] != tag:
        return False
    entry = entry_of(line)
    return entry >> 80 == check_core.SYMBOL_START and entry >> 34 & 1


def first(lines, test):
    for k, line in enumerate(lines):
        if test(line.split()):
            return k
    raise LookupError("no line to plant the fault in")


def flip_take(lines, passed):
    k = first(lines, lambda p: p[0] == "T" and p[3] == ("1" if passed else "0"))
    parts = lines[k].split()
    lines[k] = f"T {parts[1]} {parts[2]} {'0' if passed else '1'}"


def insert_in_pass(lines, make):
    k = first(lines, lambda p: p[0] == "T" and p[3] == "1")
    _, cycle, d, _ = lines[k].split()
    lines.insert(k + 1, make(int(cycle) + 1, int(d)))


def drop_finish(lines):
    k = first(lines, lambda p: p[0] == "T" and p[3] == "1")
    d = lines[k].split()[2]
    del lines[k + 1 + first(lines[k + 1:], lambda p: p[0] == "F" and p[2] == d)]


def move_command(lines, cycle, to):
    """Moves the SYMBOL_START command of a clock, with its take, to another clock."""
    for k, line in enumerate(lines):
        parts = line.split()
        if parts[0] in ("S", "T") and parts[1] == str(cycle):
            parts[1] = str(to)
            lines[k] = " ".join(parts)


def command_in_reset(lines):
    # the first SYMBOL_START command after a tx reset, moved back to the clock of its release
    k = first(lines, lambda p: p[0] == "X" and p[2:] == ["tx", "off"])
    release = int(lines[k].split()[1])
    command = lines[k + first(lines[k:], lambda p: p[0] == "S")].split()
    move_command(lines, int(command[1]), release)


def command_under_hold(lines):
    # a SYMBOL_START command that waited for its window to close under start_hold, moved back
    # into the open window
    closes = {(int(p[1]), p[2]) for p in (line.split() for line in lines) if p[0] == "K"}
    k = first(lines, lambda p: p[0] == "S" and (int(p[1]) - 2, p[2]) in closes)
    cycle = int(lines[k].split()[1])
    move_command(lines, cycle, cycle - 3)


def count_in_reset(lines):
    # the first count after a fall of the synchronized tx reset level, moved back to the last
    # clock in which the level is high
    log = check_core.Log(pathlib.Path("tb.log"), lines)
    levels = check_core.Levels(log)
    for k, line in enumerate(lines):
        parts = line.split()
        if parts[0] == "N":
            fall = levels.last_fall(int(parts[1]))
            if fall is not None:
                lines[k] = f"N {fall - 1}"
                return
    raise LookupError("no count after a tx reset")


def pass_at_end(lines):
    # a take that passes over the last symbol opened, after every count
    k = first(lines, lambda p: p[0] == "C")
    opened = [line.split() for line in lines if line.startswith("O ")]
    done = int(next(line for line in lines if line.startswith("D ")).split()[1])
    lines[k:k] = [f"T {done - 20} {opened[-1][4]} 1", f"F {done - 10} {opened[-1][4]}"]


def change_entry(lines, tag, change, test):
    k = first(lines, lambda p: p[0] == tag and test(" ".join(p)))
    lines[k] = with_entry(lines[k], change(entry_of(lines[k])))


def drop_after_count(lines):
    k = first(lines, lambda p: is_count(" ".join(p), "W"))
    del lines[k + 1 + first(lines[k + 1:], lambda p: p[0] == "W")]


def drop_count_written(lines):
    k = first(lines, lambda p: is_count(" ".join(p), "W"))
    after = k + 1 + first(lines[k + 1:], lambda p: p[0] == "W")
    del lines[after]
    del lines[k]


def give_way_without_passes(lines):
    # the first SYMBOL_START command of a run without a tx reset, given up just before it
    k = first(lines, lambda p: p[0] == "S")
    _, cycle, d = lines[k].split()
    lines.insert(k, f"B {int(cycle) - 1} {d}")


def plain_start(line):
    return entry_of(line) >> 80 == check_core.SYMBOL_START and not entry_of(line) >> 33 & 3


# name: (source run, fault, messages that the check must print)
PLANTS = {
    "pass_not_stale": ("short_tx_reset", lambda lines: flip_take(lines, False),
                       ["passed over, but it is not stale at its take",
                        "without a take that writes it in full"]),
    "written_stale": ("short_tx_reset", lambda lines: flip_take(lines, True),
                      ["written in full, but it is stale at its take",
                       "taken to be written in full without a SYMBOL_START command"]),
    "never_taken": ("short_tx_reset",
                    lambda lines: lines.pop(first(lines, lambda p: p[0] == "T" and p[3] == "1")),
                    ["is never taken by the readout",
                     "count written with no symbol passed since the count before",
                     "count entry of 1, expected 0"]),
    "pass_command": ("short_tx_reset",
                     lambda lines: insert_in_pass(lines, lambda c, d: f"M {c} 0 {d}"),
                     ["HEAD command while symbol"]),
    "pass_request": ("short_tx_reset",
                     lambda lines: insert_in_pass(lines, lambda c, d: f"Q {c} {4 * d}"),
                     ["transpose request for slot"]),
    "pass_unfinished": ("short_tx_reset", drop_finish, ["passed over and never finished"]),
    "command_in_reset": ("tx_reset_edge_inside", command_in_reset,
                         ["while the synchronized tx reset level is high"]),
    "command_under_hold": ("short_tx_reset_late", command_under_hold,
                           ["whose window is open, while the synchronized start_hold is high"]),
    "count_in_reset": ("short_tx_reset_long", count_in_reset,
                       ["count of symbols passed written while the synchronized tx reset level is high"]),
    "count_late": ("short_tx_reset", lambda lines: lines.pop(first(lines, lambda p: p[0] == "N")),
                   ["passed over and not yet counted", "count entry without a count command before it"]),
    "never_counted": ("short_tx_reset", pass_at_end, ["passed over and never counted"]),
    "give_way_uncounted": ("tx_reset_count_first",
                           lambda lines: lines.pop(first(lines, lambda p: p[0] == "N")),
                           ["given up without a count of symbols passed after it",
                            "passed over and not yet counted"]),
    "give_way_unpassed": ("short_random", give_way_without_passes,
                          ["given up with 0 symbol(s) passed over"]),
    "count_no_end": ("short_tx_reset", drop_after_count, ["not a SYMBOL_END"]),
    "count_bits": ("short_tx_reset",
                   lambda lines: change_entry(lines, "W", lambda e: e & ~(1 << 33),
                                              lambda line: is_count(line, "W")),
                   ["count entry with bits 33:32 00, expected 10"]),
    "count_value": ("short_tx_reset",
                    lambda lines: change_entry(lines, "W", lambda e: e + 1, lambda line: is_count(line, "W")),
                    ["count entry of 2, expected 1"]),
    "count_unwritten": ("short_tx_reset", drop_count_written, ["count command never written"]),
    "count_undrained": ("short_tx_reset",
                        lambda lines: lines.pop(first(lines, lambda p: is_count(" ".join(p), "P"))),
                        ["count entry never drained"]),
    "start_bits": ("short_tx_reset",
                   lambda lines: change_entry(lines, "P", lambda e: e | 1 << 35,
                                              lambda line: plain_start(line)),
                   ["SYMBOL_START with nonzero bits 79:35"]),
    "stale_bit": ("short_tx_reset",
                  lambda lines: change_entry(lines, "P", lambda e: e | 1 << 33,
                                             lambda line: plain_start(line)),
                  ["has stale 1, expected 0"]),
}


def main():
    parser = argparse.ArgumentParser(description="Plant one fault in a copy of a tb_core log.")
    parser.add_argument("mode", choices=("list", "make"))
    parser.add_argument("name", nargs="?", choices=sorted(PLANTS))
    parser.add_argument("--runs", help="folder of the runs")
    parser.add_argument("--out", help="folder for the doctored run")
    args = parser.parse_args()
    if args.mode == "list":
        print(" ".join(PLANTS))
        return 0
    source, fault, messages = PLANTS[args.name]
    source = pathlib.Path(args.runs) / source
    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    for name in ("expect.json", "expected.txt"):
        shutil.copy(source / name, out / name)
    lines = (source / "tb.log").read_text().splitlines()
    try:
        fault(lines)
    except LookupError as error:
        print(f"{args.name}: {error}", file=sys.stderr)
        return 1
    (out / "tb.log").write_text("\n".join(lines) + "\n")
    (out / "messages.txt").write_text("\n".join(messages) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
