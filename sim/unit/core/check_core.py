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
ENTRY_NAMES = {HEAD: "HEAD", DATA: "DATA", END: "END", SYMBOL_END: "SYMBOL_END",
               SYMBOL_START: "SYMBOL_START"}
COMMAND_NAMES = {0: "HEAD", 1: "READ", 2: "ZERO", 3: "END", 4: "SYMBOL_END", 5: "SYMBOL_START"}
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
    def __init__(self, path, lines=None):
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
        self.takes = []
        self.issued = []
        self.counts = []
        self.requests = []
        self.finishes = []
        self.returns = []
        if lines is None:
            lines = path.read_text().splitlines()
        for number, line in enumerate(lines, start=1):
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
            entry = int(parts[2], 16)
            self.written.append((int(parts[1]), entry >> 80, entry & ((1 << 80) - 1)))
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
        elif tag == "T":
            self.takes.append((int(parts[1]), int(parts[2]), parts[3] == "1"))
            if parts[3] not in ("0", "1"):
                raise ValueError(parts)
        elif tag == "B":
            self.returns.append((int(parts[1]), int(parts[2])))
        elif tag == "M":
            self.issued.append((int(parts[1]), int(parts[2]), int(parts[3])))
        elif tag == "N":
            self.counts.append(int(parts[1]))
        elif tag == "Q":
            self.requests.append((int(parts[1]), int(parts[2])))
        elif tag == "F":
            self.finishes.append((int(parts[1]), int(parts[2])))
        elif tag == "L":
            self.levels.append(tuple(int(p) for p in parts[1:5]))
            if len(self.levels[-1]) != 4:
                raise ValueError(parts)
        else:
            raise ValueError(parts)


def link_words(log, problems):
    """Output link words as the framer would send them, and the popped entries in order.

    A stale SYMBOL_START drops its symbol: its entries up to the SYMBOL_END are not sent. A
    count of symbols passed (bit 34) is stale too and goes into the stream as a count."""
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
            count = bool(body >> 34 & 1)
            if body >> 35:
                problems.append(f"clock {cycle}: SYMBOL_START with nonzero bits 79:35")
            if frame is not None:
                problems.append(f"clock {cycle}: SYMBOL_START inside a frame")
            dropping = count or bool(body >> 33 & 1)
            stream.append(("count" if count else "symbol_start", cycle, written, body))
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
        self.openings = sorted(log.openings)
        self.closes = sorted(log.closes)
        self.commands = [self.describe(d, cycle, "SYMBOL_START command") for cycle, d in log.commands]
        self.cycles = [c["cycle"] for c in self.commands]

    def describe(self, d, cycle, what):
        """The symbol that descriptor d holds at a clock, with its opening and its close."""
        opened = [o for o in self.openings if o[3] == d and o[0] <= cycle]
        if not opened:
            raise ValueError(f"{what} at clock {cycle} for descriptor {d}, which was never opened")
        o_cycle, slot, symbol, _, lost = opened[-1]
        # a lost symbol has no window, and a close belongs to the last opening before it
        reopened = next((o[0] for o in self.openings if o[3] == d and o[0] > o_cycle), None)
        close = None if lost else next((k for k in self.closes if k[1] == d and k[0] >= o_cycle and
                                        (reopened is None or k[0] < reopened)), None)
        return {"cycle": cycle, "d": d, "slot": slot, "symbol": symbol, "lost": bool(lost),
                "opened": o_cycle, "closed": None if close is None else close[0],
                "normal": close is not None and close[2]}

    def open_at(self, command, cycle):
        return not command["lost"] and (command["closed"] is None or command["closed"] >= cycle)

    def command_before(self, written):
        k = bisect.bisect_left(self.cycles, written)
        return self.commands[k - 1] if k else None

    def take_rule(self, symbol, take):
        """Whether the symbol is stale when the readout takes it, and why."""
        levels = self.levels
        closed = symbol["closed"]
        if symbol["lost"]:
            made = symbol["opened"]
            if levels.tx[made]:
                return True, "lost, made in a tx reset"
            if levels.hold[made]:
                return True, "lost, made under start_hold"
            if levels.rise_between(made, take):
                return True, "a tx reset rose after the lost symbol was made"
            return False, "lost"
        if closed is None or closed >= take:
            return False, "window open"
        if symbol["normal"]:
            if levels.tx[closed]:
                return True, "closed in a tx reset"
            if levels.closes_stale(closed):
                fall = levels.last_fall(closed)
                return True, f"closed {closed - fall} clocks after a tx reset"
            if levels.rise_between(closed, take):
                return True, "a tx reset rose after the close"
            return False, "closed normally"
        if levels.tx[closed]:
            return True, "closed with drops in a tx reset"
        if levels.hold[closed]:
            return True, "closed with drops under start_hold"
        if levels.rise_between(closed, take):
            return True, "a tx reset rose after the close"
        return False, "closed with drops"

    def stale_rule(self, command, written):
        """The stale bit that the SYMBOL_START entry written at clock written must carry, and
        why. The symbol was not stale at its take, or it would have been passed over."""
        if self.levels.rise_between(command["cycle"], written - 1):
            return True, "a tx reset rose after the command"
        return self.take_rule(command, command["cycle"])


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
        elif command["closed"] == cycle - 2 and levels.hold[cycle - 2] and not command["lost"]:
            # the readout takes the window from a register, so the first command that a close
            # allows comes two clocks after it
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
        elif kind in ("symbol_end", "symbol_drop", "count"):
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
        after = [(cycle, kind) for cycle, kind, _ in log.written if cycle > rise]
        if not after:
            continue
        checked += 1
        if after[0][1] != SYMBOL_START:
            problems.append(f"clock {after[0][0]}: entry of kind {after[0][1]} is the first written "
                            f"after the tx reset at clock {rise}, not a SYMBOL_START")
    return checked


