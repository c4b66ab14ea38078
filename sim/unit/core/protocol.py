#!/usr/bin/env python3
"""Stimulus and checks for the protocol cases of tests/cases/protocol, which every case
drives on the core whichever model found it."""
import argparse
import json
import pathlib
import sys

import numpy as np

ROOT = pathlib.Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT / "model"))
sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

import check_core  # noqa: E402
from meagre_model import crc, demap, fixedpoint, link, scaling, table  # noqa: E402

WORD_PS = 12500
HEAD, DATA, GOOD, BAD, HEADER_BAD, LOST = range(6)
OP_ENTRY, OP_CORE_ON, OP_CORE_OFF, OP_TX_ON, OP_TX_OFF, OP_COMMIT = 0, 3, 4, 5, 6, 7
OP_HOLD_ENGINE, OP_HOLD_LINK, OP_WAIT_HEADER, OP_WAIT_SYMBOL, OP_RUN, OP_QUIET = 8, 9, 10, 11, 12, 13
OP_END, OP_ARMED_GOOD, OP_RX_OFF = 15, 16, 2
# an "rx_reset good" event is run once for each offset of the rx reset level against the
# GOOD entry, 0 to 7 core clocks after it as the core sees the level
RX_OFFSETS = range(8)
RX_RESET_PS = 2_000_000


class CaseError(Exception):
    pass


def lines(path):
    for number, line in enumerate(pathlib.Path(path).read_text().splitlines(), start=1):
        text = line.split("#", 1)[0].strip()
        if text:
            yield number, text.split()


def model_of(path):
    for number, words in lines(path):
        if words[0] != "model" or len(words) != 2 or words[1] not in ("messages", "pipeline"):
            raise CaseError(f"{path}:{number}: the first line must name the model")
        return words[1]
    raise CaseError(f"{path}: empty case")


def frame_plan(index):
    layer, position = divmod(index, 10)
    first = 128 * position
    return layer, first, 48 if position == 9 else 128


