#!/usr/bin/env python3
import argparse
import bisect
import json
import pathlib
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

import link_test  # noqa: E402
import run_files  # noqa: E402
from run_files import WORD_NS, link  # noqa: E402
from meagre_model import core, files  # noqa: E402

LATENCY_LIMIT_NS = 40000.0
MONITOR_TOLERANCE_NS = 250.0
HOST_LATE_WORDS = 16
RESET_TOLERANCE_WORDS = 8
ID = 0x4D444654
VERSION = 0x00030000
CAPTURE_ERRORS = ("header_crc_errors", "frame_crc_errors", "fill_outside", "fill_not_zero",
                  "data_outside", "crc_outside", "bad_types", "bad_idles", "relocks",
                  "setup_violations", "hold_violations")
RESULT_KEYS = CAPTURE_ERRORS + (
    "complete", "id_ok", "unknown_outputs", "sim_ns", "stream_end_ns", "spi_khz", "idle_jumps", "capture_first_lock_ns",
    "capture_first_frame_ns", "capture_last_frame_ns", "capture_clock_ns", "header_words",
    "data_words", "fill_words", "crc_words", "idle_words", "llrs", "frames_good", "frames_cut")


class Checks:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def record(self, ok, name, detail=""):
        if ok:
            self.passed += 1
        else:
            self.failed += 1
        print(f"{'PASS' if ok else 'FAIL'} {name}{': ' + detail if detail else ''}")
        return ok


class Unreadable(Exception):
    pass


def read_result(path):
    out = {}
    for number, line in enumerate(path.read_text().splitlines(), start=1):
        parts = line.split()
        if len(parts) != 2:
            raise Unreadable(f"{path}:{number}: cannot parse '{line}'")
        try:
            out[parts[0]] = float(parts[1])
        except ValueError:
            raise Unreadable(f"{path}:{number}: cannot parse '{line}'") from None
    missing = [key for key in RESULT_KEYS if key not in out]
    if missing:
        raise Unreadable(f"{path}: no line for {', '.join(missing)}")
    return out


def read_capture(path):
    """Output words (one IDLE word per run), their capture times and the capture's own notes."""
    words, times, notes = [], [], []
    for number, line in enumerate(path.read_text().splitlines(), start=1):
        parts = line.split()
        try:
            if parts[0] == "w" and len(parts) == 3 and len(parts[1]) == 21:
                words.append(int(parts[1], 16))
                times.append(float(parts[2]))
            elif parts[0] == "i" and len(parts) == 4:
                notes.append(("i", float(parts[2]), {"count": int(parts[1]), "index": int(parts[3])}))
                words.append(link.IDLE_WORDS[0])
                times.append(float(parts[2]))
            elif parts[0] == "h" and len(parts) == 5:
                notes.append(("h", float(parts[3]), {"count": int(parts[1]), "first_ns": float(parts[2]),
                                                     "last_ns": float(parts[3]), "index": int(parts[4]),
                                                     "at": len(words)}))
            elif parts[0] in ("e", "j", "lock", "relock"):
                notes.append((parts[0], float(parts[1]), " ".join(parts[2:])))
            else:
                raise ValueError
        except (ValueError, IndexError):
            raise Unreadable(f"{path}:{number}: cannot parse '{line}'") from None
    return words, times, notes


def read_events(path):
    sent, host, reads, items, probes = {}, [], {}, [], []
    word_ns = None
    for number, line in enumerate(path.read_text().splitlines(), start=1):
        parts = line.split()
        try:
            if parts[0] == "sent" and len(parts) == 3:
                sent[int(parts[1])] = float(parts[2])
            elif parts[0] == "spi" and len(parts) == 10:
                tag, kind, target, start, end = (int(p) for p in parts[1:6])
                host.append({"tag": tag, "kind": kind, "target": target, "start": start, "end": end,
                             "start_ns": float(parts[6]), "end_ns": float(parts[7]),
                             "address": int(parts[8], 16), "words": int(parts[9])})
            elif parts[0] == "spi" and parts[1:] == ["id_timeout"]:
                host.append({"tag": -1})
            elif parts[0] == "read" and len(parts) == 5:
                reads.setdefault(int(parts[1], 16), []).append((int(parts[2], 16), float(parts[4])))
            elif parts[0] == "item" and len(parts) == 5:
                items.append((parts[1], int(parts[2]), int(parts[3]), float(parts[4])))
            elif parts[0] == "probe" and len(parts) == 13:
                probes.append({"target": int(parts[1]), "aimed_ns": float(parts[2]),
                               "delay_ns": float(parts[3]), "position": int(parts[4]),
                               "words": [int(w, 16) for w in parts[5:]]})
            elif parts[0] == "driver" and len(parts) == 5 and parts[2] == "bit":
                if parts[1].endswith("rx.hex"):
                    word_ns = 7.0 * float(parts[3])
            elif parts[0] == "lane":
                pass
            else:
                raise ValueError
        except (ValueError, IndexError):
            raise Unreadable(f"{path}:{number}: cannot parse '{line}'") from None
    if word_ns is None:
        raise Unreadable(f"{path}: no driver line with the bit period")
    references = [(position + 1, t) for position, t in sent.items()]
    references += [(position, t) for _, position, _, t in items]
    if not references:
        raise Unreadable(f"{path}: the driver logged no send time")
    return sent, host, reads, items, probes, run_files.InputClock(word_ns, references)


