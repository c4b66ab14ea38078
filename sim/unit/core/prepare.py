#!/usr/bin/env python3
"""Receive FIFO entries, host tables and expected results of one case for tb_core."""
import argparse
import json
import pathlib
import sys

ROOT = pathlib.Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT / "model"))

import gen_cases  # noqa: E402
from meagre_model import core, crc, files, link, table, traffic  # noqa: E402

WORD_PS = 12500
ENTRY_LATENCY_PS = 150000
COMMIT_DELAY_WORDS = 500
CLOCK_SETTLE_PS = 10000000
ALIVE_WORDS = 64
# a tx reset that rises before a symbol's output is complete can cut it, so a symbol closed
# before the reset rises, or this many words after it, may be missing. A symbol dropped for
# its stale bit is allowed to be missing by check_core.py, which checks the bit itself.
RISE_WORDS = 100
# a symbol closed before the output link has sent the 6,144 IDLE words that follow a tx
# reset is held by start_hold or judged late by the framer, so its latency is not measured;
# the bound adds the entry latency and the level synchronizer
RUN_WORDS = 6400

HEAD, DATA, GOOD, BAD, HEADER_BAD, LOST, ALIVE = range(7)
OP_ENTRY, OP_RX_ON, OP_RX_OFF, OP_CORE_ON, OP_CORE_OFF, OP_TX_ON, OP_TX_OFF, OP_COMMIT = range(8)
OP_END = 15


def record_closes():
    """Mark every symbol with how its receive window closed."""
    original = core.Core._close

    def close(self, position, drops):
        self.open.normal_close = not drops
        self.open.close_position = position
        original(self, position, drops)

    core.Core._close = close


def head_entry(header):
    payload = (header.slot << 60 | header.symbol << 56 | header.layer << 54 | header.first << 43
               | header.count << 35)
    return HEAD << 68 | payload


class Input:
    def __init__(self, realign_words):
        self.realign_words = realign_words
        self.items = []
        self.stop_ps = 0
        self.position = 0

    def time(self, position=None):
        return (self.position if position is None else position) * WORD_PS + self.stop_ps

    def op(self, time, op, data=0):
        self.items.append((time, op, data))

    def entry(self, kind, payload=0, position=None):
        self.op(self.time(position) + ENTRY_LATENCY_PS, OP_ENTRY, kind << 68 | payload)

    def run(self, stream_items):
        blind = True
        idle_run = 0
        reset_until = 0
        frame = None
        skip_to_idle = False

        def cut():
            nonlocal frame
            if frame is not None:
                self.entry(BAD)
                frame = None

        for kind, value in stream_items:
            if kind in ("word", "gap"):
                count = 1 if kind == "word" else value
                if self.position + count <= reset_until:
                    self.position += count
                    continue
                if self.position < reset_until:
                    count -= reset_until - self.position
                    self.position = reset_until
                is_idle = kind == "gap" or link.is_idle(value)
                if is_idle:
                    if blind:
                        idle_run += count
                        if idle_run >= self.realign_words:
                            blind = False
                            aligned_from = self.position + count - (idle_run - self.realign_words)
                            self.alive(aligned_from, self.position + count)
                    else:
                        cut()
                        skip_to_idle = False
                        self.alive(self.position, self.position + count)
                    self.position += count
                    continue
                if blind:
                    idle_run = 0
                    self.position += count
                    continue
                word = value
                wtype = link.word_type(word)
                if skip_to_idle and wtype in (link.DATA, link.CRC, link.HDR):
                    pass
                elif wtype == link.HDR:
                    cut()
                    header = link.decode_input_header(word)
                    if header is None:
                        self.entry(HEADER_BAD)
                        skip_to_idle = True
                    else:
                        self.entry(HEAD, head_entry(header) & ((1 << 68) - 1))
                        frame = {"header": header, "words": [word]}
                elif wtype == link.DATA and frame is not None \
                        and len(frame["words"]) <= frame["header"].count // 2:
                    frame["words"].append(word)
                    self.entry(DATA, word & ((1 << 64) - 1))
                elif wtype == link.CRC and frame is not None \
                        and len(frame["words"]) == frame["header"].count // 2 + 1:
                    good = link.field(word, 79, 48) == crc.crc32(frame["words"])
                    if good:
                        self.entry(GOOD, 1 << 32 | (self.position - 1))
                    else:
                        self.entry(BAD)
                    frame = None
                else:
                    raise core.BadStream(f"unexpected word {word:021x} at {self.position}")
                self.position += 1
            elif kind == "lost":
                cut()
                self.entry(LOST)
                blind, idle_run, skip_to_idle = True, 0, False
            elif kind == "rxreset":
                frame = None
                self.op(self.time(), OP_RX_ON)
                self.op(self.time(self.position + value), OP_RX_OFF)
                blind, idle_run, skip_to_idle = True, 0, False
                reset_until = self.position + value
            elif kind == "clockstop":
                frame = None
                self.op(self.time(), OP_RX_ON)
                self.stop_ps += value * 1000
                self.op(self.time() + CLOCK_SETTLE_PS, OP_RX_OFF)
                blind, idle_run, skip_to_idle = True, 0, False
            elif kind == "corereset":
                self.op(self.time(), OP_CORE_ON)
                self.op(self.time(self.position + value), OP_CORE_OFF)
            elif kind == "txreset":
                self.op(self.time(), OP_TX_ON)
                self.op(self.time(self.position + value), OP_TX_OFF)
            else:
                raise core.BadStream(f"unknown stream item {kind}")

    def alive(self, start, end):
        first = start + (-start - 1) % ALIVE_WORDS
        for position in range(first, end, ALIVE_WORDS):
            self.entry(ALIVE, position=position)