def build_messages(path, folder):
    rng = np.random.default_rng(7)
    tables = {"A": [], "B": []}
    items = []
    commits = []
    expects = []
    offsets = False
    sent = {}
    table_of_symbol = {}
    active = None
    pending = None
    last_slot = None

    def item(delay_ps, op, data=0):
        items.append((delay_ps, op, data))

    def commit(name):
        nonlocal pending
        if name not in tables:
            raise CaseError(f"unknown table {name}")
        commits.append(name)
        item(0, OP_COMMIT, len(commits) - 1)
        pending = name

    def open_symbol(slot, symbol):
        nonlocal active, pending, last_slot
        if last_slot != slot and pending is not None:
            active, pending = pending, None
        last_slot = slot
        table_of_symbol[(slot, symbol)] = active
        sent[(slot, symbol)] = (rng.integers(-12000, 12000, (4, 1200)),
                                rng.integers(-12000, 12000, (4, 1200)))

    def frame(slot, symbol, layer, first, count, good, armed=False):
        if layer == 0 and first == 0:
            open_symbol(slot, symbol)
        re, im = sent[(slot, symbol)]
        payload = (slot << 60 | symbol << 56 | layer << 54 | first << 43 | count << 35)
        item(2 * WORD_PS, OP_ENTRY, HEAD << 68 | payload)
        for j in range(0, count, 2):
            word = link.input_data_word(re[layer, first + j], im[layer, first + j],
                                        re[layer, first + j + 1], im[layer, first + j + 1])
            item(WORD_PS, OP_ENTRY, DATA << 68 | (word & ((1 << 64) - 1)))
        end = (GOOD << 68 | 1 << 32 | layer << 11 | first) if good else BAD << 68
        item(WORD_PS, OP_ARMED_GOOD if armed else OP_ENTRY, end)

    body = list(lines(path))[1:]
    for number, words in body:
        where = f"{path}:{number}"
        kind = words[0]
        try:
            if kind == "alloc":
                name, user, layer, rb, size = words[1], *map(int, words[2:6])
                tables[name].append(table.Allocation(
                    layer=layer, user=user, first_rb=rb, size=size, modulation=demap.QPSK,
                    scale=scaling.llr_scale(size, demap.QPSK, scaling.FULL_SCALE_RMS)))
            elif kind == "active":
                commit(words[1])
                item(20_000_000, OP_RUN)
            elif kind == "commit":
                commit(words[1])
            elif kind == "frames":
                slot, symbol, start, stop = map(int, words[1:5])
                if words[5] not in ("good", "bad"):
                    raise ValueError(words[5])
                for index in range(start, stop + 1):
                    frame(slot, symbol, *frame_plan(index), index != stop or words[5] == "good")
            elif kind == "frame":
                slot, symbol, layer, first, count = map(int, words[1:6])
                if words[6] not in ("good", "bad") or count % 2 or not 2 <= count <= 128:
                    raise ValueError(" ".join(words[5:7]))
                frame(slot, symbol, layer, first, count, words[6] == "good")
            elif kind == "rx_reset":
                if words[1] != "good":
                    raise ValueError(words[1])
                slot, symbol, index = map(int, words[2:5])
                frame(slot, symbol, *frame_plan(index), True, armed=True)
                item(RX_RESET_PS, OP_RX_OFF)
                offsets = True
            elif kind == "lost":
                item(WORD_PS, OP_ENTRY, LOST << 68)
            elif kind == "quiet":
                item(0, OP_QUIET, 2_500_000)
            elif kind == "core_reset":
                item(WORD_PS, OP_CORE_ON)
                item(64 * WORD_PS, OP_CORE_OFF)
            elif kind == "tx_reset":
                item(WORD_PS, OP_TX_ON)
                item(64 * WORD_PS, OP_TX_OFF)
            elif kind in ("hold", "release"):
                what = {"engine": OP_HOLD_ENGINE, "link": OP_HOLD_LINK}[words[1]]
                item(0, what, int(kind == "hold"))
            elif kind == "wait":
                if words[1] == "header":
                    slot, symbol, user = map(int, words[2:5])
                    item(0, OP_WAIT_HEADER, slot << 16 | symbol << 8 | user)
                else:
                    slot, symbol = map(int, words[2:4])
                    users = [a.user for a in tables[table_of_symbol[(slot, symbol)]]]
                    item(0, OP_WAIT_SYMBOL, slot << 16 | symbol << 8 | max(users))
            elif kind == "run":
                item(0, OP_RUN)
            elif kind == "expect":
                expects.append(words[1:])
            else:
                raise CaseError(f"{where}: unknown line '{' '.join(words)}'")
        except (IndexError, ValueError, KeyError) as error:
            raise CaseError(f"{where}: cannot read '{' '.join(words)}' ({error})")
    item(0, OP_RUN)
    item(0, OP_END)

    folder.mkdir(parents=True, exist_ok=True)
    for index, name in enumerate(commits):
        entries = table.build(tables[name])
        if table.check(entries) is not None:
            raise CaseError(f"{path}: table {name} breaks rule {table.check(entries)[1]}")
        with open(folder / f"table{index}.hex", "w") as f:
            for e in entries:
                word0, word1 = table.entry_words(e)
                f.write(f"{word1 << 32 | word0:016x}\n")
    with open(folder / "stimulus.hex", "w") as f:
        f.writelines(f"{delay:010x}{op:02x}{data:018x}\n" for delay, op, data in items)
    runs = [f"+rx_offset={k}" for k in RX_OFFSETS] if offsets else [""]
    (folder / "plusargs.txt").write_text(f"+items={len(items)} +relative +alive\n")
    (folder / "runs.txt").write_text("".join(f"{run}\n" for run in runs))

    blocks = []
    for words in expects:
        if words[0] in ("block", "cut"):
            slot, symbol, user = map(int, words[1:4])
            entry = {"slot": slot, "symbol": symbol, "user": user, "kind": words[0]}
            if words[0] == "block":
                if words[4] not in ("ok", "lost", "either"):
                    raise CaseError(f"{path}: unknown block outcome {words[4]}")
                allocations = tables[table_of_symbol[(slot, symbol)]]
                outcomes = []
                if words[4] in ("ok", "either"):
                    outcomes.append([])
                if words[4] in ("lost", "either"):
                    outcomes.append([int(x) for x in words[5].split(",")])
                entry["words"] = [block_words(slot, symbol, user, allocations, sent[(slot, symbol)],
                                              lost_layers) for lost_layers in outcomes]
            blocks.append(entry)
    checks = {"blocks": blocks,
              "none": [list(map(int, w[1:3])) for w in expects if w[0] == "none"],
              "counters": {w[1]: int(w[2]) for w in expects if w[0] == "counter"},
              "idle": any(w[0] == "idle" for w in expects)}
    (folder / "protocol.json").write_text(json.dumps(checks, indent=1) + "\n")
    return len(items)