LATENCY_WORDS = 3200
TX_WORD_NS = 12.5
# a ctrl reset ends within 20 ctrl_clk periods of the last falling spi_sck of its CONTROL
# write, which comes half an spi_sck period after the last rising edge that the host logs
CTRL_RELEASE_NS = 400.0
# a tx reset shows at the TX pins within this time of its position on the input link
TX_RESET_SEEN_NS = 2000.0
# register reads are placed this far from a ctrl reset to be judged
CTRL_GUARD_NS = 2000.0
# a tx reset costs the measurement of a complete symbol only if its repeated IDLE word
# reaches the pins within three words of the symbol's last CRC word
TX_RESET_REACH_NS = 100.0
# the capture finds the word boundary on the fourth IDLE word of the run after power-up
POWER_UP_LOCK_WORDS = 4
# the core learns that PRBS send mode has ended within this time of the last pattern word
PRBS_EXIT_MARGIN_NS = 1500.0


def ctrl_release_ns(khz):
    return CTRL_RELEASE_NS + 0.5e6 / float(khz)


def read_aim(case):
    """Where the bench placed a case's aimed tx reset, or None for a case without one."""
    if not (case / "aim.json").exists():
        return None
    aim = json.loads((case / "aim.json").read_text())
    placed = case / "aimed.json"
    if aim.get("position") is None or not placed.exists():
        raise Unreadable(f"{case}: the aimed tx reset has no input position, sim/tb/run_case.sh resolves it")
    record = json.loads(placed.read_text())
    if record.get("position") != aim["position"]:
        raise Unreadable(f"{placed}: position {record.get('position')} differs from aim.json")
    return record


def last_read(reads, address):
    return reads[address][-1][0] if address in reads else None


def check_capture(checks, result, notes, tx_resets, injected=0):
    """injected is the number of frames whose CRC-32 the design was asked to corrupt."""
    for key in CAPTURE_ERRORS:
        detail = ""
        allowed = injected if key == "frame_crc_errors" else 0
        if result[key] != allowed:
            first = [n for n in notes if n[0] == "e"][:3]
            detail = f"{int(result[key])}, first at " + "; ".join(f"{t:.3f} ns {m}" for _, t, m in first)
        elif allowed:
            detail = f"{allowed} injected"
        checks.record(result[key] == allowed, f"capture {key.replace('_', ' ')}", detail)
    checks.record(result["idle_jumps"] <= 2 * tx_resets, "IDLE index continuity",
                  f"{int(result['idle_jumps'])} jumps, {tx_resets} tx resets")
    checks.record(result["capture_first_lock_ns"] >= 0, "output link aligned",
                  f"at {result['capture_first_lock_ns'] / 1000:.3f} us, forwarded clock period "
                  f"{result['capture_clock_ns']:.4f} ns")


def captured_frames(words, times):
    """Complete output frames with their slot and symbol, HDR time, last DATA time and end time."""
    frames, _, _ = files.output_frames(words)
    out = []
    for index, frame in frames:
        header = link.decode_output_header(frame[0])
        first = index
        while first > 0 and link.word_type(words[first]) != link.HDR:
            first -= 1
        last = index - 1
        while last > first and link.word_type(words[last]) != link.DATA:
            last -= 1
        out.append({"key": (header.slot, header.symbol), "hdr_ns": times[first],
                    "data_ns": times[last], "end_ns": times[index], "lost": header.lost})
    return out


def tx_restarts(checks, tx_resets, holds, frames, clock, word_ns):
    """Match every tx reset with the repeated IDLE word it shows at the pins and check the
    IDLE run that must follow its release."""
    matched = []
    spare = list(holds)
    for position, value in tx_resets:
        at = clock.time(position)
        near = [h for h in spare if abs(h["first_ns"] - at) <= TX_RESET_SEEN_NS]
        name = f"tx reset at word {position}"
        if not near:
            checks.record(False, f"{name} at the pins", "no repeated IDLE word near it on the TX lanes")
            continue
        hold = near[0]
        spare.remove(hold)
        following = [f["hdr_ns"] for f in frames if f["hdr_ns"] > hold["last_ns"]]
        detail = f"IDLE index {hold['index']} held for {hold['count']} words"
        if following:
            idles = round((following[0] - hold["last_ns"]) / word_ns) - 1
            detail += f", then {idles} IDLE words before the next HDR"
        else:
            idles = None
            detail += ", no HDR after it"
        ok = hold["index"] == 0 and (idles is None or idles >= run_files.TX_RESTART_WORDS)
        checks.record(ok, f"{name} restart run", detail + f", at least {run_files.TX_RESTART_WORDS} required")
        matched.append({"position": position, "value": value, "hold_first_ns": hold["first_ns"],
                        "hold_last_ns": hold["last_ns"],
                        "restart_end_ns": hold["last_ns"] + run_files.TX_RESTART_WORDS * word_ns})
    if spare:
        checks.record(False, "repeated IDLE words", f"{len(spare)} run(s) with no tx reset, first at "
                      f"{spare[0]['first_ns'] / 1000:.3f} us")
    return matched


