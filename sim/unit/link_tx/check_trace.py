#!/usr/bin/env python3
"""Usage: check_trace.py STREAMDIR SIMLOG [--selftest]"""
import copy
import json
import os
import pathlib
import sys

import crc_ref

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[3] / "model"))
from meagre_model import prbs  # noqa: E402

HEAD, DATA, END, SYMBOL_END, SYMBOL_START = 1, 2, 3, 4, 5
TYPE_HDR, TYPE_DATA, TYPE_FILL, TYPE_CRC = 1, 2, 3, 4
PATTERNS = [0b1110000, 0b1111000, 0b1100000, 0b1111100]
IDLE_WORDS = {sum(p << (7 * n) for n in range(12)): k for k, p in enumerate(PATTERNS)}
RESET_WORD = sum(PATTERNS[0] << (7 * n) for n in range(12))
MASK32 = 0xFFFFFFFF
TAKE_TO_WIRE = 1
IDLES_AFTER_RESET = 6144
IDLES_AFTER_SYMBOL = 160
# the framer's reset is released one clock after tx_rst
RELEASE_CLOCKS = 1
# late rule: 40 us less a full 64QAM symbol (2,312 words) and a margin of 8 words
LATE_LIMIT = 3200 - 2312 - 8
# a stamp above the count is not judged until bit 16 of the count has been set since the
# framer's reset or the last restart of the count
RESTART_WINDOW_BIT = 16
# SYMBOLS_LATE shows a drop this many clocks after its SYMBOL_START is taken
LATE_COUNT_CLOCKS = 2
# start_hold stays high while more IDLE words than this are owed
HOLD_LIMIT = 640
ASSERT_TEXT = "link_tx: fifo entry of kind"
FIELDS = ["cycle", "word", "time", "lat_valid", "lat", "symbols", "blocks", "lost",
          "errors", "late", "rst", "time_rst", "valid", "ready", "popped", "corrupted",
          "discarded", "send", "inject", "hold"]
HEX_FIELDS = ("word", "time", "lat", "symbols", "blocks", "lost", "errors", "late", "corrupted",
              "discarded")


class Failed(Exception):
    pass


def load(streamdir, simlog):
    with open(os.path.join(streamdir, "scenario.json")) as f:
        scenario = json.load(f)
    entries = []
    with open(os.path.join(streamdir, "entries.hex")) as f:
        for line in f:
            value = int(line, 16)
            entries.append((value >> 84, value & ((1 << 84) - 1)))
    records, flushes, end = [], [], None
    with open(os.path.join(streamdir, "trace.txt")) as f:
        for number, line in enumerate(f, 1):
            parts = line.split()
            if parts and parts[0] == "flush":
                flushes.append((int(parts[1]), int(parts[2])))
            elif parts and parts[0] == "end":
                end = tuple(int(p) for p in parts[1:])
            elif len(parts) == len(FIELDS):
                rec = {}
                for name, text in zip(FIELDS, parts):
                    rec[name] = int(text, 16 if name in HEX_FIELDS else 10)
                records.append(rec)
            else:
                raise Failed("trace line %d not understood: %r" % (number, line))
    with open(simlog) as f:
        asserts = sum(1 for line in f if ASSERT_TEXT in line)
    return {"scenario": scenario, "entries": entries, "records": records,
            "flushes": flushes, "end": end, "asserts": asserts}


def classify(word):
    if word in IDLE_WORDS:
        return "IDLE", IDLE_WORDS[word]
    kind = word >> 80
    if kind == TYPE_HDR:
        return "HDR", None
    if kind == TYPE_DATA:
        return "DATA", None
    if kind == TYPE_FILL:
        return "FILL", None
    if kind == TYPE_CRC:
        return "CRC", None
    return "BAD", None


# a SYMBOL_START with bit 34 set stands for the number of stale symbols in its low word
def is_notice(entry):
    return entry >> 80 == SYMBOL_START and (entry >> 34) & 1 == 1


def symbols_of(entry):
    return entry & MASK32 if is_notice(entry) else 1


def lane_mask(polarity):
    return sum(0x7F << (7 * n) for n in range(12) if (polarity >> n) & 1)


def process(popped, judge, owed_until, changes=()):
    """Expected effect of each entry taken by the framer, in order.

    judge(cycle, entry, owed_until) gives the late rule's decision for a SYMBOL_START taken
    at cycle, where owed_until is the first cycle in which a waiting HEAD could be taken.
    changes lists the clocks in which PRBS send mode begins (ENTER), in which nothing is
    taken, or ends (LEAVE), which takes its entry as the mode does."""
    out = []
    in_frame, resync, dropping = False, True, False
    symbol_inside = False
    testing = symbol_open = False
    # the open symbol is a count entry
    notice_open = False
    steps = sorted([(cycle, 1, index, entry) for cycle, index, entry in popped]
                   + [(cycle, 0 if what == "ENTER" else 2, what, None) for cycle, what in changes])
    for cycle, order, index, entry in steps:
        if order != 1:
            what = index
            out.append({"pop": cycle, "what": what, "open": symbol_open, "dropping": dropping,
                        "notice": notice_open})
            if what == "ENTER":
                if in_frame:
                    out.append({"pop": cycle, "what": "ENTERINSIDE"})
                if symbol_open and not dropping:
                    out.append({"pop": cycle, "what": "OPENCOUNT"})
                testing, dropping, resync, in_frame = True, False, True, False
            else:
                testing, dropping = False, symbol_open
                owed_until = cycle + IDLES_AFTER_RESET
            continue
        kind = entry >> 80
        item = {"pop": cycle, "index": index, "entry": entry}
        if testing:
            if kind == SYMBOL_START:
                out.append(dict(item, what="DISCARDSTART", notice=is_notice(entry)))
                symbol_open, notice_open = True, is_notice(entry)
            elif kind == SYMBOL_END:
                out.append(dict(item, what="DISCARDEND", notice=notice_open))
                symbol_open = notice_open = False
            else:
                out.append(dict(item, what="DISCARD"))
            continue
        if dropping:
            if kind == SYMBOL_END:
                out.append(dict(item, what="DROPEND", notice=notice_open))
                dropping = symbol_open = notice_open = False
            elif kind == SYMBOL_START:
                drop, reason = judge(cycle, entry, owed_until)
                out.append(dict(item, what="DROPSTART" if drop else "START", reason=reason,
                                notice=is_notice(entry), owed=max(0, owed_until - cycle),
                                while_dropping=True))
                dropping, symbol_open, notice_open = drop, True, is_notice(entry)
            else:
                out.append(dict(item, what="DROP"))
            continue
        if kind == HEAD:
            if in_frame:
                out.append(dict(item, what="CUT", symbol_inside=symbol_inside))
            out.append(dict(item, what="HDR"))
            in_frame, resync = True, False
            symbol_inside = False
        elif kind == DATA:
            if in_frame:
                out.append(dict(item, what="DATA"))
            elif not resync:
                out.append(dict(item, what="ERR"))
            else:
                out.append(dict(item, what="SKIP"))
        elif kind == END:
            if in_frame:
                out.append(dict(item, what="CRC"))
                in_frame = False
                owed_until = max(owed_until, cycle + TAKE_TO_WIRE + (IDLES_AFTER_SYMBOL if symbol_inside else 1))
                symbol_inside = False
            elif not resync:
                out.append(dict(item, what="ERR"))
            else:
                out.append(dict(item, what="SKIP"))
        elif kind == SYMBOL_END:
            out.append(dict(item, what="SYM", inside=in_frame))
            symbol_open = notice_open = False
            symbol_inside = symbol_inside or in_frame
            if not in_frame:
                owed_until = max(owed_until, cycle + IDLES_AFTER_SYMBOL)
        elif kind == SYMBOL_START and not in_frame:
            drop, reason = judge(cycle, entry, owed_until)
            out.append(dict(item, what="DROPSTART" if drop else "START", reason=reason,
                            notice=is_notice(entry), owed=max(0, owed_until - cycle),
                            while_dropping=False))
            dropping, symbol_open, notice_open = drop, True, is_notice(entry)
        else:
            out.append(dict(item, what="ERR", inside=in_frame, notice=is_notice(entry)))
    return out