def block_words(slot, symbol, user, allocations, samples, lost_layers):
    re, im = samples
    mine = sorted((a for a in allocations if a.user == user), key=lambda a: a.layer)
    llrs = []
    layers = lost = 0
    for a in mine:
        layers |= 1 << a.layer
        bits = 2 * a.size
        if a.layer in lost_layers:
            lost |= 1 << a.layer
            llrs.append(np.zeros(bits, dtype=np.int64))
        else:
            x_re = re[a.layer, a.first:a.first + a.size]
            x_im = im[a.layer, a.first:a.first + a.size]
            y_re, y_im = fixedpoint.time_samples(x_re, x_im, a.size)
            llrs.append(demap.llr_values(y_re, y_im, a.modulation, a.scale).reshape(-1))
    llrs = np.concatenate(llrs)
    header = link.OutputHeader(slot=slot, symbol=symbol, user=user, modulation=demap.QPSK,
                               lost=int(lost != 0), layers=layers, lost_layers=lost,
                               llr_count=len(llrs))
    return link.output_frame(header, llrs)


def check_messages(folder):
    checks = json.loads((folder / "protocol.json").read_text())
    log = check_core.Log(folder / "tb.log")
    problems = []
    if log.done is None or log.counters is None:
        return [f"the log has no end"]
    words, stream = check_core.link_words(log, problems)
    starts = check_core.Starts(log)
    starts.checked = []
    check_core.check_commands(starts, problems)
    check_core.check_stale(stream, starts, problems)
    check_core.check_readout(log, starts, problems)
    frames, cut, more = check_core.files.output_frames(words)
    problems += more
    got = [(index, frame) for index, frame in frames]
    position = 0
    for block in checks["blocks"]:
        if block["kind"] == "cut":
            if position < len(got):
                header = link.decode_output_header(got[position][1][0])
                if (header.slot, header.symbol, header.user) == (block["slot"], block["symbol"], block["user"]):
                    problems.append(f"block {block['slot']}/{block['symbol']} user {block['user']} "
                                    "arrived whole, expected cut")
                    position += 1
            continue
        if position >= len(got):
            problems.append(f"block {block['slot']}/{block['symbol']} user {block['user']} never arrived")
            continue
        if got[position][1] not in block["words"]:
            header = link.decode_output_header(got[position][1][0])
            problems.append(f"word {got[position][0]}: block {header.slot}/{header.symbol} user "
                            f"{header.user} where {block['slot']}/{block['symbol']} user "
                            f"{block['user']} was expected, or its words differ")
        position += 1
    if position < len(got):
        problems.append(f"{len(got) - position} block(s) more than expected")
    for slot, symbol in checks["none"]:
        for _, frame in got:
            header = link.decode_output_header(frame[0])
            if (header.slot, header.symbol) == (slot, symbol):
                problems.append(f"a block of {slot}/{symbol} arrived")
    names = check_core.COUNTERS
    for name, value in checks["counters"].items():
        if name not in names:
            problems.append(f"counter {name} is not a core counter")
        elif log.counters[names.index(name)] != value:
            problems.append(f"counter {name} is {log.counters[names.index(name)]}, expected {value}")
    if checks["idle"] and not log.idle:
        problems.append("not idle at the end")
    return problems


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("mode", choices=("model", "make", "check"))
    parser.add_argument("case")
    parser.add_argument("--out")
    args = parser.parse_args()
    try:
        model = model_of(args.case)
        if args.mode == "model":
            print(model)
            return 0
        folder = pathlib.Path(args.out)
        if args.mode == "make":
            count = build_messages(args.case, folder)
            print(f"{folder}: {count} items")
            return 0
        problems = check_messages(folder)
    except (CaseError, OSError, ValueError) as error:
        print(f"FAIL {pathlib.Path(args.case).stem}: {error}")
        return 1
    for problem in problems[:20]:
        print(f"  {problem}")
    print(f"{'FAIL' if problems else 'PASS'} {pathlib.Path(args.case).stem}")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
