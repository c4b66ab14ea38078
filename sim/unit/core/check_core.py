#!/usr/bin/env python3
"""Compares the log of tb_core with the expected results that prepare.py wrote."""
import argparse
import json
import pathlib
import sys

ROOT = pathlib.Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT / "model"))

from meagre_model import core, files, link  # noqa: E402

HEAD, DATA, END, SYMBOL_END, SYMBOL_START = 1, 2, 3, 4, 5
COUNTERS = core.CORE_COUNTERS
CORE_PERIOD_NS = 1000 / 90
# the receiver and the framer with its serializer take about 0.3 us of the 40 us
LATENCY_LIMIT = 3573
STAMP_MARGIN = 10
# core clocks after the tx reset level falls during which a symbol opens stale
IDLE_RUN_CLOCKS = 7000


class Log:
    def __init__(self, path):
        self.goods = {}
        self.events = []
        self.pops = []
        self.writes = 0
        self.resets = []
        self.counters = None
        self.done = None
        self.dropped = 0
        self.overflows = 0
        self.idle = None
        self.openings = []
        self.jobs = []
        for number, line in enumerate(path.read_text().splitlines(), start=1):
            parts = line.split()
            try:
                self.parse(parts)
            except (ValueError, IndexError):
                raise ValueError(f"{path}:{number}: cannot parse '{line}'")

    def parse(self, parts):
        tag = parts[0]
        if tag == "G":
            self.goods.setdefault(int(parts[2]), int(parts[1]))
        elif tag == "W":
            self.writes += 1
        elif tag == "P":
            self.events.append(("pop", int(parts[1]), int(parts[2]), int(parts[3], 16)))
        elif tag == "R":
            self.events.append(("cut", int(parts[1]), None, None))
        elif tag == "X":
            cycle, what = int(parts[1]), " ".join(parts[2:])
            self.resets.append((cycle, what))
            if what == "core on":
                self.dropped = self.overflows = 0
        elif tag == "E":
            if parts[2] == "dropped":
                self.dropped += 1
            elif parts[2] == "overflow":
                self.overflows += 1
            else:
                raise ValueError(parts)
        elif tag == "C":
            self.counters = [int(p) for p in parts[1:8]]
            if len(self.counters) != 7:
                raise ValueError(parts)
        elif tag == "D":
            self.done = int(parts[1])
        elif tag == "I":
            self.idle = parts[1] == "1"
        elif tag == "J":
            self.jobs.append((int(parts[1]), parts[2], int(parts[3])))
        elif tag == "O":
            self.openings.append((int(parts[1]), int(parts[2]), int(parts[3])))
        else:
            raise ValueError(parts)


def link_words(log, problems):
    """Output link words as the framer would send them, and the popped entries in order.

    A stale SYMBOL_START drops its symbol: its entries up to the SYMBOL_END are not sent."""
    words = []
    stream = []
    frame = None
    after_cut = True
    dropping = False
    for kind, cycle, written, entry in log.events:
        if kind == "cut":
            if frame is not None:
                words.append(link.IDLE_WORDS[0])
                frame = None
            after_cut = True
            dropping = False
            stream.append(("cut", cycle, None, None))
            continue
        body = entry & ((1 << 80) - 1)
        etype = entry >> 80
        if etype == SYMBOL_START:
            if body >> 34:
                problems.append(f"clock {cycle}: SYMBOL_START with nonzero bits 79:34")
            if frame is not None:
                problems.append(f"clock {cycle}: SYMBOL_START inside a frame")
            dropping = bool(body >> 33 & 1)
            stream.append(("symbol_start", cycle, written, body))
            continue
        if dropping:
            if etype == SYMBOL_END:
                dropping = False
                stream.append(("symbol_drop", cycle, written, body))
            continue
        if etype == HEAD:
            if body & 0xFFFF:
                problems.append(f"clock {cycle}: HEAD with nonzero bits 15:0")
            if frame is not None:
                problems.append(f"clock {cycle}: HEAD inside a frame")
                words.append(link.IDLE_WORDS[0])
            frame = [link.with_header_crc(HEAD << 80 | body)]
            words.append(frame[0])
            after_cut = False
            header = link.decode_output_header(frame[0])
            stream.append(("head", cycle, written, (header.slot, header.symbol)))
        elif etype == DATA:
            if frame is None:
                if not after_cut:
                    problems.append(f"clock {cycle}: DATA outside a frame")
                continue
            if body & 0x3:
                problems.append(f"clock {cycle}: DATA with nonzero bits 1:0")
            frame.append(entry)
            words.append(entry)
            stream.append(("data", cycle, written, None))
        elif etype == END:
            if frame is None:
                if not after_cut:
                    problems.append(f"clock {cycle}: END outside a frame")
                continue
            if body:
                problems.append(f"clock {cycle}: END with a nonzero body")
            words.append(link.crc_word(frame))
            frame = None
        elif etype == SYMBOL_END:
            if body >> 33:
                problems.append(f"clock {cycle}: SYMBOL_END with nonzero bits 79:33")
            stream.append(("symbol_end", cycle, written, body))
        else:
            problems.append(f"clock {cycle}: entry of kind {etype}")
    return words, stream