def check(data, keep_items=False):
    failures = []
    coverage = {}
    items = []

    def fail(text):
        failures.append(text)

    def cover(name, amount=1):
        coverage[name] = coverage.get(name, 0) + amount

    scenario = data["scenario"]
    entries = data["entries"]
    records = data["records"]
    if not records:
        raise Failed("empty trace")
    # the checks below read each word as it was before the lane inversion
    inverted = lane_mask(scenario["polarity"])
    if not crc_ref.check_values():
        fail("CRC reference does not give the published check values")

    # a count entry is stale, carries no stamp and has its SYMBOL_END right behind it
    for index, (_, entry) in enumerate(entries):
        if is_notice(entry):
            following = entries[index + 1][1] >> 80 if index + 1 < len(entries) else None
            if not (entry >> 33) & 1 or (entry >> 32) & 1 or following != SYMBOL_END:
                fail("entry %d: count entry %021x is not stale, has a stamp or has no SYMBOL_END "
                     "behind it" % (index, entry))

    # time count given by the testbench
    previous = None
    for rec in records:
        if rec["time_rst"]:
            if rec["time"] != 0:
                fail("cycle %d: time counter %d in reset" % (rec["cycle"], rec["time"]))
        elif previous is not None and rec["time"] != (previous + 1) & MASK32:
            fail("cycle %d: time counter jumps from %d to %d" % (rec["cycle"], previous, rec["time"]))
        previous = None if rec["time_rst"] else rec["time"]

    # fifo reads
    pops = [(r["cycle"], r["popped"]) for r in records if r["valid"] and r["ready"] and not r["rst"]]
    flushed = set()
    for first, last in data["flushes"]:
        flushed.update(range(first, last))
    expected_index = 0
    for cycle, index in pops:
        while expected_index in flushed:
            expected_index += 1
        if index != expected_index:
            fail("cycle %d: entry %d read, %d expected" % (cycle, index, expected_index))
            break
        expected_index += 1
    if data["end"] is None:
        fail("trace has no end line")
    elif not (data["end"][0] == data["end"][1] == data["end"][2] == len(entries)):
        fail("stream not drained: read %d, shown %d, of %d" % (*data["end"][:2], len(entries)))
    cover("flushed", len(flushed))
    valid_at = {r["cycle"]: r["valid"] for r in records}
    shown_at = {r["cycle"]: r["popped"] for r in records if r["valid"]}
    pops_at = {c: i for c, i in pops}

    def first_valid(cycle):
        while not valid_at.get(cycle, 1):
            cycle += 1
        return cycle

    def non_producing(cycle):
        index = pops_at.get(cycle)
        return index is not None and (entries[index][1] >> 80) not in (HEAD, DATA, END)

    # reset cycles, and the clocks after tx_rst in which the framer is still held
    held = 0
    for rec in records:
        held = RELEASE_CLOCKS + 1 if rec["rst"] else max(held - 1, 0)
        if held:
            if rec["word"] != RESET_WORD:
                fail("cycle %d: word %021x in reset" % (rec["cycle"], rec["word"]))
            if rec["ready"]:
                fail("cycle %d: fifo_ready in reset" % rec["cycle"])
            if (rec["lat_valid"] or rec["symbols"] or rec["blocks"] or rec["lost"] or rec["errors"]
                    or rec["late"] or rec["corrupted"] or rec["discarded"]):
                fail("cycle %d: counters or latency not cleared in reset" % rec["cycle"])
            if rec["inject"]:
                cover("request in reset dropped")
            if not rec["hold"]:
                fail("cycle %d: start_hold low in reset or in the clock after" % rec["cycle"])

    # segments between resets
    segments, current = [], []
    for rec in records:
        if rec["rst"]:
            if current:
                segments.append((current, True))
            current = []
        else:
            current.append(rec)
    if current:
        segments.append((current, False))
    if records[0]["rst"] == 0:
        fail("trace does not start in reset")

    total_errors_low = total_errors_high = 0
    expected_errors_all = 0
    total_discarded = total_corrupted = total_corrupted_seen = total_late = 0
    for number, (seg, ends_in_reset) in enumerate(segments):
        start = seg[0]["cycle"]
        stop = seg[-1]["cycle"]
        time_at = {r["cycle"]: r["time"] for r in seg}
        seg_pops = [(c, i, entries[i][1]) for c, i in pops if start <= c <= stop]

        # the framer's first clock still shows the word of the reset, which is not inverted
        def seen(position, rec):
            return rec["word"] if position <= RELEASE_CLOCKS else rec["word"] ^ inverted

        # PRBS send mode as the framer must run it: it begins in a clock with the mode asked
        # for and the framer outside a frame, and ends in the first clock without the request
        testing_at, pattern_at, in_frame_at, changes = {}, {}, {}, []
        testing = asked = False
        k = 0
        for position, rec in enumerate(seg):
            cycle = rec["cycle"]
            testing_at[cycle] = testing
            if testing:
                pattern_at[cycle] = k
                k += 1
            in_frame = not testing and classify(seen(position, rec))[0] in ("HDR", "DATA", "FILL")
            in_frame_at[cycle] = in_frame
            following = position >= RELEASE_CLOCKS and bool(rec["send"]) and (testing or not in_frame)
            if following and not testing:
                changes.append((cycle, "ENTER"))
                k = 0
                if asked and classify(seen(position, rec))[0] == "CRC":
                    cover("entry waited for the CRC word")
                if position == RELEASE_CLOCKS and number > 0:
                    cover("mode on at the release of a tx reset")
            elif testing and not following:
                changes.append((cycle, "LEAVE"))
                if changes[-2][0] == cycle - 1:
                    cover("test mode of one word")
            if asked and not rec["send"] and not testing:
                cover("request withdrawn inside a frame")
            asked = bool(rec["send"]) and not following
            testing = following
        enter_at = {cycle for cycle, what in changes if what == "ENTER"}

        # start_hold from the registers of the clock before: the mode, its entry, and the
        # long IDLE run that the reset or the end of the mode owes, counted down by the IDLE
        # words seen on the wire
        leave_at = {cycle for cycle, what in changes if what == "LEAVE"}
        owed_at = {}
        owed = IDLES_AFTER_RESET
        for position, rec in enumerate(seg):
            cycle = rec["cycle"]
            if position > RELEASE_CLOCKS and not testing_at[cycle] \
                    and classify(seen(position, rec))[0] == "IDLE":
                owed = max(owed - 1, 0)
            owed_at[cycle] = owed
            if cycle in leave_at:
                owed = IDLES_AFTER_RESET
        hold_before = True
        hold_failures = 0
        for position, rec in enumerate(seg):
            cycle = rec["cycle"]
            if position <= RELEASE_CLOCKS:
                wanted = True
            else:
                wanted = (testing_at[cycle - 1] or testing_at[cycle]
                          or owed_at[cycle - 1] > HOLD_LIMIT)
            if bool(rec["hold"]) != wanted and hold_failures < 5:
                hold_failures += 1
                fail("cycle %d: start_hold %d, %d expected (%d IDLE words owed, test mode %d%d)"
                     % (cycle, rec["hold"], wanted, owed_at.get(cycle - 1, IDLES_AFTER_RESET),
                        testing_at.get(cycle - 1, False), testing_at[cycle]))
            if hold_before and not wanted and position > RELEASE_CLOCKS \
                    and owed_at[cycle - 1] == HOLD_LIMIT:
                cover("start_hold falls at 640 owed")
            hold_before = wanted
        cover("start_hold through a reset")
        for cycle, what in changes:
            if cycle + 1 in testing_at:
                cover("start_hold from a mode entry" if what == "ENTER" else "start_hold from a mode exit")
        for cycle, what in changes:
            if what == "ENTER" and cycle in pops_at:
                fail("cycle %d: entry taken in the clock in which the test mode begins" % cycle)
            if what == "ENTER" and valid_at.get(cycle):
                cover("entry shown as the mode begins")

        # the late rule's restart window, as the framer's flag holds it in each clock
        recent_at = {}
        recent = True
        for k, rec in enumerate(seg):
            recent_at[rec["cycle"]] = recent
            if k < RELEASE_CLOCKS:
                recent = True
            elif rec["time_rst"]:
                recent = True
            elif (rec["time"] >> RESTART_WINDOW_BIT) & 1:
                recent = False

        def judge(cycle, entry, owed_until):
            stamp, valid, stale = entry & MASK32, (entry >> 32) & 1, (entry >> 33) & 1
            owed = max(0, owed_until - cycle)
            if stale:
                return True, "stale"
            if not valid:
                return False, "no stamp"
            if recent_at[cycle] and stamp > time_at[cycle]:
                return False, "stamp before a restart"
            age = (time_at[cycle] + owed - stamp) & MASK32
            if age > LATE_LIMIT:
                return True, "late by %d, %d owed" % (age - LATE_LIMIT, owed)
            return False, "in time, age %d, %d owed" % (age, owed)

        expected = process(seg_pops, judge, start + RELEASE_CLOCKS + IDLES_AFTER_RESET, changes)
        items.extend(expected)
        for e in expected:
            if e["what"] == "ENTERINSIDE":
                fail("cycle %d: test mode begins inside a frame" % e["pop"])
            if e["what"] == "OPENCOUNT":
                cover("symbol counted at entry")
            if e["what"] == "ENTER" and e["dropping"]:
                cover("entry while a late symbol is dropped")
            if e["what"] == "LEAVE" and e["open"]:
                cover("exit with a symbol open")
            if e["what"] == "DISCARDSTART":
                cover("symbol discarded in the mode")
        for e in expected:
            if e["what"] in ("START", "DROPSTART"):
                reason = e["reason"]
                if e["what"] == "DROPSTART":
                    cover("stale drop" if reason == "stale" else "late drop")
                    if reason != "stale" and " 0 owed" not in reason:
                        cover("late drop while IDLE words are owed")
                    if reason == "stale" and e["pop"] < start + RELEASE_CLOCKS + IDLES_AFTER_RESET:
                        cover("stale drop while IDLE words are owed")
                    if reason.startswith("late by 1,"):
                        cover("dropped one clock beyond the limit")
                elif reason.startswith("in time, age %d," % LATE_LIMIT):
                    cover("sent exactly at the limit")
                elif reason == "stamp before a restart":
                    cover("stamp from before a count restart not judged")
            if e["what"] == "DROPEND":
                cover("dropped symbol end")
            if e["what"] in ("DROPSTART", "DISCARDSTART") and e["notice"]:
                count = symbols_of(e["entry"])
                if e["what"] == "DISCARDSTART":
                    cover("count entry discarded in the mode")
                    if e["pop"] in leave_at:
                        cover("count entry discarded as the mode ends")
                    if e["pop"] - 1 in enter_at and shown_at.get(e["pop"] - 1) == e["index"]:
                        cover("count entry shown as the mode begins")
                else:
                    cover("count entry dropped")
                    if e["owed"]:
                        cover("count entry while IDLE words are owed")
                    if e["while_dropping"]:
                        cover("count entry while a symbol is dropped")
                    if e["pop"] == start + RELEASE_CLOCKS and number > 0:
                        cover("count entry in the first clock of the framer after a tx reset")
                if count == 1:
                    cover("count entry of one")
                elif 1 < count < 1000:
                    cover("count entry of a few")
                elif count > 1 << 31:
                    cover("count entry near 2^32")
            if e["what"] == "ERR" and e.get("notice"):
                cover("count entry inside a frame")
            if e["what"] == "ENTER" and e["dropping"] and e["notice"]:
                cover("entry while a count entry is dropped")
            if e["what"] in ("START", "DROPSTART") and e["pop"] == start + RELEASE_CLOCKS and number > 0:
                cover("SYMBOL_START taken in the first clock of the framer after a tx reset")

        # a dropped symbol's entries are taken in the clock they show, and so is every entry
        # in the test mode and in the clock in which it ends
        dropped = {e["index"] for e in expected if e["what"] in ("DROPSTART", "DROP", "DROPEND")}
        for rec in seg:
            if rec["valid"] and not rec["ready"] and rec["popped"] in dropped and not rec["rst"]:
                if rec["cycle"] > start + RELEASE_CLOCKS - 1 and rec["cycle"] not in enter_at:
                    fail("cycle %d: entry %d of a dropped symbol held" % (rec["cycle"], rec["popped"]))
            if rec["valid"] and not rec["ready"] and testing_at[rec["cycle"]] and rec["cycle"] not in enter_at:
                fail("cycle %d: entry %d held in the test mode" % (rec["cycle"], rec["popped"]))
        if valid_at.get(start) == 1 and number > 0:
            cover("entry ready in first clock after reset")
        if seg[0]["ready"]:
            fail("cycle %d: fifo_ready in the first clock after reset" % start)
        if valid_at.get(start) == 1 and number > 0 and len(seg) > RELEASE_CLOCKS + 1:
            first = seg[RELEASE_CLOCKS]
            if (not first["ready"] and (entries[first["popped"]][1] >> 80) != HEAD
                    and first["cycle"] not in enter_at):
                fail("cycle %d: entry shown in the first clock after reset not taken in the next"
                     % first["cycle"])

        # the framer may hold an entry only while it is a HEAD, or as the test mode begins
        for rec in seg[1:]:
            if (rec["valid"] and not rec["ready"] and (entries[rec["popped"]][1] >> 80) != HEAD
                    and rec["cycle"] not in enter_at):
                fail("cycle %d: entry %d of kind %d held" % (rec["cycle"], rec["popped"], entries[rec["popped"]][1] >> 80))

        # crc injection: a request waits until the next HEAD is taken, and requests that
        # meet while one waits are one request
        header_pops = {e["pop"] for e in expected if e["what"] == "HDR"}
        waiting, requests = False, 0
        corrupt_at = {}
        for position, rec in enumerate(seg):
            cycle = rec["cycle"]
            if cycle in header_pops:
                corrupt_at[cycle] = requests if waiting else 0
                if requests > 1 and waiting:
                    cover("merged requests")
            if position < RELEASE_CLOCKS:
                if rec["inject"]:
                    cover("request in reset dropped")
                waiting, requests = False, 0
            elif rec["inject"]:
                requests = (requests if waiting and cycle not in header_pops else 0) + 1
                waiting = True
                if testing_at[cycle]:
                    cover("request in the test mode")
                if in_frame_at[cycle]:
                    cover("request inside a frame")
            elif cycle in header_pops:
                waiting, requests = False, 0
        if waiting and ends_in_reset:
            cover("waiting request cancelled by a tx reset")

        # wire
        wire = []
        idle_count = 0
        in_frame = False
        idles_since = 0
        frame = None
        first_header = None
        symbol_pops = [e["pop"] for e in expected if e["what"] == "SYM"]
        last_symbol = None
        run = run_before = 0
        last_pattern = None
        for position, rec in enumerate(seg[RELEASE_CLOCKS:], RELEASE_CLOCKS):
            cycle, word = rec["cycle"], seen(position, rec)
            if testing_at[cycle]:
                k = pattern_at[cycle]
                if word != prbs.word(k):
                    fail("cycle %d: PRBS word %d is %021x, %021x expected" % (cycle, k, word, prbs.word(k)))
                cover("PRBS word")
                if k >= prbs.PERIOD_WORDS:
                    cover("PRBS word beyond one period")
                if in_frame:
                    fail("cycle %d: PRBS word inside a frame" % cycle)
                last_pattern = cycle
                run = 0
                continue
            what, index = classify(word)
            while symbol_pops and symbol_pops[0] < cycle:
                last_symbol = symbol_pops.pop(0)
            run = run + 1 if what == "IDLE" else 0
            if what == "HDR" and last_symbol is not None:
                after = min(run_before, cycle - 1 - last_symbol)
                if after < IDLES_AFTER_SYMBOL:
                    fail("cycle %d: HDR only %d IDLE words after the symbol end taken at cycle %d"
                         % (cycle, after, last_symbol))
                else:
                    cover("HDR after the IDLE run of a symbol end")
                last_symbol = None
            run_before = run
            if what == "IDLE":
                if index != idle_count % 4:
                    fail("cycle %d: IDLE index %d, %d expected" % (cycle, index, idle_count % 4))
                idle_count += 1
                idles_since += 1
                if in_frame:
                    wire.append({"what": "CUT", "cycle": cycle})
                    in_frame = False
                    cover("frame cut by IDLE")
                continue
            if what == "BAD":
                fail("cycle %d: word %021x has no legal type" % (cycle, word))
                continue
            if what == "HDR" and last_pattern is not None:
                if cycle - last_pattern - 1 < IDLES_AFTER_RESET:
                    fail("cycle %d: HDR only %d words after the test mode" % (cycle, cycle - last_pattern - 1))
                last_pattern = None
            if what == "HDR":
                if in_frame:
                    fail("cycle %d: HDR inside a frame" % cycle)
                if first_header is None:
                    first_header = cycle
                    if idle_count < IDLES_AFTER_RESET:
                        fail("cycle %d: first HDR after %d IDLE words" % (cycle, idle_count))
                elif idles_since < 1:
                    fail("cycle %d: HDR without IDLE after the last frame" % cycle)
                if word & 0xFFFF != crc_ref.header_crc(word):
                    fail("cycle %d: header CRC %04x, %04x expected" % (cycle, word & 0xFFFF, crc_ref.header_crc(word)))
                in_frame = True
                frame = {"words": [word], "fills": 0, "lost": (word >> 60) & 1,
                         "corrupt": corrupt_at.get(cycle - TAKE_TO_WIRE, 0) > 0}
                wire.append({"what": "HDR", "cycle": cycle, "word": word})
                continue
            if not in_frame:
                fail("cycle %d: %s outside a frame" % (cycle, what))
                continue
            if what == "DATA":
                frame["words"].append(word)
                wire.append({"what": "DATA", "cycle": cycle, "word": word})
            elif what == "FILL":
                frame["fills"] += 1
                cover("FILL")
                if word & ((1 << 80) - 1):
                    fail("cycle %d: FILL body not zero" % cycle)
                if valid_at.get(cycle - 1) and not non_producing(cycle - 1):
                    fail("cycle %d: FILL although the FIFO had an entry at cycle %d" % (cycle, cycle - 1))
            elif what == "CRC":
                value = crc_ref.frame_crc(frame["words"])
                wanted = value ^ MASK32 if frame["corrupt"] else value
                corrupt = (word >> 48) & MASK32 == value ^ MASK32
                if (word >> 48) & MASK32 != wanted or word & ((1 << 48) - 1):
                    fail("cycle %d: CRC word %021x, CRC-32 %08x expected" % (cycle, word, wanted))
                if corrupt:
                    cover("frame sent with its CRC inverted")
                    total_corrupted_seen += 1
                if len(frame["words"]) > 100 and frame["fills"] == 0:
                    cover("long frame without FILL")
                if frame["lost"]:
                    cover("frame with lost flag")
                wire.append({"what": "CRC", "cycle": cycle, "lost": frame["lost"], "corrupt": corrupt})
                in_frame = False
                idles_since = 0
        if in_frame:
            if ends_in_reset:
                cover("frame cut by reset")
            else:
                fail("trace ends inside a frame")
        elif ends_in_reset:
            cover("reset outside a frame")
        if idle_count == len(seg) and not seg_pops and not ends_in_reset:
            fail("segment from cycle %d sends nothing" % start)

        # entries against the wire
        producing = [e for e in expected if e["what"] in ("HDR", "DATA", "CRC", "CUT")]
        if len(wire) > len(producing):
            fail("segment from cycle %d: %d words on the wire, %d expected" % (start, len(wire), len(producing)))
        matched = min(len(wire), len(producing))
        for w, e in zip(wire, producing):
            if w["what"] != e["what"]:
                fail("cycle %d: %s on the wire, %s expected for entry %d" % (w["cycle"], w["what"], e["what"], e["index"]))
                matched = 0
                break
            body = e["entry"] & ((1 << 80) - 1)
            if w["what"] == "HDR" and (w["word"] >> 16) & ((1 << 64) - 1) != body >> 16:
                fail("cycle %d: HDR body differs from entry %d" % (w["cycle"], e["index"]))
            if w["what"] == "DATA" and w["word"] & ((1 << 80) - 1) != body:
                fail("cycle %d: DATA body differs from entry %d" % (w["cycle"], e["index"]))
            # a cut shows as IDLE in the clock before its HEAD is taken, or before the IDLE run
            # owed for a symbol end taken inside the cut frame
            if w["what"] == "CUT":
                wait = IDLES_AFTER_SYMBOL - 1 if e["symbol_inside"] else 0
                if wait:
                    cover("cut held for the IDLE run of a symbol end")
                if w["cycle"] != e["pop"] - wait:
                    fail("cycle %d: cut of entry %d taken at cycle %d" % (w["cycle"], e["index"], e["pop"]))
                e["cycle"] = w["cycle"]
                continue
            if w["cycle"] != e["pop"] + TAKE_TO_WIRE:
                fail("cycle %d: entry %d taken at cycle %d" % (w["cycle"], e["index"], e["pop"]))
            e["cycle"] = w["cycle"]
        lost_tail = len(producing) - matched
        if lost_tail and not ends_in_reset:
            fail("segment from cycle %d: %d entries never sent" % (start, lost_tail))
        if lost_tail > 5:
            fail("segment from cycle %d: %d entries lost at the reset" % (start, lost_tail))
        cutoff = len(expected)
        if lost_tail:
            first_lost = producing[matched]
            cutoff = expected.index(first_lost)
        last_sure = len(expected)
        if ends_in_reset:
            sure = [k for k, e in enumerate(expected) if "cycle" in e]
            last_sure = sure[-1] + 1 if sure else 0

        # throughput at frame starts
        # a waiting HEAD goes out in the first clock that the owed IDLE words allow: 6,144
        # after the reset or the end of the test mode, one after a CRC word, and 160 after a
        # symbol end, counted from the clock the symbol end was taken in, or from the CRC word
        # of the frame it came in
        headers = [e for e in expected[:cutoff] if e["what"] == "HDR" and "cycle" in e]
        for e in headers:
            position = expected.index(e)
            before = expected[position - 1] if position else None
            if before is not None and before["what"] == "CUT":
                continue
            previous = max((k for k in range(position) if expected[k]["what"] == "HDR"), default=-1)
            owed = [start + RELEASE_CLOCKS + IDLES_AFTER_RESET] if previous < 0 else []
            symbol_inside = left = False
            for item in expected[previous + 1:position]:
                if item["what"] == "LEAVE":
                    owed = [item["pop"] + IDLES_AFTER_RESET]
                    symbol_inside, left = False, True
                elif item["what"] == "SYM" and item["inside"]:
                    symbol_inside = True
                elif item["what"] == "SYM":
                    owed.append(item["pop"] + IDLES_AFTER_SYMBOL)
                elif item["what"] == "CRC" and "cycle" in item:
                    owed.append(item["cycle"] + (IDLES_AFTER_SYMBOL if symbol_inside else 1))
                    symbol_inside = False
            if not owed:
                continue
            shown = first_valid(before["pop"] + 1 if before is not None else start + RELEASE_CLOCKS + 1)
            earliest = max(max(owed), shown)
            if e["pop"] != earliest:
                fail("cycle %d: HEAD taken, cycle %d expected" % (e["pop"], earliest))
            elif left:
                if earliest == owed[0]:
                    cover("HDR exactly after the IDLE run of the test mode")
            elif previous < 0:
                if earliest == start + RELEASE_CLOCKS + IDLES_AFTER_RESET:
                    cover("first HDR exactly after the start-up IDLE words")
            elif any(item["what"] == "SYM" for item in expected[previous + 1:position]):
                cover("HDR exactly after the IDLE run of a symbol end")
            if e["pop"] == earliest and any(
                    item["what"] == "DROPEND" and item["notice"]
                    and item["pop"] + IDLES_AFTER_SYMBOL > e["pop"]
                    for item in expected[previous + 1:position]):
                cover("HEAD not held by the end of a count entry")

        # counters
        blocks = lost = corrupted = 0
        wire_at = {w["cycle"]: w for w in wire}
        for rec in seg:
            w = wire_at.get(rec["cycle"])
            if w is not None and w["what"] == "CRC":
                blocks += 1
                lost += w["lost"]
                corrupted += w["corrupt"]
            if rec["blocks"] != blocks or rec["lost"] != lost:
                fail("cycle %d: blocks %d lost %d, %d and %d expected" % (rec["cycle"], rec["blocks"], rec["lost"], blocks, lost))
                break
            if rec["corrupted"] != corrupted:
                fail("cycle %d: TX_CRCS_CORRUPTED %d, %d expected" % (rec["cycle"], rec["corrupted"], corrupted))
                break
        # a discarded symbol counts in the clock after its SYMBOL_START is taken, or after the
        # entry for a symbol already open then. A count entry adds its count, and the
        # counters wrap at 32 bits.
        def counter(name, label, events, delay, wrapped):
            events = sorted(events)
            done = total = 0
            for rec in seg:
                while done < len(events) and events[done][0] + delay <= rec["cycle"]:
                    total += events[done][1]
                    done += 1
                    if total > MASK32 and total - events[done - 1][1] <= MASK32:
                        cover(wrapped)
                if rec[name] != total & MASK32:
                    fail("cycle %d: %s %d, %d expected" % (rec["cycle"], label, rec[name], total & MASK32))
                    break

        counter("discarded", "TX_SYMBOLS_DISCARDED",
                [(e["pop"], symbols_of(e["entry"]) if e["what"] == "DISCARDSTART" else 1)
                 for e in expected if e["what"] in ("DISCARDSTART", "OPENCOUNT")],
                1, "TX_SYMBOLS_DISCARDED wraps")
        total_discarded += seg[-1]["discarded"]
        total_corrupted += seg[-1]["corrupted"]
        # SYMBOLS_LATE counts every drop decision two clocks after it
        drops = [(e["pop"], symbols_of(e["entry"])) for e in expected if e["what"] == "DROPSTART"]
        counter("late", "SYMBOLS_LATE", drops, LATE_COUNT_CLOCKS, "SYMBOLS_LATE wraps")
        total_late += seg[-1]["late"]
        cover("symbols dropped late", len(drops))
        # SYMBOLS_OUT counts every SYMBOL_END that is not dropped or discarded, a clock later
        counter("symbols", "SYMBOLS_OUT", [(e["pop"], 1) for e in expected if e["what"] == "SYM"],
                1, "SYMBOLS_OUT wraps")

        for name in ("symbols", "errors"):
            values = [r[name] for r in seg]
            if any(b < a for a, b in zip(values, values[1:])):
                fail("segment from cycle %d: %s counter goes down" % (start, name))
        symbols_low = sum(1 for e in expected[:last_sure] if e["what"] == "SYM")
        symbols_high = sum(1 for e in expected[:cutoff] if e["what"] == "SYM")
        errors_low = sum(1 for e in expected[:last_sure] if e["what"] in ("ERR", "CUT"))
        errors_high = sum(1 for e in expected[:cutoff] if e["what"] in ("ERR", "CUT"))
        if not symbols_low <= seg[-1]["symbols"] <= symbols_high:
            fail("segment from cycle %d: %d symbols out, %d to %d expected" % (start, seg[-1]["symbols"], symbols_low, symbols_high))
        if not errors_low <= seg[-1]["errors"] <= errors_high:
            fail("segment from cycle %d: %d entry errors, %d to %d expected" % (start, seg[-1]["errors"], errors_low, errors_high))
        total_errors_low += seg[-1]["errors"]
        total_errors_high += errors_high
        expected_errors_all += sum(1 for e in expected if e["what"] in ("ERR", "CUT"))

        # latency
        pulses = [(r["cycle"], r["lat"]) for r in seg if r["lat_valid"]]
        time_ok = {r["cycle"]: not r["time_rst"] for r in seg}
        wanted = []
        last_data = None
        for k, e in enumerate(expected[:cutoff]):
            if e["what"] == "DATA":
                last_data = e["cycle"]
            if e["what"] in ("DROPEND", "DISCARDEND"):
                last_data = None
            if e["what"] != "SYM":
                continue
            stamp, valid = e["entry"] & MASK32, (e["entry"] >> 32) & 1
            taken = e["pop"]
            if not valid:
                cover("symbol end without timestamp")
            elif last_data is None:
                cover("symbol end with no DATA since the last")
            elif not all(time_ok[c] for c in range(last_data, taken + 1)):
                cover("symbol end after a time count restart")
            elif (time_at[last_data] - stamp) & MASK32 >= 1 << 31:
                cover("symbol end before its stamp")
            else:
                wanted.append({"value": (time_at[last_data] - stamp) & MASK32,
                               "cycle": taken + 1, "sure": k < last_sure})
                cover("latency across counter wrap" if stamp > time_at[last_data] else "latency without wrap")
            last_data = None
        if len(pulses) > len(wanted) or len(pulses) < sum(1 for e in wanted if e["sure"]):
            fail("segment from cycle %d: %d latency pulses, %d expected" % (start, len(pulses), len(wanted)))
        for (cycle, value), e in zip(pulses, wanted):
            if value != e["value"] or cycle != e["cycle"]:
                fail("cycle %d: latency %d, %d expected at cycle %d" % (cycle, value, e["value"], e["cycle"]))
        cover("latency pulses", len(pulses))

    # simulation assertions
    if not total_errors_low <= data["asserts"] <= total_errors_high:
        fail("%d assertion messages, %d to %d entry errors counted" % (data["asserts"], total_errors_low, total_errors_high))
    planted = sum(scenario["planted"].values())
    if expected_errors_all != planted:
        fail("%d entry errors in the stream, %d planted" % (expected_errors_all, planted))
    cover("assertions", data["asserts"])

    # the outcome that the stream was written for, counted apart from the model above
    intent = scenario["expect"]
    if "discarded" in intent and total_discarded & MASK32 != intent["discarded"] & MASK32:
        fail("%d symbols discarded, the stream discards %d (both modulo 2^32)"
             % (total_discarded & MASK32, intent["discarded"] & MASK32))
    if "late" in intent and total_late & MASK32 != intent["late"] & MASK32:
        fail("%d symbols late, the stream drops %d (both modulo 2^32)"
             % (total_late & MASK32, intent["late"] & MASK32))
    if "corrupted" in intent and not total_corrupted == total_corrupted_seen == intent["corrupted"]:
        fail("%d frames with an inverted CRC on the wire, %d counted, the stream asks for %d"
             % (total_corrupted_seen, total_corrupted, intent["corrupted"]))

    # the stream must have reached every case it was written for
    needs = {
        "traffic": ["FILL", "long frame without FILL", "frame with lost flag", "frame cut by reset",
                    "reset outside a frame", "entry ready in first clock after reset",
                    "first HDR exactly after the start-up IDLE words",
                    "HDR after the IDLE run of a symbol end",
                    "HDR exactly after the IDLE run of a symbol end", "latency across counter wrap",
                    "latency without wrap", "symbol end without timestamp", "symbol end before its stamp",
                    "symbol end with no DATA since the last", "symbol end after a time count restart",
                    "count entry dropped", "count entry while IDLE words are owed", "count entry of one",
                    "count entry of a few"],
        "errors": ["frame cut by IDLE", "frame cut by reset", "assertions", "latency pulses",
                   "HDR after the IDLE run of a symbol end", "cut held for the IDLE run of a symbol end",
                   "count entry inside a frame"],
        "late": ["stale drop", "late drop", "late drop while IDLE words are owed",
                 "stale drop while IDLE words are owed", "dropped one clock beyond the limit",
                 "sent exactly at the limit", "stamp from before a count restart not judged",
                 "dropped symbol end", "entry ready in first clock after reset",
                 "SYMBOL_START taken in the first clock of the framer after a tx reset",
                 "first HDR exactly after the start-up IDLE words", "latency pulses",
                 "count entry dropped", "count entry of one", "count entry of a few",
                 "count entry near 2^32", "SYMBOLS_LATE wraps", "count entry while IDLE words are owed",
                 "count entry while a symbol is dropped", "HEAD not held by the end of a count entry",
                 "count entry in the first clock of the framer after a tx reset"],
        "prbs": ["PRBS word", "PRBS word beyond one period", "entry waited for the CRC word", "symbol counted at entry", "symbol discarded in the mode",
                 "entry while a late symbol is dropped", "exit with a symbol open", "dropped symbol end",
                 "late drop while IDLE words are owed", "HDR exactly after the IDLE run of the test mode",
                 "mode on at the release of a tx reset", "test mode of one word",
                 "entry shown as the mode begins",
                 "request withdrawn inside a frame", "latency pulses",
                 "count entry discarded in the mode", "count entry discarded as the mode ends",
                 "count entry shown as the mode begins", "count entry of one", "count entry of a few",
                 "count entry near 2^32", "TX_SYMBOLS_DISCARDED wraps",
                 "entry while a count entry is dropped"],
        "crc": ["request in reset dropped", "frame sent with its CRC inverted", "merged requests",
                "request inside a frame", "waiting request cancelled by a tx reset",
                "request in the test mode", "PRBS word"],
    }[scenario["scenario"]] + ["start_hold through a reset", "start_hold falls at 640 owed"]
    if scenario["scenario"] == "prbs":
        needs += ["start_hold from a mode entry", "start_hold from a mode exit"]
    for name in needs:
        if not coverage.get(name):
            fail("case not reached: %s" % name)
    if keep_items:
        return failures, items
    return failures, coverage


