#!/usr/bin/env python3
"""Compares the log of tb_core with the expected results that prepare.py wrote."""
import argparse
import bisect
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
# a normal close in the clock in which the synchronized tx reset level is high, or up to
# this many clocks after the last such clock, is stale
CLOSE_STALE_CLOCKS = 2880
# flops of the level synchronizers
SYNC_FLOPS = 2


class Log:
    def __init__(self, path):
        self.goods = {}
        self.events = []
        self.pops = []
        self.writes = 0
        self.written = []
        self.resets = []
        self.counters = None
        self.done = None
        self.dropped = 0
        self.overflows = 0
        self.idle = None
        self.openings = []
        self.closes = []
        self.commands = []
        self.levels = []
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
            self.written.append((int(parts[1]), int(parts[2], 16) >> 80))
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
            self.openings.append(tuple(int(p) for p in parts[1:6]))
            if len(self.openings[-1]) != 5:
                raise ValueError(parts)
        elif tag == "K":
            self.closes.append((int(parts[1]), int(parts[2]), parts[3] == "1"))
        elif tag == "S":
            self.commands.append((int(parts[1]), int(parts[2])))
        elif tag == "L":
            self.levels.append(tuple(int(p) for p in parts[1:5]))
            if len(self.levels[-1]) != 4:
                raise ValueError(parts)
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


class Levels:
    """The core reset, tx reset and start_hold levels in every clock, and the two synchronized
    levels as the readout sees them. A level logged at clock n is the value that the design
    samples at the end of clock n."""

    def __init__(self, log):
        if not log.levels:
            raise ValueError("the log has no level lines")
        clocks = log.done + SYNC_FLOPS + 2
        reset, tx, hold = bytearray(clocks), bytearray(clocks), bytearray(clocks)
        changes = log.levels + [(clocks, 0, 0, 0)]
        value = (1, 0, 0)
        for (cycle, *now), (following, *_) in zip([(0, *value)] + changes[:-1], changes):
            for clock in range(max(cycle, 0), min(following, clocks)):
                reset[clock], tx[clock], hold[clock] = now
        # the local reset is set with rst and released a clock after it, and both
        # synchronizers hold their reset value while it is high and for two clocks after
        held = [reset[clock] or (clock > 0 and reset[clock - 1]) for clock in range(clocks)]
        self.tx = bytearray(clocks)
        self.hold = bytearray(clocks)
        for clock in range(clocks):
            window = range(max(clock - SYNC_FLOPS, 0), clock + 1)
            if clock < SYNC_FLOPS or any(held[k] for k in window):
                self.tx[clock], self.hold[clock] = 0, 1
            else:
                self.tx[clock], self.hold[clock] = tx[clock - SYNC_FLOPS], hold[clock - SYNC_FLOPS]
        self.tx_count = [0]
        for value in self.tx:
            self.tx_count.append(self.tx_count[-1] + value)
        # the stale count follows the synchronized level, and while the core's local reset,
        # taken through two flops, is high it follows the incoming level
        self.level_count = [0]
        for clock in range(clocks):
            in_reset = clock >= 2 and held[clock - 2]
            value = self.tx[clock] or (in_reset and tx[clock])
            self.level_count.append(self.level_count[-1] + value)
        self.rises = [k for k in range(1, clocks) if self.tx[k] and not self.tx[k - 1]]
        self.falls = [k for k in range(1, clocks) if self.tx[k - 1] and not self.tx[k]]

    def tx_high(self, first, last):
        """Whether the synchronized tx reset level is high in any clock from first to last."""
        first, last = max(first, 0), min(last, len(self.tx) - 1)
        return first <= last and self.tx_count[last + 1] > self.tx_count[first]

    def closes_stale(self, cycle):
        first, last = max(cycle - CLOSE_STALE_CLOCKS, 0), min(cycle - 1, len(self.tx) - 1)
        counting = first <= last and self.level_count[last + 1] > self.level_count[first]
        return bool(self.tx[cycle]) or counting

    def rise_between(self, first, last):
        k = bisect.bisect_left(self.rises, first)
        return k < len(self.rises) and self.rises[k] <= last

    def last_fall(self, cycle):
        k = bisect.bisect_right(self.falls, cycle)
        return self.falls[k - 1] if k else None