def symbol_times(symbols, measured, sent, clock, items):
    """T0 of every symbol. A symbol closed normally has its logged last input sample. For a
    symbol closed with drops it is the moment its last input sample would have been sent had
    the link carried on in real time: the pauses that the case inserts after a link failure
    are left out."""
    by_key = {(m["slot"], m["symbol"], m["opened"]): m for m in measured}
    positions, data = run_files.symbol_data(items)
    starts = sorted(s["opened"] for s in symbols)
    for s in symbols:
        m = by_key.get((s["slot"], s["symbol"], s["opened"]))
        s["normal"] = m is not None
        s["opened_ns"] = clock.time(s["opened"])
        s["closed_ns"] = clock.time(s["closed"])
        if m is not None and m["last_input"] in sent:
            s["t0_ns"] = sent[m["last_input"]]
            continue
        following = bisect.bisect_right(starts, s["opened"])
        limit = starts[following] if following < len(starts) else None
        mine = [p for p in data.get((s["slot"], s["symbol"]), [])
                if p >= s["opened"] and (limit is None or p < limit)]
        last = mine[-1] if mine else s["closed"]
        if last <= s["closed"]:
            s["t0_ns"] = clock.time(last) + TX_WORD_NS
        else:
            between = bisect.bisect_right(positions, last) - bisect.bisect_right(positions, s["closed"])
            s["t0_ns"] = clock.time(s["closed"]) + (between + 1) * clock.word_ns


def owed_runs(result, restarts, sessions, word_ns):
    """The IDLE runs that the output link owes before a frame: the one after power-up, one
    after every tx reset and one after every exit from PRBS send mode."""
    runs = []
    if result["capture_first_lock_ns"] >= 0:
        # the capture locks on the fourth IDLE word of the run at the earliest
        words = run_files.TX_RESTART_WORDS - POWER_UP_LOCK_WORDS
        end = result["capture_first_lock_ns"] + words * word_ns
        runs.append({"name": "the power-up run", "start_ns": 0.0, "end_ns": end})
    for r in restarts:
        runs.append({"name": f"the run after the tx reset at word {r['position']}",
                     "start_ns": r["hold_first_ns"], "end_ns": r["restart_end_ns"]})
    for session in sessions:
        if "end_ns" in session and not session["open"]:
            runs.append({"name": "the run after PRBS send mode", "start_ns": session["end_ns"],
                         "end_ns": session["end_ns"] + (run_files.TX_RESTART_WORDS - 1) * word_ns})
    return runs


def earliest_start(runs, link_free_ns, before_ns):
    """Earliest time a symbol's first HDR can leave, from the runs begun before before_ns and
    the end of the output before it with its 160 IDLE words, and the reason."""
    best, why = None, None
    for run in runs:
        if run["start_ns"] < before_ns and (best is None or run["end_ns"] > best):
            best, why = run["end_ns"], run["name"]
    if link_free_ns is not None and (best is None or link_free_ns > best):
        best, why = link_free_ns, "the output before it"
    return best, why


def prbs_fate(s, sessions):
    """What PRBS send mode does to a symbol that it can meet: discarded when its receive window
    closes while the mode is on, judged by the late rule when the mode has ended, either one
    near the exit."""
    closed_ns = s["closed_ns"]
    for session in sessions:
        end_ns = float("inf") if session.get("open", 1) else session["end_ns"]
        if closed_ns < end_ns - PRBS_EXIT_MARGIN_NS:
            return "prbs"
        if closed_ns <= end_ns + PRBS_EXIT_MARGIN_NS:
            return "prbs or late"
    return "late" if sessions else "prbs"


