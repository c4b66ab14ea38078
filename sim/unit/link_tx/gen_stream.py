#!/usr/bin/env python3
"""Usage: gen_stream.py traffic|errors|late|prbs|crc OUTDIR [--seed N]"""
import argparse
import json
import os
import random

HEAD, DATA, END, SYMBOL_END, SYMBOL_START = 1, 2, 3, 4, 5
INITIAL_RESET = 8
# the framer leaves reset one clock after tx_rst, and the time count reads 0 in the first
# clock after the initial release
RELEASE_CLOCKS = 1
LATE_LIMIT = 880
IDLES_AFTER_RESET = 6144
IDLES_AFTER_SYMBOL = 160


class Stream:
    def __init__(self, rng):
        self.rng = rng
        self.cycle = INITIAL_RESET
        self.entries = []
        self.events = [(0, INITIAL_RESET, 0, 3)]
        self.planted = {}
        self.slot = 0
        self.symbol = 0
        self.time_origin = INITIAL_RESET
        self.notes = {}
        self.controls = []
        self.polarity = 0
        self.expect = {}

    # the testbench's time count reads 0 in the first clock after a restart ends
    def time_at(self, cycle):
        return (cycle - self.time_origin) & 0xFFFFFFFF

    def note(self, name):
        self.notes[name] = self.notes.get(name, 0) + 1

    def push(self, kind, body=0, gap=0):
        self.cycle += gap
        self.entries.append((self.cycle, (kind << 80) | body))

    def plant(self, name, kind, body=0, gap=0):
        self.planted[name] = self.planted.get(name, 0) + 1
        self.push(kind, body, gap)

    # entries pushed after a reset or a symbol end arrive once its IDLE run is over, so that
    # the framer keeps up with the stream
    def reset(self, start, length, hold):
        self.events.append((start, length, hold, 1))
        self.cycle = max(self.cycle, start + length + IDLES_AFTER_RESET)

    # PRBS send mode from the given cycle on, and one injection request in that cycle
    def mode(self, cycle, on):
        self.controls.append((cycle, on, False))

    def inject(self, cycle):
        self.controls.append((cycle, None, True))

    def restart_time(self, start, length):
        self.events.append((start, length, 0, 2))
        self.time_origin = start + length

    def header(self, user, data_words, lost):
        modulation = self.rng.randrange(3)
        layers = self.rng.randrange(1, 16)
        lost_layers = layers & self.rng.randrange(16) if lost else 0
        count = min(data_words * 13 - self.rng.randrange(13), (1 << 15) - 1)
        return ((self.slot << 72) | (self.symbol << 68) | (user << 63) | (modulation << 61)
                | (int(lost) << 60) | (layers << 56) | (lost_layers << 52) | (count << 37))

    def data(self):
        return self.rng.getrandbits(78) << 2

    def gaps(self, mode, count):
        rng = self.rng
        if mode == "burst":
            return [0] * count
        if mode == "steady":
            return [1] * count
        if mode == "slow":
            return [rng.choice([0, 1, 1, 2, 3, 5, 9]) for _ in range(count)]
        if mode == "stall":
            out = [1] * count
            out[count // 2] = rng.randrange(40, 200)
            return out
        if mode == "crawl":
            return [3] * count
        raise ValueError(mode)

    def block(self, user, data_words, lost=False, mode="steady", head_gap=1):
        gaps = self.gaps(mode, data_words + 1)
        self.push(HEAD, self.header(user, data_words, lost), head_gap)
        for g in gaps[:-1]:
            self.push(DATA, self.data(), g)
        self.push(END, 0, gaps[-1])

    def stamp(self):
        choice = self.rng.randrange(3)
        if choice == 0:
            return self.rng.getrandbits(32)
        return self.rng.randrange(0, 2000 if choice == 1 else 20000)

    # stamp None leaves the valid bit clear
    def symbol_start(self, stamp=None, stale=False, gap=1):
        valid = stamp is not None
        value = stamp if valid else self.rng.getrandbits(32)
        self.push(SYMBOL_START, (int(stale) << 33) | (int(valid) << 32) | (value & 0xFFFFFFFF), gap)

    # a stamp that the framer finds in time, when the symbol follows the stream closely
    def recent_stamp(self):
        if self.rng.random() < 0.3 or self.cycle - self.time_origin < 600:
            return None
        return self.time_at(self.cycle - self.rng.randrange(0, 400))

    # a count entry for symbols that the core passed over as stale, and the SYMBOL_END
    # behind it. The end's body varies with its position and draws nothing from the random
    # generator, so that the traffic that follows is unchanged.
    def count_entry(self, count, gap=1, end_gap=1):
        self.push(SYMBOL_START, (1 << 34) | (1 << 33) | count, gap)
        spread = (len(self.entries) * 0x9E3779B1) & 0x1FFFFFFFF
        self.push(SYMBOL_END, spread, end_gap)
        self.note("count entry")

    def symbol_end(self, valid=True, gap=1):
        body = (int(valid) << 32) | (self.stamp() if valid else self.rng.getrandbits(32))
        self.push(SYMBOL_END, body, gap)
        self.cycle += IDLES_AFTER_SYMBOL
        self.symbol += 1
        if self.symbol == 14:
            self.symbol = 0
            self.slot = (self.slot + 1) % 256

    def symbol_of_blocks(self, users, modes=("burst", "steady", "slow", "stall")):
        self.symbol_start(self.recent_stamp(), gap=0)
        for user in users:
            words = self.rng.choice([1, 2, 3, 7, 13, 26, 40, self.rng.randrange(1, 150)])
            self.block(user, words, lost=self.rng.random() < 0.25,
                       mode=self.rng.choice(modes), head_gap=self.rng.choice([0, 0, 1, 4, 30]))
        self.symbol_end(valid=self.rng.random() < 0.85, gap=self.rng.choice([0, 1, 3]))

    def users(self):
        return sorted(self.rng.sample(range(24), self.rng.randrange(1, 7)))


def traffic(stream):
    rng = stream.rng

    # the core's count of the symbols that a tx reset made stale, inside the start-up run
    def count_after(reset_end, count):
        saved = stream.cycle
        stream.cycle = max(stream.entries[-1][0], reset_end) + 200
        stream.count_entry(count, gap=0)
        stream.cycle = max(saved, stream.cycle)

    # first symbol is waiting when the initial reset ends
    stream.cycle = 0
    stream.symbol_of_blocks(stream.users(), modes=("burst",))
    stream.cycle = max(stream.cycle, INITIAL_RESET + IDLES_AFTER_RESET)

    # every frame entry ready ahead of time, so the frame must go out without FILL
    stream.block(3, 140, mode="burst", head_gap=20)
    stream.symbol_end(valid=True)

    for _ in range(14):
        stream.symbol_of_blocks(stream.users())

    # slow frame cut by a reset, then the rest of that frame arrives
    stream.cycle += 600
    start = stream.cycle
    stream.block(7, 200, lost=True, mode="crawl", head_gap=1)
    stream.symbol_end(valid=True)
    stream.reset(start + 300, 5, 6)
    count_after(start + 305, 1)
    stream.symbol_of_blocks(stream.users())

    # second cut, with the next words of the frame waiting when the reset ends
    stream.cycle += 600
    start = stream.cycle
    stream.block(9, 160, mode="crawl", head_gap=1)
    stream.reset(start + 250, 12, 0)
    count_after(start + 262, 3)
    stream.symbol_end(valid=True)
    stream.symbol_of_blocks(stream.users(), modes=("burst",))

    # the time count restarts between a symbol's last block and its end
    stream.cycle += 600
    stream.block(11, 20, mode="burst", head_gap=1)
    stream.restart_time(stream.cycle + 60, 3)
    stream.symbol_end(valid=True, gap=120)

    # and again in the middle of a block
    stream.cycle += 600
    start = stream.cycle
    stream.block(12, 60, mode="crawl", head_gap=1)
    stream.restart_time(start + 90, 2)
    stream.symbol_end(valid=True)

    # a one-clock reset between frames
    stream.cycle += 2500
    stream.reset(stream.cycle - 300, 1, 2)
    count_after(stream.cycle - 6144, 250)

    for _ in range(10):
        stream.symbol_of_blocks(stream.users())

    # symbol closed with no DATA since the last one, so nothing to measure
    stream.symbol_end(valid=True, gap=5)
    stream.cycle += rng.randrange(10)


def errors(stream):
    # words of a frame cut before the reset, skipped without an error
    stream.cycle = 0
    stream.push(DATA, stream.data())
    stream.push(DATA, stream.data())
    stream.push(END)
    stream.cycle = INITIAL_RESET + IDLES_AFTER_RESET

    stream.block(1, 4, mode="burst")
    stream.plant("data_outside", DATA, stream.data())
    stream.plant("end_outside", END)
    stream.plant("unknown_outside", 0, stream.data())
    stream.plant("unknown_outside", 6, stream.data())
    stream.plant("unknown_outside", 15, stream.data())
    stream.block(2, 6, mode="steady")
    stream.symbol_end()

    stream.push(HEAD, stream.header(4, 3, False))
    stream.push(DATA, stream.data())
    stream.plant("unknown_inside", 7, stream.data())
    stream.plant("start_inside", SYMBOL_START, (1 << 33) | (1 << 32))
    stream.push(DATA, stream.data())
    stream.push(SYMBOL_END, (1 << 32) | 1234)
    stream.push(DATA, stream.data())
    stream.plant("head_inside", HEAD, stream.header(5, 2, True))
    stream.push(DATA, stream.data())
    stream.push(DATA, stream.data())
    stream.push(END)
    stream.symbol_end()

    # cut by a reset, the tail is skipped quietly, then errors count again
    stream.cycle += 300
    start = stream.cycle
    stream.block(6, 80, mode="crawl")
    stream.reset(start + 120, 4, 3)
    stream.block(8, 3, mode="burst", head_gap=10)
    stream.plant("data_outside", DATA, stream.data())
    stream.symbol_end()

    # a count entry inside a frame is an error like any SYMBOL_START there and counts
    # nothing, and the SYMBOL_END behind it ends the symbol inside the frame
    stream.push(HEAD, stream.header(10, 3, False), 10)
    stream.push(DATA, stream.data())
    stream.plant("count_inside", SYMBOL_START, (1 << 34) | (1 << 33) | 12)
    stream.push(SYMBOL_END, 0)
    stream.push(DATA, stream.data())
    stream.push(END)
    stream.cycle += IDLES_AFTER_SYMBOL


def late(stream):
    """Symbols dropped by the late rule, and symbols just within it."""
    rng = stream.rng
    run_end = INITIAL_RESET + RELEASE_CLOCKS + IDLES_AFTER_RESET
    # symbols dropped, counted apart from the checker's model
    late = 0

    def blocks(users):
        for user in users:
            stream.block(user, rng.randrange(1, 12), mode="burst", head_gap=0)

    # a stale symbol waiting when the initial reset ends: its SYMBOL_START is offered in the
    # first clock after the release, and the symbol is dropped while IDLE words are owed
    stream.cycle = 0
    stream.symbol_start(stamp=0, stale=True, gap=0)
    blocks([1, 2])
    stream.symbol_end(valid=True, gap=0)
    stream.note("stale")
    late += 1

    # in time when it arrives, but the start-up run makes it late
    stream.cycle = 2000
    stream.symbol_start(stamp=stream.time_at(2000) - 100)
    blocks([0, 4, 9])
    stream.symbol_end(valid=True, gap=0)
    stream.note("late while owed")
    late += 1

    # exactly at the limit while five IDLE words are still owed: sent, and its HDR leaves
    # right after the start-up run, since a dropped symbol owes nothing
    arrive = run_end - 5
    stream.cycle = arrive
    stream.symbol_start(stamp=stream.time_at(arrive) + 5 - LATE_LIMIT, gap=0)
    blocks([3, 5])
    stream.symbol_end(valid=True, gap=100)
    symbol_taken = stream.entries[-1][0]
    stream.note("at the limit")

    # one clock beyond the limit, 60 words into the run of the symbol end before
    arrive = symbol_taken + 100
    stream.cycle = arrive
    stream.symbol_start(stamp=stream.time_at(arrive) + 60 - LATE_LIMIT - 1, gap=0)
    blocks([2, 6, 7])
    stream.symbol_end(valid=True, gap=20)
    stream.note("beyond the limit")
    late += 1

    # in time with nothing owed, then one without a stamp
    stream.cycle = symbol_taken + 400
    stream.symbol_start(stamp=stream.time_at(stream.cycle) - LATE_LIMIT, gap=0)
    blocks([1, 8])
    stream.symbol_end(valid=True, gap=100)
    stream.symbol_start(gap=300)
    blocks([5])
    stream.symbol_end(valid=False, gap=100)

    # a stale symbol whose end never comes, and the next symbol that is judged on its own
    stream.cycle += 400
    stream.symbol_start(stamp=stream.time_at(stream.cycle), stale=True, gap=0)
    blocks([0, 1])
    stream.symbol_start(stamp=stream.time_at(stream.cycle + 3), gap=3)
    blocks([2])
    stream.symbol_end(valid=True, gap=100)
    stream.note("start while dropping")
    late += 1

    # the time count restarts: a stamp from before it is not judged, a new one is
    stream.cycle += 600
    before = stream.time_at(stream.cycle)
    stream.restart_time(stream.cycle, 3)
    stream.cycle += 200
    stream.symbol_start(stamp=before, gap=0)
    blocks([4])
    stream.symbol_end(valid=True, gap=100)
    stream.note("stamp before the restart")
    stream.cycle += 1200
    stream.symbol_start(stamp=stream.time_at(stream.cycle) - 1000, gap=0)
    blocks([6])
    stream.symbol_end(valid=True, gap=100)
    late += 1

    # a tx reset: a stale SYMBOL_START is offered in the first clock after the release and
    # dropped during the start-up run, the next symbol after the run is sent
    stream.cycle += 500
    start = stream.cycle
    stream.events.append((start, 4, 0, 1))
    stream.cycle = start + 2
    stream.symbol_start(stamp=stream.time_at(start), stale=True, gap=0)
    blocks([3])
    stream.symbol_end(valid=True, gap=0)
    late += 1
    stream.cycle = start + 4 + RELEASE_CLOCKS + IDLES_AFTER_RESET + 50
    stream.symbol_start(stamp=stream.time_at(stream.cycle) - 300, gap=0)
    blocks([0, 23])
    stream.symbol_end(valid=True, gap=100)

    # a count of one with nothing owed and a HEAD right behind it, then a count of a few
    # inside the IDLE run of a symbol end with a HEAD waiting: neither count holds the HEAD
    stream.cycle += 400
    stream.count_entry(1, gap=0)
    late += 1
    stream.symbol_start(gap=1)
    stream.block(7, 3, mode="burst", head_gap=0)
    stream.symbol_end(valid=True, gap=20)
    stream.cycle -= IDLES_AFTER_SYMBOL - 20
    stream.count_entry(7, gap=0, end_gap=2)
    late += 7
    stream.symbol_start(stamp=stream.time_at(stream.cycle) - 200, gap=1)
    stream.block(8, 2, mode="burst", head_gap=1)
    stream.symbol_end(valid=True, gap=100)

    # a count taken in the clock after a stale SYMBOL_START, while that symbol is dropped,
    # and a late symbol right behind the count, so that the three drops count in
    # consecutive clocks but one
    stream.cycle += 400
    stream.symbol_start(stamp=stream.time_at(stream.cycle), stale=True, gap=0)
    stream.count_entry(3, gap=1)
    stream.symbol_start(stamp=stream.time_at(stream.cycle) - 2000, gap=1)
    blocks([4])
    stream.symbol_end(valid=True, gap=0)
    late += 1 + 3 + 1

    # a count near 2^32, so that SYMBOLS_LATE wraps, then a symbol sent and one dropped
    stream.cycle += 300
    stream.count_entry((1 << 32) - 3, gap=0, end_gap=0)
    late += (1 << 32) - 3
    stream.symbol_start(gap=50)
    blocks([9])
    stream.symbol_end(valid=False, gap=20)
    stream.symbol_start(stamp=stream.time_at(stream.cycle) - 3000, gap=300)
    blocks([10, 11])
    stream.symbol_end(valid=True, gap=0)
    late += 1

    # another tx reset: a count offered in the first clock after the release, one more
    # inside the start-up run, and a symbol in time after the run
    stream.cycle += 500
    start = stream.cycle
    stream.events.append((start, 4, 0, 1))
    stream.cycle = start + 2
    stream.count_entry(5, gap=0, end_gap=0)
    stream.count_entry(1, gap=3000, end_gap=0)
    late += 5 + 1
    stream.cycle = start + 4 + RELEASE_CLOCKS + IDLES_AFTER_RESET + 50
    stream.symbol_start(stamp=stream.time_at(stream.cycle) - 300, gap=0)
    blocks([2, 5])
    stream.symbol_end(valid=True, gap=100)
    stream.expect["late"] = late


def prbs(stream):
    """PRBS send mode entered and left in each state of the framer, with four lanes inverted."""
    stream.polarity = 0x825
    discarded = 0

    stream.cycle = INITIAL_RESET + IDLES_AFTER_RESET
    for _ in range(3):
        stream.symbol_of_blocks(stream.users())

    # asked for in the middle of a slow frame: entry waits for its CRC word, and the symbol,
    # whose second block is still to come, counts at entry
    stream.cycle += 300
    stream.symbol_start(None, gap=0)
    start = stream.cycle
    stream.block(2, 60, mode="crawl", head_gap=1)
    stream.mode(start + 90, True)
    stream.block(6, 10, mode="burst", head_gap=1)
    stream.symbol_end()
    discarded += 1
    stream.note("entry inside a frame")

    # symbols that arrive in the mode, which runs beyond one period of the pattern
    for _ in range(4):
        stream.symbol_of_blocks(stream.users())
        discarded += 1

    # exit while a symbol is open: the rest of it is dropped, the next symbol is late behind
    # the IDLE run, and one without a stamp goes out right after the run
    stream.cycle = max(stream.cycle, start + 5200)
    stream.symbol_start(stream.recent_stamp(), gap=0)
    discarded += 1
    stream.block(1, 20, mode="steady", head_gap=1)
    leave = stream.cycle + 5
    stream.mode(leave, False)
    stream.block(4, 30, mode="steady", head_gap=10)
    stream.symbol_end()
    stream.symbol_start(stamp=stream.time_at(stream.cycle + 5), gap=5)
    stream.block(9, 4, mode="burst", head_gap=1)
    stream.symbol_end()
    stream.symbol_start(None, gap=5)
    stream.block(3, 5, mode="burst", head_gap=1)
    stream.symbol_end()
    stream.cycle = leave + IDLES_AFTER_RESET + 300
    for _ in range(3):
        stream.symbol_of_blocks(stream.users())

    # entry while the late rule drops a symbol, which is not counted again, then a tx reset
    # with the mode still on
    stream.cycle += 400
    stream.symbol_start(stamp=0, stale=True, gap=0)
    stream.block(7, 5, mode="burst", head_gap=1)
    stream.mode(stream.cycle + 20, True)
    stream.cycle += 40
    stream.block(8, 5, mode="burst", head_gap=1)
    stream.symbol_end()
    stream.symbol_of_blocks(stream.users())
    discarded += 1
    reset_at = stream.cycle + 100
    stream.events.append((reset_at, 4, 2, 1))
    stream.cycle = reset_at + 20
    stream.symbol_of_blocks(stream.users())
    discarded += 1
    leave = stream.cycle + 200
    stream.mode(leave, False)

    # entry while a HEAD waits for the IDLE run of a symbol end
    stream.cycle = leave + IDLES_AFTER_RESET + 300
    stream.symbol_of_blocks(stream.users())
    stream.cycle -= IDLES_AFTER_SYMBOL - 20
    stream.symbol_start(None, gap=0)
    stream.block(5, 6, mode="burst", head_gap=1)
    stream.mode(stream.cycle + 20, True)
    stream.block(6, 6, mode="burst", head_gap=40)
    stream.symbol_end()
    discarded += 1
    leave = stream.cycle + 300
    stream.mode(leave, False)

    # one word of the mode between frames, asked for in the clock in which a SYMBOL_START
    # is shown: the entry waits, and the symbol is discarded at the exit and dropped after
    stream.cycle = leave + IDLES_AFTER_RESET + 300
    stream.symbol_of_blocks(stream.users())
    at = stream.cycle + 50
    stream.mode(at, True)
    stream.mode(at + 1, False)
    stream.cycle = at
    stream.symbol_start(None, gap=0)
    stream.block(11, 3, mode="burst", head_gap=2)
    stream.symbol_end()
    discarded += 1
    stream.cycle = at + IDLES_AFTER_RESET + 300
    stream.symbol_start(None, gap=0)
    start = stream.cycle
    stream.block(10, 60, mode="crawl", head_gap=1)
    stream.mode(start + 30, True)
    stream.mode(start + 60, False)
    stream.symbol_end()
    for _ in range(2):
        stream.symbol_of_blocks(stream.users())

    # a count taken in the clock before the mode begins, which the late rule drops and the
    # entry does not count again, then counts in the mode: of a few, near 2^32 so that
    # TX_SYMBOLS_DISCARDED wraps, and of one, with a symbol between them
    stream.cycle += 300
    taken = stream.cycle
    stream.count_entry(9, gap=0, end_gap=3)
    stream.mode(taken + 1, True)
    stream.cycle = taken + 20
    stream.count_entry(4, gap=0)
    stream.symbol_of_blocks(stream.users())
    stream.count_entry((1 << 32) - 2, gap=10)
    stream.count_entry(1, gap=10)
    discarded += 4 + 1 + (1 << 32) - 2 + 1
    leave = stream.cycle + 50
    stream.mode(leave, False)

    # a count shown as a one-word mode begins: taken as the mode ends, so it counts as
    # discarded, and its SYMBOL_END is dropped after the exit
    stream.cycle = leave + IDLES_AFTER_RESET + 300
    stream.symbol_of_blocks(stream.users())
    at = stream.cycle + 50
    stream.mode(at, True)
    stream.mode(at + 1, False)
    stream.cycle = at
    stream.count_entry(6, gap=0, end_gap=0)
    discarded += 6
    stream.cycle = at + IDLES_AFTER_RESET + 300
    for _ in range(2):
        stream.symbol_of_blocks(stream.users())
    stream.expect["discarded"] = discarded


def crc(stream):
    """CRC error injection requests, with five lanes inverted."""
    stream.polarity = 0x5A3
    corrupted = 0

    # requests in the initial reset and in the clock after it are lost
    stream.inject(4)
    stream.inject(INITIAL_RESET)
    stream.cycle = INITIAL_RESET + IDLES_AFTER_RESET
    for _ in range(2):
        stream.symbol_of_blocks(stream.users())

    # one request between symbols, then two that merge
    stream.cycle += 300
    stream.inject(stream.cycle - 150)
    corrupted += 1
    for _ in range(2):
        stream.symbol_of_blocks(stream.users())
    stream.cycle += 300
    stream.inject(stream.cycle - 200)
    stream.inject(stream.cycle - 120)
    corrupted += 1
    for _ in range(2):
        stream.symbol_of_blocks(stream.users())

    # a request inside a slow frame corrupts the next frame
    stream.cycle += 300
    stream.symbol_start(None, gap=0)
    start = stream.cycle
    stream.block(4, 50, mode="crawl", head_gap=1)
    stream.inject(start + 40)
    corrupted += 1
    stream.block(5, 8, mode="burst", head_gap=1)
    stream.symbol_end()

    # a waiting request cancelled by a tx reset, and one made during a reset
    stream.cycle += 300
    at = stream.cycle
    stream.inject(at)
    stream.reset(at + 50, 6, 0)
    stream.inject(at + 53)
    for _ in range(2):
        stream.symbol_of_blocks(stream.users())

    # a request in PRBS send mode waits for the first frame after it
    stream.cycle += 300
    enter = stream.cycle
    stream.mode(enter, True)
    stream.inject(enter + 100)
    corrupted += 1
    stream.mode(enter + 400, False)
    stream.cycle = enter + 400 + IDLES_AFTER_RESET + 300
    for _ in range(3):
        stream.symbol_of_blocks(stream.users())
    stream.expect["corrupted"] = corrupted


def write(stream, outdir, scenario):
    os.makedirs(outdir, exist_ok=True)
    entries = stream.entries
    assert all(a[0] <= b[0] for a, b in zip(entries, entries[1:])), "arrival times out of order"
    with open(os.path.join(outdir, "entries.hex"), "w") as f:
        for avail, entry in entries:
            f.write("%08x%021x\n" % (avail, entry))
    events = sorted(stream.events)
    with open(os.path.join(outdir, "events.hex"), "w") as f:
        for start, length, hold, mask in events:
            f.write("%08x%04x%02x%02x\n" % (start, length, hold, mask))
        f.write("ffffffff00000000\n")
    # a control line sets the mode level, which lines with only a request keep
    controls = []
    level = False
    for cycle, on, request in sorted(stream.controls, key=lambda c: c[0]):
        assert not controls or cycle > controls[-1][0], "two controls in cycle %d" % cycle
        level = level if on is None else on
        controls.append((cycle, level, request))
    with open(os.path.join(outdir, "controls.hex"), "w") as f:
        for cycle, on, request in controls:
            f.write("%08x%x\n" % (cycle, int(on) | int(request) << 1))
        f.write("ffffffff0\n")
    # every reset, every exit of the test mode and every symbol end can hold the frames
    # back by its IDLE run
    symbol_ends = sum(1 for _, entry in entries if entry >> 80 == SYMBOL_END)
    resets = sum(1 for event in events if event[3] & 1)
    exits = sum(1 for _, on, _ in stream.controls if on is False)
    last = max([entries[-1][0], events[-1][0] + events[-1][1]] + [c[0] for c in controls])
    last += 3000 + 6144 * (resets + exits) + 160 * symbol_ends
    with open(os.path.join(outdir, "setup.hex"), "w") as f:
        f.write("%08x\n%08x\n%08x\n%08x\n%08x\n" % (len(entries), last, len(events), stream.polarity,
                                                      len(controls)))
    with open(os.path.join(outdir, "scenario.json"), "w") as f:
        json.dump({"scenario": scenario, "entries": len(entries), "last_cycle": last,
                   "events": events, "planted": stream.planted, "notes": stream.notes,
                   "polarity": stream.polarity, "controls": controls, "expect": stream.expect},
                  f, indent=1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("scenario", choices=["traffic", "errors", "late", "prbs", "crc"])
    parser.add_argument("outdir")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    stream = Stream(random.Random(args.seed))
    {"traffic": traffic, "errors": errors, "late": late, "prbs": prbs, "crc": crc}[args.scenario](stream)
    write(stream, args.outdir, args.scenario)


if __name__ == "__main__":
    main()