def check_symbols(log, expected, stream, starts, dropped, problems):
    symbols = expected["symbols"]
    position = 0
    current = None
    latencies = []
    last_data = None
    start = None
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
        if kind == "count":
            if start is not None:
                problems.append(f"clock {cycle}: SYMBOL_START without a SYMBOL_END before it")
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


def check_readout(log, starts, problems):
    """Every take of a descriptor against the stale table, nothing of its own for a symbol
    passed over, and every count of symbols passed: written while the synchronized tx reset
    level is low, before any SYMBOL_START that follows its symbols, followed at once by a
    SYMBOL_END and equal to the symbols passed since the count before. A waiting start gives
    way only to a count. A count that a tx or core reset empties before the bench drains it
    may be missing. Returns the takes, the waiting starts that gave way, and the figures of
    the counts."""
    levels = starts.levels
    cuts = sorted(cycle for kind, cycle, _, _ in log.events if kind == "cut")
    core_resets = sorted(cycle for cycle, what in log.resets if what == "core on")

    def cut_within(first, last=None):
        k = bisect.bisect_left(cuts, first)
        return k < len(cuts) and (last is None or cuts[k] <= last)

    def next_reset(cycle):
        k = bisect.bisect_right(core_resets, cycle)
        return core_resets[k] if k < len(core_resets) else None

    # takes against the table
    takes = []
    for cycle, d, passed in log.takes:
        try:
            symbol = starts.describe(d, cycle, "take")
        except ValueError as error:
            problems.append(str(error))
            continue
        stale, reason = starts.take_rule(symbol, cycle)
        symbol.update(passed=passed, reason=reason)
        takes.append(symbol)
        name = f"{symbol['slot']}/{symbol['symbol']}"
        if passed and not stale:
            problems.append(f"clock {cycle}: symbol {name} passed over, but it is not stale at "
                            f"its take ({reason})")
        elif stale and not passed:
            problems.append(f"clock {cycle}: symbol {name} written in full, but it is stale at "
                            f"its take ({reason})")
    in_full = {(t["cycle"], t["d"]) for t in takes if not t["passed"]}
    for cycle, d in sorted(set(log.commands) - in_full):
        problems.append(f"clock {cycle}: SYMBOL_START command for descriptor {d} without a take "
                        "that writes it in full")
    for cycle, d in sorted(in_full - set(log.commands)):
        problems.append(f"clock {cycle}: descriptor {d} taken to be written in full without a "
                        "SYMBOL_START command")

    # every symbol opened is taken, unless a core reset clears it first
    for o_cycle, slot, symbol, d, _ in starts.openings:
        reopened = next((o[0] for o in starts.openings if o[3] == d and o[0] > o_cycle), None)
        reset = next_reset(o_cycle)
        end = min(c for c in (reopened, reset, log.done) if c is not None)
        if not any(t["d"] == d and o_cycle < t["cycle"] < end for t in takes) and end != reset:
            problems.append(f"symbol {slot}/{symbol} opened at clock {o_cycle} in descriptor {d} "
                            "is never taken by the readout")

    # a symbol passed over has no command and no transpose request from its take to its finish
    for t in takes:
        if not t["passed"]:
            continue
        name = f"{t['slot']}/{t['symbol']}"
        following = next((u["cycle"] for u in takes if u["cycle"] > t["cycle"]), log.done)
        reset = next_reset(t["cycle"])
        if reset is not None:
            following = min(following, reset)
        end = next((c for c, d in log.finishes if d == t["d"] and t["cycle"] < c < following), None)
        if end is None:
            end = following
            if end != reset:
                problems.append(f"clock {t['cycle']}: symbol {name} passed over and never finished")
        for cycle, kind, _ in log.issued:
            if t["cycle"] < cycle <= end:
                problems.append(f"clock {cycle}: {COMMAND_NAMES.get(kind, kind)} command while "
                                f"symbol {name} is passed over")
        for cycle, slot in log.requests:
            if t["cycle"] < cycle <= end:
                problems.append(f"clock {cycle}: transpose request for slot {slot} while symbol "
                                f"{name} is passed over")

    # a waiting start that gives way is followed by the count, unless a tx reset rises or a
    # core reset comes first, and then by a take of the same descriptor
    returns = []
    for cycle, d in log.returns:
        following = next((c for c, _, _ in log.issued if c > cycle), log.done)
        reset = next_reset(cycle)
        if following not in log.counts and not levels.tx_high(cycle + 1, following) and \
                (reset is None or reset > following):
            problems.append(f"clock {cycle}: SYMBOL_START of descriptor {d} given up without "
                            "a count of symbols passed after it")
        try:
            symbol = starts.describe(d, cycle, "start given up")
        except ValueError as error:
            problems.append(str(error))
            continue
        take = next((u for u in takes if u["cycle"] > cycle), None)
        symbol.update(count=following if following in log.counts else None,
                      fall=levels.last_fall(cycle),
                      take=take if take is not None and take["d"] == d else None)
        returns.append(symbol)

    # the symbols passed since the count before; a core reset clears them
    steps = ([(cycle, 0, "reset", None) for cycle in core_resets]
             + [(t["cycle"], 1, "pass", t) for t in takes if t["passed"]]
             + [(cycle, 1, "count", None) for cycle in log.counts]
             + [(c["cycle"], 1, "start", c) for c in starts.commands]
             + [(cycle, 1, "return", d) for cycle, d in log.returns])
    pending = 0
    cleared = 0
    expected = []
    for cycle, _, kind, item in sorted(steps, key=lambda step: step[:2]):
        if kind == "reset":
            cleared += pending
            pending = 0
        elif kind == "pass":
            pending += 1
        elif kind == "return":
            if levels.tx[cycle] or not pending:
                problems.append(f"clock {cycle}: SYMBOL_START of descriptor {item} given up with "
                                f"{pending} symbol(s) passed over and the synchronized tx reset "
                                f"level {levels.tx[cycle]}")
        elif kind == "count":
            if levels.tx[cycle]:
                problems.append(f"clock {cycle}: count of symbols passed written while the "
                                "synchronized tx reset level is high")
            if pending == 0:
                problems.append(f"clock {cycle}: count written with no symbol passed since the "
                                "count before")
            expected.append(pending)
            pending = 0
        elif pending:
            problems.append(f"clock {cycle}: SYMBOL_START command of symbol {item['slot']}/"
                            f"{item['symbol']} with {pending} symbol(s) passed over and not yet "
                            "counted")
    if pending:
        problems.append(f"{pending} symbol(s) passed over and never counted")

    # count entries: format, the SYMBOL_END behind each, and the value of its command
    entries = []
    for position, (cycle, kind, body) in enumerate(log.written):
        if kind != SYMBOL_START or not body >> 34 & 1:
            continue
        entries.append((cycle, body))
        if not body >> 33 & 1 or body >> 32 & 1:
            problems.append(f"clock {cycle}: count entry with bits 33:32 {body >> 32 & 3:02b}, "
                            "expected 10")
        after = log.written[position + 1] if position + 1 < len(log.written) else None
        if after is None:
            if not cut_within(cycle):
                problems.append(f"clock {cycle}: count entry is the last entry written, "
                                "without a SYMBOL_END")
        elif after[1] != SYMBOL_END and not cut_within(cycle, after[0]):
            problems.append(f"clock {cycle}: count entry followed by "
                            f"{ENTRY_NAMES.get(after[1], after[1])} at clock {after[0]}, not a "
                            "SYMBOL_END")
    figures = {"counts": len(log.counts), "passed": sum(t["passed"] for t in takes),
               "cleared": cleared, "lost": 0, "drained": 0, "emptied": 0}
    popped = {written for kind, _, written, _ in log.events if kind == "pop"}
    position = 0
    for k, cycle in enumerate(log.counts):
        while position < len(entries) and entries[position][0] <= cycle:
            problems.append(f"clock {entries[position][0]}: count entry without a count command "
                            "before it")
            position += 1
        # the FIFO refuses writes from the clock after a reset, and the synchronized level
        # empties the queue of core_pack, so a command taken while the level rises may be
        # lost and an entry written after the reset belongs to a later command
        limit = entries[position][0] - 1 if position < len(entries) else None
        if cut_within(cycle - 1 - SYNC_FLOPS, limit):
            figures["lost"] += expected[k]
            continue
        if position == len(entries):
            problems.append(f"clock {cycle}: count command never written")
            continue
        written, body = entries[position]
        position += 1
        if body & 0xFFFFFFFF != expected[k]:
            problems.append(f"clock {written}: count entry of {body & 0xFFFFFFFF}, expected "
                            f"{expected[k]} symbol(s) passed since the count before")
        if written in popped:
            figures["drained"] += body & 0xFFFFFFFF
        elif cut_within(written):
            figures["emptied"] += body & 0xFFFFFFFF
        else:
            problems.append(f"clock {written}: count entry never drained")
    for written, _ in entries[position:]:
        problems.append(f"clock {written}: count entry without a count command before it")
    return takes, returns, figures