def account_missing(checks, symbols, frames, restarts, core_resets, reads, runs=(), prbs_send=(),
                    sessions=()):
    """Every expected symbol with no complete frame at the pins must be excused: discarded by
    a core reset, discarded by PRBS send mode (prbs_send lists the symbols it can meet), or
    dropped by the late rule and counted in SYMBOLS_LATE. A symbol closed normally is judged
    by the late rule both ways: it is sent when its first HDR could leave within the late
    limit of its T0, and dropped when it could not, within the tolerance."""
    captured = {}
    for f in frames:
        captured.setdefault(f["key"], []).append(f)
    late_low = late_high = 0
    link_free_ns = None
    for s in symbols:
        key = (s["slot"], s["symbol"])
        label = f"symbol {s['slot']}/{s['symbol']}"
        name = f"missing {label}"
        s["missing"] = bool(s["frames"]) and key not in captured
        s["excuse"] = None
        s["cut"] = False
        limit_ns = s["t0_ns"] + run_files.LATE_LIMIT_CLOCKS * TX_WORD_NS
        # a tx reset that falls after T0 and before the release drops the symbol in any case
        reset = next((r for r in restarts if s["t0_ns"] < r["hold_last_ns"] + MONITOR_TOLERANCE_NS
                      and s["t0_ns"] + LATENCY_LIMIT_NS > r["hold_first_ns"]), None)
        if s["frames"] and not s["missing"]:
            first_ns = captured[key][0]["hdr_ns"]
            s["last_data_ns"] = captured[key][-1]["data_ns"]
            s["last_end_ns"] = captured[key][-1]["end_ns"]
            # a symbol whose output a reset cut never reaches its SYMBOL_END
            s["frames_captured"] = len(captured[key])
            s["cut"] = s["frames_captured"] < len(s["frames"])
            judged = s["normal"] and s["kind"] == "opened" and key not in prbs_send \
                and not any(optional for optional, _ in s["frames"])
            if judged:
                earliest, why = earliest_start(runs, link_free_ns, first_ns)
                if reset is not None and first_ns > reset["hold_first_ns"]:
                    checks.record(False, f"late rule, {label}", f"sent from {first_ns / 1000:.3f} us although "
                                  f"its T0 ({s['t0_ns'] / 1000:.3f} us) precedes the release of the tx reset "
                                  f"at word {reset['position']}")
                elif earliest is not None and earliest > limit_ns + MONITOR_TOLERANCE_NS:
                    checks.record(False, f"late rule, {label}", f"sent although its first HDR could leave no "
                                  f"earlier than {earliest / 1000:.3f} us ({why}), later than its late limit "
                                  f"{limit_ns / 1000:.3f} us")
            link_free_ns = captured[key][-1]["end_ns"] + run_files.SYMBOL_IDLE_WORDS * TX_WORD_NS
            continue
        if not s["missing"]:
            continue
        if s["kind"] == "cleared" or any(s["opened"] < p + v and s["closed"] + LATENCY_WORDS > p
                                         for p, v in core_resets):
            s["excuse"] = "core"
            print(f"NOTE {name}: discarded by a core reset")
            continue
        fate = prbs_fate(s, sessions) if key in prbs_send else "late"
        if fate == "prbs":
            s["excuse"] = "prbs"
            print(f"NOTE {name}: discarded by PRBS send mode")
            continue
        earliest, why = earliest_start(runs, link_free_ns, limit_ns + MONITOR_TOLERANCE_NS)
        late = earliest is not None and earliest > limit_ns - MONITOR_TOLERANCE_NS
        if not s["normal"]:
            # a symbol closed with drops carries no valid stamp, so it keeps a looser excuse:
            # opened before the end of a tx reset's run, or behind earlier output
            late = late or any(s["t0_ns"] + LATENCY_LIMIT_NS > r["hold_first_ns"]
                               and s["opened_ns"] < r["restart_end_ns"] for r in restarts)
        if reset is not None:
            because = f"its T0 precedes the release of the tx reset at word {reset['position']}"
        elif late:
            because = f"its first HDR could leave no earlier than {earliest / 1000:.3f} us ({why})"
        if fate == "prbs or late" and not (late or reset is not None):
            s["excuse"] = "prbs"
            print(f"NOTE {name}: discarded by PRBS send mode, its receive window closed at the exit")
            continue
        if fate == "prbs or late":
            s["excuse"] = "prbs or late"
            late_high += 1
            print(f"NOTE {name}: its receive window closed at the exit from PRBS send mode and {because}, "
                  f"so it may count in TX_SYMBOLS_DISCARDED or in SYMBOLS_LATE")
            continue
        if reset is None and not late:
            start = "at once" if earliest is None else f"from {earliest / 1000:.3f} us ({why})"
            checks.record(False, name, f"its first HDR could leave {start}, within its late limit "
                          f"{limit_ns / 1000:.3f} us less {MONITOR_TOLERANCE_NS:.0f} ns")
            continue
        s["excuse"] = "late"
        last = restarts[-1] if restarts else None
        # of the symbols opened before the last tx reset, the first may have had its entries
        # in the transmit FIFO when the reset emptied it, and then no count remains of it
        earlier = any(r is not last and s["opened_ns"] < r["restart_end_ns"] for r in restarts)
        if last is None or s["opened_ns"] > last["hold_first_ns"] or (last.get("in_flight") and not earlier):
            late_low += 1
            late_high += 1
            sure = "counted"
        else:
            late_high += 1
            last["in_flight"] = last.get("in_flight") or not earlier
            sure = "may be counted"
        print(f"NOTE {name}: dropped as late ({because}, late limit {limit_ns / 1000:.3f} us), "
              f"{sure} in SYMBOLS_LATE")
    got = last_read(reads, run_files.SYMBOLS_LATE_ADDRESS)
    want = str(late_low) if late_low == late_high else f"{late_low} to {late_high}"
    if got is None:
        checks.record(False, "SYMBOLS_LATE", "not read")
    else:
        checks.record(late_low <= got <= late_high, "SYMBOLS_LATE",
                      f"{got} at 0x{run_files.SYMBOLS_LATE_ADDRESS:04x}, expected {want} from the "
                      f"symbols missing at the pins")


