#!/usr/bin/env python3
import argparse
import json
import pathlib
import random
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

import link_test  # noqa: E402
import run_files  # noqa: E402
from run_files import link  # noqa: E402
from meagre_model import core, files, linktest  # noqa: E402

FAULTS = ("llr", "crc", "header_crc", "fill_outside", "missing_frame", "cut_frame", "latency",
          "counter", "monitor", "drop_optional", "late_sent", "late_uncounted", "missing_counted",
          "restart_short", "prbs_bit", "prbs_phase", "prbs_restart", "prbs_exit_short", "prbs_entry_cut",
          "crc_next_frame", "crc_none", "tx_polarity", "polarity_late", "discarded", "error_count",
          "late_by_opening")
ID = 0x4D444654
VERSION = 0x00030000
LATENCY_LIMIT = 3200
LOOPBACK_DELAY_WORDS = 200
LATE_DELAY_WORDS = 3300
RESTART_FAULT_WORDS = 6000
# the monitor counts a symbol whose last word leaves this long after a ctrl reset
CTRL_RESET_WORDS = 400
# LATENCY_CLEAR is written this long before the CONTROL write of an aimed tx reset starts
CLEAR_WORDS = 400


def item_line(flags, kind, value):
    return f"{flags:02x}{kind:01x}{value:021x}"


def stream_hex(items, flagged=()):
    """Driver items; a gap carries the IDLE index of its first word in bits 33:32."""
    lines = [item_line(0, run_files.COUNT_MARK, len(items))]
    next_idle = 0
    for index, (kind, value) in enumerate(items):
        if kind == "word":
            flags = run_files.LOG_FLAG if index in flagged else 0
            lines.append(item_line(flags, run_files.KINDS["word"], value))
            idle = link.idle_index(value)
            if idle is not None:
                next_idle = (idle + 1) % 4
        elif kind == "gap":
            lines.append(item_line(0, run_files.KINDS["gap"], next_idle << 32 | value))
            next_idle = (next_idle + value) % 4
        else:
            lines.append(item_line(0, run_files.KINDS[kind], value or 0))
    lines.append(item_line(0, run_files.END_MARK, 0))
    return "\n".join(lines) + "\n"


def host_schedule(items, spi, khz, ctrl_resets=(), clears=()):
    """SPI transactions as (estimated start, kind, tag, position, address, words)."""
    out = []
    for position in clears:
        out.append((position, run_files.START_AT, run_files.LATENCY_CLEAR_TAG, position,
                    run_files.LATENCY_CLEAR, [1]))
    for position, kind, address, words in spi:
        if kind == "commit":
            address, words = run_files.COMMIT, [1]
        out.append((position, run_files.START_AT, 0, position, address, words))

    # a ctrl reset carries the delay of its probe read, in ps, above its CONTROL word
    for position, probe_ns in ctrl_resets:
        word = int(probe_ns * 1000) << 32 | run_files.CTRL_RESET_BIT
        out.append((position, run_files.START_AT, run_files.CTRL_RESET_TAG, position, run_files.CONTROL, [word]))

    # soft resets through CONTROL, each bit held from its reset line for its word count
    changes = []
    for position, _, kind, value in run_files.walk(items):
        if kind in run_files.RESET_BITS:
            assert_tag, release_tag = run_files.RESET_TAGS[kind]
            bit = 1 << run_files.RESET_BITS[kind]
            changes.append((position, assert_tag, bit))
            changes.append((position + value, release_tag, bit))
    control = 0
    for position, tag, bit in sorted(changes):
        control = control | bit if tag % 2 else control & ~bit
        start = position - run_files.lead_words(1, khz)
        out.append((start, run_files.FINISH_AT, tag, position, run_files.CONTROL, [control]))
    return sorted(out, key=lambda t: t[0])


def schedule_hex(schedule):
    entries = []
    for _, kind, tag, position, address, words in schedule:
        entries.append(kind << 60 | tag << 56 | position << 32 | address << 16 | len(words))
        entries.extend(words)
    lines = [f"{run_files.COUNT_MARK << 60 | len(entries):016x}"] + [f"{e:016x}" for e in entries]
    lines.append(f"{run_files.END_MARK << 60:016x}")
    return "\n".join(lines) + "\n"


# loopback stream