def stamp_expectation(log, good_cycle, write_cycle):
    """True for a valid stamp, False for an invalid one, None when either is right."""
    near = False
    for cycle, what in log.resets:
        if what not in ("rx on", "tx on"):
            continue
        if good_cycle + STAMP_MARGIN < cycle <= write_cycle - STAMP_MARGIN:
            return False
        if good_cycle - STAMP_MARGIN <= cycle <= write_cycle + STAMP_MARGIN:
            near = True
    return None if near else True


def stale_expectation(log, opened, written):
    """True when a tx reset rose after the symbol opened, or was on or had ended less than
    IDLE_RUN_CLOCKS before its opening; False when none was near; None when either is right."""
    if opened is None:
        return None
    stale = False
    for cycle, what in log.resets:
        if what not in ("tx on", "tx off"):
            continue
        edges = [cycle] + ([cycle + IDLE_RUN_CLOCKS] if what == "tx off" else [])
        if any(min(abs(edge - opened), abs(edge - written)) <= STAMP_MARGIN for edge in edges):
            return None
        if what == "tx on" and opened < cycle < written:
            return True
        if what == "tx on" and cycle < opened:
            stale = True
        if what == "tx off" and cycle < opened:
            stale = opened < cycle + IDLE_RUN_CLOCKS
    return stale


def check_symbols(log, expected, stream, problems):
    symbols = expected["symbols"]
    position = 0
    current = None
    latencies = []
    last_data = None
    start = None
    opened = {}
    for cycle, slot, symbol in log.openings:
        opened[(slot, symbol)] = cycle

    def skip_to(target, cycle):
        nonlocal position
        for k in range(position, len(symbols)):
            s = symbols[k]
            if (s["slot"], s["symbol"]) == target:
                return k
            if not s["optional"]:
                problems.append(f"clock {cycle}: symbol {s['slot']}/{s['symbol']} is missing "
                                f"before {target[0]}/{target[1]}")
                return None
        problems.append(f"clock {cycle}: blocks of symbol {target[0]}/{target[1]} not expected here")
        return None

    for kind, cycle, written, value in stream:
        if kind == "data":
            last_data = cycle
            continue
        if kind == "symbol_start":
            if start is not None:
                problems.append(f"clock {cycle}: SYMBOL_START without a SYMBOL_END before it")
            start = (cycle, written, value)
            continue
        if kind == "cut":
            start = None
            continue
        if kind == "symbol_drop":
            # the whole symbol was dropped by the framer for its stale SYMBOL_START; it
            # must be one that the model allows to be missing
            start = None
            continue
        if kind == "head":
            if current is not None and (symbols[current]["slot"], symbols[current]["symbol"]) == value:
                continue
            if current is not None:
                if not symbols[current]["optional"]:
                    problems.append(f"clock {cycle}: no SYMBOL_END after symbol "
                                    f"{symbols[current]['slot']}/{symbols[current]['symbol']}")
                position = current + 1
            found = skip_to(value, cycle)
            if found is None:
                return latencies
            current = found
            last_data = None
            if start is None:
                problems.append(f"clock {cycle}: blocks of symbol {value[0]}/{value[1]} without "
                                "a SYMBOL_START")
            else:
                check_start(log, symbols[current], start, opened, problems)
            continue

        k = position if current is None else current
        if k >= len(symbols):
            problems.append(f"clock {cycle}: SYMBOL_END with no symbol left to end")
            return latencies
        s = symbols[k]
        name = f"{s['slot']}/{s['symbol']}"
        if current is None and s["blocks"] and not s["optional"]:
            problems.append(f"clock {cycle}: SYMBOL_END of symbol {name} without its blocks")
        if start is None:
            problems.append(f"clock {cycle}: SYMBOL_END of symbol {name} without a SYMBOL_START")
        elif current is None:
            check_start(log, s, start, opened, problems)
        start = None
        valid = bool(value >> 32 & 1)
        stamp = value & 0xFFFFFFFF
        if s["stamp"] is None:
            if valid:
                problems.append(f"clock {cycle}: symbol {name} ends with a valid stamp, "
                                "expected none")
        elif not s["optional"]:
            good = log.goods.get(s["stamp"])
            if good is None:
                problems.append(f"symbol {name}: its last GOOD entry was never taken")
            else:
                want = stamp_expectation(log, good, written)
                if want is True and (not valid or stamp != s["stamp"]):
                    problems.append(f"clock {cycle}: symbol {name} stamp {valid:d}/{stamp}, "
                                    f"expected 1/{s['stamp']}")
                if want is False and valid:
                    problems.append(f"clock {cycle}: symbol {name} stamp valid across a reset")
                if last_data is not None:
                    latencies.append((last_data - good, name, k > 0 and symbols[k - 1]["lost"]))
        position = k + 1
        current = None
        last_data = None
    left = [s for s in symbols[position:] if not s["optional"]]
    if left:
        problems.append(f"{len(left)} symbol(s) never ended, first {left[0]['slot']}/"
                        f"{left[0]['symbol']}")
    return latencies