def check_aimed(checks, aim, symbols, restarts, reads, host, clear_ns):
    """A tx reset placed right after the last CRC word of a symbol delivered in full. Its
    repeated IDLE word must begin in the slots of its placement, and the monitor read after
    the release must show the symbol measured when the reset rose after the latency handshake
    had toggled, and not measured when it rose before. Returns that outcome by symbol."""
    key = (aim["slot"], aim["symbol"])
    name = f"tx reset after the last CRC word of {key[0]}/{key[1]}"
    target = next((s for s in symbols if (s["slot"], s["symbol"]) == key and s["frames"]), None)
    if target is None:
        checks.record(False, name, "the model has no output for the symbol")
        return {}
    full = not target["missing"] and not target["cut"]
    checks.record(full, f"{name}, symbol delivered in full",
                  f"{target.get('frames_captured', 0)} of {len(target['frames'])} frames complete")
    if not full:
        return {}
    checks.record(abs(target["last_end_ns"] - aim["crc_ns"]) <= 0.01, f"{name}, same run up to the reset",
                  f"last CRC word at {target['last_end_ns']:.3f} ns, {aim['crc_ns']:.3f} ns in the "
                  f"locating pass")

    reset = next((r for r in restarts if r["position"] == aim["position"]), None)
    if reset is None:
        checks.record(False, f"{name}, placement", "the reset shows no repeated IDLE word")
        return {}
    gap = reset["hold_first_ns"] - target["last_end_ns"]
    slot = round(gap / TX_WORD_NS)
    possible = sorted(run_files.repeat_slots(slot, aim["first_index"]))
    low, high = aim["slots"]
    checks.record(0 < gap < TX_RESET_REACH_NS and low <= possible[0] and possible[-1] <= high,
                  f"{name}, placement",
                  f"repeated IDLE word {gap:.1f} ns after the CRC word, begun in output slot "
                  f"{' or '.join(str(n) for n in possible)}, {aim['placement'].replace('_', ' ')} "
                  f"needs slots {low} to {high} and less than {TX_RESET_REACH_NS:.0f} ns")

    # the monitor as the reset left it: read after the release, before SNAPSHOT
    snapshot = min((h["start_ns"] for h in host if h.get("tag") == 7), default=float("inf"))
    taken = {address: [v for v, t in reads.get(address, []) if reset["hold_first_ns"] < t < snapshot]
             for address in (0x20, 0x21)}
    if not taken[0x20] or not taken[0x21]:
        checks.record(False, f"{name}, monitor after the release", "LATENCY_LAST and LATENCY_MAX not read")
        return {}
    last, largest = taken[0x20][0], taken[0x21][0]
    earlier = [s for s in symbols[:symbols.index(target)] if s["frames"] and not s["missing"]]
    if any(not s["normal"] or s["cut"] for s in earlier):
        checks.record(False, f"{name}, monitor after the release",
                      "a symbol before it closed with drops or was cut, so the monitor's state is not known")
        return {}
    before = [s["last_data_ns"] - s["t0_ns"] for s in earlier]
    cleared = max((t for t in clear_ns if t < reset["hold_first_ns"]), default=None)
    kept = [s["last_data_ns"] - s["t0_ns"] for s in earlier if cleared is None or s["last_end_ns"] > cleared]
    latency = target["last_data_ns"] - target["t0_ns"]

    def near(units, ns):
        return units == 0 if ns is None else abs(units * WORD_NS - ns) <= MONITOR_TOLERANCE_NS

    measured = near(last, latency) and near(largest, max(kept + [latency]))
    skipped = near(last, before[-1] if before else None) and near(largest, max(kept) if kept else None)
    want = aim["placement"] == "after_toggle"
    detail = (f"LATENCY_LAST {last}, LATENCY_MAX {largest} units; measured would give "
              f"{latency / 1000:.3f} us, not measured "
              f"{before[-1] / 1000 if before else 0:.3f} us")
    if measured == skipped:
        checks.record(False, f"{name}, monitor after the release",
                      detail + (", cannot tell the two apart" if measured else ", matches neither"))
        return {}
    checks.record(measured == want, f"{name}, monitor after the release",
                  detail + f": {'measured' if measured else 'not measured'}, "
                  f"{'measured' if want else 'not measured'} required")
    return {id(target): measured}