def loopback(case, items, fault, rng, khz=25000):
    """TX items and register image that a correct design would give for the case."""
    expected = files.read_expected(case / "expected.txt")
    counters = files.read_counters(case / "expected_counters.txt")
    symbols = run_files.read_symbols(case / "symbols.txt")
    ends = run_files.symbol_ends(items)
    measured = {(s["slot"], s["symbol"], s["opened"]): s
                for s in run_files.measured_symbols(symbols, ends)}
    groups = run_files.output_groups(expected)

    # the TX side keeps time through an RX clock stop, so input positions after one move on
    stops = [(position, value) for position, _, kind, value in run_files.walk(items) if kind == "clockstop"]

    def tx_position(position):
        return position + sum(-(-ns // 12.5) for at, ns in stops if at <= position)

    resets = [(tx_position(position), value) for position, _, kind, value in run_files.walk(items)
              if kind == "txreset"]
    ctrl = [tx_position(position) for position, _ in files.read_ctrl_resets(case / "spi.txt")]
    restart = RESTART_FAULT_WORDS if fault == "restart_short" else run_files.TX_RESTART_WORDS

    # frames to damage
    definite = [(g, f) for g, (_, frames) in enumerate(groups)
                for f, (optional, _) in enumerate(frames) if not optional]
    optional = [(g, f) for g, (_, frames) in enumerate(groups)
                for f, (optional, _) in enumerate(frames) if optional]
    if fault == "drop_optional":
        if len(optional) < 2:
            raise SystemExit("prepare_run: fewer than two optional frames to drop and cut")
        dropped, cut = optional[0], optional[-1]
    else:
        dropped = cut = None
    if fault in ("llr", "crc", "header_crc", "missing_frame", "cut_frame") and not definite:
        raise SystemExit("prepare_run: no frame outside an optional region to damage")
    target = definite[rng.randrange(len(definite))] if definite else None
    if fault == "missing_frame" and resets:
        # the late rule may drop any symbol near a tx reset, but never the last one
        target = definite[-1]

    # PRBS send windows, lane polarity at tx resets and CRC injections of a link test case
    plan = link_test.TxPlan(link_test.read_record(case), khz, tx_position)

    state = {"cursor": 0, "applied": [], "late_sent": False, "polarity": 0, "resets": 0}
    items_out = []
    tx = dict.fromkeys(core.TX_COUNTERS + ("SYMBOLS_LATE", "TX_SYMBOLS_DISCARDED"), 0)
    latencies = []

    def gap_to(position):
        if position > state["cursor"]:
            items_out.append(("gap", position - state["cursor"]))
            state["cursor"] = position

    def word(value):
        items_out.append(("word", value))
        state["cursor"] += 1

    def reset_due():
        return resets and state["cursor"] >= resets[0][0]

    def hold(count):
        # a transmitter in reset repeats IDLE word 0, and takes its polarity from ctrl
        lanes = plan.polarity_at(state["resets"])
        state["resets"] += 1
        late = fault == "polarity_late" and lanes != state["polarity"]
        if lanes != state["polarity"] and not late:
            items_out.append(("lanes", lanes))
            state["polarity"] = lanes
        for _ in range(count):
            word(link.IDLE_WORDS[0])
        if late:
            gap_to(state["cursor"] + 100)
            items_out.append(("lanes", lanes))
            state["polarity"] = lanes
        for name in tx:
            tx[name] = 0

    def apply_reset():
        at, count = resets.pop(0)
        hold(count)
        gap_to(state["cursor"] + restart)
        state["applied"].append((at, count))

    def prbs_due():
        return plan.windows and state["cursor"] >= plan.windows[0]["entry"]

    def apply_prbs():
        # the pattern from word 0 until the exit, restarted by a tx reset, then 6,144 IDLE words
        window = plan.windows.pop(0)
        k = 0
        while state["cursor"] < window["exit"]:
            if resets and state["cursor"] >= resets[0][0]:
                at, count = resets.pop(0)
                hold(count)
                state["applied"].append((at, count))
                if fault == "prbs_restart":
                    gap_to(state["cursor"] + 10)
                k = 0
                continue
            value = link_test.prbs.word(k)
            if fault == "prbs_bit" and k == 3000:
                value ^= 1 << (7 * 4 + 2)
            if fault == "prbs_phase":
                value = value & ~(0x7F << 35) | link_test.prbs.lane_chunk(4, k) << 35
            word(value)
            k += 1
        gap_to(state["cursor"] + (RESTART_FAULT_WORDS if fault == "prbs_exit_short" else restart))
        window["done"] = state["cursor"]
        plan.finished.append(window)

    first_measured = True
    missing_done = False
    damaged_gap = fault == "fill_outside"
    group_index = 0
    for s in symbols:
        frames = []
        if group_index < len(groups) and groups[group_index][0] == (s["slot"], s["symbol"]):
            frames = groups[group_index][1]
            group_index += 1
        if not frames:
            continue
        key = (s["slot"], s["symbol"], s["opened"])
        delay = LOOPBACK_DELAY_WORDS
        sent_late = False
        if fault == "latency" and key in measured and first_measured:
            delay = LATE_DELAY_WORDS
            sent_late = True
        if key in measured:
            first_measured = False
        reached = int(tx_position(s["closed"]) + delay)
        start = max(reached, state["cursor"] + 1)
        while (resets and resets[0][0] <= start) or (plan.windows and plan.windows[0]["entry"] <= start):
            if plan.windows and (not resets or plan.windows[0]["entry"] <= resets[0][0]):
                gap_to(plan.windows[0]["entry"])
                apply_prbs()
            else:
                gap_to(resets[0][0])
                apply_reset()
            start = max(start, state["cursor"] + 1)

        # a symbol that reaches the transmitter in PRBS send mode is discarded
        if any(w["entry"] <= reached < w["exit"] for w in plan.finished):
            tx["TX_SYMBOLS_DISCARDED"] += 1
            continue

        # the late rule: T0 before the release of a tx reset, or a first HDR beyond the late
        # limit. a symbol closed with drops or lost has no valid stamp, and the framer never
        # judges it late, but one that opened before a tx reset is dropped.
        if key in measured:
            t0 = tx_position(measured[key]["last_input"])
            stale = any(at + count >= t0 for at, count in state["applied"])
            late = start - t0 > run_files.LATE_LIMIT_CLOCKS
            if fault == "late_by_opening":
                # planted: every symbol that opened before the end of the run is dropped
                stale = stale or any(tx_position(s["opened"]) < at + count + restart
                                     for at, count in state["applied"])
        else:
            stale = any(at >= tx_position(s["opened"]) for at, _ in state["applied"])
            late = False
        if (stale or late) and not sent_late:
            if fault in ("late_sent", "restart_short") and not state["late_sent"]:
                state["late_sent"] = True
            else:
                tx["SYMBOLS_LATE"] += 1
                continue
        if fault == "missing_counted" and key in measured and not first_measured and not missing_done:
            missing_done = True
            tx["SYMBOLS_LATE"] += 1
            continue

        gap_to(start)
        last_data = None
        complete = True
        for frame_index, (_, words) in enumerate(frames):
            words = list(words)
            place = (group_index - 1, frame_index)
            damaged = target == place
            if (damaged and fault == "missing_frame") or place == dropped:
                continue
            if (damaged and fault == "cut_frame") or place == cut:
                words = words[:-1]
            if damaged and fault == "llr":
                index = 1 + rng.randrange(len(words) - 2)
                llr = rng.randrange(13)
                words[index] ^= 1 << (74 - 6 * llr + rng.randrange(6))
                words[-1] = link.crc_word(words[:-1])
            if damaged and fault == "crc":
                words[-1] ^= 1 << (48 + rng.randrange(32))
            if damaged and fault == "header_crc":
                words[0] ^= 1 << 20
                words[-1] = link.crc_word(words[:-1])
            if fault == "prbs_entry_cut" and plan.windows and state["cursor"] + len(words) > plan.windows[0]["entry"]:
                # the mode starts in the middle of the frame and cuts it
                words = words[:max(1, plan.windows[0]["entry"] - state["cursor"])]
            for position, value in enumerate(words):
                if 0 < position < len(words) and rng.random() < 0.04:
                    for _ in range(rng.randint(1, 3)):
                        if not reset_due():
                            word(link.FILL << 80)
                if reset_due():
                    break
                if link.word_type(value) == link.DATA:
                    last_data = state["cursor"]
                word(value)
            if reset_due():
                # the frame is cut and the readout drops the rest of the symbol
                apply_reset()
                complete = False
                break
            if link.word_type(words[-1]) == link.CRC:
                tx["BLOCKS_OUT"] += 1
                tx["BLOCKS_LOST"] += link.decode_output_header(words[0]).lost
            if damaged_gap:
                word(link.FILL << 80)
                damaged_gap = False
            gap_to(state["cursor"] + rng.randint(1, 3))
            if prbs_due():
                # the mode waits for the frame in progress and discards the rest of the symbol
                apply_prbs()
                tx["TX_SYMBOLS_DISCARDED"] += 1
                complete = False
                break
        if complete:
            tx["SYMBOLS_OUT"] += 1
            if key in measured and last_data is not None:
                latencies.append((int(last_data - tx_position(measured[key]["last_input"])), last_data))
    if group_index < len(groups):
        raise SystemExit(f"prepare_run: expected frames of {groups[group_index][0]} match no symbol")
    while resets or plan.windows:
        if plan.windows and (not resets or plan.windows[0]["entry"] <= resets[0][0]):
            gap_to(plan.windows[0]["entry"])
            apply_prbs()
        else:
            gap_to(resets[0][0])
            apply_reset()
    gap_to(state["cursor"] + 64)
    if fault == "crc_next_frame":
        plan.skip = 1
    if fault != "crc_none":
        plan.inject(items_out)
    if fault == "tx_polarity":
        items_out.insert(0, ("lanes", 1))

    # register image; a range takes its low end, a value the model does not predict reads 0
    image = [0] * 64
    image[0x00] = ID
    image[0x01] = VERSION
    image[0x22] = LATENCY_LIMIT
    for name, address in core.COUNTER_ADDRESS.items():
        value = counters[name]
        image[address] = value[0] if isinstance(value, tuple) else (value or 0)
    for name in core.TX_COUNTERS:
        image[core.COUNTER_ADDRESS[name]] = tx[name]
    image[run_files.SYMBOLS_LATE_ADDRESS] = tx["SYMBOLS_LATE"]
    for address, mask, value, _ in files.read_registers(case / "expected_registers.txt"):
        image[address] = image[address] & ~mask | value
    if fault == "late_uncounted":
        if not tx["SYMBOLS_LATE"]:
            raise SystemExit("prepare_run: no symbol dropped as late to leave uncounted")
        image[run_files.SYMBOLS_LATE_ADDRESS] = 0
    if fault == "counter":
        name, value = next((n, v) for n, v in counters.items() if isinstance(v, int))
        image[core.COUNTER_ADDRESS[name]] = value + 1

    # a ctrl reset clears the monitor, so only later symbols count
    if ctrl:
        latencies = [(value, at) for value, at in latencies if at > max(ctrl) + CTRL_RESET_WORDS]
    if latencies:
        image[0x20] = latencies[-1][0]
        image[0x21] = max(value for value, _ in latencies)
    if fault == "monitor":
        image[0x21] += 100
    return items_out, image


def main():
    parser = argparse.ArgumentParser(description="Turn an expanded case into testbench inputs.")
    parser.add_argument("case", help="case folder written by model/gen_cases.py")
    parser.add_argument("run", help="run folder that receives the testbench inputs")
    parser.add_argument("--spi-khz", type=int, default=25000)
    parser.add_argument("--loopback", action="store_true",
                        help="also write the output stream and register image of the loopback fixture")
    parser.add_argument("--fault", choices=FAULTS, help="damage the loopback stream or image")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--rx-ppm", type=int, default=150, help="the run's +rx_ppm, for the fixture's answers")
    parser.add_argument("--rx-skew-ps", type=int, default=300, help="the run's +rx_skew_ps")
    parser.add_argument("--rx-jitter-ps", type=int, default=20, help="the run's +rx_jitter_ps")
    args = parser.parse_args()

    case = pathlib.Path(args.case)
    run = pathlib.Path(args.run)
    run.mkdir(parents=True, exist_ok=True)
    if args.fault and not args.loopback:
        parser.error("--fault needs --loopback")

    items = files.read_rx_words(case / "rx_words.txt")
    spi = files.read_spi(case / "spi.txt")
    ctrl_resets = files.read_ctrl_resets(case / "spi.txt")
    flagged = {index for _, index, _, _ in run_files.symbol_ends(items)}
    (run / "rx.hex").write_text(stream_hex(items, flagged))

    # an aimed tx reset starts LATENCY_MAX again just before it, so the read after its
    # release shows whether the monitor took the symbol it follows
    clears = []
    if (case / "aim.json").exists():
        position = json.loads((case / "aim.json").read_text())["position"]
        if position is not None:
            clears.append(position - run_files.lead_words(1, args.spi_khz) - CLEAR_WORDS)
    schedule = host_schedule(items, spi, args.spi_khz, ctrl_resets, clears)
    schedule += link_test.prepare(case, run, args.spi_khz)
    (run / "spi.hex").write_text(schedule_hex(sorted(schedule, key=lambda t: t[0])))

    if args.loopback:
        rng = random.Random(args.seed)
        tx_items, image = loopback(case, items, args.fault, rng, args.spi_khz)
        (run / "tx.hex").write_text(stream_hex(tx_items))
        (run / "regs.hex").write_text("".join(f"{value & 0xFFFFFFFF:08x}\n" for value in image))
        reads = link_test.loopback_reads(case, sorted(schedule, key=lambda t: t[0]), image, args)
        if args.fault in ("discarded", "error_count"):
            # one answer one above what the case expects: TX_SYMBOLS_DISCARDED or lane 9's errors
            address = (linktest.REGISTERS["TX_SYMBOLS_DISCARDED"] if args.fault == "discarded"
                       else linktest.REGISTERS["RX_PRBS_ERRORS"] + 9)
            index = next((i for i, (a, _) in enumerate(reads) if a == address), None)
            if index is None:
                raise SystemExit(f"prepare_run: no read of {address:04x} to damage")
            reads[index] = (address, reads[index][1] + 1)
        (run / "reads.hex").write_text(f"{len(reads):08x}\n" + "".join(f"{a:04x}{v:08x}\n" for a, v in reads))
    print(f"{run}: {len(items)} input items, {len(flagged)} symbol ends, {len(spi)} host transactions"
          + (f", loopback{' with fault ' + args.fault if args.fault else ''}" if args.loopback else ""))


if __name__ == "__main__":
    main()