def commits(spi):
    """Accepted commits as (position, table words) in order."""
    shadow = [0] * (2 * table.ENTRIES)
    out = []
    for position, kind, address, words in sorted(spi, key=lambda item: item[0]):
        if kind == "write":
            offset = address - table.TABLE_BASE
            shadow[offset:offset + len(words)] = words
            continue
        entries = tuple(table.decode_entry(e // table.ENTRIES_PER_LAYER, shadow[2 * e],
                                           shadow[2 * e + 1]) for e in range(table.ENTRIES))
        if table.check(entries) is not None:
            continue
        data = []
        for e in entries:
            word0, word1 = table.entry_words(e)
            data.append(word1 << 32 | word0)
        ready = position + traffic.transaction_words(1) + COMMIT_DELAY_WORDS
        out.append((ready, data))
    return out


def optional_symbols(result):
    """For each symbol, whether it may be missing and whether its latency is measured."""
    deadline = None
    out = []
    for s in result.symbols:
        if s.closed_at is None:
            out.append((True, False))
            continue
        close = s.closed_at + core.LATENCY_WORDS
        deadline = close if deadline is None else max(deadline, close)
        windows = [(kind, start, end) for kind, start, end in result.windows if start < deadline]
        optional = s.cleared or any(kind != "tx" and s.opened_at < end
                                    or kind == "tx" and s.closed_at < start + RISE_WORDS
                                    for kind, start, end in windows)
        timed = not any(kind == "tx" and s.closed_at < end + RUN_WORDS for kind, start, end in windows)
        out.append((optional, timed))
    return out


def write(folder, description):
    name = description["name"]
    stream, _, case, result = gen_cases.expand(description)
    folder.mkdir(parents=True, exist_ok=True)

    source = Input(case["realign_words"])
    source.run(stream.items)
    for index, (position, data) in enumerate(commits(stream.spi)):
        source.op(source.time(position), OP_COMMIT, index)
        with open(folder / f"table{index}.hex", "w") as f:
            f.writelines(f"{word:016x}\n" for word in data)
    source.op(source.time() + 1000000, OP_END)
    items = sorted(source.items, key=lambda item: item[0])
    with open(folder / "stimulus.hex", "w") as f:
        f.writelines(f"{time:010x}{op:02x}{data:018x}\n" for time, op, data in items)

    fates = optional_symbols(result)
    stale = {(s.slot, s.symbol) for s, (maybe, _) in zip(result.symbols, fates) if maybe}
    for frame in result.frames:
        if (frame["slot"], frame["symbol"]) in stale:
            frame["optional"] = True
    files.write_expected(folder / "expected.txt", name, result.frames)
    symbols = []
    for s, (optional, timed) in zip(result.symbols, fates):
        if s.cleared:
            continue
        normal = getattr(s, "normal_close", False)
        symbols.append({"slot": s.slot, "symbol": s.symbol, "lost": s.lost, "optional": optional,
                        "timed": timed,
                        "blocks": len(table.users(s.entries)),
                        "stamp": s.close_position - 1 if normal else None})
    counters = {name: result.counters[name] for name in core.CORE_COUNTERS}
    (folder / "expect.json").write_text(json.dumps({"name": name, "symbols": symbols,
                                                    "counters": counters}, indent=1) + "\n")
    (folder / "plusargs.txt").write_text(f"+items={len(items)}\n")
    return len(items), len(result.frames), len(symbols)


def main():
    parser = argparse.ArgumentParser(description="Expand a case description for tb_core.")
    parser.add_argument("case", help="case description (JSON)")
    parser.add_argument("--out", required=True, help="folder for the case files")
    parser.add_argument("--set", action="append", default=[],
                        help="override a key of the description, for example symbols=3")
    args = parser.parse_args()
    record_closes()
    description = gen_cases.load(args.case)
    for item in args.set:
        key, value = item.split("=", 1)
        description[key] = json.loads(value)
    items, frames, symbols = write(pathlib.Path(args.out), description)
    print(f"{args.out}: {items} stimulus items, {frames} frames, {symbols} symbols")
    return 0


if __name__ == "__main__":
    sys.exit(main())