def check_latency(checks, symbols, reads, uncertain, tx_reset_ns, ctrl_ns, resolved=None, clear_ns=()):
    """Every delivered symbol within the limit; the monitor registers against the pins. A
    symbol in resolved is known, from the read after a tx release, to be measured or not.
    clear_ns are the writes of LATENCY_CLEAR, after which LATENCY_MAX starts again."""
    resolved = resolved or {}
    latencies = {}
    for s in symbols:
        if not s["frames"] or s["missing"] or s.get("last_data_ns") is None:
            continue
        name = f"latency of symbol {s['slot']}/{s['symbol']}"
        if s["kind"] == "lost":
            print(f"NOTE {name[11:]}: lost, it has no input, so its latency is not measured")
            continue
        if s["kind"] == "cleared":
            print(f"NOTE {name[11:]}: cleared by a core reset, its latency is not measured")
            continue
        latency = s["last_data_ns"] - s["t0_ns"]
        checks.record(s["opened_ns"] < s["last_data_ns"] and latency <= LATENCY_LIMIT_NS,
                      name + ("" if s["normal"] else " (closed with drops)"),
                      f"{latency / 1000:.3f} us against {LATENCY_LIMIT_NS / 1000:.0f} us")
        if latency <= 0:
            # a symbol whose later layers hold none of its users can end before its T0
            print(f"NOTE {name[11:]}: its last block left before its T0, the monitor never measures it")
        elif s["cut"]:
            print(f"NOTE {name[11:]}: output cut after {s['frames_captured']} of {len(s['frames'])} "
                  f"frames, the monitor never measures it")
        elif s["normal"] and resolved.get(id(s), True):
            latencies[id(s)] = latency
        elif s["normal"]:
            print(f"NOTE {name[11:]}: the read after the tx release shows that the monitor never measured it")

    # monitor registers against the pins; a ctrl reset clears them, an rx reset or a clock
    # stop may cost the measurement of a symbol in flight, and so may a tx reset right
    # after a symbol's last CRC word
    last = last_read(reads, 0x20)
    largest = last_read(reads, 0x21)
    if last is None or largest is None:
        checks.record(False, "latency monitor", "LATENCY_LAST or LATENCY_MAX was not read")
        return
    after = ctrl_ns[-1] + CTRL_GUARD_NS if ctrl_ns else None
    counted = [s for s in symbols if id(s) in latencies and (after is None or s["last_data_ns"] > after)]
    sure = [s for s in counted if id(s) in resolved or (
            not any(s["t0_ns"] - 100.0 < t < s["last_data_ns"] + 100.0 for t in uncertain)
            and not any(0.0 < t - s["last_end_ns"] < TX_RESET_REACH_NS for t in tx_reset_ns))]
    # with no symbol delivered in full since the registers were cleared, they must read zero
    whole = [s for s in symbols if s.get("last_data_ns") is not None and not s["cut"]
             and s["kind"] != "cleared" and s["last_data_ns"] > s["t0_ns"]]
    since = [s for s in whole if not ctrl_ns or s["last_data_ns"] > ctrl_ns[-1] - CTRL_GUARD_NS]
    if not since:
        checks.record(last == 0 and largest == 0, "latency monitor at reset values",
                      f"LATENCY_LAST {last}, LATENCY_MAX {largest}, no symbol with a positive latency "
                      f"delivered in full since the registers were cleared")
        return
    if not sure:
        print(f"NOTE latency monitor: no symbol surely measured at the pins, registers read {last} and {largest}")
        return
    tolerance = f"within {MONITOR_TOLERANCE_NS:.0f} ns"
    final = whole
    if final and final[-1] in sure:
        value = latencies[id(final[-1])]
        checks.record(abs(last * WORD_NS - value) <= MONITOR_TOLERANCE_NS, "LATENCY_LAST",
                      f"{last} units ({last * WORD_NS / 1000:.3f} us) against "
                      f"{value / 1000:.3f} us at the pins, {tolerance}")
    else:
        print("NOTE LATENCY_LAST not compared, the last output symbol was not surely measured")

    # the monitor may also time symbols with drops, which only raise its maximum. a write of
    # LATENCY_CLEAR leaves only the later symbols in it.
    cleared = max(clear_ns) if clear_ns else None
    pool = [s for s in sure if cleared is None or s["last_end_ns"] > cleared]
    high = max((latencies[id(s)] for s in pool), default=0.0)
    in_window = [s for s in symbols if s["kind"] == "opened" and not s["missing"] and not s["cut"]
                 and (after is None or s.get("last_data_ns", 0.0) > after - 2 * CTRL_GUARD_NS)]
    every = len(sure) == len(counted) and all(s["normal"] for s in in_window) and not (
        ctrl_ns and any(abs(s.get("last_data_ns", 0.0) - ctrl_ns[-1]) < CTRL_GUARD_NS for s in symbols)) and not (
        cleared is not None and any(abs(s.get("last_end_ns", -1.0e18) - cleared) < CTRL_GUARD_NS for s in symbols))
    if every:
        ok = abs(largest * WORD_NS - high) <= MONITOR_TOLERANCE_NS
    else:
        ok = largest * WORD_NS >= high - MONITOR_TOLERANCE_NS
    checks.record(ok, "LATENCY_MAX", f"{largest} units ({largest * WORD_NS / 1000:.3f} us) against "
                  f"{high / 1000:.3f} us at the pins, " + (tolerance if every else "no less"))


def check_probes(checks, probes, scheduled, khz):
    """Each ctrl reset is followed by a read of 0x0000 to 0x0007. One that starts after the
    release must be served in full with the reset values; an earlier one may be dropped
    whole, when it reads zero."""
    checks.record(len(probes) == scheduled, "ctrl reset probes", f"{len(probes)} of {scheduled} logged")
    if not probes:
        return
    served, dropped = [], []
    for probe in probes:
        w = probe["words"]
        name = f"ctrl reset at word {probe['target']}, probe {probe['delay_ns']:.1f} ns after the write"
        whole = w[0] == ID and w[1] == VERSION and w[2] == 0 and w[7] == 0
        none = not any(w)
        if whole:
            served.append(probe["delay_ns"])
        elif none:
            dropped.append(probe["delay_ns"])
        if not whole and probe["delay_ns"] >= ctrl_release_ns(khz):
            checks.record(False, name, "not served: " + " ".join(f"{x:08x}" for x in w))
        elif not whole and not none:
            checks.record(False, name, "neither served nor dropped whole: " + " ".join(f"{x:08x}" for x in w))
        else:
            checks.record(True, name, "served" if whole else "dropped, started before the release")
    bracket = bool(served) and bool(dropped) and min(served) < ctrl_release_ns(khz)
    checks.record(bracket, "ctrl reset release bracketed by probes",
                  f"{len(dropped)} dropped up to {max(dropped) if dropped else 0:.1f} ns, {len(served)} served "
                  f"from {min(served) if served else 0:.1f} ns after the CONTROL write")