def count_first(returns):
    """The first waiting start that gave way to a count for a symbol whose window was still
    open and closed normally more than the stale count after the tx reset level fell, and was
    then written in full. Without the count first such a symbol would be sent with its count
    still pending."""
    for given in returns:
        take, closed, fall = given["take"], given["closed"], given["fall"]
        if given["count"] is None or take is None or take["passed"] or fall is None:
            continue
        if given["lost"] or not given["normal"] or closed is None or closed <= given["count"]:
            continue
        if closed - fall > CLOSE_STALE_CLOCKS:
            return (f"SYMBOL_START of symbol {given['slot']}/{given['symbol']} given up at clock "
                    f"{given['cycle']} for the count at clock {given['count']}, "
                    f"{given['cycle'] - fall} clocks after the tx reset level fell, its window "
                    f"closed {closed - fall} clocks after the fall and taken at clock "
                    f"{take['cycle']}")
    return None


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
    # at clock w stays in the output queue when the tx reset starts at clock w - 1. The
    # SYMBOL_END behind a count does not end a symbol.
    ends = [cycle for (cycle, kind, _), (_, before, body) in zip(log.written[1:], log.written)
            if kind == SYMBOL_END and not (before == SYMBOL_START and body >> 34 & 1)]
    for k, cycle in enumerate(closes[:-1]):
        if cycle - CLOSE_STALE_CLOCKS - delay > rises[0] + 50 and ends:
            inside = cycle - (CLOSE_STALE_CLOCKS - 1) - delay
            pulse = closes[k + 1] + 1 - delay
            return f"+tx_release={inside} +tx_pulse={pulse} +tx_release={inside - 1} +tx_pulse={ends[-1] - 1}"
    return None