class Starts:
    """The readout's SYMBOL_START commands with the symbol and window state of each."""

    def __init__(self, log):
        self.levels = Levels(log)
        self.commands = []
        openings = sorted(log.openings)
        closes = sorted(log.closes)
        for cycle, d in log.commands:
            opened = [o for o in openings if o[3] == d and o[0] <= cycle]
            if not opened:
                raise ValueError(f"SYMBOL_START command at clock {cycle} for descriptor {d}, "
                                 "which was never opened")
            o_cycle, slot, symbol, _, lost = opened[-1]
            # a lost symbol has no window, and a close belongs to the last opening before it
            reopened = next((o[0] for o in openings if o[3] == d and o[0] > o_cycle), None)
            close = None if lost else next((k for k in closes if k[1] == d and k[0] >= o_cycle and
                                            (reopened is None or k[0] < reopened)), None)
            self.commands.append({"cycle": cycle, "slot": slot, "symbol": symbol, "lost": bool(lost),
                                  "opened": o_cycle, "closed": None if close is None else close[0],
                                  "normal": close is not None and close[2]})
        self.cycles = [c["cycle"] for c in self.commands]

    def open_at(self, command, cycle):
        return not command["lost"] and (command["closed"] is None or command["closed"] >= cycle)

    def command_before(self, written):
        k = bisect.bisect_left(self.cycles, written)
        return self.commands[k - 1] if k else None

    def stale_rule(self, command, written):
        """The stale bit that the entry written at clock written must carry, and why."""
        levels = self.levels
        cycle = command["cycle"]
        closed = command["closed"]
        if closed is not None and closed < cycle and command["normal"]:
            if levels.tx[closed]:
                return True, "closed in a tx reset"
            if levels.closes_stale(closed):
                fall = levels.last_fall(closed)
                return True, f"closed {closed - fall} clocks after a tx reset"
            if levels.rise_between(closed, written - 1):
                return True, "a tx reset rose after the close"
            return False, "closed normally"
        if closed is not None and closed < cycle:
            if levels.tx[closed]:
                return True, "closed with drops in a tx reset"
            if levels.hold[closed]:
                return True, "closed with drops under start_hold"
            if levels.rise_between(closed, written - 1):
                return True, "a tx reset rose after the close"
            return False, "closed with drops"
        if command["lost"]:
            if levels.rise_between(command["opened"], written - 1):
                return True, "a tx reset rose after the lost symbol opened"
            return False, "lost"
        if levels.rise_between(cycle, written - 1):
            return True, "a tx reset rose after the command"
        return False, "window open"


def check_commands(starts, problems):
    """No SYMBOL_START command while the synchronized tx reset level is high, nor for an open
    window while the synchronized start_hold is high. Returns the counts."""
    levels = starts.levels
    counts = {"commands": 0, "open": 0, "after tx reset": 0, "after hold": 0, "held to close": 0}
    for command in starts.commands:
        cycle = command["cycle"]
        name = f"{command['slot']}/{command['symbol']}"
        counts["commands"] += 1
        if levels.tx[cycle]:
            problems.append(f"clock {cycle}: SYMBOL_START command of symbol {name} while the "
                            "synchronized tx reset level is high")
        if cycle > 0 and levels.tx[cycle - 1]:
            counts["after tx reset"] += 1
        if starts.open_at(command, cycle):
            counts["open"] += 1
            if levels.hold[cycle]:
                problems.append(f"clock {cycle}: SYMBOL_START command of symbol {name}, whose window "
                                "is open, while the synchronized start_hold is high")
            if cycle > 0 and levels.hold[cycle - 1]:
                counts["after hold"] += 1
        elif command["closed"] == cycle - 1 and levels.hold[cycle - 1] and not command["lost"]:
            counts["held to close"] += 1
    return counts


def symbol_of(header_word):
    header = link.decode_output_header(header_word)
    return header.slot, header.symbol