def check_host(checks, host, scheduled, schedule_resets, ctrl_resets, khz):
    if any(h["tag"] == -1 for h in host):
        checks.record(False, "host transactions", "ID never read back")
        return
    table = [h for h in host if h["tag"] == 0]
    wrong = [h for h in table if not 0 <= h["start"] - h["target"] <= HOST_LATE_WORDS]
    detail = f"{len(table)} of {scheduled} transactions logged"
    if wrong:
        detail += (f", the one for word {wrong[0]['target']} started at word {wrong[0]['start']}")
    checks.record(not wrong and len(table) == scheduled, "host transactions on time", detail)
    shortest = run_files.shortest_hold_words(khz)
    resets = [h for h in host if 1 <= h["tag"] <= 6]
    ctrl = [h for h in host if h["tag"] == run_files.CTRL_RESET_TAG]
    if ctrl or ctrl_resets:
        checks.record(len(ctrl) == ctrl_resets, "ctrl resets", f"{len(ctrl)} CONTROL writes logged, "
                      f"{ctrl_resets} scheduled")
    if len(resets) != schedule_resets:
        checks.record(False, "soft resets", f"{len(resets)} CONTROL writes logged, {schedule_resets} scheduled")
    for h in resets:
        error = h["end"] - h["target"]
        name = f"{run_files.TAG_NAMES[h['tag']]} at word {h['target']}"
        detail = f"took effect at word {h['end']} ({h['end_ns'] / 1000:.3f} us)"
        if abs(error) > RESET_TOLERANCE_WORDS and h["tag"] % 2 == 0:
            detail += (f", CONTROL cannot hold a reset for fewer than {shortest:.0f} words "
                       f"with spi_sck at {khz / 1000:g} MHz")
        checks.record(abs(error) <= RESET_TOLERANCE_WORDS, name, detail)


def tx_counter_changes(symbols, tx_resets):
    """What the symbols dropped as late take from the model's tx counters. Symbols the model
    already treats as optional are inside its ranges."""
    last = tx_resets[-1][0] if tx_resets else None
    change = dict.fromkeys(core.TX_COUNTERS, 0)
    for s in symbols:
        if s["excuse"] != "late" or any(optional for optional, _ in s["frames"]):
            continue
        if last is not None and s["opened"] < last:
            continue
        change["SYMBOLS_OUT"] -= 1
        change["BLOCKS_OUT"] -= len(s["frames"])
        change["BLOCKS_LOST"] -= sum(link.decode_output_header(w[0]).lost for _, w in s["frames"])
    return change


def check_registers(checks, reads, expected_counters, change):
    for address, value, name in ((0x0000, ID, "ID"), (0x0001, VERSION, "VERSION")):
        got = last_read(reads, address)
        checks.record(got == value, name, f"read {got:08x}" if got is not None else "not read")
    for name, address in sorted(core.COUNTER_ADDRESS.items(), key=lambda item: item[1]):
        expected = expected_counters[name]
        if change.get(name) and expected is not None:
            expected = (tuple(v + change[name] for v in expected) if isinstance(expected, tuple)
                        else expected + change[name])
        got = last_read(reads, address)
        want = "any" if expected is None else (
            f"{expected[0]} to {expected[1]}" if isinstance(expected, tuple) else str(expected))
        if change.get(name):
            want += f", {change[name]} for symbols dropped as late"
        if got is None:
            checks.record(False, f"counter {name}", "not read")
        else:
            checks.record(files.check_counter(expected, got), f"counter {name}", f"{got}, expected {want}")


def check_bits(checks, reads, rules):
    """Register bits that the case gives for the final reads."""
    for address, mask, value, name in rules:
        got = last_read(reads, address)
        detail = "not read" if got is None else f"{got:08x}, bits {mask:08x} must read {value:08x}"
        checks.record(got is not None and got & mask == value, f"register {name}", detail)


def linktest_address(name):
    return link_test.linktest.REGISTERS[name]


def report_throughput(result):
    span = result["capture_last_frame_ns"] - result["capture_first_frame_ns"]
    busy = result["header_words"] + result["data_words"] + result["fill_words"] + result["crc_words"]
    if span <= 0:
        print("NOTE throughput: fewer than two frames captured")
        return
    print(f"NOTE throughput: {int(result['frames_good'])} good frames, {int(result['llrs'])} LLRs in "
          f"{span / 1000:.3f} us, {result['llrs'] * 6 / span:.3f} Gb/s of LLRs, link busy "
          f"{100 * busy * WORD_NS / span:.1f} % ({int(result['data_words'])} DATA, "
          f"{int(result['fill_words'])} FILL, {int(result['header_words'])} HDR, "
          f"{int(result['crc_words'])} CRC words)")