def place_drop_pulses(log):
    """Tx reset pulses of 100 clocks that put the first close with drops, and then the first
    lost symbol made, in a clock with the synchronized tx reset level high and, in a second
    run each, under the start_hold that follows the pulse."""
    delay = 1 + SYNC_FLOPS
    drops = next((cycle for cycle, _, normal in sorted(log.closes) if not normal), None)
    lost = next((o[0] for o in sorted(log.openings) if o[4]), None)
    if drops is None or lost is None:
        return None
    return " ".join(f"+tx_pulse={cycle}" for cycle in (drops - delay - 50, drops - 1000,
                                                          lost - delay - 50, lost - 1000))


def place_count_pulses(log):
    """Tx reset pulses whose synchronized level rises in the clock of the first count command
    and in the clock after it."""
    if not log.counts:
        return None
    delay = 1 + SYNC_FLOPS
    return f"+tx_pulse={log.counts[0] - delay} +tx_pulse={log.counts[0] + 1 - delay}"


def stale_edge(starts, takes, edge):
    offset = CLOSE_STALE_CLOCKS - 1 if edge == "inside" else CLOSE_STALE_CLOCKS
    for take in takes:
        closed = take["closed"]
        if closed is None or closed >= take["cycle"] or not take["normal"]:
            continue
        fall = starts.levels.last_fall(closed)
        if fall is not None and closed - fall == offset:
            return (f"symbol {take['slot']}/{take['symbol']} closed {offset} clocks after the "
                    f"tx reset level fell, {'passed over' if take['passed'] else 'written in full'}")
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
    parser.add_argument("--place-drop-pulses", action="store_true",
                        help="print tx reset pulses that put a close with drops and a lost symbol "
                             "in a tx reset and under start_hold")
    parser.add_argument("--place-count-pulses", action="store_true",
                        help="print tx reset pulses whose synchronized level rises in the clock of "
                             "a count command and in the clock after it")
    parser.add_argument("--expect-lost", action="store_true",
                        help="require a count command lost in a reset")
    parser.add_argument("--expect-pass", metavar="REASON",
                        help="require a symbol passed over for this reason")
    parser.add_argument("--expect-count-first", action="store_true",
                        help="require a waiting SYMBOL_START of an open window that gives way to "
                             "the count of symbols passed")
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
    takes, returns, figures = check_readout(log, starts, problems)
    # a symbol passed over is missing from the output, as is one dropped for its stale bit or
    # cut by a tx reset
    dropped = stale_dropped(stream, starts) | {(t["slot"], t["symbol"]) for t in takes if t["passed"]}
    frames = [(optional or symbol_of(words_[0]) in dropped, words_) for optional, words_ in frames]
    problems += files.check_output(frames, words)
    latencies = check_symbols(log, expected, stream, starts, dropped, problems)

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
                    f"{counts['after hold']} in the clock after start_hold fell, {counts['held to close']} as "
                    f"soon as the window closed under start_hold; stale bit of "
                    f"{len(starts.checked)} sent: "
                    + ", ".join(f"{reason} {count}" for reason, count in sorted(reasons.items())))
    if figures["passed"] or figures["counts"]:
        reasons = {}
        for take in takes:
            if take["passed"]:
                reasons[take["reason"]] = reasons.get(take["reason"], 0) + 1
        summary += (f"; {len(takes)} takes, {figures['passed']} passed over ("
                    + ", ".join(f"{reason} {count}" for reason, count in sorted(reasons.items()))
                    + f"), {figures['counts']} counts: {figures['drained']} symbols drained, "
                    f"{figures['emptied']} emptied by a reset, {figures['lost']} lost in a reset, "
                    f"{figures['cleared']} cleared by a core reset, {len(returns)} waiting "
                    "SYMBOL_START(s) given up for the count")
    if restarts:
        summary += f"; the first entry after {restarts} tx reset(s) checked"
    if args.place_stale_edge:
        placed = place_stale_edge(log)
        if placed is None:
            problems.append("no normal close late enough after a tx reset to place the stale edges")
        else:
            print(placed)
    if args.place_drop_pulses:
        placed = place_drop_pulses(log)
        if placed is None:
            problems.append("no close with drops and no lost symbol to place the tx reset pulses")
        else:
            print(placed)
    if args.place_count_pulses:
        placed = place_count_pulses(log)
        if placed is None:
            problems.append("no count command to place the tx reset pulses")
        else:
            print(placed)
    if args.expect_count_first:
        found = count_first(returns)
        if found is None:
            problems.append("no waiting SYMBOL_START of a window open past the stale count gave "
                            "way to a count of symbols passed")
        else:
            summary += f"; {found}"
    if args.expect_lost and not figures["lost"]:
        problems.append("no count command lost in a reset")
    if args.expect_pass and not any(take["passed"] and take["reason"] == args.expect_pass
                                    for take in takes):
        problems.append(f"no symbol passed over as {args.expect_pass}")
    if args.stale_edge:
        found = stale_edge(starts, takes, args.stale_edge)
        if found is None:
            problems.append(f"no take of a symbol closed {args.stale_edge} the stale count")
        else:
            summary += f"; {found}"
        if args.stale_edge == "inside" and not any(take["reason"] == "a tx reset rose after the close"
                                                   for take in takes):
            problems.append("no take of a symbol closed before a later tx reset rose")
    for problem in problems[:20]:
        print(f"  {problem}")
    if problems:
        print(f"FAIL {folder.name}: {len(problems)} problem(s); {summary}")
        return 1
    print(f"PASS {folder.name}: {summary}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