def mutations(data):
    records = data["records"]

    def first(predicate):
        for k, rec in enumerate(records):
            if not rec["rst"] and predicate(rec):
                return k
        raise Failed("no record for a self-test mutation")

    def kind(rec):
        return classify(rec["word"] ^ lane_mask(data["scenario"]["polarity"]))[0]

    # a damage may name the failure that must be among those found
    def damaged(name, change, text=None):
        copy_ = copy.deepcopy(data)
        change(copy_["records"])
        return name, copy_, text

    def damaged_entries(name, change, text=None):
        copy_ = copy.deepcopy(data)
        change(copy_["entries"])
        return name, copy_, text

    def flip(k, bit):
        return lambda recs: recs[k].__setitem__("word", recs[k]["word"] ^ (1 << bit))

    def set_word(k, word):
        return lambda recs: recs[k].__setitem__("word", word)

    def early(k, by):
        return lambda recs: recs[k - by].__setitem__("word", recs[k]["word"])

    fill = TYPE_FILL << 80
    idle_next = {k: w for w, k in IDLE_WORDS.items()}
    entries = data["entries"]
    symbol_pops = [rec["cycle"] for rec in records if rec["valid"] and rec["ready"] and not rec["rst"]
                   and entries[rec["popped"]][1] >> 80 == SYMBOL_END]

    # the first HDR two words early, and an HDR one word into the IDLE run of a symbol end
    def frame_mutations():
        k_crc = first(lambda r: kind(r) == "CRC")
        k_hdr = first(lambda r: kind(r) == "HDR")
        k_data = first(lambda r: kind(r) == "DATA")
        k_idle = first(lambda r: kind(r) == "IDLE" and r["cycle"] > records[k_hdr]["cycle"])
        k_lat = first(lambda r: r["lat_valid"])
        k_blocks = first(lambda r: r["blocks"] > 0)
        k_after = first(lambda r: kind(r) == "HDR" and r["cycle"] - 161 in symbol_pops)
        return [
            damaged("start-up IDLE run cut short", early(k_hdr, 2)),
            damaged("symbol IDLE run cut short", early(k_after, 1)),
            damaged("CRC-32 bit flipped", flip(k_crc, 50)),
            damaged("CRC-16 bit flipped", flip(k_hdr, 3)),
            damaged("DATA bit flipped", flip(k_data, 40)),
            damaged("DATA replaced by FILL", set_word(k_data, fill)),
            damaged("IDLE index skipped", set_word(k_idle, idle_next[(IDLE_WORDS[records[k_idle]["word"]] + 1) % 4])),
            damaged("FILL outside a frame", set_word(k_idle, fill)),
            damaged("latency off by one", lambda recs: recs[k_lat].__setitem__("lat", (recs[k_lat]["lat"] + 1) & MASK32)),
            damaged("block counter early", lambda recs: recs[k_blocks - 1].__setitem__("blocks", recs[k_blocks]["blocks"])),
        ] + hold_mutations()

    # start_hold one clock off at the end of the start-up run
    def hold_mutations():
        k_fall = first(lambda r: not r["hold"])
        return [
            damaged("start_hold falls a clock early", set_field(k_fall - 1, "hold", 0), "start_hold"),
            damaged("start_hold falls a clock late", set_field(k_fall, "hold", 1), "start_hold"),
        ]

    # late rule: a symbol sent at the limit gets a stamp one clock older, so the trace shows a
    # late symbol sent, and a symbol without a stamp becomes stale, so it shows one sent that
    # the rule drops
    def late_mutations():
        out = []
        _, items = check(data, keep_items=True)
        at_limit = [e["index"] for e in items
                    if e["what"] == "START" and e["reason"].startswith("in time, age %d," % LATE_LIMIT)]
        unstamped = [e["index"] for e in items if e["what"] == "START" and e["reason"] == "no stamp"]

        def restamp(index, change):
            def apply(entries_):
                available, entry = entries_[index]
                entries_[index] = (available, change(entry))
            return apply

        if at_limit:
            out.append(damaged_entries("late symbol sent", restamp(at_limit[0], lambda e: e - 1)))
        if unstamped:
            out.append(damaged_entries("stale symbol sent", restamp(unstamped[0], lambda e: e | (1 << 33))))
        if any(r["late"] for r in records):
            k_late = first(lambda r: r["late"] > 0)
            out.append(damaged("SYMBOLS_LATE missed a drop",
                               lambda recs: recs[k_late].__setitem__("late", recs[k_late]["late"] - 1)))

        # count entries: one counted as a single symbol, its count shown a clock early, its
        # SYMBOL_END counted in SYMBOLS_OUT, one without the stale bit, and a stream that
        # states one more late symbol than it drops
        counts = [e for e in items if e["what"] == "DROPSTART" and e["notice"]
                  and symbols_of(e["entry"]) > 1]
        ends = [e for e in items if e["what"] == "DROPEND" and e["notice"]]
        if counts:
            several = counts[0]
            k_count = position[several["pop"] + LATE_COUNT_CLOCKS]
            out += [
                damaged_entries("count entry counted as one",
                                restamp(several["index"], lambda e: e & ~(1 << 34)), "SYMBOLS_LATE"),
                damaged("count shown a clock early", set_field(k_count - 1, "late", records[k_count]["late"]),
                        "SYMBOLS_LATE"),
                damaged_entries("count entry without the stale bit",
                                restamp(several["index"], lambda e: e & ~(1 << 33)), "count entry"),
            ]
        if ends:
            out.append(damaged("dropped count entry counted in SYMBOLS_OUT",
                               add(position[ends[0]["pop"] + 1], "symbols", 1), "SYMBOLS_OUT"))
        if "late" in data["scenario"]["expect"]:
            out.append(damaged_scenario("one more late symbol expected",
                                        lambda sc: sc["expect"].__setitem__("late", sc["expect"]["late"] + 1),
                                        "symbols late"))
        return out

    inverted = lane_mask(data["scenario"]["polarity"])
    position = {rec["cycle"]: k for k, rec in enumerate(records)}

    def logical(k):
        return records[k]["word"] ^ inverted

    def damaged_scenario(name, change, text=None):
        copy_ = copy.deepcopy(data)
        change(copy_["scenario"])
        return name, copy_, text

    def add(k, name, amount):
        return lambda recs: recs[k].__setitem__(name, recs[k][name] + amount)

    def set_field(k, name, value):
        return lambda recs: recs[k].__setitem__(name, value)

    def both(*changes):
        def apply(recs):
            for change in changes:
                change(recs)
        return apply

    # test mode: words of the pattern, the clocks of entry and exit, and its counter
    def prbs_mutations():
        _, items = check(data, keep_items=True)
        enters = [e["pop"] for e in items if e["what"] == "ENTER"]
        leaves = [e["pop"] for e in items if e["what"] == "LEAVE"]
        longest = (enters[0], leaves[0])
        if longest[1] - longest[0] < prbs.PERIOD_WORDS + 20:
            raise Failed("first test mode of the stream shorter than a period")
        k_long = position[longest[0] + 1 + prbs.PERIOD_WORDS + 10]
        waited = next(c for c in enters if classify(logical(position[c]))[0] == "CRC")
        k_wait = position[waited]
        segment_starts = [rec["cycle"] for k, rec in enumerate(records[1:], 1)
                          if records[k - 1]["rst"] and not rec["rst"]]
        restarted = next(c for c in enters if c - RELEASE_CLOCKS in segment_starts[1:])
        k_after = first(lambda r: r["cycle"] > leaves[0] and kind(r) == "HDR")
        opened = next(e["pop"] for e in items if e["what"] == "OPENCOUNT")
        discard = next(e["pop"] for e in items if e["what"] == "DISCARDSTART")
        k_data = first(lambda r: classify(r["word"] ^ inverted)[0] == "DATA")
        k_held = first(lambda r: r["cycle"] > longest[0] + 1 and r["cycle"] < longest[1] and r["valid"] and r["ready"])
        enter_shown = [c for c in enters if records[position[c]]["valid"]]
        enter_at = position[enter_shown[0]] if enter_shown else position[enters[0]]
        enter_late = next(c for c in enters if records[position[c] - 1]["hold"] == 0)
        leave_late = next(c for c in leaves if c > enter_late)
        return [
            damaged("PRBS bit flipped", flip(k_long, 40), "PRBS word"),
            damaged("PRBS word repeated", set_word(k_long + 1, records[k_long]["word"]), "PRBS word"),
            damaged("pattern not restarted after a tx reset",
                    set_word(position[restarted + 1], prbs.word(1) ^ inverted), "PRBS word 0 is"),
            damaged("pattern in place of the CRC word", set_word(k_wait, prbs.word(0) ^ inverted)),
            damaged("mode begun a clock late", set_field(k_wait, "send", 0),
                    "entry taken in the clock in which the test mode begins"),
            damaged("exit IDLE run cut short", early(k_after, 1), "words after the test mode"),
            damaged("symbol open at entry not counted", add(position[opened + 1], "discarded", -1),
                    "TX_SYMBOLS_DISCARDED"),
            damaged("symbol discarded in the mode not counted", add(position[discard + 1], "discarded", -1),
                    "TX_SYMBOLS_DISCARDED"),
            damaged("lane not inverted in a PRBS word", flip_lane(k_long, 2), "PRBS word"),
            damaged("lane not inverted in a DATA word", flip_lane(k_data, 11), "no legal type"),
            damaged("entry taken as the mode begins", both(set_field(enter_at, "valid", 1),
                                                           set_field(enter_at, "ready", 1)),
                    "entry taken in the clock in which the test mode begins"),
            damaged("entry held in the test mode", set_field(k_held, "ready", 0), "held in the test mode"),
            damaged_scenario("polarity ignored", lambda sc: sc.__setitem__("polarity", 0)),
            damaged_scenario("one more discarded symbol expected",
                             lambda sc: sc["expect"].__setitem__("discarded", sc["expect"]["discarded"] + 1),
                             "symbols discarded"),
            damaged("start_hold low at a mode entry", set_field(position[enter_late + 1], "hold", 0),
                    "start_hold"),
            damaged("start_hold low as the mode ends", set_field(position[leave_late + 1], "hold", 0),
                    "start_hold"),
        ] + hold_mutations() + prbs_count_mutations(items)

    # count entries in the test mode: one counted as a single symbol, one counted as late
    # as well, and a count being dropped at a mode entry counted again
    def prbs_count_mutations(items):
        several = next(e for e in items if e["what"] == "DISCARDSTART" and e["notice"]
                       and 1 < symbols_of(e["entry"]) < 1 << 31)
        k_discard = position[several["pop"] + 1]
        k_late = position[several["pop"] + LATE_COUNT_CLOCKS]
        entered = next(e["pop"] for e in items if e["what"] == "ENTER" and e["dropping"] and e["notice"])
        return [
            damaged("discarded count entry counted as one",
                    add(k_discard, "discarded", 1 - symbols_of(several["entry"])), "TX_SYMBOLS_DISCARDED"),
            damaged("count entry in the mode counted as late",
                    add(k_late, "late", symbols_of(several["entry"])), "SYMBOLS_LATE"),
            damaged("count being dropped counted at a mode entry",
                    add(position[entered + 1], "discarded", 1), "TX_SYMBOLS_DISCARDED"),
        ]

    # crc injection, in the order of the crc stream: one request, two merged, one inside a
    # frame, one in the test mode
    def crc_mutations():
        field = MASK32 << 48
        crcs = [k for k, r in enumerate(records) if not r["rst"] and kind(r) == "CRC"]
        corrupt = [k for k in crcs if records[k]["corrupted"] > records[k - 1]["corrupted"]]
        after_merged = next(k for k in crcs if k > corrupt[1])
        inside = max(k for k in crcs if k < corrupt[2])
        k_lost = next(k for k, r in enumerate(records) if r["inject"] and not r["rst"])
        cancelled = max(k for k, r in enumerate(records) if r["inject"] and k < corrupt[3]
                        and any(records[j]["rst"] for j in range(k, corrupt[3])))
        release = next(j for j in range(cancelled, len(records)) if records[j]["rst"])
        while records[release]["rst"]:
            release += 1
        return [
            damaged("inverted CRC restored", flip_field(corrupt[0], field), "CRC-32"),
            damaged("TX_CRCS_CORRUPTED missed a frame", add(corrupt[0], "corrupted", -1), "TX_CRCS_CORRUPTED"),
            damaged("merged request corrupts a second frame", flip_field(after_merged, field), "CRC-32"),
            damaged("request inside a frame corrupts that frame",
                    both(flip_field(inside, field), flip_field(corrupt[2], field)), "CRC-32"),
            damaged("request in the test mode lost", flip_field(corrupt[3], field), "CRC-32"),
            damaged("request in the clock after reset taken", both(set_field(k_lost, "inject", 0),
                                                                   set_field(k_lost + 1, "inject", 1)), "CRC-32"),
            damaged("request kept through a tx reset", both(set_field(cancelled, "inject", 0),
                                                            set_field(release + RELEASE_CLOCKS, "inject", 1)),
                    "CRC-32"),
            damaged_scenario("polarity ignored", lambda sc: sc.__setitem__("polarity", 0)),
            damaged_scenario("one more corrupted frame expected",
                             lambda sc: sc["expect"].__setitem__("corrupted", sc["expect"]["corrupted"] + 1),
                             "inverted CRC on the wire"),
        ]

    def flip_lane(k, lane):
        return lambda recs: recs[k].__setitem__("word", recs[k]["word"] ^ (0x7F << (7 * lane)))

    def flip_field(k, mask):
        return lambda recs: recs[k].__setitem__("word", recs[k]["word"] ^ mask)

    scenario = data["scenario"]["scenario"]
    if scenario == "late":
        return late_mutations()
    if scenario == "prbs":
        return prbs_mutations()
    if scenario == "crc":
        return crc_mutations()
    return frame_mutations() + late_mutations()