def main():
    parser = argparse.ArgumentParser(description="Check one top-level testbench run against its case.")
    parser.add_argument("case", help="case folder written by model/gen_cases.py")
    parser.add_argument("run", help="run folder of the testbench")
    args = parser.parse_args()
    case = pathlib.Path(args.case)
    run = pathlib.Path(args.run)
    checks = Checks()

    try:
        items = files.read_rx_words(case / "rx_words.txt")
        spi = files.read_spi(case / "spi.txt")
        ctrl_resets = files.read_ctrl_resets(case / "spi.txt")
        expected = files.read_expected(case / "expected.txt")
        expected_counters = files.read_counters(case / "expected_counters.txt")
        register_rules = files.read_registers(case / "expected_registers.txt")
        symbols = run_files.read_symbols(case / "symbols.txt")
        aim = read_aim(case)
        result = read_result(run / "tb_result.txt")
        words, times, notes = read_capture(run / "tx_words.txt")
        sent, host, reads, _, probes, clock = read_events(run / "tb_events.txt")
        ends = run_files.symbol_ends(items)
        measured = run_files.measured_symbols(symbols, ends)
        groups = run_files.output_groups(expected)
        for s in symbols:
            s["frames"] = groups.pop(0)[1] if groups and groups[0][0] == (s["slot"], s["symbol"]) else []
        if groups:
            raise ValueError(f"expected frames of {groups[0][0]} match no symbol of symbols.txt")
        record = link_test.read_record(case)
        link_notes = link_test.read_notes(run / "link_capture.txt")
        link_host = link_test.read_host(run / "tb_events.txt")
        driver = link_test.read_driver(run / "tb_events.txt")
    except (OSError, ValueError, KeyError, Unreadable) as error:
        checks.record(False, "run files", str(error))
        print(f"{checks.passed} passed, {checks.failed} failed")
        return 1

    checks.record(result["complete"] == 1, "run complete",
                  f"{result['sim_ns'] / 1000:.3f} us simulated")
    checks.record(result["id_ok"] == 1, "ID read after reset")
    checks.record(result["unknown_outputs"] == 0, "outputs known after reset",
                  f"{int(result['unknown_outputs'])} reference clock edges with an unknown output")
    checks.record(len(sent) == len(ends), "driver log", f"{len(sent)} of {len(ends)} symbol ends logged")

    events = [(p, kind, value) for p, _, kind, value in run_files.walk(items)]
    tx_resets = [(p, value) for p, kind, value in events if kind == "txreset"]
    core_resets = [(p, value) for p, kind, value in events if kind == "corereset"]
    # frames sent with an inverted CRC-32 on request are judged by the link test checks, and
    # put right for the comparison with the model
    captured, injected = link_test.repair(words)
    check_capture(checks, result, notes, len(tx_resets), len(injected))

    # the output link against the model and the late rule
    word_ns = 3.5 * result["capture_clock_ns"] if result["capture_clock_ns"] > 0 else TX_WORD_NS
    frames = captured_frames(captured, times)
    holds = [n[2] for n in notes if n[0] == "h"]
    restarts = tx_restarts(checks, tx_resets, holds, frames, clock, word_ns)
    symbol_times(symbols, measured, sent, clock, items)
    prbs_send = {tuple(key) for key in record["tx_affected"]} if record else set()
    runs = owed_runs(result, restarts, link_notes["sessions"], word_ns)
    account_missing(checks, symbols, frames, restarts, core_resets, reads, runs, prbs_send,
                    link_notes["sessions"])
    excused = {id(w) for s in symbols if s["excuse"] for _, w in s["frames"]}
    judged = [(optional or id(w) in excused, w) for s in symbols for optional, w in s["frames"]]
    problems = files.check_output(judged, captured)
    for problem in problems[:20]:
        print(f"  {problem}")
    checks.record(not problems, "output frames against the model",
                  f"{len(expected)} expected, {len(problems)} problem(s)")

    check_registers(checks, reads, expected_counters, tx_counter_changes(symbols, tx_resets))
    check_bits(checks, reads, register_rules)

    uncertain = [clock.time(p) for p, kind, _ in events if kind in ("rxreset", "clockstop")]
    tx_reset_ns = [r["hold_first_ns"] for r in restarts]
    ctrl_ns = sorted(h["end_ns"] + ctrl_release_ns(result["spi_khz"]) for h in host
                     if h["tag"] == run_files.CTRL_RESET_TAG)
    clear_ns = [h["end_ns"] for h in host if h.get("tag") == run_files.LATENCY_CLEAR_TAG]
    resolved = check_aimed(checks, aim, symbols, restarts, reads, host, clear_ns) if aim else {}
    check_latency(checks, symbols, reads, uncertain, tx_reset_ns, ctrl_ns, resolved, clear_ns)
    if ctrl_resets or probes:
        check_probes(checks, probes, len(ctrl_resets), result["spi_khz"])

    resets = sum(2 for _, kind, _ in events if kind in run_files.RESET_BITS)
    check_host(checks, host, len(spi), resets, len(ctrl_resets), int(result["spi_khz"]))
    if prbs_send:
        # a symbol whose last frame was the one in progress at the entry may count as discarded
        mine = [s for s in symbols if (s["slot"], s["symbol"]) in prbs_send and s["frames"]]
        discarded = [s for s in mine if (s["missing"] and s["excuse"] == "prbs") or s["cut"]]
        either = [s for s in mine if s["missing"] and s["excuse"] == "prbs or late"]
        ending = [s for s in mine if not s["missing"] and not s["cut"]
                  and any(0 < p["start_ns"] - s["last_end_ns"] <= 3 * TX_WORD_NS for p in link_notes["sessions"])]
        got = last_read(reads, linktest_address("TX_SYMBOLS_DISCARDED"))
        high = len(discarded) + len(ending) + len(either)
        want = f"{len(discarded)}" + (f" to {high}" if high > len(discarded) else "")
        checks.record(got is not None and len(discarded) <= got <= high,
                      "TX_SYMBOLS_DISCARDED against the pins",
                      f"{got}, expected {want}: symbols missing or cut at the pins "
                      + " ".join(f"{s['slot']}/{s['symbol']}" for s in discarded)
                      + ("" if not ending else ", ended by the frame in progress at the entry "
                         + " ".join(f"{s['slot']}/{s['symbol']}" for s in ending))
                      + ("" if not either else ", closed at the exit "
                         + " ".join(f"{s['slot']}/{s['symbol']}" for s in either)))
    link_test.check(checks, record, result, words, times, notes, link_notes, link_host, driver, frames)
    report_throughput(result)

    print(f"{checks.passed} passed, {checks.failed} failed")
    return 1 if checks.failed else 0


if __name__ == "__main__":
    sys.exit(main())