def stale_dropped(stream, starts):
    """Symbols whose SYMBOL_START was sent stale, which the framer drops, and symbols whose
    output a tx reset cut. The stale bit is checked against its rule, and the rest of a symbol
    is discarded after a tx reset, so these may be missing from the output."""
    out = set()
    current = None
    for kind, cycle, written, value in stream:
        if kind == "symbol_start":
            command = starts.command_before(written)
            current = None if command is None else (command["slot"], command["symbol"])
            if current is not None and value >> 33 & 1:
                out.add(current)
        elif kind in ("symbol_end", "symbol_drop"):
            current = None
        elif kind == "cut" and current is not None:
            out.add(current)
            current = None
    return out


def check_restarts(log, problems):
    """After every tx reset the first entry written is a SYMBOL_START, since the rest of a
    symbol begun before it is discarded and the output queue is emptied. Returns the number
    of tx resets checked."""
    checked = 0
    for rise in [cycle for cycle, what in log.resets if what == "tx on"]:
        after = [(cycle, kind) for cycle, kind in log.written if cycle > rise]
        if not after:
            continue
        checked += 1
        if after[0][1] != SYMBOL_START:
            problems.append(f"clock {after[0][0]}: entry of kind {after[0][1]} is the first written "
                            f"after the tx reset at clock {rise}, not a SYMBOL_START")
    return checked


def check_symbols(log, expected, stream, starts, problems):
    symbols = expected["symbols"]
    position = 0
    current = None
    latencies = []
    last_data = None
    start = None
    dropped = stale_dropped(stream, starts)
    for s in symbols:
        if (s["slot"], s["symbol"]) in dropped:
            s["optional"] = True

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
                check_start(log, symbols[current], start, starts, problems)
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
            check_start(log, s, start, starts, problems)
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
                if last_data is not None and s.get("timed", True):
                    latencies.append((last_data - good, name, k > 0 and symbols[k - 1]["lost"]))
        position = k + 1
        current = None
        last_data = None
    left = [s for s in symbols[position:] if not s["optional"]]
    if left:
        problems.append(f"{len(left)} symbol(s) never ended, first {left[0]['slot']}/"
                        f"{left[0]['symbol']}")
    return latencies


def check_start(log, s, start, starts, problems):
    """SYMBOL_START: a valid stamp is the symbol's own, and the stale bit follows the rule."""
    cycle, written, body = start
    name = f"{s['slot']}/{s['symbol']}"
    if body >> 32 & 1 and not s["optional"] and (s["stamp"] is None or body & 0xFFFFFFFF != s["stamp"]):
        problems.append(f"clock {cycle}: SYMBOL_START of symbol {name} carries the valid stamp "
                        f"{body & 0xFFFFFFFF}, expected {s['stamp']}")
    command = starts.command_before(written)
    if command is None or (command["slot"], command["symbol"]) != (s["slot"], s["symbol"]):
        problems.append(f"clock {cycle}: SYMBOL_START of symbol {name} written at clock {written} "
                        "without a command of the readout for it")
    elif command["closed"] is not None and not s["optional"] and command["normal"] != (s["stamp"] is not None):
        problems.append(f"symbol {name}: window closed {'normally' if command['normal'] else 'with drops'}, "
                        f"the model closes it {'normally' if s['stamp'] is not None else 'with drops'}")


def check_stale(stream, starts, problems):
    """The stale bit of every SYMBOL_START sent, the dropped ones included."""
    for kind, cycle, written, body in stream:
        if kind != "symbol_start":
            continue
        command = starts.command_before(written)
        if command is None:
            problems.append(f"clock {cycle}: SYMBOL_START written at clock {written} without a "
                            "command of the readout")
            continue
        want, reason = starts.stale_rule(command, written)
        stale = bool(body >> 33 & 1)
        starts.checked.append((command, stale, reason))
        if stale != want:
            problems.append(f"clock {cycle}: SYMBOL_START of symbol {command['slot']}/{command['symbol']} "
                            f"has stale {stale:d}, expected {want:d} ({reason})")