def main():
    if len(sys.argv) not in (3, 4) or (len(sys.argv) == 4 and sys.argv[3] != "--selftest"):
        print(__doc__)
        return 2
    try:
        data = load(sys.argv[1], sys.argv[2])
        failures, coverage = check(data)
    except (Failed, OSError, ValueError, KeyError) as error:
        print("FAIL check_trace: %s" % error)
        return 1
    for text in failures[:20]:
        print("FAIL %s" % text)
    if failures:
        print("FAIL check_trace: %d failures" % len(failures))
        return 1
    print("check_trace: %s, %d cycles, %d entries, coverage %s" % (
        data["scenario"]["scenario"], len(data["records"]), len(data["entries"]),
        ", ".join("%s %d" % item for item in sorted(coverage.items()))))
    if len(sys.argv) == 4:
        for name, damaged, text in mutations(data):
            found, _ = check(damaged)
            if not found:
                print("FAIL selftest: %s not detected" % name)
                return 1
            named = [f for f in found if text is None or text in f]
            if not named:
                print("FAIL selftest: %s detected only as %s" % (name, found[0]))
                return 1
            print("selftest: %s detected (%s)" % (name, named[0]))
    print("PASS check_trace")
    return 0


if __name__ == "__main__":
    sys.exit(main())