def check_start(log, s, start, opened, problems):
    """SYMBOL_START: a valid stamp is the symbol's own, and the stale bit follows the tx resets."""
    cycle, written, body = start
    name = f"{s['slot']}/{s['symbol']}"
    if body >> 32 & 1 and not s["optional"] and (s["stamp"] is None or body & 0xFFFFFFFF != s["stamp"]):
        problems.append(f"clock {cycle}: SYMBOL_START of symbol {name} carries the valid stamp "
                        f"{body & 0xFFFFFFFF}, expected {s['stamp']}")
    want = stale_expectation(log, opened.get((s["slot"], s["symbol"])), written)
    stale = bool(body >> 33 & 1)
    if want is not None and stale != want:
        problems.append(f"clock {cycle}: SYMBOL_START of symbol {name} has stale {stale:d}, "
                        f"expected {want:d}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder")
    parser.add_argument("--limit", type=int, default=LATENCY_LIMIT,
                        help="latency limit in core clocks from the last GOOD entry")
    args = parser.parse_args()
    folder = pathlib.Path(args.folder)
    problems = []
    try:
        expected = json.loads((folder / "expect.json").read_text())
        frames = files.read_expected(folder / "expected.txt")
        log = Log(folder / "tb.log")
    except (OSError, ValueError) as error:
        print(f"FAIL {folder.name}: {error}")
        return 1
    if log.done is None or log.counters is None:
        print(f"FAIL {folder.name}: the log has no end (simulation stopped early)")
        return 1

    words, stream = link_words(log, problems)
    problems += files.check_output(frames, words)
    latencies = check_symbols(log, expected, stream, problems)

    for name, value in zip(COUNTERS, log.counters):
        want = expected["counters"][name]
        if not files.check_counter(tuple(want) if isinstance(want, list) else want, value):
            problems.append(f"counter {name} is {value}, expected {want}")
    got = dict(zip(COUNTERS, log.counters))
    if log.dropped != got["SYMBOLS_DROPPED"]:
        problems.append(f"{log.dropped} dropped events against SYMBOLS_DROPPED {got['SYMBOLS_DROPPED']}")
    if log.overflows != got["SLOT_OVERFLOWS"]:
        problems.append(f"{log.overflows} overflow events against SLOT_OVERFLOWS {got['SLOT_OVERFLOWS']}")

    worst = max(latencies, default=(0, "none", False))
    if worst[0] > args.limit:
        problems.append(f"symbol {worst[1]}: {worst[0]} clocks from its last GOOD entry to its last "
                        f"word, above {args.limit}")
    summary = (f"{len(frames)} frames, {len(expected['symbols'])} symbols, {log.writes} entries, "
               f"worst latency {worst[0]} clocks ({worst[0] * CORE_PERIOD_NS / 1000:.2f} us, "
               f"symbol {worst[1]}), {log.done} clocks")
    for value, name, after_lost in latencies:
        if after_lost:
            summary += f"; {name} after a lost symbol {value} clocks"
    for problem in problems[:20]:
        print(f"  {problem}")
    if problems:
        print(f"FAIL {folder.name}: {len(problems)} problem(s); {summary}")
        return 1
    print(f"PASS {folder.name}: {summary}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