def place_stale_edge(log):
    """Releases of the first tx reset that put the first normal close far enough after its
    rise at the last stale clock and the clock after it, and a further tx reset
    whose synchronized level rises in the clock after the next normal close."""
    rises = [cycle for cycle, what in log.resets if what == "tx on"]
    if not rises:
        return None
    # the level is sampled a clock after the edge that sets it and then taken through the flops
    delay = 1 + SYNC_FLOPS
    closes = [cycle for cycle, _, normal in sorted(log.closes) if normal]
    # the bench's FIFO refuses writes from the clock after the edge, so a SYMBOL_END written
    # at clock w stays in the output queue when the tx reset starts at clock w - 1
    ends = [cycle for cycle, kind in log.written if kind == SYMBOL_END]
    for k, cycle in enumerate(closes[:-1]):
        if cycle - CLOSE_STALE_CLOCKS - delay > rises[0] + 50 and ends:
            inside = cycle - (CLOSE_STALE_CLOCKS - 1) - delay
            pulse = closes[k + 1] + 1 - delay
            return f"+tx_release={inside} +tx_pulse={pulse} +tx_release={inside - 1} +tx_pulse={ends[-1] - 1}"
    return None


def stale_edge(starts, edge):
    offset = CLOSE_STALE_CLOCKS - 1 if edge == "inside" else CLOSE_STALE_CLOCKS
    for command, stale, reason in starts.checked:
        closed = command["closed"]
        if closed is None or not command["normal"]:
            continue
        fall = starts.levels.last_fall(closed)
        if fall is not None and closed - fall == offset:
            return (f"symbol {command['slot']}/{command['symbol']} closed {offset} clocks after the "
                    f"tx reset level fell, stale {stale:d}")
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder")
    parser.add_argument("--limit", type=int, default=LATENCY_LIMIT,
                        help="latency limit in core clocks from the last GOOD entry")
    parser.add_argument("--place-stale-edge", action="store_true",
                        help="print the tx reset releases that put a normal close just inside and "
                             "just outside the stale count")
    parser.add_argument("--stale-edge", choices=("inside", "outside"),
                        help="require a normal close at that edge of the stale count")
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
    try:
        starts = Starts(log)
    except ValueError as error:
        print(f"FAIL {folder.name}: {error}")
        return 1
    starts.checked = []
    counts = check_commands(starts, problems)
    check_stale(stream, starts, problems)
    restarts = check_restarts(log, problems)
    dropped = stale_dropped(stream, starts)
    frames = [(optional or symbol_of(words_[0]) in dropped, words_) for optional, words_ in frames]
    problems += files.check_output(frames, words)
    latencies = check_symbols(log, expected, stream, starts, problems)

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
    if starts.levels.rises:
        reasons = {}
        for _, stale, reason in starts.checked:
            reasons[reason] = reasons.get(reason, 0) + 1
        summary += (f"; SYMBOL_START: {counts['commands']} commands, {counts['open']} with the window "
                    f"open, {counts['after tx reset']} in the clock after the tx reset level fell, "
                    f"{counts['after hold']} in the clock after start_hold fell, {counts['held to close']} in "
                    f"the clock after the window closed under start_hold; stale bit of "
                    f"{len(starts.checked)} sent: "
                    + ", ".join(f"{reason} {count}" for reason, count in sorted(reasons.items())))
    if restarts:
        summary += f"; the first entry after {restarts} tx reset(s) checked"
    if args.place_stale_edge:
        placed = place_stale_edge(log)
        if placed is None:
            problems.append("no normal close late enough after a tx reset to place the stale edges")
        else:
            print(placed)
    if args.stale_edge:
        found = stale_edge(starts, args.stale_edge)
        if found is None:
            problems.append(f"no SYMBOL_START sent of a symbol closed {args.stale_edge} the stale count")
        else:
            summary += f"; {found}"
        if args.stale_edge == "inside" and not any(reason == "a tx reset rose after the close"
                                                   for _, _, reason in starts.checked):
            problems.append("no SYMBOL_START sent of a symbol closed before a later tx reset rose")
    for problem in problems[:20]:
        print(f"  {problem}")
    if problems:
        print(f"FAIL {folder.name}: {len(problems)} problem(s); {summary}")
        return 1
    print(f"PASS {folder.name}: {summary}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
